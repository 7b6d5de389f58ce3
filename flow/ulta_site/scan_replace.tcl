# ============================================================================
# scan_replace.tcl: scan flip-flops in place of the plain ones
# ============================================================================

# Two chains on the scan ports that the RTL declares
set_dft_config -max_chains 2 -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"

# The swap runs before the power grid exists, because on this kit it fails after
scan_replace
