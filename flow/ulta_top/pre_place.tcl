# ============================================================================
# pre_place.tcl: serial lanes kept out of port buffering
# ============================================================================

# rx_p and rx_n run straight from their pins onto the PHY's serial pins, so
# neither port buffering nor repair may put a cell on them.
set_dont_touch [get_nets {rx_p* rx_n*}]
