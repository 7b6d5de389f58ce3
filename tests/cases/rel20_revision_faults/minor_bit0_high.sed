# ============================================================================
# minor_bit0_high.sed: a REVISION fault for the release 2.0 testbench
# ============================================================================

# Bit 0 of REVISION stuck high: minor number 1
s/REVISION_MINOR = 8'd0;/REVISION_MINOR = 8'd1;/
