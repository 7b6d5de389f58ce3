# ============================================================================
# eco_supply.tcl: join late-added cells' supply pins to the grid
# ============================================================================

# Run T2's scan-port buffers were marked do-not-touch before the stitch
# script's global_connect, which skips such cells, so their supply pins
# stayed on no net. The cells sit in rows whose rails already carry VDD and
# VSS, so only the database's connections change.
read_db $::env(ULTA_ODB)
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
write_db $::env(ULTA_ODB)
