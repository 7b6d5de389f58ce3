# ============================================================================
# top_cts.mk: release 2.0 top clock tree settings
# ============================================================================

# sg13g2_buf_8 branches and sg13g2_buf_4 leaves, as in the partition, for
# the power that the buf_16 tree took (run R6). The tree builder leaves
# 0.5 ns of spread at the top (run Q1), which top_post_cts.tcl balances.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
                  -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
                  -dont_use_dummy_load -no_insertion_delay
export POST_CTS_TCL = $(REL20_FLOW)/top_post_cts.tcl
# Spare flip-flops further than this from their clock leaf's driver move
# to a nearer leaf (far_sinks.tcl): one 280 um away slewed 420 ps at
# sign-off against 150 ps (run R7)
export ULTA_FAR_SINK  = 150
