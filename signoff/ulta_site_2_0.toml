# ============================================================================
# ulta_site_2_0.toml: partition sign-off of release 2.0
# ============================================================================

name    = "ulta_site-release_2_0"
include = ["signoff/ulta_site.limits.toml", "signoff/ulta_site.common.toml"]
design  = "designs/ulta_site_2_0.json"

[files]
synth = "build/ulta_site/results/ihp-sg13g2/ulta_site/release_2_0/1_2_yosys.v"
odb   = "build/ulta_site/results/ihp-sg13g2/ulta_site/release_2_0/6_final.odb"
gds   = "build/ulta_site/results/ihp-sg13g2/ulta_site/release_2_0/6_final.gds"

# Release 2.0 targets
[[goal]]
figure = "setup_slack_ns"
min    = 0.10

[[goal]]
figure = "hold_slack_ns"
min    = 0.03
