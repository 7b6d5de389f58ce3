# ============================================================================
# release_2_0.mk: release 2.0 stages at both levels
# ============================================================================

REL20_VARIANT := release_2_0
REL20_FLOW    := flow/release_2_0
REL20_THREADS := 8

# Keeps a hash file, and so its date, while its content stays the same
define rel20_hash
	@cmp -s $@.tmp $@ && rm -f $@.tmp || mv -f $@.tmp $@
endef

# ----------------------------------------------------------------------------
# ulta_site
# ----------------------------------------------------------------------------

REL20_SITE_CONFIG  := $(REL20_FLOW)/ulta_site.mk
REL20_SITE_RESULTS := $(SITE_BUILD)/results/ihp-sg13g2/ulta_site/$(REL20_VARIANT)
REL20_SITE_VIEWS   := $(SITE_BUILD)/views_2_0
REL20_SITE_HASH    := $(SITE_BUILD)/$(REL20_VARIANT)
REL20_SITE_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                      DESIGN_CONFIG=$(CURDIR)/$(REL20_SITE_CONFIG) WORK_HOME=$(CURDIR)/$(SITE_BUILD) \
                      FLOW_VARIANT=$(REL20_VARIANT) NUM_CORES=$(REL20_THREADS)
REL20_SITE_FILES    = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                        designs/ulta_site_2_0.json)

# Scripts by the stage that reads them
REL20_SITE_FLOORPLAN_HOOKS := $(SITE_CONFIG) $(REL20_SITE_CONFIG) $(SITE_HOOKS)
REL20_SITE_PLACE_HOOKS     := $(addprefix $(REL20_FLOW)/,site_place.mk site_post_global_place.tcl share_ties.tcl \
                                spares.tcl) eco/spares.tcl
REL20_SITE_CTS_HOOKS       := $(REL20_FLOW)/site_cts.mk $(REL20_FLOW)/site_post_cts.tcl flow/ulta_site/post_cts.tcl
REL20_SITE_ROUTE_HOOKS     := flow/ulta_site/pre_global_route.tcl flow/ulta_site/fastroute.tcl

.PHONY: rel20-site-synth rel20-site-floorplan rel20-site-place rel20-site-cts rel20-site-grt \
        rel20-site-route rel20-site-gds rel20-site-views

rel20-site-synth: $(REL20_SITE_RESULTS)/1_synth.odb
rel20-site-floorplan: $(REL20_SITE_RESULTS)/2_floorplan.odb
rel20-site-place: $(REL20_SITE_RESULTS)/3_place.odb
rel20-site-cts: $(REL20_SITE_RESULTS)/4_cts.odb
rel20-site-grt: $(REL20_SITE_RESULTS)/5_1_grt.odb
rel20-site-route: $(REL20_SITE_RESULTS)/6_final.odb
rel20-site-gds: $(REL20_SITE_RESULTS)/6_final.gds
rel20-site-views: $(REL20_SITE_VIEWS)/ulta_site.lef

# Synthesis
$(REL20_SITE_HASH)_synth.sha256: rel20-sources FORCE
	@mkdir -p $(@D)
	@sha256sum $(REL20_SITE_FILES) $(SITE_CONFIG) $(REL20_SITE_CONFIG) $(SITE_SDC) | sed 's| $(CURDIR)/| |' \
	  | sha256sum > $@.tmp
	$(rel20_hash)

$(REL20_SITE_RESULTS)/1_synth.odb: $(REL20_SITE_HASH)_synth.sha256
	$(REL20_SITE_ORFS) clean_synth
	$(REL20_SITE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan
$(REL20_SITE_HASH)_floorplan.sha256: $(REL20_SITE_HASH)_synth.sha256 FORCE
	@sha256sum $< $(REL20_SITE_FLOORPLAN_HOOKS) | sha256sum > $@.tmp
	$(rel20_hash)

$(REL20_SITE_RESULTS)/2_floorplan.odb: $(REL20_SITE_HASH)_floorplan.sha256 | $(REL20_SITE_RESULTS)/1_synth.odb
	$(REL20_SITE_ORFS) clean_floorplan
	$(REL20_SITE_ORFS) do-floorplan

# Placement, scan chains, shared ties and spare groups
$(REL20_SITE_HASH)_place.sha256: $(REL20_SITE_HASH)_floorplan.sha256 FORCE
	@sha256sum $< $(REL20_SITE_PLACE_HOOKS) | sha256sum > $@.tmp
	$(rel20_hash)

$(REL20_SITE_RESULTS)/3_place.odb: $(REL20_SITE_HASH)_place.sha256 | $(REL20_SITE_RESULTS)/2_floorplan.odb
	$(REL20_SITE_ORFS) clean_place
	$(REL20_SITE_ORFS) do-place

# Clock tree and repair
$(REL20_SITE_HASH)_cts.sha256: $(REL20_SITE_HASH)_place.sha256 FORCE
	@sha256sum $< $(REL20_SITE_CTS_HOOKS) | sha256sum > $@.tmp
	$(rel20_hash)

$(REL20_SITE_RESULTS)/4_cts.odb: $(REL20_SITE_HASH)_cts.sha256 | $(REL20_SITE_RESULTS)/3_place.odb
	$(REL20_SITE_ORFS) clean_cts
	$(REL20_SITE_ORFS) do-cts

# Global routing, where a run is judged
$(REL20_SITE_HASH)_grt.sha256: $(REL20_SITE_HASH)_cts.sha256 FORCE
	@sha256sum $< $(REL20_SITE_ROUTE_HOOKS) | sha256sum > $@.tmp
	$(rel20_hash)

$(REL20_SITE_RESULTS)/5_1_grt.odb: $(REL20_SITE_HASH)_grt.sha256 | $(REL20_SITE_RESULTS)/4_cts.odb
	$(REL20_SITE_ORFS) clean_route
	$(REL20_SITE_ORFS) do-5_1_grt

# Detailed routing, fill and the final database
$(REL20_SITE_HASH)_route.sha256: $(REL20_SITE_HASH)_grt.sha256 FORCE
	@sha256sum $< | sha256sum > $@.tmp
	$(rel20_hash)

$(REL20_SITE_RESULTS)/6_final.odb: $(REL20_SITE_HASH)_route.sha256 | $(REL20_SITE_RESULTS)/5_1_grt.odb
	$(REL20_SITE_ORFS) clean_finish
	rm -f $(REL20_SITE_RESULTS)/5_2_route.odb
	$(REL20_SITE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish

$(REL20_SITE_RESULTS)/6_final.gds: $(REL20_SITE_RESULTS)/6_final.odb
	$(REL20_SITE_ORFS) do-gds

# Views: Liberty one corner a session from sign-off's extraction at that
# corner, and the abstract with its pins' antenna figures
REL20_SITE_RC := $(SITE_BUILD)/$(REL20_VARIANT)_rc

$(REL20_SITE_RC)/parasitics/slow_1p08V_125C.spef: $(REL20_SITE_RESULTS)/6_final.odb
	$(SIGNOFF) run signoff/ulta_site_2_0.toml --only parasitics -j $(NUM_CORES) --out $(REL20_SITE_RC)

$(REL20_SITE_HASH)_views.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum eco/ulta_site_abstract.tcl scripts/lef_antenna.tcl | sha256sum > $@.tmp
	$(rel20_hash)

$(REL20_SITE_VIEWS)/ulta_site_%.lib: $(REL20_SITE_RC)/parasitics/slow_1p08V_125C.spef $(REL20_SITE_HASH)_views.sha256
	$(REL20_SITE_ORFS) CORNERS=$* ULTA_ABSTRACT=1 \
	  ULTA_VIEW_DIR=$(CURDIR)/$(REL20_SITE_VIEWS)/abstract_$* \
	  ULTA_VIEW_SPEF=$(CURDIR)/$(REL20_SITE_RC)/parasitics/$(call corner_suffix,$*).spef \
	  RUN_SCRIPT=$(CURDIR)/eco/ulta_site_abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$* run
	cp $(REL20_SITE_VIEWS)/abstract_$*/ulta_site_$*.lib $@

$(REL20_SITE_VIEWS)/ulta_site.lef: $(REL20_SITE_VIEWS)/ulta_site_slow.lib $(REL20_SITE_VIEWS)/ulta_site_typ.lib \
                                   $(REL20_SITE_VIEWS)/ulta_site_fast.lib
	ANTENNA_ODB=$(REL20_SITE_RESULTS)/6_final.odb ANTENNA_LEF_IN=$(REL20_SITE_VIEWS)/abstract_slow/ulta_site.lef \
	  ANTENNA_LEF_OUT=$@ $(OPENROAD) -no_init -exit scripts/lef_antenna.tcl > $(REL20_SITE_VIEWS)/lef_antenna.log 2>&1 || \
	  { tail -5 $(REL20_SITE_VIEWS)/lef_antenna.log; exit 1; }

# ----------------------------------------------------------------------------
# ulta_top
# ----------------------------------------------------------------------------

REL20_TOP_CONFIG  := $(REL20_FLOW)/ulta_top.mk
REL20_TOP_RESULTS := $(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$(REL20_VARIANT)
REL20_TOP_HASH    := $(TOP_BUILD)/$(REL20_VARIANT)
REL20_SITE_LIBS   := $(REL20_SITE_VIEWS)/ulta_site_slow.lib $(REL20_SITE_VIEWS)/ulta_site_typ.lib \
                     $(REL20_SITE_VIEWS)/ulta_site_fast.lib
REL20_TOP_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                     DESIGN_CONFIG=$(CURDIR)/$(REL20_TOP_CONFIG) WORK_HOME=$(TOP_BUILD) \
                     FLOW_VARIANT=$(REL20_VARIANT) NUM_CORES=$(REL20_THREADS) \
                     SITE_LEF=$(CURDIR)/$(REL20_SITE_VIEWS)/ulta_site.lef \
                     SITE_SLOW_LIB=$(CURDIR)/$(REL20_SITE_VIEWS)/ulta_site_slow.lib \
                     SITE_FAST_LIB=$(CURDIR)/$(REL20_SITE_VIEWS)/ulta_site_fast.lib \
                     SITE_GDS=$(CURDIR)/$(REL20_SITE_RESULTS)/6_final.gds
REL20_TOP_FILES    = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                       designs/ulta_top_2_0.json)

# Scripts by the stage that reads them
REL20_TOP_FLOORPLAN_HOOKS := $(TOP_CONFIG) $(REL20_TOP_CONFIG) $(addprefix $(REL20_FLOW)/,top_pre_floorplan.tcl top_post_floorplan.tcl) \
                             $(TOP_FLOORPLAN_HOOKS) \
                             $(filter-out $(SITE_LEF) $(SITE_SLOW_LIB) $(SITE_FAST_LIB),$(TOP_VIEWS))
REL20_TOP_PLACE_HOOKS     := $(addprefix $(REL20_FLOW)/,top_place.mk top_post_global_place.tcl share_ties.tcl \
                               spares.tcl spare_fix_cover.tcl) eco/spares.tcl $(TOP_PLACE_HOOKS)
REL20_TOP_CTS_HOOKS       := $(addprefix $(REL20_FLOW)/,top_cts.mk top_post_cts.tcl clock_balance.tcl far_sinks.tcl)
REL20_TOP_ROUTE_HOOKS     := $(TOP_ROUTE_HOOKS)

.PHONY: rel20-top-synth rel20-top-floorplan rel20-top-place rel20-top-cts rel20-top-grt \
        rel20-top-route rel20-top-gds

rel20-top-synth: $(REL20_TOP_RESULTS)/1_synth.odb
rel20-top-floorplan: $(REL20_TOP_RESULTS)/2_floorplan.odb
rel20-top-place: $(REL20_TOP_RESULTS)/3_place.odb
rel20-top-cts: $(REL20_TOP_RESULTS)/4_cts.odb
rel20-top-grt: $(REL20_TOP_RESULTS)/5_1_grt.odb
rel20-top-route: $(REL20_TOP_RESULTS)/6_final.odb
rel20-top-gds: $(REL20_TOP_RESULTS)/6_final.gds

# Synthesis, with the partition as a black box from its Liberty view
$(REL20_TOP_HASH)_synth.sha256: rel20-sources $(REL20_SITE_VIEWS)/ulta_site.lef FORCE
	@mkdir -p $(@D)
	@sha256sum $(REL20_TOP_FILES) $(TOP_CONFIG) $(REL20_TOP_CONFIG) $(TOP_SDC) $(REL20_SITE_LIBS) \
	  | sed 's| $(CURDIR)/| |' | sha256sum > $@.tmp
	$(rel20_hash)

$(REL20_TOP_RESULTS)/1_synth.odb: $(REL20_TOP_HASH)_synth.sha256
	$(REL20_TOP_ORFS) clean_synth
	$(REL20_TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Scan flip-flops, floorplan, macros, rows, grid and pins
$(REL20_TOP_HASH)_floorplan.sha256: $(REL20_TOP_HASH)_synth.sha256 $(REL20_SITE_VIEWS)/ulta_site.lef FORCE
	@sha256sum $< $(REL20_TOP_FLOORPLAN_HOOKS) $(REL20_SITE_VIEWS)/ulta_site.lef | sed 's| $(CURDIR)/| |' \
	  | sha256sum > $@.tmp
	$(rel20_hash)

$(REL20_TOP_RESULTS)/2_floorplan.odb: $(REL20_TOP_HASH)_floorplan.sha256 | $(REL20_TOP_RESULTS)/1_synth.odb
	$(REL20_TOP_ORFS) clean_floorplan
	$(REL20_TOP_ORFS) do-floorplan

# Placement, port registers, chains, shared ties and spare groups
$(REL20_TOP_HASH)_place.sha256: $(REL20_TOP_HASH)_floorplan.sha256 FORCE
	@sha256sum $< $(REL20_TOP_PLACE_HOOKS) | sed 's| $(CURDIR)/| |' | sha256sum > $@.tmp
	$(rel20_hash)

$(REL20_TOP_RESULTS)/3_place.odb: $(REL20_TOP_HASH)_place.sha256 | $(REL20_TOP_RESULTS)/2_floorplan.odb
	$(REL20_TOP_ORFS) clean_place
	$(REL20_TOP_ORFS) do-place

# Clock tree and repair
$(REL20_TOP_HASH)_cts.sha256: $(REL20_TOP_HASH)_place.sha256 FORCE
	@sha256sum $< $(REL20_TOP_CTS_HOOKS) | sed 's| $(CURDIR)/| |' | sha256sum > $@.tmp
	$(rel20_hash)

$(REL20_TOP_RESULTS)/4_cts.odb: $(REL20_TOP_HASH)_cts.sha256 | $(REL20_TOP_RESULTS)/3_place.odb
	$(REL20_TOP_ORFS) clean_cts
	$(REL20_TOP_ORFS) do-cts

# Global routing
$(REL20_TOP_HASH)_grt.sha256: $(REL20_TOP_HASH)_cts.sha256 FORCE
	@sha256sum $< $(REL20_TOP_ROUTE_HOOKS) | sed 's| $(CURDIR)/| |' | sha256sum > $@.tmp
	$(rel20_hash)

$(REL20_TOP_RESULTS)/5_1_grt.odb: $(REL20_TOP_HASH)_grt.sha256 | $(REL20_TOP_RESULTS)/4_cts.odb
	$(REL20_TOP_ORFS) clean_route
	$(REL20_TOP_ORFS) do-5_1_grt

# Detailed routing, fill cells and the final database. The flow's end
# check stops on the serial lane nets, which need no wire, and
# post_detail_route.tcl saves the database only when they are all it finds.
$(REL20_TOP_HASH)_route.sha256: $(REL20_TOP_HASH)_grt.sha256 FORCE
	@sha256sum $< | sed 's| $(CURDIR)/| |' | sha256sum > $@.tmp
	$(rel20_hash)

$(REL20_TOP_RESULTS)/6_final.odb: $(REL20_TOP_HASH)_route.sha256 | $(REL20_TOP_RESULTS)/5_1_grt.odb
	$(REL20_TOP_ORFS) clean_finish
	rm -f $(REL20_TOP_RESULTS)/5_2_route.odb
	$(REL20_TOP_ORFS) do-5_2_route || test -f $(REL20_TOP_RESULTS)/5_2_route.odb
	$(REL20_TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	ULTA_ODB=$(REL20_TOP_RESULTS)/6_final.odb $(OPENROAD) -no_init -exit $(TOP_FLOW)/eco_supply.tcl

$(REL20_TOP_HASH)_gds.sha256: $(REL20_TOP_HASH)_route.sha256 $(REL20_SITE_RESULTS)/6_final.gds FORCE
	@sha256sum $< $(REL20_SITE_RESULTS)/6_final.gds | sed 's| $(CURDIR)/| |' | sha256sum > $@.tmp
	$(rel20_hash)

$(REL20_TOP_RESULTS)/6_final.gds: $(REL20_TOP_HASH)_gds.sha256 | $(REL20_TOP_RESULTS)/6_final.odb
	$(REL20_TOP_ORFS) do-gds

# ----------------------------------------------------------------------------
# Spare cells of both levels
# ----------------------------------------------------------------------------

# Every group holds two flip-flops or more; the nearest group lies within
# 150 um of every row outside the channels, and a fix of 50 gates and 10
# flip-flops within 300 um of any row point near logic. A fix of 200
# flip-flops, which no 300 um reach holds, must fail.
REL20_SPARE_BUILD := build/release_2_0/spare_reach

# $(1) level, $(2) database, $(3) extra settings
define rel20_spare_level
	@mkdir -p $(REL20_SPARE_BUILD)
	$(3) SPARE_ODB=$(2) $(OPENROAD) -no_init -exit eco/spare_reach.tcl > $(REL20_SPARE_BUILD)/$(1).log 2>&1 || \
	  { tail -3 $(REL20_SPARE_BUILD)/$(1).log; exit 1; }
	@grep '^spare_reach' $(REL20_SPARE_BUILD)/$(1).log | tail -5
	@awk '/fewest flip-flops in a group/ {flops = $$NF} \
	      /farthest row point/ {reach = $$5} \
	      /finds them within/ {match($$0, /within [0-9.]+ um/); fix = substr($$0, RSTART + 7, RLENGTH - 10) + 0} \
	      END {ok = (flops >= 2 && reach <= 150 && fix <= 300); \
	           printf "%s  $(1) spares: fewest flip-flops %d (at least 2), nearest group %.1f um (150), fix %.1f um (300)\n", \
	             ok ? "pass" : "FAIL", flops, reach, fix; exit !ok}' $(REL20_SPARE_BUILD)/$(1).log
endef

.PHONY: rel20-spare-reach
rel20-spare-reach:
	$(call rel20_spare_level,ulta_site,$(REL20_SITE_RESULTS)/6_final.odb)
	$(call rel20_spare_level,ulta_top,$(REL20_TOP_FINAL)/6_final.odb)
	! $(MAKE) --no-print-directory rel20-spare-case > $(REL20_SPARE_BUILD)/case.log 2>&1
	grep -q "^FAIL  ulta_site_case spares" $(REL20_SPARE_BUILD)/case.log
	@echo "rel20-spare-reach: both levels pass, a fix of 200 flip-flops fails"

.PHONY: rel20-spare-case
rel20-spare-case:
	$(call rel20_spare_level,ulta_site_case,$(REL20_SITE_RESULTS)/6_final.odb,SPARE_FIX_FLOPS=200)

# ----------------------------------------------------------------------------
# Flat timing of release 2.0
# ----------------------------------------------------------------------------

# make flat-report on release 2.0's routed layouts and sign-off's
# extraction of each, first with the kit's own Liberty (revision 0.1.4),
# then with the flow platform's (0.1.3), which the flow and sign-off read.
# Both must pass at three corners in both modes.
REL20_FLAT = TOP_FINAL=$(REL20_TOP_FINAL) SITE_FINAL=$(REL20_SITE_RESULTS) \
             FLAT_TOP_SIGNOFF=$(SIGNOFF_OUT)/ulta_top_2_0 FLAT_SITE_SIGNOFF=$(SIGNOFF_OUT)/ulta_site_2_0

.PHONY: rel20-flat-report
rel20-flat-report:
	status=0; \
	$(MAKE) --no-print-directory flat-report $(REL20_FLAT) CHECKS_BUILD=build/checks_2_0 || status=1; \
	$(MAKE) --no-print-directory flat-report $(REL20_FLAT) CHECKS_BUILD=build/checks_2_0_lib013 \
	  FLAT_CELL_LIB_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2/lib || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Early checks of release 2.0 (CI)
# ----------------------------------------------------------------------------

# The placed partition, and the top synthesized with the partition as a
# black box, before any view of the partition exists
REL20_EARLY_RESULTS := $(EARLY_BUILD)/results/ihp-sg13g2/ulta_top/$(REL20_VARIANT)

.PHONY: rel20-early rel20-site-early rel20-top-early
rel20-early: rel20-site-early rel20-top-early

rel20-site-early: $(REL20_SITE_RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/ulta_site_2_0.toml --early $(REL20_SITE_RESULTS)/3_place.odb -j $(NUM_CORES) \
	  --out $(CI_OUT)/rel20_site_early

rel20-top-early: rel20-sources
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(REL20_TOP_CONFIG) \
	  WORK_HOME=$(CURDIR)/$(EARLY_BUILD) FLOW_VARIANT=$(REL20_VARIANT) NUM_CORES=$(NUM_CORES) \
	  SYNTH_BLACKBOXES=ulta_site \
	  ADDITIONAL_LEFS="$(EARLY_SRAM)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(EARLY_SRAM)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(CURDIR)/views/rxphy_x4/rxphy_x4.lef" \
	  ADDITIONAL_SLOW_LIBS="$(EARLY_SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(EARLY_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib $(CURDIR)/views/rxphy_x4/rxphy_x4_slow_1p08V_125C.lib" \
	  ADDITIONAL_FAST_LIBS="$(EARLY_SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib $(EARLY_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib $(CURDIR)/views/rxphy_x4/rxphy_x4_fast_1p32V_m40C.lib" \
	  ADDITIONAL_GDS= do-yosys-canonicalize do-yosys
	$(SIGNOFF) run signoff/ulta_top_2_0.toml --early $(REL20_EARLY_RESULTS)/1_2_yosys.v -j $(NUM_CORES) \
	  --out $(CI_OUT)/rel20_top_early

# ----------------------------------------------------------------------------
# Repair of the routed top
# ----------------------------------------------------------------------------

# Two rounds on the routed database, each with the parasitics that sign-off
# extracts from the layout before it at each corner, as release 1.0's
# rounds did. The second mends what the first one's new wires broke.
REL20_TOP_FINAL := $(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$(REL20_VARIANT)_eco2

# Release 1.0's settings, but clock drivers are resized by arrival
# (top_eco.tcl) in place of a buffer of their own before slow clock pins:
# loads over 0.15 ns of slew, leaves 0.12 ns either side of the median, the
# PHY clock pin 0.05 ns either side of its port flip-flops (half its limit),
# partitions 0.04 ns either side of the median
# Setup is repaired to 0.35 ns in place of 0.05: the flow times with the
# platform's Liberty (revision 0.1.3), and the kit's own (0.1.4), which
# make flat-report must also pass, read the worst path of run Q6 0.196 ns
# slower (+0.129 against -0.067 ns, the correlator's reference word); 29
# endpoints lay under 0.35 ns.
REL20_ECO_SETTINGS := $(subst ULTA_ECO_SETUP_MARGIN=0.05,ULTA_ECO_SETUP_MARGIN=0.35,\
                        $(subst ULTA_ECO_CLOCK_SLEW=0.15,ULTA_ECO_CLOCK_SLEW=100,$(TOP_ECO_SETTINGS))) \
                      ULTA_REL20_CLOCK_SLEW=0.15 ULTA_REL20_CLOCK_WINDOW=0.12 ULTA_REL20_PHY_WINDOW=0.05 \
                      ULTA_REL20_SITE_WINDOW=0.04 \
                      ULTA_ROOT=$(CURDIR)

.PHONY: rel20-top-eco rel20-top-eco-gds
rel20-top-eco: $(REL20_TOP_FINAL)/6_final.odb
rel20-top-eco-gds: $(REL20_TOP_FINAL)/6_final.gds

# $(1) round, $(2) the variant it starts from, $(3) the hash that stage keeps
define rel20_eco_round
$$(REL20_TOP_HASH)_$(1).sha256: $$(REL20_TOP_HASH)_$(3).sha256 FORCE
	@echo "$$(REL20_ECO_SETTINGS)" | sed 's| ULTA_ROOT=[^ ]*||' | sha256sum - $$< $$(TOP_FLOW)/eco.tcl $$(REL20_FLOW)/top_eco.tcl \
	  | sed 's| $$(CURDIR)/| |' | sha256sum > $$@.tmp
	$$(rel20_hash)
$$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$$(REL20_VARIANT)_$(1)/6_final.odb: $$(REL20_TOP_HASH)_$(1).sha256 | $$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$(2)/6_final.gds
	rm -rf $$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$$(REL20_VARIANT)_$(1) $$(TOP_BUILD)/$$(REL20_VARIANT)_$(1)_rc
	mkdir -p $$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$$(REL20_VARIANT)_$(1)
	$$(SIGNOFF) run signoff/ulta_top_2_0.toml -D stage=$(2) --only parasitics \
	  -j $$(REL20_THREADS) --out $$(TOP_BUILD)/$$(REL20_VARIANT)_$(1)_rc
	cp $$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$(2)/6_final.odb $$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$$(REL20_VARIANT)_$(1)/6_eco_in.odb
	cp $$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$(2)/6_final.sdc $$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$$(REL20_VARIANT)_$(1)/6_eco_in.sdc
	cp $$(TOP_BUILD)/$$(REL20_VARIANT)_$(1)_rc/parasitics/slow_1p08V_125C.spef \
	  $$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$$(REL20_VARIANT)_$(1)/6_eco_in_slow.spef
	cp $$(TOP_BUILD)/$$(REL20_VARIANT)_$(1)_rc/parasitics/fast_1p32V_m40C.spef \
	  $$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$$(REL20_VARIANT)_$(1)/6_eco_in_fast.spef
	$$(REL20_TOP_ORFS) FLOW_VARIANT=$$(REL20_VARIANT)_$(1) $$(REL20_ECO_SETTINGS) \
	  RUN_SCRIPT=$$(CURDIR)/$$(REL20_FLOW)/top_eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$$(REL20_VARIANT)_$(1)/6_1_fill.odb
	$$(REL20_TOP_ORFS) FLOW_VARIANT=$$(REL20_VARIANT)_$(1) do-6_final.sdc do-6_report
$$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$$(REL20_VARIANT)_$(1)/6_final.gds: $$(REL20_TOP_HASH)_$(1).sha256 $$(REL20_SITE_RESULTS)/6_final.gds | $$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$$(REL20_VARIANT)_$(1)/6_final.odb
	$$(REL20_TOP_ORFS) FLOW_VARIANT=$$(REL20_VARIANT)_$(1) do-gds
endef

$(eval $(call rel20_eco_round,eco,$(REL20_VARIANT),route))
$(eval $(call rel20_eco_round,eco2,$(REL20_VARIANT)_eco,eco))
