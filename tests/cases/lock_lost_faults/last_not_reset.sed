# ============================================================================
# last_not_reset.sed: a LOCK_LOST or REVISION fault for the release 1.2 testbench
# ============================================================================

# The lock sample that detects a fall loses its reset: in reset it samples
# STATUS.LOCK as a flip-flop without reset would, so a reset that spans no
# rising clock edge (scan mode) leaves the old lock in it
s/^      lock_last <= '0;/      lock_last <= sts_lock;/
