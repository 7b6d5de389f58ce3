# ============================================================================
# ulta_site.tcl: spare cell groups added to the routed partition
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
source $::env(ULTA_ROOT)/eco/spares.tcl
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Incremental routing starts before any edit
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(ULTA_ROOT)/flow/ulta_site/pre_global_route.tcl
global_route -start_incremental -allow_congestion

# Spare groups
# Points inside an SRAM or its halo are skipped.
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [spare_macro_box $inst $::env(ULTA_SITE_HALO)]
  }
}
set points [spare_grid $block $::env(ULTA_SPARE_PITCH) $blocked]
set points [spare_cover $block $points $blocked $::env(ULTA_SPARE_REACH)]
set ::spare_leaves [clock_leaves $block]
set spares {}
set group 0
foreach point $points {
  lassign $point x y
  set name [format "g%02d" $group]
  lappend spares {*}[add_spare_group $block $name $x $y]
  puts [format "eco: spare group %s at %.2f %.2f" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr group
}
puts "eco: $group spare groups, [llength $spares] cells"

place_new_cells $block $spares
global_connect

# Routing of the new nets alone
set nets [nets_of $spares]
set rerouted [take_up_wires $nets]
global_route -end_incremental -allow_congestion
puts "eco: [llength $nets] nets routed, $rerouted of them rerouted"
route_eco $nets

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "eco: cells [expr {[llength [$block getInsts]] - $cells_before}] added, fill included"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
