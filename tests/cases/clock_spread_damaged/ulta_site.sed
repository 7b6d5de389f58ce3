# ============================================================================
# ulta_site.sed: partition whose register tree starts at a delay cell
# ============================================================================

# A four-stage delay cell in place of the register tree's root buffer holds
# every register of each copy several tenths of a nanosecond late, while
# the pins that the parasitics name stay the same.
s/^\( *\)sg13g2_buf_16 clkbuf_regs_0_clk_core /\1sg13g2_dlygate4sd3_1 clkbuf_regs_0_clk_core /
