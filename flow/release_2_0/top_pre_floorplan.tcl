# ============================================================================
# top_pre_floorplan.tcl: REVISION ties kept out of tie repair
# ============================================================================

# Tie repair would replace each REVISION tie by a new cell beside its load,
# and dead logic removal would take the spare tie of the other value, which
# has no load. Both must keep their names and cells for a metal-only change
# of the value. top_post_floorplan.tcl frees them again before the grid
# connects their supply pins.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *revision_bit* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr count
  }
}
if {$count != 32} {
  error "top_pre_floorplan: expected 32 REVISION tie cells, found $count"
}
puts "top_pre_floorplan: $count REVISION tie cells kept"
