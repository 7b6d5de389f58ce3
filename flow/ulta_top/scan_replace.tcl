# ============================================================================
# scan_replace.tcl: scan flip-flops in place of the plain ones
# ============================================================================

# The swap runs before the power grid exists, because on this kit it fails
# after. The chains are stitched by scan_stitch.tcl once the flops are placed.
scan_replace

# The scan enable is left free from here on, so that repair buffers its net
# and hold repair also sees the shift paths that sign-off times in its own
# mode. The stage constraints written from here carry no case on it.
unset_case_analysis [get_ports scan_en]
