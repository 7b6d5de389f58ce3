# ============================================================================
# floorplan_size.tcl: partition outline from the synthesized cell area
# ============================================================================

# Synthesis buffers go first, so the area counts only the logic
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area, scan flip-flops included
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_row_width 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]

  # A flip-flop counts at its scan twin's size, which scan_replace puts in
  # right after the floorplan
  set twin [[ord::get_db] findMaster [string map {sg13g2_dfr sg13g2_sdfr} [$master getName]]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    set macro_row_width [expr {$macro_row_width + $width}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
    incr cell_count
  }
}

# Site grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Core rectangle
# Square at the starting utilisation, widened where the SRAM row along the
# north edge needs it. The row runs from edge to edge, with two halos
# between neighbours.
set utilization [expr {$::env(ULTA_SITE_UTILIZATION) / 100.0}]
set halo $::env(ULTA_SITE_HALO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set row_width [expr {$macro_row_width + 2.0 * $halo * ($macro_count - 1)}]
set core_width [expr {max(sqrt($core_area), $row_width)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# A release that keeps an earlier outline names its core
if {[info exists ::env(ULTA_SITE_CORE)] && $::env(ULTA_SITE_CORE) ne ""} {
  lassign $::env(ULTA_SITE_CORE) core_width core_height
}

# Die with room for pin access around the core
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Partition cells  %7d  %10.0f um2" $cell_count $cell_area]
puts [format "Partition macros %7d  %10.0f um2" $macro_count $macro_area]
puts [format "Partition core   %.2f x %.2f um at %.0f%% utilisation" \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
