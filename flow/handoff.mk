# ============================================================================
# handoff.mk: hand-off views of both levels and their check
# ============================================================================

# ----------------------------------------------------------------------------
# Release inputs
# ----------------------------------------------------------------------------

# Release 2.0 by default. Release 1.2 is read with
# HANDOFF_SITE_RESULTS=$(ECO_SITE_RESULTS), HANDOFF_SITE_VIEWS=$(ECO_SITE_VIEWS),
# HANDOFF_SITE_CONFIG=signoff/ulta_site_eco.toml, HANDOFF_TOP_VARIANT=release_1_2,
# HANDOFF_TOP_CONFIG=signoff/ulta_top_1_2.toml, HANDOFF_BUILD="phy-views site-gds
# site-views top-eco-gds eco-site-gds eco-site-views eco-top-gds rel12-top-gds",
# HANDOFF_SITE_ORFS='$(SITE_ORFS)' and HANDOFF_TOP_ORFS='$(TOP_ORFS)'. Release
# 1.1 is read so with HANDOFF_TOP_VARIANT=release_1_1,
# HANDOFF_TOP_CONFIG=signoff/ulta_top_eco.toml and eco-top-gds last in
# HANDOFF_BUILD. Release 1.0 is read with HANDOFF_SITE_RESULTS=$(SITE_RESULTS),
# HANDOFF_SITE_VIEWS holding its views with antenna figures,
# HANDOFF_TOP_VARIANT=eco2, HANDOFF_SITE_CONFIG=signoff/ulta_site.toml and
# HANDOFF_TOP_CONFIG=signoff/ulta_top.toml.
HANDOFF_SITE_RESULTS := $(REL20_SITE_RESULTS)
HANDOFF_SITE_VIEWS   := $(REL20_SITE_VIEWS)
HANDOFF_SITE_CONFIG  := signoff/ulta_site_2_0.toml
HANDOFF_TOP_VARIANT  := $(REL20_VARIANT)_eco2
HANDOFF_TOP_RESULTS   = build/ulta_top/results/ihp-sg13g2/ulta_top/$(HANDOFF_TOP_VARIANT)
HANDOFF_TOP_CONFIG   := signoff/ulta_top_2_0.toml
HANDOFF_BUILD        := phy-views rel20-site-gds rel20-site-views rel20-top-eco-gds
HANDOFF_SITE_ORFS     = $(REL20_SITE_ORFS)
HANDOFF_TOP_ORFS      = $(REL20_TOP_ORFS)

HANDOFF         := build/handoff
HANDOFF_RC      := build/handoff_rc
HANDOFF_DAMAGED := build/handoff_damaged
HANDOFF_MARGIN  := 0.05
HANDOFF_LEVELS  := ulta_site ulta_top

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------

PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LEF     := $(HANDOFF_SRAM)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# $(1) the partition's typical Liberty
top_typ_libs = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(HANDOFF_SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
               $(CURDIR)/views/rxphy_x4/rxphy_x4_typ_1p20V_25C.lib $(1)

corner_suffix     = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter typ,$(1)),typ_1p20V_25C,fast_1p32V_m40C))
sram_corner       = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter typ,$(1)),typ_1p20V_25C,fast_1p32V_m55C))
handoff_top_libs  = $(PLATFORM_LIB)/sg13g2_stdcell_$(call corner_suffix,$(1)).lib \
                    $(HANDOFF_SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$(call sram_corner,$(1)).lib
handoff_site_libs = $(PLATFORM_LIB)/sg13g2_stdcell_$(call corner_suffix,$(1)).lib \
                    $(HANDOFF_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(call sram_corner,$(1)).lib

# $(1) level, $(2) mode, $(3) corner: the name of its Liberty view
handoff_lib = $(1)_$(if $(filter shift,$(2)),shift_)$(3)

# $(1) level, $(2) mode, $(3) corner: the libraries of its flat netlist, with
# the partitions by their hand-off Liberty of that mode and the PHY by its
# own at the top
handoff_flat_libs = $(if $(filter ulta_site,$(1)),$(call handoff_site_libs,$(3)),\
                      $(call handoff_top_libs,$(3)) $(HANDOFF)/ulta_site/$(call handoff_lib,ulta_site,$(2),$(3)).lib \
                      $(HANDOFF)/rxphy_x4/rxphy_x4_$(call corner_suffix,$(3)).lib)

define newline


endef

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# $(1) level, $(2) its results folder, $(3) corner: an ORFS session that
# writes the level's shift-mode Liberty at that corner from the same
# database and sign-off extraction as its functional view. The top's
# session reads the partition's shift views, so those are written first.
handoff_shift = HANDOFF_BLOCK=$(1) HANDOFF_ODB=$(abspath $(2))/6_final.odb \
  HANDOFF_SDC=$(CURDIR)/constraints/$(1)_shift.sdc \
  HANDOFF_SPEF=$(abspath $(HANDOFF_RC))/$(1)/parasitics/$(call corner_suffix,$(3)).spef \
  HANDOFF_LIB=$(abspath $(HANDOFF))/$(1)/$(call handoff_lib,$(1),shift,$(3)).lib \
  HANDOFF_WORK=$(abspath $(HANDOFF_RC))/shift LOG_DIR=$(abspath $(HANDOFF_RC))/logs \
  RUN_SCRIPT=$(CURDIR)/scripts/handoff_shift_lib.tcl RUN_LOG_NAME_STEM=$(1)_shift_$(3) run

.PHONY: handoff handoff-views handoff-check
handoff: $(HANDOFF_BUILD)
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-check
	ls -l $(HANDOFF)/*

# GDS, abstract LEF, Liberty of each mode at each corner (one session
# each), netlist, SPEF at each corner as sign-off extracts it, and each
# mode's SDC of both levels, with the PHY's committed views. Each netlist is
# written from its database, since the flow's own leaves out the antenna
# diodes that the SPEF names.
handoff-views:
	rm -rf $(HANDOFF) $(HANDOFF_RC)
	mkdir -p $(HANDOFF)/ulta_site $(HANDOFF)/ulta_top $(HANDOFF)/rxphy_x4 $(HANDOFF_RC)
	$(SIGNOFF) run $(HANDOFF_SITE_CONFIG) --only parasitics -j $(NUM_CORES) --out $(HANDOFF_RC)/ulta_site
	$(SIGNOFF) run $(HANDOFF_TOP_CONFIG) --only parasitics -j $(NUM_CORES) --out $(HANDOFF_RC)/ulta_top
	for corner in slow typ fast; do \
	  case $$corner in slow) suffix=slow_1p08V_125C;; typ) suffix=typ_1p20V_25C;; fast) suffix=fast_1p32V_m40C;; esac; \
	  $(HANDOFF_TOP_ORFS) FLOW_VARIANT=$(HANDOFF_TOP_VARIANT) CORNERS=$$corner \
	    TYP_LIB_FILES="$(call top_typ_libs,$(abspath $(HANDOFF_SITE_VIEWS))/ulta_site_typ.lib)" \
	    SITE_LEF=$(abspath $(HANDOFF_SITE_VIEWS))/ulta_site.lef \
	    SITE_SLOW_LIB=$(abspath $(HANDOFF_SITE_VIEWS))/ulta_site_slow.lib \
	    SITE_FAST_LIB=$(abspath $(HANDOFF_SITE_VIEWS))/ulta_site_fast.lib \
	    ULTA_VIEW_DIR=$(abspath $(HANDOFF))/ulta_top \
	    ULTA_VIEW_SPEF=$(abspath $(HANDOFF_RC))/ulta_top/parasitics/$$suffix.spef \
	    LOG_DIR=$(abspath $(HANDOFF_RC))/logs RUN_SCRIPT=$(TOP_FLOW)/abstract.tcl \
	    RUN_LOG_NAME_STEM=7_abstract_$$corner run || exit 1; \
	  for block in $(HANDOFF_LEVELS); do \
	    cp $(HANDOFF_RC)/$$block/parasitics/$$suffix.spef $(HANDOFF)/$$block/$${block}_$$corner.spef || exit 1; \
	  done; \
	done
	$(foreach corner,slow typ fast,$(HANDOFF_SITE_ORFS) FLOW_VARIANT=$(notdir $(HANDOFF_SITE_RESULTS)) CORNERS=$(corner) \
	  $(call handoff_shift,ulta_site,$(HANDOFF_SITE_RESULTS),$(corner))$(newline))
	$(foreach corner,slow typ fast,$(HANDOFF_TOP_ORFS) FLOW_VARIANT=$(HANDOFF_TOP_VARIANT) CORNERS=$(corner) \
	  TYP_LIB_FILES="$(call top_typ_libs,$(abspath $(HANDOFF))/ulta_site/ulta_site_shift_typ.lib)" \
	  SITE_LEF=$(abspath $(HANDOFF_SITE_VIEWS))/ulta_site.lef \
	  SITE_SLOW_LIB=$(abspath $(HANDOFF))/ulta_site/ulta_site_shift_slow.lib \
	  SITE_FAST_LIB=$(abspath $(HANDOFF))/ulta_site/ulta_site_shift_fast.lib \
	  $(call handoff_shift,ulta_top,$(HANDOFF_TOP_RESULTS),$(corner))$(newline))
	FLAT_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb FLAT_NETLIST=$(HANDOFF)/ulta_top/ulta_top.v \
	  $(OPENROAD) -no_init -exit scripts/flat_netlist.tcl > $(HANDOFF_RC)/top_netlist.log 2>&1
	FLAT_ODB=$(HANDOFF_SITE_RESULTS)/6_final.odb FLAT_NETLIST=$(HANDOFF)/ulta_site/ulta_site.v \
	  $(OPENROAD) -no_init -exit scripts/flat_netlist.tcl > $(HANDOFF_RC)/site_netlist.log 2>&1
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF)/ulta_top/ulta_top.gds
	cp constraints/ulta_top_func.sdc constraints/ulta_top_shift.sdc $(HANDOFF)/ulta_top/
	cp $(HANDOFF_SITE_RESULTS)/6_final.gds $(HANDOFF)/ulta_site/ulta_site.gds
	cp $(HANDOFF_SITE_VIEWS)/ulta_site.lef $(HANDOFF_SITE_VIEWS)/ulta_site_slow.lib \
	  $(HANDOFF_SITE_VIEWS)/ulta_site_typ.lib $(HANDOFF_SITE_VIEWS)/ulta_site_fast.lib $(HANDOFF)/ulta_site/
	cp constraints/ulta_site_func.sdc constraints/ulta_site_shift.sdc $(HANDOFF)/ulta_site/
	cp views/rxphy_x4/rxphy_x4.lef views/rxphy_x4/rxphy_x4_*.lib views/rxphy_x4/*.sv $(HANDOFF)/rxphy_x4/
	cp doc/partition_budgets.rst $(HANDOFF)/ulta_site/

# ----------------------------------------------------------------------------
# Hand-off check
# ----------------------------------------------------------------------------

# $(1) level, $(2) mode, $(3) corner, $(4) view (flat or model), $(5) hand-off
# folder, $(6) suffix of the output
handoff_ports = HANDOFF=$(5) HANDOFF_BLOCK=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_VIEW=$(4) \
  HANDOFF_LIBS="$(call handoff_flat_libs,$(1),$(2),$(3))" HANDOFF_WRAPPER=$(HANDOFF_RC)/$(1)_wrapper.v \
  HANDOFF_OUT=$(HANDOFF_RC)/ports_$(1)_$(4)_$(2)_$(3)$(6).txt \
  $(STA) -no_init -exit scripts/handoff_timing.tcl > $(HANDOFF_RC)/ports_$(1)_$(4)_$(2)_$(3)$(6).log 2>&1 || \
  { tail -5 $(HANDOFF_RC)/ports_$(1)_$(4)_$(2)_$(3)$(6).log; exit 1; }

# $(1) level, $(2) mode, $(3) corner: the comparison's verdict is kept, so
# that every level, mode and corner is compared before the check fails
handoff_compare = python3 scripts/handoff_compare.py $(1) $(2) $(3) $(HANDOFF_RC)/ports_$(1)_flat_$(2)_$(3).txt \
  $(HANDOFF_RC)/ports_$(1)_model_$(2)_$(3).txt --margin $(HANDOFF_MARGIN) > $(HANDOFF_RC)/compare_$(1)_$(2)_$(3).txt; \
  status=$$?; cat $(HANDOFF_RC)/compare_$(1)_$(2)_$(3).txt; \
  test $$status -eq 0 || echo "$(1) $(2) $(3)" >> $(HANDOFF_RC)/compare_failed

# Reads every view back, writes the partition's antenna figures again from
# its database, and times each level's ports flat and by its own Liberty of
# the same mode at every corner. It must fail on six damaged copies: each
# level's slow Liberty replaced by its fast one, each level's shift view at
# the slow corner replaced by its functional one, the partition LEF without
# the gate area of lane_valid, and its abstract without that pin.
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typ fast
handoff-check:
	mkdir -p $(HANDOFF_RC)
	rm -f $(HANDOFF_RC)/compare_failed
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) HANDOFF=$(HANDOFF) \
	  $(OPENROAD) -no_init -exit scripts/handoff_views.tcl > $(HANDOFF_RC)/views.log 2>&1 || \
	  { tail -5 $(HANDOFF_RC)/views.log; exit 1; }
	grep '^handoff_views' $(HANDOFF_RC)/views.log
	TECH_LEF=$(TECH_LEF) HANDOFF_LEF=$(HANDOFF)/ulta_site/ulta_site.lef \
	  $(OPENROAD) -no_init -exit scripts/handoff_antenna.tcl > $(HANDOFF_RC)/antenna.log 2>&1 || \
	  { tail -3 $(HANDOFF_RC)/antenna.log; exit 1; }
	grep '^HANDOFF ANTENNA' $(HANDOFF_RC)/antenna.log
	sed -E '/^ *ANTENNA(GATE|DIFF)AREA /d' $(HANDOFF)/ulta_site/ulta_site.lef > $(HANDOFF_RC)/ulta_site_abstract.lef
	ANTENNA_ODB=$(HANDOFF_SITE_RESULTS)/6_final.odb ANTENNA_LEF_IN=$(HANDOFF_RC)/ulta_site_abstract.lef \
	  ANTENNA_LEF_OUT=$(HANDOFF_RC)/ulta_site_antenna.lef \
	  $(OPENROAD) -no_init -exit scripts/lef_antenna.tcl > $(HANDOFF_RC)/lef_antenna.log 2>&1 || \
	  { tail -3 $(HANDOFF_RC)/lef_antenna.log; exit 1; }
	cmp $(HANDOFF_RC)/ulta_site_antenna.lef $(HANDOFF)/ulta_site/ulta_site.lef

# Netlists, parasitics and constraints of each level
	HANDOFF=$(HANDOFF) HANDOFF_BLOCK=ulta_site HANDOFF_CORNER=slow HANDOFF_LIBS="$(call handoff_site_libs,slow)" \
	  $(STA) -no_init -exit scripts/handoff_level.tcl > $(HANDOFF_RC)/level_site.log 2>&1 || \
	  { tail -5 $(HANDOFF_RC)/level_site.log; exit 1; }
	HANDOFF=$(HANDOFF) HANDOFF_BLOCK=ulta_top HANDOFF_CORNER=slow HANDOFF_LIBS="$(call handoff_flat_libs,ulta_top,func,slow)" \
	  $(STA) -no_init -exit scripts/handoff_level.tcl > $(HANDOFF_RC)/level_top.log 2>&1 || \
	  { tail -5 $(HANDOFF_RC)/level_top.log; exit 1; }
	grep -h '^handoff_level' $(HANDOFF_RC)/level_site.log $(HANDOFF_RC)/level_top.log

# Port timing, flat and by Liberty
	$(foreach block,$(HANDOFF_LEVELS),python3 scripts/liberty_wrapper.py $(HANDOFF)/$(block)/$(block)_slow.lib \
	  $(block) $(HANDOFF_RC)/$(block)_wrapper.v$(newline))
	$(foreach block,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(foreach view,flat model,$(call handoff_ports,$(block),$(mode),$(corner),$(view),$(HANDOFF))$(newline)))))
	! grep -E '\.spef line [0-9]+, .* not found' $(HANDOFF_RC)/level_*.log $(HANDOFF_RC)/ports_*_flat_*.log
	$(foreach block,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_compare,$(block),$(mode),$(corner))$(newline))))

# Damaged copies
	rm -rf $(HANDOFF_DAMAGED)
	mkdir -p $(HANDOFF_DAMAGED)/ulta_site $(HANDOFF_DAMAGED)/ulta_top
	$(foreach block,$(HANDOFF_LEVELS),sed 's/$(block)_fast/$(block)_slow/' $(HANDOFF)/$(block)/$(block)_fast.lib \
	  > $(HANDOFF_DAMAGED)/$(block)/$(block)_slow.lib$(newline))
	$(foreach block,$(HANDOFF_LEVELS),$(call handoff_ports,$(block),func,slow,model,$(HANDOFF_DAMAGED),_damaged)$(newline))
	$(foreach block,$(HANDOFF_LEVELS),! python3 scripts/handoff_compare.py $(block) func slow \
	  $(HANDOFF_RC)/ports_$(block)_flat_func_slow.txt $(HANDOFF_RC)/ports_$(block)_model_func_slow_damaged.txt \
	  --margin $(HANDOFF_MARGIN) > $(HANDOFF_RC)/damaged_$(block).txt$(newline))
	$(foreach block,$(HANDOFF_LEVELS),grep -H '^HANDOFF TIMING FAIL' $(HANDOFF_RC)/damaged_$(block).txt$(newline))
	$(foreach block,$(HANDOFF_LEVELS),sed 's/$(block)_slow/$(block)_shift_slow/' $(HANDOFF)/$(block)/$(block)_slow.lib \
	  > $(HANDOFF_DAMAGED)/$(block)/$(block)_shift_slow.lib$(newline))
	$(foreach block,$(HANDOFF_LEVELS),$(call handoff_ports,$(block),shift,slow,model,$(HANDOFF_DAMAGED),_damaged)$(newline))
	$(foreach block,$(HANDOFF_LEVELS),! python3 scripts/handoff_compare.py $(block) shift slow \
	  $(HANDOFF_RC)/ports_$(block)_flat_shift_slow.txt $(HANDOFF_RC)/ports_$(block)_model_shift_slow_damaged.txt \
	  --margin $(HANDOFF_MARGIN) > $(HANDOFF_RC)/damaged_shift_$(block).txt$(newline))
	$(foreach block,$(HANDOFF_LEVELS),grep -H '^$(block) *shift *slow *rst_n *max .*FAIL$$' \
	  $(HANDOFF_RC)/damaged_shift_$(block).txt$(newline))
	sed '/^ *PIN lane_valid$$/,/^ *END lane_valid$$/{/ANTENNAGATEAREA/d}' $(HANDOFF)/ulta_site/ulta_site.lef \
	  > $(HANDOFF_DAMAGED)/ulta_site/ulta_site.lef
	! TECH_LEF=$(TECH_LEF) HANDOFF_LEF=$(HANDOFF_DAMAGED)/ulta_site/ulta_site.lef \
	  $(OPENROAD) -no_init -exit scripts/handoff_antenna.tcl > $(HANDOFF_RC)/antenna_damaged.log 2>&1
	grep -H 'HANDOFF ANTENNA FAIL: 1 of [0-9]* ulta_site inputs have no ANTENNAGATEAREA: lane_valid$$' \
	  $(HANDOFF_RC)/antenna_damaged.log
	sed '/^ *PIN lane_valid$$/,/^ *END lane_valid$$/d' $(HANDOFF_RC)/ulta_site_abstract.lef \
	  > $(HANDOFF_DAMAGED)/ulta_site/ulta_site_abstract.lef
	! ANTENNA_ODB=$(HANDOFF_SITE_RESULTS)/6_final.odb ANTENNA_LEF_IN=$(HANDOFF_DAMAGED)/ulta_site/ulta_site_abstract.lef \
	  ANTENNA_LEF_OUT=$(HANDOFF_DAMAGED)/ulta_site/ulta_site_antenna.lef \
	  $(OPENROAD) -no_init -exit scripts/lef_antenna.tcl > $(HANDOFF_RC)/lef_antenna_damaged.log 2>&1
	grep -H 'lef_antenna: .* has no PIN for lane_valid$$' $(HANDOFF_RC)/lef_antenna_damaged.log

	test ! -e $(HANDOFF_RC)/compare_failed || { cat $(HANDOFF_RC)/compare_failed; exit 1; }
	@echo "handoff-check: every view reads back, both levels' Liberty of each mode agrees with flat timing at every corner, the damaged copies fail"
