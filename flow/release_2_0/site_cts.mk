# ============================================================================
# site_cts.mk: release 2.0 partition clock tree settings
# ============================================================================

# Left to itself, the tree builder drove every branch and leaf with
# sg13g2_buf_16, so the tree took 9.6 of the partition's 26.5 mW. Eight
# flip-flops per leaf need no more than sg13g2_buf_4, and the trunk
# sg13g2_buf_8. The dummy loads that balanced the leaves are left out: they
# added 150 cells for 5 ps of spread.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
                  -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
                  -dont_use_dummy_load

# Sign-off read the fast corner's hold 0.051 ns short of the 0.08 ns that
# repair aimed at (run P1), at the queue SRAMs' inputs
export HOLD_SLACK_MARGIN = 0.1

# Flip-flops that the tree builder hangs on branch nets move onto leaves
# before repair (site_post_cts.tcl, which then sources the partition's own
# post_cts.tcl)
export POST_CTS_TCL = $(REL20_FLOW)/site_post_cts.tcl
