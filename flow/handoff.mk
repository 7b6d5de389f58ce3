# ============================================================================
# handoff.mk: hand-off views of both levels and their check
# ============================================================================

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF         := build/handoff
HANDOFF_RC      := build/handoff_rc
HANDOFF_DAMAGED := build/handoff_damaged
HANDOFF_MARGIN  := 0.05
PLATFORM_LIB    := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LEF        := $(HANDOFF_SRAM)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
TOP_TYP_LIBS    := $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(HANDOFF_SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                   $(CURDIR)/views/rxphy_x4/rxphy_x4_typ_1p20V_25C.lib $(CURDIR)/$(SITE_VIEWS)/ulta_site_typ.lib
corner_suffix    = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter typ,$(1)),typ_1p20V_25C,fast_1p32V_m40C))
sram_corner      = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter typ,$(1)),typ_1p20V_25C,fast_1p32V_m55C))
handoff_top_libs = $(PLATFORM_LIB)/sg13g2_stdcell_$(call corner_suffix,$(1)).lib \
                   $(HANDOFF_SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$(call sram_corner,$(1)).lib
handoff_site_libs = $(PLATFORM_LIB)/sg13g2_stdcell_$(call corner_suffix,$(1)).lib \
                    $(HANDOFF_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(call sram_corner,$(1)).lib

# Views of both levels built from the final databases: GDS, abstract LEF,
# Liberty at each corner (one session each), netlist, SPEF at each corner as
# sign-off extracts it, and each mode's SDC, with the PHY's committed views.
# handoff-check then reads them all back and holds the top's Liberty to the
# flat timing of its ports.
.PHONY: handoff handoff-check
handoff: phy-views site-gds site-views top-eco-gds
	rm -rf $(HANDOFF) $(HANDOFF_RC)
	mkdir -p $(HANDOFF)/ulta_site $(HANDOFF)/ulta_top $(HANDOFF)/rxphy_x4 $(HANDOFF_RC)
	$(SIGNOFF) run signoff/ulta_site.toml --only parasitics -j $(NUM_CORES) --out $(HANDOFF_RC)/ulta_site
	$(SIGNOFF) run signoff/ulta_top.toml --only parasitics -j $(NUM_CORES) --out $(HANDOFF_RC)/ulta_top
	for corner in slow typ fast; do \
	  case $$corner in slow) suffix=slow_1p08V_125C;; typ) suffix=typ_1p20V_25C;; fast) suffix=fast_1p32V_m40C;; esac; \
	  $(TOP_ORFS) FLOW_VARIANT=eco2 CORNERS=$$corner TYP_LIB_FILES="$(TOP_TYP_LIBS)" \
	    ULTA_VIEW_DIR=$(CURDIR)/$(HANDOFF)/ulta_top \
	    ULTA_VIEW_SPEF=$(CURDIR)/$(HANDOFF_RC)/ulta_top/parasitics/$$suffix.spef \
	    RUN_SCRIPT=$(TOP_FLOW)/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$$corner run || exit 1; \
	  for block in ulta_site ulta_top; do \
	    cp $(HANDOFF_RC)/$$block/parasitics/$$suffix.spef $(HANDOFF)/$$block/$${block}_$$corner.spef || exit 1; \
	  done; \
	done
	FLAT_ODB=$(TOP_ECO_RESULTS)/6_final.odb FLAT_NETLIST=$(HANDOFF)/ulta_top/ulta_top.v \
	  $(OPENROAD) -no_init -exit scripts/flat_netlist.tcl > $(HANDOFF_RC)/top_netlist.log 2>&1
	cp $(TOP_ECO_RESULTS)/6_final.gds $(HANDOFF)/ulta_top/ulta_top.gds
	cp constraints/ulta_top_func.sdc $(HANDOFF)/ulta_top/ulta_top_func.sdc
	cp constraints/ulta_top_shift.sdc $(HANDOFF)/ulta_top/ulta_top_shift.sdc
	cp $(SITE_RESULTS)/6_final.gds $(HANDOFF)/ulta_site/ulta_site.gds
	cp $(SITE_RESULTS)/6_final.v $(HANDOFF)/ulta_site/ulta_site.v
	cp $(SITE_VIEWS)/ulta_site.lef $(SITE_VIEWS)/ulta_site_slow.lib $(SITE_VIEWS)/ulta_site_typ.lib \
	  $(SITE_VIEWS)/ulta_site_fast.lib $(HANDOFF)/ulta_site/
	cp constraints/ulta_site_func.sdc $(HANDOFF)/ulta_site/ulta_site_func.sdc
	cp constraints/ulta_site_shift.sdc $(HANDOFF)/ulta_site/ulta_site_shift.sdc
	cp views/rxphy_x4/rxphy_x4.lef views/rxphy_x4/rxphy_x4_*.lib views/rxphy_x4/*.sv $(HANDOFF)/rxphy_x4/
	$(MAKE) --no-print-directory handoff-check
	ls -l $(HANDOFF)/*

# Reads every view back, times the top's ports flat and by its Liberty at
# the slow and fast corners, and must fail on a damaged hand-off whose slow
# top view is the fast one
handoff-check:
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) HANDOFF=$(HANDOFF) \
	  $(OPENROAD) -no_init -exit scripts/handoff_views.tcl > $(HANDOFF_RC)/views.log 2>&1 || \
	  { tail -5 $(HANDOFF_RC)/views.log; exit 1; }
	grep '^handoff_views' $(HANDOFF_RC)/views.log
	HANDOFF=$(HANDOFF) HANDOFF_BLOCK=ulta_site HANDOFF_CORNER=slow HANDOFF_LIBS="$(call handoff_site_libs,slow)" \
	  $(STA) -no_init -exit scripts/handoff_level.tcl > $(HANDOFF_RC)/level_site.log 2>&1 || \
	  { tail -5 $(HANDOFF_RC)/level_site.log; exit 1; }
	HANDOFF=$(HANDOFF) HANDOFF_BLOCK=ulta_top HANDOFF_CORNER=slow \
	  HANDOFF_LIBS="$(call handoff_top_libs,slow) $(HANDOFF)/ulta_site/ulta_site_slow.lib $(HANDOFF)/rxphy_x4/rxphy_x4_slow_1p08V_125C.lib" \
	  $(STA) -no_init -exit scripts/handoff_level.tcl > $(HANDOFF_RC)/level_top.log 2>&1 || \
	  { tail -5 $(HANDOFF_RC)/level_top.log; exit 1; }
	grep -h '^handoff_level' $(HANDOFF_RC)/level_site.log $(HANDOFF_RC)/level_top.log
	python3 scripts/liberty_wrapper.py $(HANDOFF)/ulta_top/ulta_top_slow.lib ulta_top $(HANDOFF_RC)/ulta_top_wrapper.v
	rm -rf $(HANDOFF_DAMAGED) && mkdir -p $(HANDOFF_DAMAGED)/ulta_top
	sed 's/ulta_top_fast/ulta_top_slow/' $(HANDOFF)/ulta_top/ulta_top_fast.lib > $(HANDOFF_DAMAGED)/ulta_top/ulta_top_slow.lib
	status=0; \
	for corner in slow fast; do \
	  case $$corner in slow) phy=slow_1p08V_125C;; fast) phy=fast_1p32V_m40C;; esac; \
	  for view in flat model; do \
	    HANDOFF=$(HANDOFF) HANDOFF_CORNER=$$corner HANDOFF_VIEW=$$view HANDOFF_PHY_CORNER=$$phy \
	      HANDOFF_LIBS="$$(if [ $$corner = slow ]; then echo "$(call handoff_top_libs,slow)"; else echo "$(call handoff_top_libs,fast)"; fi)" \
	      HANDOFF_WRAPPER=$(HANDOFF_RC)/ulta_top_wrapper.v HANDOFF_OUT=$(HANDOFF_RC)/ports_$${view}_$$corner.txt \
	      $(STA) -no_init -exit scripts/handoff_timing.tcl > $(HANDOFF_RC)/ports_$${view}_$$corner.log 2>&1 || \
	      { tail -5 $(HANDOFF_RC)/ports_$${view}_$$corner.log; exit 1; }; \
	  done; \
	  python3 scripts/handoff_compare.py $$corner $(HANDOFF_RC)/ports_flat_$$corner.txt \
	    $(HANDOFF_RC)/ports_model_$$corner.txt --margin $(HANDOFF_MARGIN) || status=1; \
	done; \
	echo $$status > $(HANDOFF_RC)/compare_status
	HANDOFF=$(HANDOFF_DAMAGED) HANDOFF_CORNER=slow HANDOFF_VIEW=model HANDOFF_WRAPPER=$(HANDOFF_RC)/ulta_top_wrapper.v \
	  HANDOFF_OUT=$(HANDOFF_RC)/ports_damaged_slow.txt \
	  $(STA) -no_init -exit scripts/handoff_timing.tcl > $(HANDOFF_RC)/ports_damaged_slow.log 2>&1
	! python3 scripts/handoff_compare.py slow $(HANDOFF_RC)/ports_flat_slow.txt \
	  $(HANDOFF_RC)/ports_damaged_slow.txt --margin $(HANDOFF_MARGIN) > $(HANDOFF_RC)/damaged.txt
	grep -q '^HANDOFF TIMING FAIL' $(HANDOFF_RC)/damaged.txt
	test "$$(cat $(HANDOFF_RC)/compare_status)" = 0
	@echo "handoff-check: every view reads back, the top's Liberty agrees with flat timing, the damaged view fails"
