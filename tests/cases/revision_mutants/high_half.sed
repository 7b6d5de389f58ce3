# ============================================================================
# high_half.sed: a REVISION fault for the release 1.1 testbench
# ============================================================================

# REVISION's major number read in bits 23:16
s/read_value\[15:8\] = REVISION_MAJOR;/read_value[23:16] = REVISION_MAJOR;/
