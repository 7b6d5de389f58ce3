# ============================================================================
# pdn.tcl: power grid of ulta_top
# ============================================================================

set block [ord::get_db_block]
set phy   [$block findInst u_phy]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Global connections
add_global_connection -net VDD  -pin_pattern {^VDD$} -power
add_global_connection -net VDD  -pin_pattern {^VDD!$}
add_global_connection -net VDD  -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS  -pin_pattern {^VSS$} -ground
add_global_connection -net VSS  -pin_pattern {^VSS!$}
add_global_connection -net VDDA -inst_pattern {^u_phy$} -pin_pattern {^VDDA$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal2 pairs run 80 um apart, phased so that four of them lie on the
# PHY's VDD and VSS pins (VDD at the lowest one). The offset gives a
# strap's centre line.
set phy_box  [$phy getBBox]
set vdd_low  {}
foreach mpin [[[$phy getMaster] findMTerm VDD] getMPins] {
  foreach shape [$mpin getGeometry] {
    set low [expr {[um [$phy_box yMin]] + [um [$shape yMin]]}]
    if {$vdd_low eq "" || $low < $vdd_low} {
      set vdd_low $low
    }
  }
}
set core_bottom [um [[$block getCoreArea] yMin]]
set pair_pitch  80.0
set tm2_width   10.0
set tm2_offset  [expr {fmod($vdd_low + $tm2_width / 2.0 - $core_bottom, $pair_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 35.0 -pitch $pair_pitch -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing 30.0 -pitch $pair_pitch \
  -offset $tm2_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Partitions: their TopMetal1 supply pins join the TopMetal2 straps above.
define_pdn_grid -name partition -macro -cells ulta_site -grid_over_pg_pins
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 stripes across the Metal4 supply pins, up to TopMetal1.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# PHY keep-out
# TopMetal2 may cross the PHY only on its VDD and VSS pins. The PHY is
# blocked on TopMetal2 while the flow draws the grid, and post_pdn.tcl then
# bridges the straps that are in line with those pins.
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
odb::dbObstruction_create $block $tm2 [$phy_box xMin] [$phy_box yMin] [$phy_box xMax] [$phy_box yMax]
