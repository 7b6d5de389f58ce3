# ============================================================================
# report_place.tcl: placed size and slow-corner timing of ulta_site
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(ULTA_SITE_REPORT) w]

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------

set counts [dict create logic 0 buffer 0 tie 0 macro 0]
set areas [dict create logic 0.0 buffer 0.0 tie 0.0 macro 0.0]
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
    lappend srams [$inst getName]
  } elseif {[string match sg13g2_buf_* $name]} {
    set kind buffer
  } elseif {[string match sg13g2_tie* $name]} {
    set kind tie
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area [expr {[dict get $areas logic] + [dict get $areas buffer] + [dict get $areas tie]}]

puts $out "Cells and area"
foreach kind {logic buffer tie macro} {
  puts $out [format "  %-8s %7d  %10.0f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts $out [format "  core     %.2f x %.2f um, %.0f um2" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts $out [format "  utilisation %.1f%% (cells and macros), %.1f%% (cells over the free core)" \
  [expr {100.0 * ($cell_area + [dict get $areas macro]) / $core_area}] \
  [expr {100.0 * $cell_area / ($core_area - [dict get $areas macro])}]]

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

proc path_line {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  return [format "  %8.3f  %s -> %s" [get_property $path_end slack] $start $end]
}

# The session holds the slow corner alone, so these figures are its own
set failing [llength [find_timing_paths -path_delay max -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max 0.0]]
puts $out "\nSetup at the slow corner, placed, ideal clocks"
puts $out [format "  WNS %.3f ns, TNS %.3f ns, %d failing endpoints (1000 counted at most)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $failing]

# SRAM read and write paths apart
set sram_pins {}
foreach name $srams {
  lappend sram_pins {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
}
puts $out "\nSRAM read paths (from DOUT), worst 10"
foreach path_end [find_timing_paths -path_delay max -through $sram_pins \
  -group_path_count 10 -endpoint_path_count 1] {
  puts $out [path_line $path_end]
}
puts $out "\nSRAM input paths, worst 10"
foreach path_end [find_timing_paths -path_delay max -to [get_cells $srams] \
  -group_path_count 10 -endpoint_path_count 1] {
  puts $out [path_line $path_end]
}

# Longest paths elsewhere, one per endpoint
puts $out "\nWorst 30 endpoints"
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 \
  -endpoint_path_count 1] {
  puts $out [path_line $path_end]
}
close $out
