# ============================================================================
# major_bit9_high.sed: a REVISION fault for the release 1.1 testbench
# ============================================================================

# Bit 9 of REVISION stuck high: major number 3
s/REVISION_MAJOR = 8'd1;/REVISION_MAJOR = 8'd3;/
