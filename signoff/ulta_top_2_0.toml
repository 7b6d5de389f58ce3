# ============================================================================
# ulta_top_2_0.toml: top-level sign-off of release 2.0
# ============================================================================

name     = "ulta_top-release_2_0"
include  = ["signoff/ulta_top.limits.toml", "signoff/ulta_top.common.toml"]
design   = "designs/ulta_top_2_0.json"
patience = 4

# The routed top after its two repair rounds; the flow reads the extraction
# of each earlier stage with -D stage=NAME
[vars]
stage = "release_2_0_eco2"

[files]
synth = "build/ulta_top/results/ihp-sg13g2/ulta_top/release_2_0/1_2_yosys.v"
odb   = "build/ulta_top/results/ihp-sg13g2/ulta_top/$stage/6_final.odb"
gds   = "build/ulta_top/results/ihp-sg13g2/ulta_top/$stage/6_final.gds"

# The partition's release 2.0 views, layout and sign-off run
[[macro]]
name   = "ulta_site"
lef    = "build/ulta_site/views_2_0/ulta_site.lef"
gds    = "build/ulta_site/results/ihp-sg13g2/ulta_site/release_2_0/6_final.gds"
lib    = { slow = "build/ulta_site/views_2_0/ulta_site_slow.lib", typical = "build/ulta_site/views_2_0/ulta_site_typ.lib", fast = "build/ulta_site/views_2_0/ulta_site_fast.lib" }
report = "build/signoff/ulta_site_2_0/report.json"

# Release 2.0 targets
[[goal]]
figure = "power_mw"
max    = 243.4

[[goal]]
figure = "setup_slack_ns"
min    = 0.10

[[goal]]
figure = "hold_slack_ns"
min    = 0.03
