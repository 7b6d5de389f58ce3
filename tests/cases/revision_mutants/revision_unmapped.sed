# ============================================================================
# revision_unmapped.sed: a REVISION fault for the release 1.1 testbench
# ============================================================================

# REVISION decoded at 0x03C, so 0x00C answers SLVERR again
s/^\( *\)REG_REVISION: begin/\112'h03C: begin/
