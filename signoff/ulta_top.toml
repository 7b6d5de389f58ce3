# ============================================================================
# ulta_top.toml: sign-off configuration of the ulta_top level
# ============================================================================

include = ["signoff/ulta_top.limits.toml", "signoff/ulta_top.common.toml"]
design  = "designs/ulta_top.json"
patience = 4

# The layout judged: the repair stage's second round (eco2), or a layout
# that a repair round starts from (base, eco), whose parasitics it reads
[vars]
stage = "eco2"

[files]
synth = "build/ulta_top/results/ihp-sg13g2/ulta_top/base/1_2_yosys.v"
odb   = "build/ulta_top/results/ihp-sg13g2/ulta_top/$stage/6_final.odb"
gds   = "build/ulta_top/results/ihp-sg13g2/ulta_top/$stage/6_final.gds"

# The partition's release 1.0 views
[[macro]]
name = "ulta_site"
lef  = "build/ulta_site/views/ulta_site.lef"
gds  = "build/ulta_site/results/ihp-sg13g2/ulta_site/base/6_final.gds"
lib  = { slow = "build/ulta_site/views/ulta_site_slow.lib", typical = "build/ulta_site/views/ulta_site_typ.lib", fast = "build/ulta_site/views/ulta_site_fast.lib" }
