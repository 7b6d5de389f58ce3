# ============================================================================
# measure.mk: cell census and power breakdown of both levels
# ============================================================================

MEASURE_BUILD        ?= build/measure
MEASURE_SITE         ?= build/ulta_site/results/ihp-sg13g2/ulta_site/release_1_1
MEASURE_TOP          ?= build/ulta_top/results/ihp-sg13g2/ulta_top/release_1_2
MEASURE_SITE_SIGNOFF ?= build/signoff/ulta_site
MEASURE_TOP_SIGNOFF  ?= build/signoff/ulta_top_1_2
MEASURE_SITE_CONFIG  ?= signoff/ulta_site_eco.toml
MEASURE_TOP_CONFIG   ?= signoff/ulta_top_1_2.toml
MEASURE_UNPLACED     ?= build/ulta_site/results/ihp-sg13g2/ulta_site/base/1_synth.odb

.PHONY: measure

# $(1) level, $(2) database folder, $(3) sign-off folder, $(4) power options
define measure_level
	@mkdir -p $(MEASURE_BUILD)/$(1)
	$(OPENROAD) -no_init -exit -python scripts/cell_census.py $(2)/6_final.odb \
	  $(MEASURE_BUILD)/$(1)/cells.tsv > $(MEASURE_BUILD)/$(1)/cells.log 2>&1 || \
	  { tail -3 $(MEASURE_BUILD)/$(1)/cells.log; exit 1; }
	@sed -n '/^cell_census/,$$p' $(MEASURE_BUILD)/$(1)/cells.log
	$(PYTHON) scripts/power_breakdown.py $(3) $(MEASURE_BUILD)/$(1)/power.tsv $(4) \
	  > $(MEASURE_BUILD)/$(1)/power.log || { tail -1 $(MEASURE_BUILD)/$(1)/power.log; exit 1; }
	@cat $(MEASURE_BUILD)/$(1)/power.log
endef

# The partition counts at the top with the power of its own run, and the
# PHY with the macro_mw of the top's configuration. Both scripts must also
# fail on a bad input: a database that is not placed, and an instance list
# cut short.
measure:
	$(call measure_level,ulta_site,$(MEASURE_SITE),$(MEASURE_SITE_SIGNOFF),--config $(MEASURE_SITE_CONFIG))
	$(call measure_level,ulta_top,$(MEASURE_TOP),$(MEASURE_TOP_SIGNOFF),--config $(MEASURE_TOP_CONFIG) \
	  --block ulta_site=$(MEASURE_SITE_SIGNOFF))
	! $(OPENROAD) -no_init -exit -python scripts/cell_census.py $(MEASURE_UNPLACED) \
	  $(MEASURE_BUILD)/unplaced.tsv > $(MEASURE_BUILD)/unplaced.log 2>&1
	grep -q "^cell_census: FAIL .* instances not placed" $(MEASURE_BUILD)/unplaced.log
	head -n 1000 $(MEASURE_TOP_SIGNOFF)/power/instances.tsv > $(MEASURE_BUILD)/instances_truncated.tsv
	! $(PYTHON) scripts/power_breakdown.py $(MEASURE_TOP_SIGNOFF) $(MEASURE_BUILD)/truncated.tsv \
	  --instances $(MEASURE_BUILD)/instances_truncated.tsv --config $(MEASURE_TOP_CONFIG) \
	  --block ulta_site=$(MEASURE_SITE_SIGNOFF) > $(MEASURE_BUILD)/truncated.log 2>&1
	grep -q "^power_breakdown: FAIL groups add up to .* sign-off's power_mw" $(MEASURE_BUILD)/truncated.log
	@echo "measure: both levels measured, unplaced database and truncated instance list fail"
