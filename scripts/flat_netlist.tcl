# ============================================================================
# flat_netlist.tcl: a level's netlist with its antenna diodes
# ============================================================================

read_db $::env(FLAT_ODB)

# Fill cells carry no timing view; the diodes stay, since the parasitics
# name their pins
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(FLAT_NETLIST)
