# ============================================================================
# high_half.sed: a REVISION fault for the release 2.0 testbench
# ============================================================================

# REVISION read eight bits high, major number in bits 23:16
s/read_value\[15:0\] = revision_value;/read_value[23:8] = revision_value;/
