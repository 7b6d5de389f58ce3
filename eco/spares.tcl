# ============================================================================
# spares.tcl: spare cell groups for metal-only fixes
# ============================================================================

# Group contents: master, count
set ::spare_contents {
  sg13g2_nand2_1    2
  sg13g2_nor2_1     2
  sg13g2_and2_1     2
  sg13g2_or2_1      2
  sg13g2_xor2_1     2
  sg13g2_mux2_1     2
  sg13g2_inv_1      2
  sg13g2_buf_8      2
  sg13g2_sdfrbpq_1  2
  sg13g2_tiehi      1
}

# Inputs a tie-low cell drives, within the Liberty fanout limit of 8
set ::spare_tie_fanout 8

# One group at (x, y) in DBU, its cells at that point until legalised.
# Every input is tied low, the spare tie-high's output and every other
# output stay open. Returns the new instances.
proc add_spare_group {block group x y} {
  set db [ord::get_db]
  set cells {}
  set inputs {}
  foreach {master_name count} $::spare_contents {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set type [regsub {^sg13g2_} [regsub {_\d+$} $master_name ""] ""]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "spare_${group}_${type}_$index"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          lappend inputs $iterm
        }
      }
    }
  }

  # Tie-low cells, each driving at most the fanout limit
  set low [$db findMaster sg13g2_tielo]
  set ties [expr {([llength $inputs] + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set inst [odb::dbInst_create $block $low "spare_${group}_tielo_$tie"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend cells $inst
    set net [odb::dbNet_create $block "spare_${group}_low_$tie"]
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$tie * $::spare_tie_fanout}] \
                     [expr {($tie + 1) * $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
  }
  return $cells
}

# Grid points (DBU) at pitch, offset half a pitch from the core's corner,
# that lie on a row and outside every blocked box
proc spare_grid {block pitch blocked} {
  set core [$block getCoreArea]
  set step [ord::microns_to_dbu $pitch]
  set points {}
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
      if {[spare_point_free $block $x $y $blocked]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

proc spare_point_free {block x y blocked} {
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {$x >= [$bounds xMin] && $x < [$bounds xMax] && $y >= [$bounds yMin] && $y < [$bounds yMax]} {
      return 1
    }
  }
  return 0
}

# A macro's box grown by a margin in microns
proc spare_macro_box {inst margin} {
  set box [$inst getBBox]
  set grow [ord::microns_to_dbu $margin]
  return [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
               [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

# Legalises the given cells while every other cell stays where it is, and
# fails if any other cell moved
proc place_new_cells {block cells} {
  set new [dict create]
  foreach inst $cells {
    dict set new [$inst getName] 1
  }
  set before [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $new [$inst getName]]} {
      continue
    }
    dict set before [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
      puts "eco: $name moved"
      incr moved
    }
  }
  if {$moved} {
    error "eco: $moved existing cells moved in legalisation"
  }
}

# Nets of the given cells, supplies aside
proc nets_of {cells} {
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Detailed routing, antenna repair and a check that every given net that
# joins two or more pins has a wire
proc route_eco {nets} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend arguments -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$arguments
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$arguments
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

  set unrouted {}
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets left without wires: [lrange $unrouted 0 9]"
  }
}
