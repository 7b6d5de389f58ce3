# ============================================================================
# ulta_site.sed: one scan flip-flop with its scan enable tied low
# ============================================================================

# The chain still traces through SCD, so only the simulation can see that
# this flip-flop captures its functional input in shift mode.
/\\u_farrow\.out_data\[0\]\$_DFF_PN0_ /,/;$/s/\.SCE([^)]*)/.SCE(1'b0)/
