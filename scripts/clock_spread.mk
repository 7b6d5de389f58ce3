# ============================================================================
# clock_spread.mk: flat clk_core arrival spread of both levels
# ============================================================================

# Release 2.0's routed layouts and sign-off's run of each by default. The
# standard cells are timed with the flow platform's Liberty, as sign-off
# times them.
CLOCK_SPREAD_BUILD        ?= $(CHECKS_BUILD)/clock_spread
CLOCK_SPREAD_TOP          ?= $(REL20_TOP_FINAL)/6_final.odb
CLOCK_SPREAD_SITE         ?= $(REL20_SITE_RESULTS)/6_final.odb
CLOCK_SPREAD_TOP_SIGNOFF  ?= $(SIGNOFF_OUT)/ulta_top_2_0
CLOCK_SPREAD_SITE_SIGNOFF ?= $(SIGNOFF_OUT)/ulta_site_2_0
CLOCK_SPREAD_CELL_LIBS    ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CLOCK_SPREAD_LIMIT        ?= 0.35
CLOCK_SPREAD_DAMAGED      := tests/cases/clock_spread_damaged

CLOCK_SPREAD_RUN = FLAT_TOP_NETLIST=$(CLOCK_SPREAD_BUILD)/ulta_top_flat.v \
                   FLAT_TOP_SPEF=$(CLOCK_SPREAD_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
                   FLAT_SITE_SPEF=$(CLOCK_SPREAD_SITE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
                   FLAT_CELL_LIB_DIR=$(CLOCK_SPREAD_CELL_LIBS) CLOCK_SPREAD_LIMIT=$(CLOCK_SPREAD_LIMIT)

.PHONY: clock-spread

# The partition whose register tree starts at a delay cell must fail first;
# then the layouts themselves
clock-spread:
	@mkdir -p $(CLOCK_SPREAD_BUILD)
	cmp -s $(CLOCK_SPREAD_TOP) $(CLOCK_SPREAD_TOP_SIGNOFF)/layout/final.odb || \
	  { echo "clock-spread: $(CLOCK_SPREAD_TOP_SIGNOFF) holds no extraction of $(CLOCK_SPREAD_TOP)"; exit 1; }
	cmp -s $(CLOCK_SPREAD_SITE) $(CLOCK_SPREAD_SITE_SIGNOFF)/layout/final.odb || \
	  { echo "clock-spread: $(CLOCK_SPREAD_SITE_SIGNOFF) holds no extraction of $(CLOCK_SPREAD_SITE)"; exit 1; }
	$(call flat_netlist,$(CLOCK_SPREAD_TOP),$(CLOCK_SPREAD_BUILD)/ulta_top_flat.v)
	$(call flat_netlist,$(CLOCK_SPREAD_SITE),$(CLOCK_SPREAD_BUILD)/ulta_site_flat.v)
	sed -f $(CLOCK_SPREAD_DAMAGED)/ulta_site.sed $(CLOCK_SPREAD_BUILD)/ulta_site_flat.v \
	  > $(CLOCK_SPREAD_BUILD)/ulta_site_damaged.v
	! cmp -s $(CLOCK_SPREAD_BUILD)/ulta_site_flat.v $(CLOCK_SPREAD_BUILD)/ulta_site_damaged.v
	! $(CLOCK_SPREAD_RUN) FLAT_SITE_NETLIST=$(CLOCK_SPREAD_BUILD)/ulta_site_damaged.v \
	  $(STA) -no_init -exit scripts/clock_spread.tcl > $(CLOCK_SPREAD_BUILD)/damaged.log 2>&1
	grep "^FAIL  clk_core spread over all flip-flops" $(CLOCK_SPREAD_BUILD)/damaged.log
	$(CLOCK_SPREAD_RUN) FLAT_SITE_NETLIST=$(CLOCK_SPREAD_BUILD)/ulta_site_flat.v \
	  $(STA) -no_init -exit scripts/clock_spread.tcl > $(CLOCK_SPREAD_BUILD)/clock_spread.log 2>&1; \
	status=$$?; \
	grep -E '^(pass|FAIL|clock) |^clock_spread|^Error' $(CLOCK_SPREAD_BUILD)/clock_spread.log; \
	test $$status -eq 0
	@echo "clock-spread: damaged partition fails, layouts pass"
