# ============================================================================
# spare_reach.tcl: spare groups' count, area and reach
# ============================================================================

# Prints the spare cells by master, their area, and the largest distance
# from any point of a row to the nearest group's centre, sampled on a
# SPARE_STEP grid (microns). For a fix of SPARE_FIX_GATES gates and
# SPARE_FIX_FLOPS flip-flops it also gives the largest distance to the
# farthest group that such a fix needs, taking the nearest first, over the
# row points with logic cells within 20 um (a fix is made where logic is).
# Rows in
# the channels between partitions are reported apart, since no group may
# stand there.
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set step [ord::microns_to_dbu [expr {[info exists ::env(SPARE_STEP)] ? $::env(SPARE_STEP) : 5.0}]]

set fix_gates [expr {[info exists ::env(SPARE_FIX_GATES)] ? $::env(SPARE_FIX_GATES) : 50}]
set fix_flops [expr {[info exists ::env(SPARE_FIX_FLOPS)] ? $::env(SPARE_FIX_FLOPS) : 10}]
set groups [dict create]
set gates [dict create]
set flops [dict create]
set masters [dict create]
set area 0.0
set used 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g\d+)_} [$inst getName] - group]} {
    continue
  }

  # A spare that a later release wired into its logic is no longer spare
  set wired 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    if {$net ne "NULL" && ![$net isSpecial] && ![regexp {^spare_g\d+_low_\d+$} [$net getName]]} {
      set wired 1
    }
  }
  if {$wired} {
    incr used
    continue
  }
  set box [$inst getBBox]
  dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict incr masters [[$inst getMaster] getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*df* $master]} {
    dict incr flops $group
  } elseif {![string match sg13g2_tie* $master]} {
    dict incr gates $group
  }
  set area [expr {$area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
}
if {[dict size $groups] == 0} {
  error "spare_reach: no spare groups in $::env(SPARE_ODB)"
}
set centres {}
set group_gates {}
set group_flops {}
dict for {group points} $groups {
  lappend group_gates [expr {[dict exists $gates $group] ? [dict get $gates $group] : 0}]
  lappend group_flops [expr {[dict exists $flops $group] ? [dict get $flops $group] : 0}]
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
puts [format "spare_reach: %d groups, %d cells, %.1f um2; %d spares wired into logic left out" \
  [dict size $groups] $cells $area $used]
puts [format "spare_reach: fewest flip-flops in a group %d" [tcl::mathfunc::min {*}$group_flops]]

# Bins of 20 um that hold logic cells, fill, taps and spares aside
set bin [ord::microns_to_dbu 20.0]
set logic [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] ||
      [regexp {sg13g2_(fill|decap|antenna)} [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict set logic "[expr {$x / $bin}],[expr {$y / $bin}]" 1
}

proc near_logic {x y} {
  set column [expr {$x / $::bin}]
  set row [expr {$y / $::bin}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if {[dict exists $::logic "[expr {$column + $dx}],[expr {$row + $dy}]"]} {
        return 1
      }
    }
  }
  return 0
}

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

# Distance to the farthest of the nearest groups that together hold count
# cells of a kind
proc reach_for {distances holdings count} {
  set order [lsort -real -indices $distances]
  set held 0
  foreach index $order {
    incr held [lindex $holdings $index]
    if {$held >= $count} {
      return [lindex $distances $index]
    }
  }
  return 1e30
}

set worst 0.0
set worst_at ""
set fix_worst 0.0
set fix_at ""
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
    set distances {}
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      set nearest [expr {min($nearest, $distance)}]
      lappend distances $distance
    }
    set nearest [expr {$nearest / double([$block getDbUnitsPerMicron])}]
    set fix [expr {max([reach_for $distances $group_gates $fix_gates],
                       [reach_for $distances $group_flops $fix_flops]) / double([$block getDbUnitsPerMicron])}]
    set in_channel 0
    foreach box $channels {
      if {[inside $x $y $box]} {
        set in_channel 1
      }
    }
    if {$in_channel} {
      set channel_worst [expr {max($channel_worst, $nearest)}]
    } else {
      if {$nearest > $worst} {
        set worst $nearest
        set worst_at [format "%.1f %.1f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
      if {[near_logic $x $y] && $fix > $fix_worst} {
        set fix_worst $fix
        set fix_at [format "%.1f %.1f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
  }
}
puts [format "spare_reach: farthest row point %.1f um from a group, at %s" $worst $worst_at]
puts [format "spare_reach: a fix of %d gates and %d flip-flops finds them within %.1f um of any row point near logic, at %s" \
  $fix_gates $fix_flops $fix_worst $fix_at]
if {[llength $channels]} {
  puts [format "spare_reach: farthest channel row point %.1f um from a group" $channel_worst]
}
