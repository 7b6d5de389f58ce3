# ============================================================================
# handoff.mk: hand-off views of both levels and their check
# ============================================================================

# ----------------------------------------------------------------------------
# Release inputs
# ----------------------------------------------------------------------------

# Release 1.1 by default. Release 1.0 is read with HANDOFF_SITE_RESULTS=$(SITE_RESULTS),
# HANDOFF_SITE_VIEWS holding its views with antenna figures, HANDOFF_TOP_VARIANT=eco2,
# HANDOFF_SITE_CONFIG=signoff/ulta_site.toml and HANDOFF_TOP_CONFIG=signoff/ulta_top.toml.
HANDOFF_SITE_RESULTS := $(ECO_SITE_RESULTS)
HANDOFF_SITE_VIEWS   := $(ECO_SITE_VIEWS)
HANDOFF_SITE_CONFIG  := signoff/ulta_site_eco.toml
HANDOFF_TOP_VARIANT  := $(ECO_VARIANT)
HANDOFF_TOP_RESULTS  := build/ulta_top/results/ihp-sg13g2/ulta_top/$(HANDOFF_TOP_VARIANT)
HANDOFF_TOP_CONFIG   := signoff/ulta_top_eco.toml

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
TOP_TYP_LIBS := $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(HANDOFF_SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                $(CURDIR)/views/rxphy_x4/rxphy_x4_typ_1p20V_25C.lib \
                $(abspath $(HANDOFF_SITE_VIEWS))/ulta_site_typ.lib

corner_suffix     = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter typ,$(1)),typ_1p20V_25C,fast_1p32V_m40C))
sram_corner       = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter typ,$(1)),typ_1p20V_25C,fast_1p32V_m55C))
handoff_top_libs  = $(PLATFORM_LIB)/sg13g2_stdcell_$(call corner_suffix,$(1)).lib \
                    $(HANDOFF_SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$(call sram_corner,$(1)).lib
handoff_site_libs = $(PLATFORM_LIB)/sg13g2_stdcell_$(call corner_suffix,$(1)).lib \
                    $(HANDOFF_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(call sram_corner,$(1)).lib

# $(1) level, $(2) corner: the libraries of its flat netlist, with the
# partitions and the PHY by their hand-off Liberty at the top
handoff_flat_libs = $(if $(filter ulta_site,$(1)),$(call handoff_site_libs,$(2)),\
                      $(call handoff_top_libs,$(2)) $(HANDOFF)/ulta_site/ulta_site_$(2).lib \
                      $(HANDOFF)/rxphy_x4/rxphy_x4_$(call corner_suffix,$(2)).lib)

define newline


endef

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: handoff handoff-views handoff-check
handoff: phy-views site-gds site-views top-eco-gds eco-site-gds eco-site-views eco-top-gds
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-check
	ls -l $(HANDOFF)/*

# GDS, abstract LEF, Liberty at each corner (one session each), netlist,
# SPEF at each corner as sign-off extracts it, and each mode's SDC of both
# levels, with the PHY's committed views. Each netlist is written from its
# database, since the flow's own leaves out the antenna diodes that the
# SPEF names.
handoff-views:
	rm -rf $(HANDOFF) $(HANDOFF_RC)
	mkdir -p $(HANDOFF)/ulta_site $(HANDOFF)/ulta_top $(HANDOFF)/rxphy_x4 $(HANDOFF_RC)
	$(SIGNOFF) run $(HANDOFF_SITE_CONFIG) --only parasitics -j $(NUM_CORES) --out $(HANDOFF_RC)/ulta_site
	$(SIGNOFF) run $(HANDOFF_TOP_CONFIG) --only parasitics -j $(NUM_CORES) --out $(HANDOFF_RC)/ulta_top
	for corner in slow typ fast; do \
	  case $$corner in slow) suffix=slow_1p08V_125C;; typ) suffix=typ_1p20V_25C;; fast) suffix=fast_1p32V_m40C;; esac; \
	  $(TOP_ORFS) FLOW_VARIANT=$(HANDOFF_TOP_VARIANT) CORNERS=$$corner TYP_LIB_FILES="$(TOP_TYP_LIBS)" \
	    SITE_LEF=$(abspath $(HANDOFF_SITE_VIEWS))/ulta_site.lef \
	    SITE_SLOW_LIB=$(abspath $(HANDOFF_SITE_VIEWS))/ulta_site_slow.lib \
	    SITE_FAST_LIB=$(abspath $(HANDOFF_SITE_VIEWS))/ulta_site_fast.lib \
	    ULTA_VIEW_DIR=$(abspath $(HANDOFF))/ulta_top \
	    ULTA_VIEW_SPEF=$(abspath $(HANDOFF_RC))/ulta_top/parasitics/$$suffix.spef \
	    RUN_SCRIPT=$(TOP_FLOW)/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$$corner run || exit 1; \
	  for block in $(HANDOFF_LEVELS); do \
	    cp $(HANDOFF_RC)/$$block/parasitics/$$suffix.spef $(HANDOFF)/$$block/$${block}_$$corner.spef || exit 1; \
	  done; \
	done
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

# ----------------------------------------------------------------------------
# Hand-off check
# ----------------------------------------------------------------------------

# $(1) level, $(2) corner, $(3) view (flat or model), $(4) hand-off folder
handoff_ports = HANDOFF=$(4) HANDOFF_BLOCK=$(1) HANDOFF_CORNER=$(2) HANDOFF_VIEW=$(3) \
  HANDOFF_LIBS="$(call handoff_flat_libs,$(1),$(2))" HANDOFF_WRAPPER=$(HANDOFF_RC)/$(1)_wrapper.v \
  HANDOFF_OUT=$(HANDOFF_RC)/ports_$(1)_$(3)_$(2)$(5).txt \
  $(STA) -no_init -exit scripts/handoff_timing.tcl > $(HANDOFF_RC)/ports_$(1)_$(3)_$(2)$(5).log 2>&1 || \
  { tail -5 $(HANDOFF_RC)/ports_$(1)_$(3)_$(2)$(5).log; exit 1; }

# $(1) level, $(2) corner: the comparison's verdict is kept, so that every
# level and corner is compared before the check fails
handoff_compare = python3 scripts/handoff_compare.py $(1) $(2) $(HANDOFF_RC)/ports_$(1)_flat_$(2).txt \
  $(HANDOFF_RC)/ports_$(1)_model_$(2).txt --margin $(HANDOFF_MARGIN) > $(HANDOFF_RC)/compare_$(1)_$(2).txt; \
  status=$$?; cat $(HANDOFF_RC)/compare_$(1)_$(2).txt; \
  test $$status -eq 0 || echo "$(1) $(2)" >> $(HANDOFF_RC)/compare_failed

# Reads every view back, writes the partition's antenna figures again from
# its database, and times each level's ports flat and by its own Liberty at
# the slow and fast corners. It must fail on four damaged copies: each
# level's slow Liberty replaced by its fast one, the partition LEF without
# the gate area of lane_valid, and its abstract without that pin.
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
	HANDOFF=$(HANDOFF) HANDOFF_BLOCK=ulta_top HANDOFF_CORNER=slow HANDOFF_LIBS="$(call handoff_flat_libs,ulta_top,slow)" \
	  $(STA) -no_init -exit scripts/handoff_level.tcl > $(HANDOFF_RC)/level_top.log 2>&1 || \
	  { tail -5 $(HANDOFF_RC)/level_top.log; exit 1; }
	grep -h '^handoff_level' $(HANDOFF_RC)/level_site.log $(HANDOFF_RC)/level_top.log

# Port timing, flat and by Liberty
	$(foreach block,$(HANDOFF_LEVELS),python3 scripts/liberty_wrapper.py $(HANDOFF)/$(block)/$(block)_slow.lib \
	  $(block) $(HANDOFF_RC)/$(block)_wrapper.v$(newline))
	$(foreach block,$(HANDOFF_LEVELS),$(foreach corner,slow fast,$(foreach view,flat model,\
	  $(call handoff_ports,$(block),$(corner),$(view),$(HANDOFF))$(newline))))
	! grep -E '\.spef line [0-9]+, .* not found' $(HANDOFF_RC)/level_*.log $(HANDOFF_RC)/ports_*_flat_*.log
	$(foreach block,$(HANDOFF_LEVELS),$(foreach corner,slow fast,$(call handoff_compare,$(block),$(corner))$(newline)))

# Damaged copies
	rm -rf $(HANDOFF_DAMAGED)
	mkdir -p $(HANDOFF_DAMAGED)/ulta_site $(HANDOFF_DAMAGED)/ulta_top
	$(foreach block,$(HANDOFF_LEVELS),sed 's/$(block)_fast/$(block)_slow/' $(HANDOFF)/$(block)/$(block)_fast.lib \
	  > $(HANDOFF_DAMAGED)/$(block)/$(block)_slow.lib$(newline))
	$(foreach block,$(HANDOFF_LEVELS),$(call handoff_ports,$(block),slow,model,$(HANDOFF_DAMAGED),_damaged)$(newline))
	$(foreach block,$(HANDOFF_LEVELS),! python3 scripts/handoff_compare.py $(block) slow \
	  $(HANDOFF_RC)/ports_$(block)_flat_slow.txt $(HANDOFF_RC)/ports_$(block)_model_slow_damaged.txt \
	  --margin $(HANDOFF_MARGIN) > $(HANDOFF_RC)/damaged_$(block).txt$(newline))
	$(foreach block,$(HANDOFF_LEVELS),grep -H '^HANDOFF TIMING FAIL' $(HANDOFF_RC)/damaged_$(block).txt$(newline))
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
	@echo "handoff-check: every view reads back, both levels' Liberty agrees with flat timing, the damaged copies fail"
