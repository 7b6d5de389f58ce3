# ============================================================================
# share_ties.tcl: tie cells shared by nearby loads
# ============================================================================

# The floorplan gives every tie load its own tie cell, and the kit has no
# flip-flop without a reset pin, so each such register holds a tie-high of
# its own. Once the loads have places, the loads of each tie master are
# gathered in tiles and served by one tie per Liberty fanout limit. Ties
# that drive a port, spare cells and the REVISION ties, which a metal-only
# change moves, are left as they are.

proc share_ties {master_name tile fanout} {
  set block [ord::get_db_block]
  set step [ord::microns_to_dbu $tile]
  set ties {}
  set loads [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || [string match spare_* [$inst getName]] ||
        [string match *revision_bit* [$inst getName]]} {
      continue
    }
    set output [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      dict lappend loads "[expr {$x / $step}] [expr {$y / $step}]" [list $x $iterm]
    }
  }

  # One tie for each group of loads, placed at its first load
  set kept 0
  set spare $ties
  dict for {key members} $loads {
    set members [lsort -integer -index 0 $members]
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      if {![llength $spare]} {
        error "share_ties: more groups of $master_name loads than tie cells"
      }
      set tie [lindex $spare 0]
      set spare [lrange $spare 1 end]
      set output [lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] {$iterm isOutputSignal}] 1]]
      set net [$output getNet]
      foreach member [lrange $members $first [expr {$first + $fanout - 1}]] {
        set iterm [lindex $member 1]
        if {[$iterm getNet] ne $net} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      $tie setLocation {*}[[[lindex $members $first 1] getInst] getLocation]
      incr kept
    }
  }

  # Ties left without loads
  foreach tie $spare {
    set output [lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] {$iterm isOutputSignal}] 1]]
    set net [$output getNet]
    odb::dbInst_destroy $tie
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    } else {
      error "share_ties: [$net getName] keeps loads after its tie was removed"
    }
  }
  puts [format "share_ties: %-12s %5d cells before, %5d after" $master_name [llength $ties] $kept]
}

share_ties sg13g2_tiehi $::env(ULTA_TIE_TILE) 8
share_ties sg13g2_tielo $::env(ULTA_TIE_TILE) 8
