# ============================================================================
# floorplan.tcl: macros, fence and serial pins of ulta_top
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: instance $name not found"
  }
  return $inst
}

set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set die_centre  [expr {[um [expr {[$die xMin] + [$die xMax]}]] / 2.0}]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Two columns of two, the right column mirrored so that every partition's
# pins face the central column.
set site_master [[find_instance u_site0] getMaster]
set site_width  [um [$site_master getWidth]]
set site_height [um [$site_master getHeight]]
set channel     [snap $::env(ULTA_CHANNEL) 0.42]
set lower_y     [snap $core_bottom 0.42]
set upper_y     [snap [expr {$lower_y + $site_height + $channel}] 0.42]
set left_x      [snap $core_left 0.48]
set right_x     [snap [expr {$core_right - $site_width}] 0.48]

place_macro -macro_name u_site0 -location [list $left_x $lower_y] -orientation R0
place_macro -macro_name u_site1 -location [list $left_x $upper_y] -orientation R0
place_macro -macro_name u_site2 -location [list $right_x $lower_y] -orientation MY
place_macro -macro_name u_site3 -location [list $right_x $upper_y] -orientation MY

set partition_top [expr {$upper_y + $site_height}]
set central_left  [expr {$left_x + $site_width}]
set central_right $right_x
if {$central_right - $central_left < 760.0} {
  error "floorplan: central column is [expr {$central_right - $central_left}] um, the PHY and its halo need 760 um"
}

# ----------------------------------------------------------------------------
# Receive PHY
# ----------------------------------------------------------------------------

# The PHY abuts the middle of the south edge, serial pins down. It lies
# partly below the core, where place_macro refuses it, so it is placed in
# the database directly.
set phy        [find_instance u_phy]
set phy_width  [um [[$phy getMaster] getWidth]]
set phy_height [um [[$phy getMaster] getHeight]]
set phy_x      [snap [expr {$die_centre - $phy_width / 2.0}] 0.48]
set phy_y      [um [$die yMin]]
$phy setOrient R0
$phy setLocation [ord::microns_to_dbu $phy_x] [ord::microns_to_dbu $phy_y]
$phy setPlacementStatus FIRM

set phy_top [expr {$phy_y + $phy_height}]

# ----------------------------------------------------------------------------
# Capture SRAMs
# ----------------------------------------------------------------------------

# A stack in the central column below the north band of the sample bus, each
# SRAM with its pins down onto its own channel of capture and read flops.
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "floorplan: expected 4 instances of $sram_master, found [llength $srams]"
}
set sram_width  [um [[[find_instance [lindex $srams 0]] getMaster] getWidth]]
set sram_height [um [[[find_instance [lindex $srams 0]] getMaster] getHeight]]
set north_band  100.0
set sram_channel 45.36
set sram_x [snap [expr {$die_centre - $sram_width / 2.0}] 0.48]
set sram_y [expr {$partition_top - $north_band - $sram_height}]
foreach name $srams {
  place_macro -macro_name $name -location [list $sram_x [snap $sram_y 0.42]] -orientation R0
  set sram_y [expr {$sram_y - $sram_height - $sram_channel}]
}

# ----------------------------------------------------------------------------
# PHY interface fence
# ----------------------------------------------------------------------------

# The registers on the PHY's parallel port sit in a band 30 to 130 um north
# of the PHY, spanning its north pins and 40 um either side, on whole rows.
set pin_left  $core_right
set pin_right $core_left
foreach mterm [[$phy getMaster] getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set box [$mterm getBBox]
  if {[um [$box yMax]] < $phy_height - 1e-3} {
    continue
  }
  set pin_left  [expr {min($pin_left,  $phy_x + [um [$box xMin]])}]
  set pin_right [expr {max($pin_right, $phy_x + [um [$box xMax]])}]
}
set row_height  3.78
set fence_left  [expr {$core_left + [snap [expr {$pin_left - 40.0 - $core_left}] 0.48]}]
set fence_right [expr {$core_left + [snap [expr {$pin_right + 40.0 - $core_left}] 0.48]}]
set fence_low   [expr {$core_bottom + ceil(($phy_top + 30.0 - $core_bottom) / $row_height - 1e-6) * $row_height}]
set fence_high  [expr {$fence_low + [snap 100.0 $row_height]}]
set fence [odb::dbRegion_create $block phy_interface]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence [ord::microns_to_dbu $fence_left] [ord::microns_to_dbu $fence_low] \
  [ord::microns_to_dbu $fence_right] [ord::microns_to_dbu $fence_high]
set group [odb::dbGroup_create $fence phy_interface]
set fenced 0
foreach inst [$block getInsts] {
  if {[string match "u_phy_if.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $group addInst $inst
    incr fenced
  }
}
if {$fenced == 0} {
  error "floorplan: no cell of u_phy_if found for the PHY interface fence"
}
puts "floorplan: $fenced PHY interface cells fenced"

# ----------------------------------------------------------------------------
# Serial pins
# ----------------------------------------------------------------------------

# rx_p and rx_n lie on the PHY's own serial pins at the south edge.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {rx_[pn]*} $name]} {
    continue
  }
  set mterm [[$phy getMaster] findMTerm $name]
  set mpin  [lindex [$mterm getMPins] 0]
  set shape [lindex [$mpin getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set width  [um [expr {[$shape xMax] - [$shape xMin]}]]
  set height [um [expr {[$shape yMax] - [$shape yMin]}]]
  set x [expr {$phy_x + [um [expr {[$shape xMin] + [$shape xMax]}]] / 2.0}]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$phy_y + $height / 2.0}]] \
    -pin_size [list $width $height]
}
