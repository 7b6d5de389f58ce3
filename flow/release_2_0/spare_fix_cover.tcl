# ============================================================================
# spare_fix_cover.tcl: more spare groups where a fix would reach too far
# ============================================================================

# Sourced after spares.tcl, in the same hook, whose blocked boxes, groups
# and clock net it reads. spares.tcl places groups so that every row point
# has one within ULTA_SPARE_REACH; a fix of ULTA_SPARE_FIX_GATES gates and
# ULTA_SPARE_FIX_FLOPS flip-flops needs four groups, and in the strips east
# and west of the PHY's halo, between the PHY and the partitions, the
# fourth lay 534.4 um from the strip's south end (run Q5). Each free row
# point whose fix reaches beyond ULTA_SPARE_FIX_REACH gets a group of its
# own, and the points after it are read with it. Every free row point
# counts, not only those with logic near, as the reach check counts them
# on the final layout: after global placement the strip west of the PHY's
# halo held no logic at its south end, the tree and repair put buffers
# there later, and a fix there reached 379.3 um (run Q6).

set fix_limit [ord::microns_to_dbu $::env(ULTA_SPARE_FIX_REACH)]
set fix_gates $::env(ULTA_SPARE_FIX_GATES)
set fix_flops $::env(ULTA_SPARE_FIX_FLOPS)
set fix_step  [ord::microns_to_dbu 10.0]

# Groups placed so far: centre, gates, flip-flops
set fix_groups [dict create]
foreach inst $spares {
  regexp {^spare_(g\d+)_} [$inst getName] - name
  set master [[$inst getMaster] getName]
  if {![dict exists $fix_groups $name]} {
    lassign [$inst getLocation] x y
    dict set fix_groups $name [list $x $y 0 0]
  }
  lassign [dict get $fix_groups $name] x y gates flops
  if {[string match sg13g2_*df* $master]} {
    incr flops
  } elseif {![string match sg13g2_tie* $master]} {
    incr gates
  }
  dict set fix_groups $name [list $x $y $gates $flops]
}

# Distance to the farthest of the nearest groups that a fix needs
proc ::spare_fix_reach {groups x y gates_needed flops_needed} {
  set ranked {}
  dict for {name group} $groups {
    lassign $group gx gy gates flops
    lappend ranked [list [expr {hypot($gx - $x, $gy - $y)}] $gates $flops]
  }
  set gates 0
  set flops 0
  foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry distance group_gates group_flops
    incr gates $group_gates
    incr flops $group_flops
    if {$gates >= $gates_needed && $flops >= $flops_needed} {
      return $distance
    }
  }
  return 1e30
}

set added 0
foreach row [$block getRows] {
  set bounds [$row getBBox]
  set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
  for {set x [expr {[$bounds xMin] + $fix_step / 2}]} {$x < [$bounds xMax]} {incr x $fix_step} {
    if {![spare_point_free $block $x $y $blocked]} {
      continue
    }
    set reach [::spare_fix_reach $fix_groups $x $y $fix_gates $fix_flops]
    if {$reach <= $fix_limit} {
      continue
    }
    set ::spare_leaves [list [list $clock_net $x $y 0]]
    set name [format "g%02d" $group]
    set cells [add_spare_group $block $name $x $y]
    lappend spares {*}$cells
    set gates 0
    set flops 0
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*df* $master]} {
        incr flops
      } elseif {![string match sg13g2_tie* $master]} {
        incr gates
      }
    }
    dict set fix_groups $name [list $x $y $gates $flops]
    puts [format "spares: group %s at %.2f %.2f, where a fix reached %.1f um" $name [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y] [expr {$reach / double([$block getDbUnitsPerMicron])}]]
    incr group
    incr added
  }
}
global_connect
foreach inst $spares {
  if {[$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
puts "spares: $added groups added for the fix reach, $group groups in all, [llength $spares] cells"
