# ============================================================================
# major_bit9_low.sed: a REVISION fault for the release 2.0 testbench
# ============================================================================

# Bit 9 of REVISION stuck low: major number 0
s/REVISION_MAJOR = 8'd2;/REVISION_MAJOR = 8'd0;/
