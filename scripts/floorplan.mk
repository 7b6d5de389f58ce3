# ============================================================================
# floorplan.mk: release 2.0 floorplan and scan checks
# ============================================================================

FLOORPLAN_BUILD    := build/floorplan
FLOORPLAN_SETTINGS := $(FLOORPLAN_BUILD)/settings.txt
FLOORPLAN_LINES    := '^(pass|FAIL|levels|top:|partition:|check_floorplan|Error| {6})'
FLOORPLAN_TOP_ODB  ?= $(REL20_TOP_FINAL)/6_final.odb
FLOORPLAN_SITE_ODB ?= $(REL20_SITE_RESULTS)/6_final.odb

.PHONY: rel20-floorplan rel20-floorplan-site floorplan-top-case

# Settings as release 2.0's flow reads them, one NAME=value a line
$(FLOORPLAN_SETTINGS): FORCE
	@mkdir -p $(@D)
	@{ $(REL20_SITE_ORFS) -s print-MAX_ROUTING_LAYER print-ULTA_SITE_UTILIZATION print-ULTA_SITE_HALO \
	     | sed -n -e 's/^MAX_ROUTING_LAYER: */SITE_MAX_ROUTING_LAYER=/p' \
	              -e 's/^ULTA_SITE_UTILIZATION: */SITE_UTILIZATION=/p' -e 's/^ULTA_SITE_HALO: */SITE_HALO=/p'; \
	   $(REL20_TOP_ORFS) -s print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: */TOP_MAX_ROUTING_LAYER=/p'; \
	 } > $@
	@echo "flow settings: $$(cat $@ | tr '\n' ' ')"

# $(1) log name, $(2) levels and databases
floorplan_check = env $$(cat $(FLOORPLAN_SETTINGS)) $(2) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
  > $(FLOORPLAN_BUILD)/$(1).log 2>&1; status=$$?; \
  grep -E $(FLOORPLAN_LINES) $(FLOORPLAN_BUILD)/$(1).log; test $$status -eq 0

# ----------------------------------------------------------------------------
# Placed partition (CI)
# ----------------------------------------------------------------------------

# The partition alone, as CI places it. A damaged copy, with a lane pin on
# the west edge, a queue SRAM turned and a chain cut, must fail on each, and
# so must a routing layer setting above Metal5.
FLOORPLAN_SITE_DAMAGED := tests/cases/site_floorplan_damaged
FLOORPLAN_SITE_START    = SITE_FLOORPLAN_ODB=$(REL20_SITE_RESULTS)/2_floorplan.odb

rel20-floorplan-site: $(REL20_SITE_RESULTS)/3_place.odb $(FLOORPLAN_SETTINGS)
	$(call floorplan_check,site_placed,FLOORPLAN_LEVELS=partition SITE_ODB=$< $(FLOORPLAN_SITE_START))
	rm -f $(FLOORPLAN_BUILD)/site_damaged.odb
	DAMAGE_IN=$< DAMAGE_OUT=$(FLOORPLAN_BUILD)/site_damaged.odb \
	  $(OPENROAD) -no_init -exit $(FLOORPLAN_SITE_DAMAGED)/ulta_site.tcl > $(FLOORPLAN_BUILD)/site_damage.log 2>&1 || \
	  { tail -3 $(FLOORPLAN_BUILD)/site_damage.log; exit 1; }
	! env $$(cat $(FLOORPLAN_SETTINGS)) SITE_MAX_ROUTING_LAYER=TopMetal1 FLOORPLAN_LEVELS=partition \
	  SITE_ODB=$(FLOORPLAN_BUILD)/site_damaged.odb $(FLOORPLAN_SITE_START) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOORPLAN_BUILD)/site_damaged.log 2>&1
	grep -q "^levels: the partition alone" $(FLOORPLAN_BUILD)/site_damaged.log
	grep -q "^FAIL  partition signal pins on its east edge (1 off it: lane_valid)" $(FLOORPLAN_BUILD)/site_damaged.log
	grep -q "^FAIL  u_queue.u_antenna1.u_macro MX on the core's north edge" $(FLOORPLAN_BUILD)/site_damaged.log
	grep -q "^FAIL  partition chain [01] stitched from" $(FLOORPLAN_BUILD)/site_damaged.log
	grep -q "^FAIL  partition routes signals up to Metal5 (flow setting TopMetal1)" $(FLOORPLAN_BUILD)/site_damaged.log
	@echo "rel20-floorplan-site: placed partition passes alone, damaged copy fails"

# ----------------------------------------------------------------------------
# Both routed levels (make signoff)
# ----------------------------------------------------------------------------

# The damaged top must fail on its unmirrored partition, its wide channel,
# its cell in the PHY halo, its bus pin on the west edge and its TopMetal2
# wire across the PHY. Its wire that lands on a PHY pin must pass.
FLOORPLAN_TOP_DAMAGED := tests/cases/top_floorplan_damaged
FLOORPLAN_TOP_LEFS    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                         $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                         $(TOP_SRAM)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
                         views/rxphy_x4/rxphy_x4.lef $(FLOORPLAN_TOP_DAMAGED)/ulta_site.lef

define floorplan_top_case
	! env $$(cat $(FLOORPLAN_SETTINGS)) FLOORPLAN_LEVELS=top TOP_DEF=$(FLOORPLAN_TOP_DAMAGED)/ulta_top.def \
	  TOP_LEFS="$(FLOORPLAN_TOP_LEFS)" \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOORPLAN_BUILD)/top_damaged.log 2>&1
	grep -q "^FAIL  u_site2 orientation R0, expected MY" $(FLOORPLAN_BUILD)/top_damaged.log
	grep -q "^FAIL  left channel 79.98 um, at most 50" $(FLOORPLAN_BUILD)/top_damaged.log
	grep -q "^FAIL  no cell within 30 um of u_phy (1 found" $(FLOORPLAN_BUILD)/top_damaged.log
	grep -q "pins not north over the central column: {sb_data\[5\]}" $(FLOORPLAN_BUILD)/top_damaged.log
	grep -q "^FAIL  no signal wire over u_phy off its own pins (1 of 2 routed signal nets: sb_valid TopMetal2)" \
	  $(FLOORPLAN_BUILD)/top_damaged.log
	grep -q "^FAIL  no top signal wire on TopMetal2 (1 of 2 routed signal nets: sb_valid)" $(FLOORPLAN_BUILD)/top_damaged.log
endef

floorplan-top-case: $(FLOORPLAN_SETTINGS)
	$(floorplan_top_case)
	@echo "floorplan-top-case: damaged top fails"

# The routed top and the routed partition of release 2.0, then the damaged
# top. FLOORPLAN_TOP_ODB and FLOORPLAN_SITE_ODB name other databases, such
# as the placed top.
rel20-floorplan: $(FLOORPLAN_SETTINGS)
	$(call floorplan_check,both_levels,TOP_ODB=$(FLOORPLAN_TOP_ODB) SITE_ODB=$(FLOORPLAN_SITE_ODB) $(FLOORPLAN_SITE_START))
	$(floorplan_top_case)
	@echo "rel20-floorplan: both levels pass, damaged top fails"
