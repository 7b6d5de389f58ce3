# ============================================================================
# top_post_floorplan.tcl: REVISION ties freed, then scan flip-flops
# ============================================================================

# global_connect skips a do-not-touch cell, so the REVISION ties are freed
# once tie repair and dead logic removal are past
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *revision_bit* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

source $::env(ULTA_ROOT)/flow/ulta_top/scan_replace.tcl
