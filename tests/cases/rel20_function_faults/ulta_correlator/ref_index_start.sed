# ============================================================================
# ref_index_start.sed: a correlator fault for the release 2.0 testbench
# ============================================================================

# The first pass after a start reads site 0 one sample late, so site 1's
# lag -16 takes the sum of lag -15. Only the start branch changes; the
# branch that moves to the next site keeps its -16.
/pass_site  <= 2'd1;/{
n
s/ref_index  <= -10'sd16;/ref_index  <= -10'sd15;/
}
