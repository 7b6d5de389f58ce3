# ============================================================================
# revision_unmapped.sed: a REVISION fault for the release 2.0 testbench
# ============================================================================

# REVISION decoded at 0x03C, so 0x00C answers SLVERR as in release 1.0
s/^\( *\)REG_REVISION: begin/\112'h03C: begin/
