# ============================================================================
# eco_supply.tcl: join late-added cells' supply pins to the grid
# ============================================================================

# Run T2's scan buffers were added after the grid stage, whose connection
# rules the database does not keep, so their supply pins stayed on no net.
# The cells sit in rows whose rails already carry VDD and VSS, so only the
# database's connections change.
read_db $::env(ULTA_ODB)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $::env(ULTA_ODB)
