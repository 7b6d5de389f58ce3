# ============================================================================
# ulta_site.toml: sign-off configuration of the ulta_site partition
# ============================================================================

include = ["signoff/ulta_site.limits.toml", "signoff/ulta_site.common.toml"]
design  = "designs/ulta_site.json"

[files]
synth = "build/ulta_site/results/ihp-sg13g2/ulta_site/base/1_2_yosys.v"
odb   = "build/ulta_site/results/ihp-sg13g2/ulta_site/base/6_final.odb"
gds   = "build/ulta_site/results/ihp-sg13g2/ulta_site/base/6_final.gds"
