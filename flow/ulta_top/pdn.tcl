# ============================================================================
# pdn.tcl: power grid and VDDA straps of ulta_top
# ============================================================================

set block [ord::get_db_block]
set phy   [$block findInst u_phy]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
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

# ============================================================================
# Core grid
# ============================================================================

# TopMetal2 pairs run 80 um apart, phased so that four of them lie on the
# PHY's VDD and VSS pins (VDD at the lowest one).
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
set tm2_offset  [expr {fmod($vdd_low - $core_bottom, $pair_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 35.0 -pitch $pair_pitch -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 30.0 -pitch $pair_pitch \
  -offset $tm2_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# Macro grids
# ============================================================================

# Partitions: their TopMetal1 supply pins join the TopMetal2 straps above.
define_pdn_grid -name partition -macro -cells ulta_site -grid_over_pg_pins
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 stripes across the Metal4 supply pins, up to TopMetal1.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# PHY keep-out
# TopMetal2 may cross the PHY only on its VDD and VSS pins, so the rest of
# the macro is blocked on TopMetal2 while the straps are drawn.
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set bands {}
foreach net {VDD VSS} {
  foreach mpin [[[$phy getMaster] findMTerm $net] getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend bands [list [expr {[$phy_box yMin] + [$shape yMin]}] [expr {[$phy_box yMin] + [$shape yMax]}]]
    }
  }
}
set bands [lsort -integer -index 0 $bands]
set keepouts {}
set from [$phy_box yMin]
foreach band $bands {
  lassign $band low high
  if {$low > $from} {
    lappend keepouts [odb::dbObstruction_create $block $tm2 [$phy_box xMin] $from [$phy_box xMax] $low]
  }
  set from $high
}
if {$from < [$phy_box yMax]} {
  lappend keepouts [odb::dbObstruction_create $block $tm2 [$phy_box xMin] $from [$phy_box xMax] [$phy_box yMax]]
}

pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# ============================================================================
# VDDA
# ============================================================================

# Four 20 um TopMetal2 straps from the south edge across both VDDA pins,
# apart from the digital grid. Each is also a VDDA pin of the block.
set vdda_top {}
foreach mpin [[[$phy getMaster] findMTerm VDDA] getMPins] {
  foreach shape [$mpin getGeometry] {
    set high [expr {[$phy_box yMin] + [$shape yMax]}]
    if {$vdda_top eq "" || $high > $vdda_top} {
      set vdda_top $high
    }
  }
}
set vdda [$block findNet VDDA]
$vdda setSpecial
$vdda setSigType POWER
set vdda_wire [odb::dbSWire_create $vdda ROUTED]
set vdda_pin  [odb::dbBTerm_create $vdda VDDA]
$vdda_pin setSigType POWER
$vdda_pin setIoType INOUT
set strap_width [dbu 20.0]
set phy_width   [expr {[$phy_box xMax] - [$phy_box xMin]}]
foreach eighth {1 3 5 7} {
  set centre [expr {[$phy_box xMin] + $phy_width * $eighth / 8}]
  set left   [expr {$centre - $strap_width / 2}]
  set right  [expr {$left + $strap_width}]
  odb::dbSBox_create $vdda_wire $tm2 $left [[$block getDieArea] yMin] $right $vdda_top STRIPE
  set bpin [odb::dbBPin_create $vdda_pin]
  odb::dbBox_create $bpin $tm2 $left [[$block getDieArea] yMin] $right $vdda_top
  $bpin setPlacementStatus FIRM
}
