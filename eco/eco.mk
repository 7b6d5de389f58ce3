# ============================================================================
# eco.mk: release 1.1 by ECO on release 1.0's routed databases
# ============================================================================

ECO_VARIANT      := release_1_1
ECO_SITE_RESULTS := build/ulta_site/results/ihp-sg13g2/ulta_site/$(ECO_VARIANT)
ECO_SITE_VIEWS   := build/ulta_site/views_1_1
ECO_TOP_RESULTS  := build/ulta_top/results/ihp-sg13g2/ulta_top/$(ECO_VARIANT)

.PHONY: eco-site eco-site-gds eco-site-views eco-top-synth eco-top eco-top-gds
