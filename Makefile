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

# ----------------------------------------------------------------------------
# Function: design files, benches, coverage and mutants
# ----------------------------------------------------------------------------

SIGNOFF ?= signoff
CI_OUT  := build/ci

.PHONY: bench site-bench top-bench site-mutants top-mutants

bench: site-bench top-bench

site-bench:
	$(SIGNOFF) run signoff/ulta_site.toml --only lock,design,bench -j $(NUM_CORES) --out $(CI_OUT)/site_bench

top-bench:
	$(SIGNOFF) run signoff/ulta_top.toml --only lock,design,bench -j $(NUM_CORES) --out $(CI_OUT)/top_bench

site-mutants:
	$(SIGNOFF) run signoff/ulta_site.toml --only mutants -j $(NUM_CORES) --out $(CI_OUT)/site_mutants

top-mutants:
	$(SIGNOFF) run signoff/ulta_top.toml --only mutants -j $(NUM_CORES) --out $(CI_OUT)/top_mutants

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci ci-early

ci: check-phy-views xcheck unit unit-case \
    rel20-xcheck rel20-bench rel20-coverage rel20-mutants rel20-faults rel20-early rel20-floorplan-site

# Function checks and early placement of releases 1.0, 1.1 and 1.2, outside
# make ci and make signoff
.PHONY: function-1x
function-1x: bench coverage site-mutants top-mutants site-place ci-early top-early \
             eco-xcheck eco-bench eco-coverage eco-revision-faults \
             rel12-xcheck rel12-bench rel12-coverage rel12-mutants rel12-faults

.PHONY: coverage site-coverage top-coverage
coverage: site-coverage top-coverage

site-coverage:
	$(SIGNOFF) run signoff/ulta_site.toml --only coverage -j $(NUM_CORES) --out $(CI_OUT)/site_coverage

top-coverage:
	$(SIGNOFF) run signoff/ulta_top.toml --only coverage -j $(NUM_CORES) --out $(CI_OUT)/top_coverage

ci-early: $(SITE_RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/ulta_site.toml --early $(SITE_RESULTS)/3_place.odb -j $(NUM_CORES) --out $(CI_OUT)/site_early

# ----------------------------------------------------------------------------
# PHY view generator and four-state reset check
# ----------------------------------------------------------------------------

.PHONY: phy-views xcheck

# Compared with views/rxphy_x4/ by the sign-off configuration
phy-views:
	rm -rf $(PHY_BUILD)/generated
	$(PYTHON) scripts/make_phy_views.py $(PHY_BUILD)/generated

XCHECK_BUILD := build/xcheck
XCHECK_BAD   := tests/cases/xcheck_bad
XCHECK_TB    := tests/xcheck/ulta_top_xcheck_tb.sv
XCHECK_RTL    = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/ulta_top.json'))['files']))")
XCHECK_LIBS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                views/rxphy_x4/rxphy_lanes_pkg.sv views/rxphy_x4/rxphy_x4_model.sv
XCHECK_IVERILOG := iverilog -g2012 -DFUNCTIONAL -s ulta_top_xcheck_tb

# The damaged copy, whose write response flag lost its reset, must fail
xcheck:
	@test -n "$(PDK_ROOT)" || { echo "xcheck: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(XCHECK_BUILD)
	$(XCHECK_IVERILOG) -o $(XCHECK_BUILD)/good.vvp $(XCHECK_LIBS) $(XCHECK_RTL) $(XCHECK_TB) \
	  > $(XCHECK_BUILD)/good_compile.log 2>&1 || { cat $(XCHECK_BUILD)/good_compile.log; exit 1; }
	vvp -n $(XCHECK_BUILD)/good.vvp > $(XCHECK_BUILD)/good.log 2>&1 || { cat $(XCHECK_BUILD)/good.log; exit 1; }
	grep -q "^XCHECK PASS" $(XCHECK_BUILD)/good.log
	rm -rf $(XCHECK_BUILD)/bad
	mkdir -p $(XCHECK_BUILD)/bad
	cp -r rtl $(XCHECK_BUILD)/bad/
	patch -s -d $(XCHECK_BUILD)/bad -p1 < $(XCHECK_BAD)/ulta_axi_slave.patch
	$(XCHECK_IVERILOG) -o $(XCHECK_BUILD)/bad.vvp $(XCHECK_LIBS) $(addprefix $(XCHECK_BUILD)/bad/,$(XCHECK_RTL)) \
	  $(XCHECK_TB) > $(XCHECK_BUILD)/bad_compile.log 2>&1 || { cat $(XCHECK_BUILD)/bad_compile.log; exit 1; }
	! vvp -n $(XCHECK_BUILD)/bad.vvp > $(XCHECK_BUILD)/bad.log 2>&1
	grep -q "^XCHECK FAIL" $(XCHECK_BUILD)/bad.log
	grep -q "s_axi_bresp is x" $(XCHECK_BUILD)/bad.log
	@echo "xcheck: RTL passes, damaged copy fails"

# ----------------------------------------------------------------------------
# ulta_site routing, GDS and hand-off views
# ----------------------------------------------------------------------------

SITE_VIEWS := $(SITE_BUILD)/views

.PHONY: site-route site-gds site-views

site-route: $(SITE_RESULTS)/6_final.odb
site-gds: $(SITE_RESULTS)/6_final.gds
site-views: $(SITE_VIEWS)/ulta_site_slow.lib $(SITE_VIEWS)/ulta_site_typ.lib $(SITE_VIEWS)/ulta_site_fast.lib

$(SITE_BUILD)/route.sha256: $(SITE_BUILD)/place.sha256 FORCE
	@sha256sum $< flow/ulta_site/post_cts.tcl flow/ulta_site/pre_global_route.tcl | sha256sum > $@.tmp
	$(update_hash)

$(SITE_RESULTS)/6_final.odb: $(SITE_BUILD)/route.sha256 | $(SITE_RESULTS)/3_place.odb
	$(SITE_ORFS) clean_cts clean_route clean_finish
	$(SITE_ORFS) do-cts do-route do-finish

$(SITE_RESULTS)/6_final.gds: $(SITE_RESULTS)/6_final.odb
	$(SITE_ORFS) do-gds

# One corner per session. The script and SDC count by their content, through
# a hash file, so that a new checkout of the same sources rebuilds nothing
$(SITE_BUILD)/views.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum flow/ulta_site/abstract.tcl $(SITE_SDC) | sha256sum > $@.tmp
	$(update_hash)

$(SITE_VIEWS)/ulta_site_%.lib: $(SITE_RESULTS)/6_final.odb $(SITE_BUILD)/views.sha256
	$(SITE_ORFS) CORNERS=$* ULTA_ABSTRACT=1 ULTA_VIEW_DIR=$(CURDIR)/$(SITE_VIEWS) \
	  RUN_SCRIPT=$(CURDIR)/flow/ulta_site/abstract.tcl run

include flow/ulta_top/top.mk
include tests/unit/unit.mk

# ----------------------------------------------------------------------------
# Project checks: flat timing, VDDA, PHY keep-out and scan shift
# ----------------------------------------------------------------------------

CHECKS_BUILD := build/checks
TOP_FINAL    ?= $(REL12_TOP_RESULTS)
SITE_FINAL   ?= $(ECO_SITE_RESULTS)
TECH_LEF     := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CELL_LEF     := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
STA          ?= sta
OPENROAD     ?= openroad

.PHONY: project-checks flat-timing vdda-check phy-keepout scan-shift antenna-strict wide-space

project-checks: flat-timing vdda-check phy-keepout scan-shift antenna-strict wide-space

# Each level's netlist is written from its database, as the hand-off writes
# it, because the flow's own netlists leave out the antenna diodes that the
# parasitics name. An earlier netlist is removed first, so that a missing
# database stops the check instead of leaving a stale netlist behind.
# $(1) database, $(2) netlist
flat_netlist = rm -f $(2); \
  FLAT_ODB=$(1) FLAT_NETLIST=$(2) $(OPENROAD) -no_init -exit scripts/flat_netlist.tcl > $(2:.v=.log) 2>&1 || \
  { tail -3 $(2:.v=.log); exit 1; }; \
  grep '^flat_netlist' $(2:.v=.log)

# Both corners, one per session. The PHY view with late rxd outputs must
# fail, and so must a partition netlist that lacks one antenna diode.
FLAT_LATE_PHY     := tests/cases/flat_timing_late_phy
FLAT_TOP_NETLIST  := $(CHECKS_BUILD)/ulta_top_flat.v
FLAT_SITE_NETLIST := $(CHECKS_BUILD)/ulta_site_flat.v
FLAT_LEVELS        = FLAT_TOP=$(TOP_FINAL) FLAT_SITE=$(SITE_FINAL) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST)
flat-timing:
	@mkdir -p $(CHECKS_BUILD)
	$(call flat_netlist,$(TOP_FINAL)/6_final.odb,$(FLAT_TOP_NETLIST))
	$(call flat_netlist,$(SITE_FINAL)/6_final.odb,$(FLAT_SITE_NETLIST))
	@for corner in slow fast; do \
	  FLAT_CORNER=$$corner $(FLAT_LEVELS) FLAT_SITE_NETLIST=$(FLAT_SITE_NETLIST) \
	    $(STA) -no_init -exit scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat_timing_$$corner.log 2>&1; \
	  status=$$?; \
	  grep -E '^(pass|FAIL) |^flat_timing|^Error' $(CHECKS_BUILD)/flat_timing_$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done
	sed -f $(FLAT_LATE_PHY)/rxphy_x4_slow.sed views/rxphy_x4/rxphy_x4_slow_1p08V_125C.lib \
	  > $(CHECKS_BUILD)/rxphy_x4_late_slow.lib
	! FLAT_CORNER=slow $(FLAT_LEVELS) FLAT_SITE_NETLIST=$(FLAT_SITE_NETLIST) FLAT_PHY_LIB=$(CHECKS_BUILD)/rxphy_x4_late_slow.lib \
	  $(STA) -no_init -exit scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat_timing_late_phy.log 2>&1
	grep -q "^FAIL  PHY outputs to u_phy_if *max" $(CHECKS_BUILD)/flat_timing_late_phy.log
	sed '0,/^ *sg13g2_antennanp /{/^ *sg13g2_antennanp /d}' $(FLAT_SITE_NETLIST) > $(CHECKS_BUILD)/ulta_site_no_diode.v
	! cmp -s $(FLAT_SITE_NETLIST) $(CHECKS_BUILD)/ulta_site_no_diode.v
	! FLAT_CORNER=slow $(FLAT_LEVELS) FLAT_SITE_NETLIST=$(CHECKS_BUILD)/ulta_site_no_diode.v \
	  $(STA) -no_init -exit scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat_timing_no_diode.log 2>&1
	grep -q "^FAIL  parasitics name only objects of the netlists" $(CHECKS_BUILD)/flat_timing_no_diode.log
	@echo "flat-timing: both corners pass, late PHY view and missing diode fail"

# Flat report of both levels, each corner and mode in its own session, with
# the parasitics that sign-off extracted of the same databases. Sign-off
# extracts from its own copy of each database, which for these layouts is
# the same file, so a sign-off folder of another release fails the
# comparison. FLAT_TOP_SIGNOFF and FLAT_SITE_SIGNOFF name other sign-off runs.
# The standard cells are timed with the kit's own Liberty unless
# FLAT_CELL_LIB_DIR names the flow platform's, which sign-off reads. All six
# sessions run, and the target fails after them if any of them failed.
FLAT_REPORT_BUILD := $(CHECKS_BUILD)/flat_report
FLAT_TOP_SIGNOFF   = $(SIGNOFF_OUT)/ulta_top_1_2
FLAT_SITE_SIGNOFF  = $(SIGNOFF_OUT)/ulta_site
.PHONY: flat-report
flat-report:
	@mkdir -p $(FLAT_REPORT_BUILD)
	$(call flat_netlist,$(TOP_FINAL)/6_final.odb,$(FLAT_REPORT_BUILD)/ulta_top_flat.v)
	$(call flat_netlist,$(SITE_FINAL)/6_final.odb,$(FLAT_REPORT_BUILD)/ulta_site_flat.v)
	cmp -s $(TOP_FINAL)/6_final.odb $(FLAT_TOP_SIGNOFF)/layout/final.odb || \
	  { echo "flat-report: $(FLAT_TOP_SIGNOFF) holds no extraction of $(TOP_FINAL)"; exit 1; }
	cmp -s $(SITE_FINAL)/6_final.odb $(FLAT_SITE_SIGNOFF)/layout/final.odb || \
	  { echo "flat-report: $(FLAT_SITE_SIGNOFF) holds no extraction of $(SITE_FINAL)"; exit 1; }
	@failed=""; \
	for corner in slow typ fast; do \
	  case $$corner in slow) lib=slow_1p08V_125C;; typ) lib=typ_1p20V_25C;; fast) lib=fast_1p32V_m40C;; esac; \
	  for mode in func shift; do \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_TOP=$(TOP_FINAL) FLAT_SITE=$(SITE_FINAL) \
	    FLAT_TOP_NETLIST=$(FLAT_REPORT_BUILD)/ulta_top_flat.v FLAT_SITE_NETLIST=$(FLAT_REPORT_BUILD)/ulta_site_flat.v \
	    FLAT_TOP_SPEF=$(FLAT_TOP_SIGNOFF)/parasitics/$$lib.spef FLAT_SITE_SPEF=$(FLAT_SITE_SIGNOFF)/parasitics/$$lib.spef \
	      $(STA) -no_init -exit scripts/flat_report.tcl > $(FLAT_REPORT_BUILD)/$${mode}_$$corner.log 2>&1; \
	    status=$$?; \
	    grep -E '^(pass|FAIL|clock|group) |^flat_report|^Error' $(FLAT_REPORT_BUILD)/$${mode}_$$corner.log; \
	    test $$status -eq 0 || failed="$$failed $${mode}_$$corner"; \
	  done; \
	done; \
	test -z "$$failed" || { echo "flat-report: failed in$$failed"; exit 1; }
	@echo "flat-report: three corners, both modes pass"

# Routed top, or the placed one until it is routed; the narrow strap must fail
VDDA_DB      = $(firstword $(wildcard $(TOP_FINAL)/6_final.odb) $(TOP_FINAL)/3_place.odb)
VDDA_DAMAGED := tests/cases/vdda_damaged
vdda-check:
	@mkdir -p $(CHECKS_BUILD)
	VDDA_ODB=$(VDDA_DB) $(OPENROAD) -no_init -exit scripts/vdda_check.tcl > $(CHECKS_BUILD)/vdda_check.log 2>&1 || \
	  { grep -E '^(pass|FAIL|database|layer|TopMetal|Error)' $(CHECKS_BUILD)/vdda_check.log; exit 1; }
	@grep -E '^(pass|FAIL|database|layer|TopMetal)' $(CHECKS_BUILD)/vdda_check.log
	! VDDA_DEF=$(VDDA_DAMAGED)/ulta_top.def VDDA_LEFS="$(TECH_LEF) views/rxphy_x4/rxphy_x4.lef" \
	  $(OPENROAD) -no_init -exit scripts/vdda_check.tcl > $(CHECKS_BUILD)/vdda_damaged.log 2>&1
	grep -q "^FAIL  VDDA static drop" $(CHECKS_BUILD)/vdda_damaged.log
	grep -q "^FAIL  VDDA strap current density" $(CHECKS_BUILD)/vdda_damaged.log
	@echo "vdda-check: top passes, narrow strap fails"

# The damaged layout, with a cell in the halo and a wire across the PHY,
# must fail on both; then the routed top
KEEPOUT_DAMAGED := tests/cases/phy_keepout_damaged
phy-keepout:
	@mkdir -p $(CHECKS_BUILD)
	! KEEPOUT_DEF=$(KEEPOUT_DAMAGED)/ulta_top.def KEEPOUT_LEFS="$(TECH_LEF) $(CELL_LEF) views/rxphy_x4/rxphy_x4.lef" \
	  $(OPENROAD) -no_init -exit scripts/phy_keepout.tcl > $(CHECKS_BUILD)/phy_keepout_damaged.log 2>&1
	grep -q "^FAIL  no cell within 30 um of u_phy (1 found" $(CHECKS_BUILD)/phy_keepout_damaged.log
	grep -q "sb_valid wire Metal5" $(CHECKS_BUILD)/phy_keepout_damaged.log
	grep -q "^FAIL  rx_p\[0\] port lies on its u_phy pin" $(CHECKS_BUILD)/phy_keepout_damaged.log
	KEEPOUT_ODB=$(TOP_FINAL)/6_final.odb $(OPENROAD) -no_init -exit scripts/phy_keepout.tcl \
	  > $(CHECKS_BUILD)/phy_keepout.log 2>&1 || \
	  { grep -E '^(pass|FAIL|database|u_phy|routed| {10}|Error)' $(CHECKS_BUILD)/phy_keepout.log; exit 1; }
	@grep -E '^(pass|FAIL|database|u_phy|routed)' $(CHECKS_BUILD)/phy_keepout.log
	@echo "phy-keepout: damaged layout fails, routed top passes"

# The partition, the same with one scan enable tied low and with a spare
# flip-flop in use, each of which must fail, and the top
SCAN_DAMAGED := tests/cases/scan_shift_damaged
SCAN_SPARE   := tests/cases/scan_shift_spare
SCAN_SPARE_CASE ?= 1
scan-shift:
	scripts/scan_shift/scan_shift.sh $(CHECKS_BUILD)/scan_site ulta_site 2 $(SITE_FINAL)/6_final.v
	@mkdir -p $(CHECKS_BUILD)/scan_damaged
	sed -f $(SCAN_DAMAGED)/ulta_site.sed $(SITE_FINAL)/6_final.v > $(CHECKS_BUILD)/scan_damaged/ulta_site.v
	! cmp -s $(SITE_FINAL)/6_final.v $(CHECKS_BUILD)/scan_damaged/ulta_site.v
	! scripts/scan_shift/scan_shift.sh $(CHECKS_BUILD)/scan_damaged/run ulta_site 2 \
	  $(CHECKS_BUILD)/scan_damaged/ulta_site.v > $(CHECKS_BUILD)/scan_damaged.log 2>&1
	grep -q "^SCAN SHIFT FAIL: 1 of 2 chains" $(CHECKS_BUILD)/scan_damaged.log
ifeq ($(SCAN_SPARE_CASE),1)
	sed -f $(SCAN_SPARE)/ulta_site.sed $(SITE_FINAL)/6_final.v > $(CHECKS_BUILD)/scan_damaged/ulta_site_spare.v
	! cmp -s $(SITE_FINAL)/6_final.v $(CHECKS_BUILD)/scan_damaged/ulta_site_spare.v
	! scripts/scan_shift/scan_shift.sh $(CHECKS_BUILD)/scan_damaged/spare ulta_site 2 \
	  $(CHECKS_BUILD)/scan_damaged/ulta_site_spare.v > $(CHECKS_BUILD)/scan_spare.log 2>&1
	grep -q "^FAIL  1 scan and 0 plain flip-flops are on no chain" $(CHECKS_BUILD)/scan_spare.log
else
	@echo "scan-shift: spare flip-flop case not run, since this layout has no spare cells (release 1.0)"
endif
	scripts/scan_shift/scan_shift.sh $(CHECKS_BUILD)/scan_top ulta_top 13 $(TOP_FINAL)/6_final.v $(SITE_FINAL)/6_final.v
	@echo "scan-shift: partition passes, damaged partition fails, top passes"

# ----------------------------------------------------------------------------
# Antenna ratios of the top's GDS by a stricter copy of the kit's antenna
# deck, which ignores a driver that only a higher metal joins and counts no
# metal on a net with a diode. Ratios up to 220 may stand against the limit
# of 200. The damaged report, with a gate at 405, must fail.
ANTENNA_BUILD   := $(CHECKS_BUILD)/antenna_strict
ANTENNA_DECKS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DAMAGED := tests/cases/antenna_strict_damaged
antenna-strict:
	@mkdir -p $(ANTENNA_BUILD)
	! python3 scripts/antenna_strict.py $(ANTENNA_DAMAGED)/antenna.lyrdb > $(ANTENNA_BUILD)/damaged.log 2>&1
	grep -q "^ANTENNA STRICT FAIL: 1 markers" $(ANTENNA_BUILD)/damaged.log
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_BUILD)/strict.drc
	grep -q "put('has_diode', 0)" $(ANTENNA_BUILD)/strict.drc
	grep -q '"d" => diode, var =>' $(ANTENNA_BUILD)/strict.drc
	grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $(ANTENNA_BUILD)/strict.drc
	rm -f $(ANTENNA_BUILD)/antenna.lyrdb
	klayout -b -r $(ANTENNA_BUILD)/strict.drc -rd input=$(abspath $(TOP_FINAL)/6_final.gds) -rd topcell=ulta_top \
	  -rd report=$(CURDIR)/$(ANTENNA_BUILD)/antenna.lyrdb > $(ANTENNA_BUILD)/klayout.log 2>&1
	python3 scripts/antenna_strict.py $(ANTENNA_BUILD)/antenna.lyrdb > $(ANTENNA_BUILD)/verdict.txt || \
	  { cat $(ANTENNA_BUILD)/verdict.txt; exit 1; }
	cat $(ANTENNA_BUILD)/verdict.txt
	@echo "antenna-strict: top passes, damaged report fails"

# Wide-line spacing of Metal1 to Metal5 (M1.e, M1.f, Mn.e, Mn.f) with
# shielding off, on each level's GDS. The damaged layout, a via stack pad
# 0.23 um from a Metal5 stripe, must fail on M5.e.
WIDE_SPACE_BUILD   := $(CHECKS_BUILD)/wide_space
WIDE_SPACE_DAMAGED := tests/cases/wide_space_damaged
wide-space:
	@mkdir -p $(WIDE_SPACE_BUILD)
	python3 $(WIDE_SPACE_DAMAGED)/damaged_gds.py $(WIDE_SPACE_BUILD)/damaged.gds
	! python3 scripts/wide_space.py $(WIDE_SPACE_BUILD)/damaged.gds --top m5e_damaged > $(WIDE_SPACE_BUILD)/damaged.log 2>&1
	grep -q "^FAIL  M5.e at (10.00, 1.72), space 0.230 um" $(WIDE_SPACE_BUILD)/damaged.log
	grep -q "^WIDE SPACE FAIL: 1 markers" $(WIDE_SPACE_BUILD)/damaged.log
	python3 scripts/wide_space.py $(SITE_FINAL)/6_final.gds --top ulta_site > $(WIDE_SPACE_BUILD)/ulta_site.txt || \
	  { cat $(WIDE_SPACE_BUILD)/ulta_site.txt; exit 1; }
	python3 scripts/wide_space.py $(TOP_FINAL)/6_final.gds --top ulta_top > $(WIDE_SPACE_BUILD)/ulta_top.txt || \
	  { cat $(WIDE_SPACE_BUILD)/ulta_top.txt; exit 1; }
	grep -H "^WIDE SPACE" $(WIDE_SPACE_BUILD)/ulta_site.txt $(WIDE_SPACE_BUILD)/ulta_top.txt
	@echo "wide-space: both levels pass, damaged layout fails"

# ----------------------------------------------------------------------------
# Early checks of the top, before the partition is routed
# ----------------------------------------------------------------------------

# The top synthesized with the partition as a black box, for signoff --early
# where no partition views exist yet (CI)
EARLY_BUILD   := build/ulta_top_early
EARLY_RESULTS := $(EARLY_BUILD)/results/ihp-sg13g2/ulta_top/base
EARLY_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

.PHONY: top-early
top-early:
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/ulta_top/config.mk \
	  WORK_HOME=$(CURDIR)/$(EARLY_BUILD) NUM_CORES=$(NUM_CORES) SYNTH_BLACKBOXES=ulta_site \
	  ADDITIONAL_LEFS="$(EARLY_SRAM)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(EARLY_SRAM)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(CURDIR)/views/rxphy_x4/rxphy_x4.lef" \
	  ADDITIONAL_SLOW_LIBS="$(EARLY_SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(EARLY_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib $(CURDIR)/views/rxphy_x4/rxphy_x4_slow_1p08V_125C.lib" \
	  ADDITIONAL_FAST_LIBS="$(EARLY_SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib $(EARLY_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib $(CURDIR)/views/rxphy_x4/rxphy_x4_fast_1p32V_m40C.lib" \
	  ADDITIONAL_GDS= do-yosys-canonicalize do-yosys
	$(SIGNOFF) run signoff/ulta_top.toml --early $(EARLY_RESULTS)/1_2_yosys.v -j $(NUM_CORES) --out $(CI_OUT)/top_early

include eco/sources.mk
include eco/eco.mk
include eco/release_1_2.mk
include eco/release_2_0_function.mk
include flow/release_2_0/release_2_0.mk
include scripts/clock_spread.mk
include scripts/floorplan.mk
include flow/handoff.mk
include scripts/measure.mk

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------

# Release 2.0: both levels from the sources, the top's repair round, the
# sign-off command at each level, the project's own checks, the flat report
# with both Liberty revisions, the floorplan check, the flat clock spread and
# the spare cells. Each part runs whatever
# the one before gave; the target fails if any part failed. Each level's
# figures go to runs/signoff.csv under its own name.
SIGNOFF_OUT := build/signoff

.PHONY: signoff signoff-1.2 signoff-1.1 signoff-1.0
signoff: phy-views rel20-site-gds rel20-site-views rel20-top-synth rel20-top-eco-gds
	status=0; \
	$(SIGNOFF) run signoff/ulta_site_2_0.toml -j $(NUM_CORES) --record --out $(SIGNOFF_OUT)/ulta_site_2_0 || status=1; \
	$(SIGNOFF) run signoff/ulta_top_2_0.toml -j $(NUM_CORES) --record --out $(SIGNOFF_OUT)/ulta_top_2_0 || status=1; \
	$(MAKE) --no-print-directory project-checks TOP_FINAL=$(REL20_TOP_FINAL) SITE_FINAL=$(REL20_SITE_RESULTS) \
	  CHECKS_BUILD=build/checks_2_0 || status=1; \
	$(MAKE) --no-print-directory rel20-flat-report || status=1; \
	$(MAKE) --no-print-directory rel20-floorplan || status=1; \
	$(MAKE) --no-print-directory clock-spread || status=1; \
	$(MAKE) --no-print-directory rel20-spare-reach || status=1; \
	exit $$status

# Release 1.2: release 1.0's databases from the sources, the repair stage
# included, release 1.1's ECO at each level, release 1.2's metal ECO at the
# top, the sign-off command at each level and the project's own checks, as
# runs R3 to R6 signed it off
signoff-1.2: phy-views site-gds site-views top-eco-gds eco-site-gds eco-site-views eco-top-gds \
             rel12-top-synth rel12-top-gds
	status=0; \
	$(SIGNOFF) run signoff/ulta_site_eco.toml -j $(NUM_CORES) --record --out $(SIGNOFF_OUT)/ulta_site || status=1; \
	$(SIGNOFF) run signoff/ulta_top_1_2.toml -j $(NUM_CORES) --record --out $(SIGNOFF_OUT)/ulta_top_1_2 || status=1; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	exit $$status

# Release 1.1 alone, as run R2 signed it off; its figures stay in
# runs/signoff.csv under the names ulta_site and ulta_top
signoff-1.1: phy-views site-gds site-views top-eco-gds eco-site-gds eco-site-views eco-top-synth eco-top-gds
	status=0; \
	$(SIGNOFF) run signoff/ulta_site_eco.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/ulta_site_1_1 || status=1; \
	$(SIGNOFF) run signoff/ulta_top_eco.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/ulta_top_1_1 || status=1; \
	$(MAKE) --no-print-directory project-checks TOP_FINAL=$(ECO_TOP_RESULTS) CHECKS_BUILD=build/checks_1_1 \
	  FLAT_TOP_SIGNOFF=$(SIGNOFF_OUT)/ulta_top_1_1 FLAT_SITE_SIGNOFF=$(SIGNOFF_OUT)/ulta_site_1_1 || status=1; \
	exit $$status

# Release 1.0 alone, as run R1 signed it off. Its record check compares
# with runs/signoff.csv, which holds release 1.1's figures under the same
# names, so it fails there on cell area.
signoff-1.0: phy-views site-gds site-views top-eco-gds
	status=0; \
	$(SIGNOFF) run signoff/ulta_site.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/ulta_site_1_0 || status=1; \
	$(SIGNOFF) run signoff/ulta_top.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/ulta_top_1_0 || status=1; \
	$(MAKE) --no-print-directory project-checks TOP_FINAL=$(TOP_ECO_RESULTS) SITE_FINAL=$(SITE_RESULTS) \
	  CHECKS_BUILD=build/checks_1_0 SCAN_SPARE_CASE=0 || status=1; \
	exit $$status
