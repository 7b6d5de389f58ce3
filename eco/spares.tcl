# ============================================================================
# spares.tcl: spare cell groups for metal-only fixes
# ============================================================================

# Group contents: master, count. Flip-flops come apart, see below.
set ::spare_contents {
  sg13g2_nand2_1    2
  sg13g2_nor2_1     2
  sg13g2_and2_1     2
  sg13g2_or2_1      2
  sg13g2_xor2_1     2
  sg13g2_mux2_1     2
  sg13g2_inv_1      2
  sg13g2_buf_8      2
  sg13g2_tiehi      1
}
set ::spare_flop     sg13g2_sdfrbpq_1
set ::spare_flop_min 2
set ::spare_flop_max 4

# Inputs a net may drive: the Liberty fanout limit
set ::spare_tie_fanout 8

# Leaf nets of the clock tree: every clock net that reaches a register's
# clock pin, with its driver's place and its load count
proc clock_leaves {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } else {
        incr loads
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
          incr sinks
        }
      }
    }
    if {$driver ne "" && $sinks > 0} {
      lassign [$driver getLocation] x y
      lappend leaves [list $net $x $y $loads]
    }
  }
  return $leaves
}

# One group at (x, y) in DBU, its cells at that point until legalised.
# Every input is tied low, and the spare tie-high's output and every other
# output stay open. The flip-flops' clock pins join the nearest clock leaf
# whose driver lies within ULTA_SPARE_CLOCK_REACH microns and has room for
# at least two more loads, so that they are clocked and timed like any
# register. A group holds as many flip-flops as that leaf has room for, up
# to four, and none where no leaf has room. Returns the new instances.
proc add_spare_group {block group x y} {
  set db [ord::get_db]
  set cells {}
  set inputs {}
  set contents $::spare_contents

  # The leaf within reach with room for the most flip-flops, the nearest
  # of those
  set reach [ord::microns_to_dbu $::env(ULTA_SPARE_CLOCK_REACH)]
  set best -1
  set best_room 0
  set best_distance $reach
  set index 0
  foreach leaf $::spare_leaves {
    lassign $leaf net leaf_x leaf_y loads
    set distance [expr {hypot($leaf_x - $x, $leaf_y - $y)}]
    set room [expr {min($::spare_flop_max, $::spare_tie_fanout - $loads)}]
    if {$room >= $::spare_flop_min && $distance <= $reach &&
        ($room > $best_room || ($room == $best_room && $distance < $best_distance))} {
      set best $index
      set best_room $room
      set best_distance $distance
    }
    incr index
  }
  set clock NULL
  if {$best >= 0} {
    lassign [lindex $::spare_leaves $best] clock leaf_x leaf_y loads
    set flops [expr {min($::spare_flop_max, $::spare_tie_fanout - $loads)}]
    lset ::spare_leaves $best 3 [expr {$loads + $flops}]
    lappend contents $::spare_flop $flops
  }

  foreach {master_name count} $contents {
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
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $clock
        } else {
          lappend inputs $iterm
        }
      }
    }
  }
  if {$clock ne "NULL"} {
    puts [format "eco: group %s %d flip-flops on %s, driver %.1f um away" $group $flops [$clock getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  } else {
    puts "eco: group $group has no clock leaf within reach and holds no flip-flop"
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

# Further points wherever a row lies farther than radius (microns) from
# every point so far, scanning each row in steps of a tenth of the radius
proc spare_cover {block points blocked radius} {
  set reach [ord::microns_to_dbu $radius]
  set step [expr {$reach / 10}]
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    for {set x [expr {[$bounds xMin] + $step / 2}]} {$x < [$bounds xMax]} {incr x $step} {
      set covered 0
      foreach point $points {
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
          set covered 1
          break
        }
      }
      if {!$covered && [spare_point_free $block $x $y $blocked]} {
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

# Existing wires of the given nets are taken up, so that the router joins
# their new pins
proc take_up_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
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
