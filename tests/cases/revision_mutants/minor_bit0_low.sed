# ============================================================================
# minor_bit0_low.sed: a REVISION fault for the release 1.1 testbench
# ============================================================================

# Bit 0 of REVISION stuck low: minor number 0
s/REVISION_MINOR = 8'd1;/REVISION_MINOR = 8'd0;/
