# ============================================================================
# macros.tcl: the queue SRAMs side by side along the north edge
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo $::env(ULTA_SITE_HALO)

# SRAMs in name order, so antenna 0 comes first
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 2} {
  error "expected the two queue SRAMs, found [llength $srams]: $srams"
}

# Flush with the north edge, the first at the west corner and the last at
# the east corner, with the spare width shared out between them. R0 puts
# their pins on the south side, facing the logic. The places are exact,
# since snapping the pins to tracks would push the last SRAM out of the core
# and only 6 of its 186 pins meet a track anyway.
set left [expr {double([$core xMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
set row_width 0.0
foreach name $srams {
  set row_width [expr {$row_width + double([[[$block findInst $name] getMaster] getWidth]) / $dbu}]
}
set gap [expr {(double([$core dx]) / $dbu - $row_width) / ([llength $srams] - 1)}]
if {$gap < 2 * $halo} {
  error "the core is too narrow for the SRAM row"
}

set x $left
foreach name $srams {
  set master [[$block findInst $name] getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  place_macro -macro_name $name -location [list $x [expr {$top - $height}]] -orientation R0 -exact
  set x [expr {$x + $width + $gap}]
}
