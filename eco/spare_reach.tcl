# ============================================================================
# spare_reach.tcl: spare groups' count, area and reach
# ============================================================================

# Prints the spare cells by master, their area, and the largest distance
# from any point of a row to the nearest group's centre, sampled on a
# SPARE_STEP grid (microns). Rows in the channels between partitions are
# reported apart, since no group may stand there.
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set step [ord::microns_to_dbu [expr {[info exists ::env(SPARE_STEP)] ? $::env(SPARE_STEP) : 5.0}]]

set groups [dict create]
set masters [dict create]
set area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g\d+)_} [$inst getName] - group]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict incr masters [[$inst getMaster] getName]
  set area [expr {$area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
}
if {[dict size $groups] == 0} {
  error "spare_reach: no spare groups in $::env(SPARE_ODB)"
}
set centres {}
dict for {group points} $groups {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  lappend centres [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set cells 0
dict for {master count} $masters {
  puts [format "spare_reach: %-18s %5d" $master $count]
  incr cells $count
}
puts [format "spare_reach: %d groups, %d cells, %.1f um2" [dict size $groups] $cells $area]

# Partitions and the channels between them
set macros {}
set sites {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
    if {[[$inst getMaster] getName] eq "ulta_site"} {
      lappend sites [$inst getBBox]
    }
  }
}
set channels {}
foreach a $sites {
  foreach b $sites {
    if {[$a xMin] == [$b xMin] && [$b yMin] > [$a yMax]} {
      lappend channels [list [$a xMin] [$a yMax] [$a xMax] [$b yMin]]
    }
  }
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

set worst 0.0
set worst_at ""
set channel_worst 0.0
foreach row [$block getRows] {
  set bounds [$row getBBox]
  set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
  for {set x [$bounds xMin]} {$x <= [$bounds xMax]} {incr x $step} {
    set covered 0
    foreach box $macros {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    set nearest 1e30
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      set nearest [expr {min($nearest, $distance)}]
    }
    set nearest [expr {$nearest / double([$block getDbUnitsPerMicron])}]
    set in_channel 0
    foreach box $channels {
      if {[inside $x $y $box]} {
        set in_channel 1
      }
    }
    if {$in_channel} {
      set channel_worst [expr {max($channel_worst, $nearest)}]
    } elseif {$nearest > $worst} {
      set worst $nearest
      set worst_at [format "%.1f %.1f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
}
puts [format "spare_reach: farthest row point %.1f um from a group, at %s" $worst $worst_at]
if {[llength $channels]} {
  puts [format "spare_reach: farthest channel row point %.1f um from a group" $channel_worst]
}
