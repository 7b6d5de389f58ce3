# ============================================================================
# sources.mk: release 1.1 sources patched from release 1.0
# ============================================================================
