# ============================================================================
# report_place.tcl: cells, area and slow-corner timing of ulta_top
# ============================================================================

# One corner in the session, as sign-off times it. Clocks are ideal on the
# placed database.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results  $::env(TOP_RESULTS)
foreach lib [concat $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(ADDITIONAL_SLOW_LIBS)] {
  read_liberty $lib
}
# A later stage's database is timed on its built tree
set odb $results/3_place.odb
if {[info exists ::env(TOP_ODB)]} {
  set odb $::env(TOP_ODB)
  set ::clock_tree_built 1
}
read_db $odb
read_sdc $::env(ULTA_TOP_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Cells
# The top's own logic: every standard cell, counted apart by what put it in.
set block [ord::get_db_block]
set counts [dict create logic 0 tie 0 repair 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set name [$inst getName]
  if {[string match sg13g2_tie* [$master getName]]} {
    dict incr counts tie
  } elseif {[regexp {^(place|rebuffer|split|wire|clone|input|output|hold|load_slew|max_cap|max_length)[0-9]} $name]} {
    dict incr counts repair
  } else {
    dict incr counts logic
  }
}
set die [$block getDieArea]
puts [format "cells: logic %d, tie %d, repair buffers %d, total %d" \
  [dict get $counts logic] [dict get $counts tie] [dict get $counts repair] \
  [expr {[dict get $counts logic] + [dict get $counts tie] + [dict get $counts repair]}]]
puts [format "standard cell area: %.0f um2, die %.1f x %.1f um" $area \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]

# Timing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# PHY port
# Paths from the PHY's outputs and to its inputs, apart from the rest.
set phy_out [get_pins -of_objects [get_cells u_phy] -filter "direction == output"]
set phy_in  [get_pins -of_objects [get_cells u_phy] -filter "direction == input && name != clk && name !~ rx_*"]
report_checks -from $phy_out -path_delay max -format full_clock_expanded -digits 3
report_checks -to $phy_in -path_delay max -format full_clock_expanded -digits 3
report_checks -from $phy_out -path_delay min -digits 3
report_checks -to $phy_in -path_delay min -digits 3

# Worst paths elsewhere
report_checks -path_delay max -group_path_count 5 -digits 3
