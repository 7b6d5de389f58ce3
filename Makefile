# ============================================================================
# Makefile: views, checks and flow stages of Pajuil-ULTA
# ============================================================================

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

.PHONY: FORCE check-phy-views site-synth site-floorplan site-place site-place-report

# Keeps a stage's hash file unchanged, and so its date, while the content of
# its inputs stays the same: stages follow content, never dates
define update_hash
	@cmp -s $@.tmp $@ && rm -f $@.tmp || mv -f $@.tmp $@
endef

# ----------------------------------------------------------------------------
# PHY views
# ----------------------------------------------------------------------------

PHY_BUILD   := build/phy_views
PHY_DAMAGED := tests/cases/phy_views_damaged

# The damaged copy must fail, on its moved clock pin and its short arc
check-phy-views:
	@mkdir -p $(PHY_BUILD)
	$(PYTHON) scripts/check_phy_views.py
	! $(PYTHON) scripts/check_phy_views.py --lef $(PHY_DAMAGED)/rxphy_x4.lef \
	  --slow $(PHY_DAMAGED)/rxphy_x4_slow_1p08V_125C.lib > $(PHY_BUILD)/damaged.log
	grep -q "pin clk is on Metal5" $(PHY_BUILD)/damaged.log
	grep -q "pin rxk cell_rise is \[5.0\]" $(PHY_BUILD)/damaged.log

# ----------------------------------------------------------------------------
# ulta_site partition
# ----------------------------------------------------------------------------

SITE_BUILD   := build/ulta_site
SITE_CONFIG  := flow/ulta_site/config.mk
SITE_HOOKS   := $(sort $(wildcard flow/ulta_site/*.tcl))
SITE_SDC     := constraints/ulta_site_func.sdc
SITE_RESULTS := $(SITE_BUILD)/results/ihp-sg13g2/ulta_site/base
SITE_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(CURDIR)/$(SITE_CONFIG) WORK_HOME=$(CURDIR)/$(SITE_BUILD) \
                NUM_CORES=$(NUM_CORES)

site-synth: $(SITE_RESULTS)/1_synth.odb
site-floorplan: $(SITE_RESULTS)/2_floorplan.odb
site-place: $(SITE_RESULTS)/3_place.odb

# Synthesis
$(SITE_BUILD)/synth.sha256: FORCE
	@mkdir -p $(@D)
	@files=$$($(SITE_ORFS) -s print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: *//p'); \
	test -n "$$files" || { echo "ulta_site: no RTL files"; exit 1; }; \
	sha256sum $$files $(SITE_CONFIG) $(SITE_SDC) | sed 's| $(CURDIR)/| |' | sha256sum > $@.tmp
	$(update_hash)

$(SITE_RESULTS)/1_synth.odb: $(SITE_BUILD)/synth.sha256
	$(SITE_ORFS) clean_synth
	$(SITE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan, macros, rows, grid and pins
$(SITE_BUILD)/floorplan.sha256: $(SITE_BUILD)/synth.sha256 FORCE
	@sha256sum $< $(SITE_CONFIG) $(SITE_HOOKS) $(SITE_SDC) | sha256sum > $@.tmp
	$(update_hash)

$(SITE_RESULTS)/2_floorplan.odb: $(SITE_BUILD)/floorplan.sha256 | $(SITE_RESULTS)/1_synth.odb
	$(SITE_ORFS) clean_floorplan
	$(SITE_ORFS) do-floorplan

# Global and detailed placement
$(SITE_BUILD)/place.sha256: $(SITE_BUILD)/floorplan.sha256 FORCE
	@sha256sum $< | sha256sum > $@.tmp
	$(update_hash)

$(SITE_RESULTS)/3_place.odb: $(SITE_BUILD)/place.sha256 | $(SITE_RESULTS)/2_floorplan.odb
	$(SITE_ORFS) clean_place
	$(SITE_ORFS) do-place

# Placed timing at the slow corner alone, SRAM paths apart
site-place-report: $(SITE_RESULTS)/3_place.odb
	$(SITE_ORFS) CORNERS=slow ULTA_SITE_REPORT=$(CURDIR)/$(SITE_BUILD)/place_report.txt \
	  RUN_SCRIPT=$(CURDIR)/flow/ulta_site/report_place.tcl run
	cat $(SITE_BUILD)/place_report.txt
