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

# Flush with the north edge from the corner away from the pin edge. R0 puts
# their pins on the south side, facing the logic.
set x [expr {double([$core xMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
foreach name $srams {
  set master [[$block findInst $name] getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  place_macro -macro_name $name -location [list $x [expr {$top - $height}]] -orientation R0
  set x [expr {$x + $width + 2 * $halo}]
}
