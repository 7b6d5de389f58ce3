# ============================================================================
# spares.tcl: spare groups placed before the clock tree
# ============================================================================

source $::env(ULTA_ROOT)/eco/spares.tcl
set block [ord::get_db_block]
set core  [$block getCoreArea]

# Blocked boxes
# No group in a partition, in a channel between partitions, in an SRAM's
# halo or in the PHY's keep-out.
set blocked {}
set sites {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  switch -glob [$master getName] {
    ulta_site { lappend blocked [spare_macro_box $inst 0.0]; lappend sites $inst }
    rxphy_x4  { lappend blocked [spare_macro_box $inst 30.0] }
    default   { lappend blocked [spare_macro_box $inst $::env(ULTA_SPARE_MACRO_HALO)] }
  }
}
foreach lower $sites {
  foreach upper $sites {
    set a [$lower getBBox]
    set b [$upper getBBox]
    if {[$a xMin] == [$b xMin] && [$b yMin] > [$a yMax]} {
      lappend blocked [list [$a xMin] [$a yMax] [$a xMax] [$b yMin]]
    }
  }
}

# Grid points
set points [spare_grid $block $::env(ULTA_SPARE_PITCH) $blocked]

# North corridor
# The corridor above the partitions is one line of groups at its own pitch,
# since the logic there has no other group within reach.
if {[llength $sites]} {
  set top_edge 0
  foreach inst $sites {
    set top_edge [expr {max($top_edge, [[$inst getBBox] yMax])}]
  }
  set corridor_y [expr {($top_edge + [$core yMax]) / 2}]
  set grid_step [ord::microns_to_dbu $::env(ULTA_SPARE_PITCH)]
  set step [ord::microns_to_dbu $::env(ULTA_CORRIDOR_PITCH)]
  set kept {}
  foreach point $points {
    if {abs([lindex $point 1] - $corridor_y) >= $grid_step / 2} {
      lappend kept $point
    }
  }
  set points $kept
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    if {[spare_point_free $block $x $corridor_y $blocked]} {
      lappend points [list $x $corridor_y]
    }
  }
}

# Rows still out of reach
set points [spare_cover $block $points $blocked $::env(ULTA_SPARE_REACH)]

# Groups
# Each group's flip-flops join the clock port's net, so that the tree
# builder serves them as registers.
set clock_net [[$block findBTerm clk_core] getNet]
set ::env(ULTA_SPARE_CLOCK_REACH) 0
set spares {}
set group 0
foreach point $points {
  lassign $point x y
  set ::spare_leaves [list [list $clock_net $x $y 0]]
  set name [format "g%02d" $group]
  lappend spares {*}[add_spare_group $block $name $x $y]
  puts [format "spares: group %s at %.2f %.2f" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr group
}
# Repair leaves the gates alone. The flip-flops stay free, because the
# tree builder reconnects their clock pins. Supplies go first, since
# global_connect skips a do-not-touch cell.
global_connect
foreach inst $spares {
  if {[$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
puts "spares: $group groups, [llength $spares] cells"
