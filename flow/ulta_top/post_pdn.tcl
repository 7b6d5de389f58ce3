# ============================================================================
# post_pdn.tcl: VDDA straps of ulta_top, PHY keep-out released
# ============================================================================

set block [ord::get_db_block]
set phy   [$block findInst u_phy]
set tm2   [[ord::get_db_tech] findLayer TopMetal2]
set phy_box [$phy getBBox]

# The TopMetal2 blockage over the PHY served the grid only.
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $tm2} {
    odb::dbObstruction_destroy $obstruction
  }
}

# PHY supply pins
# Each VDD and VSS pin of the PHY joins the two strap ends in line with it,
# west and east of the PHY, by a bridge of the pin's own height.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bridges [odb::dbSWire_create $net ROUTED]
  foreach mpin [[[$phy getMaster] findMTerm $name] getMPins] {
    foreach shape [$mpin getGeometry] {
      set low  [expr {[$phy_box yMin] + [$shape yMin]}]
      set high [expr {[$phy_box yMin] + [$shape yMax]}]
      set west {}
      set east {}
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [$sbox getTechLayer] ne $tm2 || [$sbox yMin] != $low || [$sbox yMax] != $high} {
            continue
          }
          if {[$sbox xMax] <= [$phy_box xMin]} {
            set west [$sbox xMax]
          } elseif {[$sbox xMin] >= [$phy_box xMax]} {
            set east [$sbox xMin]
          }
        }
      }
      if {$west eq "" || $east eq ""} {
        error "post_pdn: no $name strap in line with the PHY pin at [ord::dbu_to_microns $low] um"
      }
      odb::dbSBox_create $bridges $tm2 $west $low $east $high STRIPE
    }
  }
}

# VDDA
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
set strap_width [ord::microns_to_dbu 20.0]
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
