# ============================================================================
# eco.mk: release 1.1 by ECO on release 1.0's routed databases
# ============================================================================

ECO_VARIANT      := release_1_1
ECO_SITE_RESULTS := build/ulta_site/results/ihp-sg13g2/ulta_site/$(ECO_VARIANT)
ECO_SITE_VIEWS   := build/ulta_site/views_1_1
ECO_TOP_RESULTS  := build/ulta_top/results/ihp-sg13g2/ulta_top/$(ECO_VARIANT)

.PHONY: eco-site eco-site-gds eco-site-views eco-top-synth eco-top eco-top-gds

# Spare groups at this pitch in microns at both levels, and more wherever
# a row lies farther than the reach from every group; their flip-flops on a
# clock leaf whose driver lies within the clock reach
ECO_SPARE_PITCH       := 150
ECO_SPARE_REACH       := 150
ECO_SPARE_CLOCK_REACH := 100

# Keeps a hash file, and so its date, while its content stays the same
define eco_hash
	@cmp -s $@.tmp $@ && rm -f $@.tmp || mv -f $@.tmp $@
endef

eco-site: $(ECO_SITE_RESULTS)/6_final.odb
eco-site-gds: $(ECO_SITE_RESULTS)/6_final.gds
eco-site-views: $(ECO_SITE_VIEWS)/ulta_site.lef

# ----------------------------------------------------------------------------
# ulta_site: spare groups on the routed partition
# ----------------------------------------------------------------------------

ECO_SITE_SETTINGS := FLOW_VARIANT=$(ECO_VARIANT) ULTA_ROOT=$(CURDIR) ULTA_SPARE_PITCH=$(ECO_SPARE_PITCH) \
                     ULTA_SPARE_REACH=$(ECO_SPARE_REACH) ULTA_SPARE_CLOCK_REACH=$(ECO_SPARE_CLOCK_REACH)

$(SITE_BUILD)/$(ECO_VARIANT).sha256: $(SITE_BUILD)/route.sha256 FORCE
	@echo "$(ECO_SITE_SETTINGS)" | sed 's| ULTA_ROOT=[^ ]*||' | sha256sum - $< eco/ulta_site.tcl eco/spares.tcl | sha256sum > $@.tmp
	$(eco_hash)

$(ECO_SITE_RESULTS)/6_final.odb: $(SITE_BUILD)/$(ECO_VARIANT).sha256 | $(SITE_RESULTS)/6_final.odb
	rm -rf $(ECO_SITE_RESULTS) $(SITE_BUILD)/logs/ihp-sg13g2/ulta_site/$(ECO_VARIANT) \
	  $(SITE_BUILD)/reports/ihp-sg13g2/ulta_site/$(ECO_VARIANT)
	mkdir -p $(ECO_SITE_RESULTS)
	cp $(SITE_RESULTS)/6_final.odb $(ECO_SITE_RESULTS)/6_eco_in.odb
	cp $(SITE_RESULTS)/6_final.sdc $(ECO_SITE_RESULTS)/6_eco_in.sdc
	$(SITE_ORFS) $(ECO_SITE_SETTINGS) RUN_SCRIPT=$(CURDIR)/eco/ulta_site.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $(ECO_SITE_RESULTS)/6_1_fill.odb
	$(SITE_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report

$(ECO_SITE_RESULTS)/6_final.gds: $(ECO_SITE_RESULTS)/6_final.odb
	$(SITE_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

# Views: Liberty one corner a session, as for release 1.0, but from the
# parasitics that sign-off extracts at that corner; the abstract as 1.0's
# with its pins' antenna figures
ECO_SITE_RC := $(SITE_BUILD)/$(ECO_VARIANT)_rc

$(ECO_SITE_RC)/parasitics/slow_1p08V_125C.spef: $(ECO_SITE_RESULTS)/6_final.odb
	$(SIGNOFF) run signoff/ulta_site_eco.toml --only parasitics -j $(NUM_CORES) --out $(ECO_SITE_RC)

# The scripts count by their content, through hash files, as the stages do
$(SITE_BUILD)/$(ECO_VARIANT)_views.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum eco/ulta_site_abstract.tcl | sha256sum > $@.tmp
	$(eco_hash)

$(SITE_BUILD)/$(ECO_VARIANT)_lef.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum scripts/lef_antenna.tcl | sha256sum > $@.tmp
	$(eco_hash)

$(ECO_SITE_VIEWS)/ulta_site_%.lib: $(ECO_SITE_RC)/parasitics/slow_1p08V_125C.spef $(SITE_BUILD)/$(ECO_VARIANT)_views.sha256
	$(SITE_ORFS) FLOW_VARIANT=$(ECO_VARIANT) CORNERS=$* ULTA_ABSTRACT=1 \
	  ULTA_VIEW_DIR=$(CURDIR)/$(ECO_SITE_VIEWS)/abstract_$* \
	  ULTA_VIEW_SPEF=$(CURDIR)/$(ECO_SITE_RC)/parasitics/$(call corner_suffix,$*).spef \
	  RUN_SCRIPT=$(CURDIR)/eco/ulta_site_abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$* run
	cp $(ECO_SITE_VIEWS)/abstract_$*/ulta_site_$*.lib $@

$(ECO_SITE_VIEWS)/ulta_site.lef: $(ECO_SITE_VIEWS)/ulta_site_slow.lib $(ECO_SITE_VIEWS)/ulta_site_typ.lib \
                                 $(ECO_SITE_VIEWS)/ulta_site_fast.lib $(SITE_BUILD)/$(ECO_VARIANT)_lef.sha256
	cmp $(SITE_VIEWS)/ulta_site.lef $(ECO_SITE_VIEWS)/abstract_slow/ulta_site.lef
	ANTENNA_ODB=$(ECO_SITE_RESULTS)/6_final.odb ANTENNA_LEF_IN=$(ECO_SITE_VIEWS)/abstract_slow/ulta_site.lef \
	  ANTENNA_LEF_OUT=$@ $(OPENROAD) -no_init -exit scripts/lef_antenna.tcl > $(ECO_SITE_VIEWS)/lef_antenna.log 2>&1 || \
	  { tail -5 $(ECO_SITE_VIEWS)/lef_antenna.log; exit 1; }

# ----------------------------------------------------------------------------
# ulta_top: REVISION register and spare groups on the routed top
# ----------------------------------------------------------------------------

ECO_TOP_SYNTH := $(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$(ECO_VARIANT)_synth
ECO_TOP_FILES  = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                   designs/ulta_top_eco.json)
ECO_SITE_LIBS := $(ECO_SITE_VIEWS)/ulta_site_slow.lib $(ECO_SITE_VIEWS)/ulta_site_typ.lib \
                 $(ECO_SITE_VIEWS)/ulta_site_fast.lib

# The top's stages with the partition's release 1.1 views and layout
ECO_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_THREADS) \
                 SITE_LEF=$(CURDIR)/$(ECO_SITE_VIEWS)/ulta_site.lef \
                 SITE_SLOW_LIB=$(CURDIR)/$(ECO_SITE_VIEWS)/ulta_site_slow.lib \
                 SITE_FAST_LIB=$(CURDIR)/$(ECO_SITE_VIEWS)/ulta_site_fast.lib \
                 SITE_GDS=$(CURDIR)/$(ECO_SITE_RESULTS)/6_final.gds

ECO_TOP_SETTINGS := ULTA_SPARE_PITCH=$(ECO_SPARE_PITCH) ULTA_SPARE_REACH=$(ECO_SPARE_REACH) ULTA_SPARE_CLOCK_REACH=$(ECO_SPARE_CLOCK_REACH) \
                    ULTA_REVISION_MAJOR=1 ULTA_REVISION_MINOR=1

eco-top-synth: $(ECO_TOP_SYNTH)/1_2_yosys.v
eco-top: $(ECO_TOP_RESULTS)/6_final.odb
eco-top-gds: $(ECO_TOP_RESULTS)/6_final.gds

# Release 1.1's RTL, synthesised for equivalence with the patched layout
$(TOP_BUILD)/$(ECO_VARIANT)_synth.sha256: eco-sources $(ECO_SITE_VIEWS)/ulta_site_slow.lib FORCE
	@sha256sum $(ECO_TOP_FILES) $(TOP_CONFIG) $(TOP_SDC) $(ECO_SITE_VIEWS)/ulta_site_slow.lib \
	  | sed 's| $(CURDIR)/| |' | sha256sum > $@.tmp
	$(eco_hash)

$(ECO_TOP_SYNTH)/1_2_yosys.v: $(TOP_BUILD)/$(ECO_VARIANT)_synth.sha256
	rm -rf $(ECO_TOP_SYNTH)
	$(ECO_TOP_ORFS) FLOW_VARIANT=$(ECO_VARIANT)_synth VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_TOP_FILES))" \
	  do-yosys-canonicalize do-yosys

# The patch on release 1.0's routed top
$(TOP_BUILD)/$(ECO_VARIANT).sha256: $(TOP_BUILD)/eco2.sha256 $(ECO_SITE_VIEWS)/ulta_site.lef FORCE
	@echo "$(ECO_TOP_SETTINGS)" | sha256sum - $< eco/ulta_top.tcl eco/spares.tcl $(ECO_SITE_VIEWS)/ulta_site.lef \
	  $(ECO_SITE_LIBS) | sed 's| $(CURDIR)/| |' | sha256sum > $@.tmp
	$(eco_hash)

$(ECO_TOP_RESULTS)/6_final.odb: $(TOP_BUILD)/$(ECO_VARIANT).sha256 | $(TOP_ECO_RESULTS)/6_final.odb
	rm -rf $(ECO_TOP_RESULTS) $(TOP_BUILD)/logs/ihp-sg13g2/ulta_top/$(ECO_VARIANT) \
	  $(TOP_BUILD)/reports/ihp-sg13g2/ulta_top/$(ECO_VARIANT)
	mkdir -p $(ECO_TOP_RESULTS)
	cp $(TOP_ECO_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_eco_in.odb
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/6_eco_in.sdc
	$(ECO_TOP_ORFS) FLOW_VARIANT=$(ECO_VARIANT) $(ECO_TOP_SETTINGS) ULTA_ROOT=$(CURDIR) \
	  ULTA_SITE_LEF=$(CURDIR)/$(ECO_SITE_VIEWS)/ulta_site.lef \
	  RUN_SCRIPT=$(CURDIR)/eco/ulta_top.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $(ECO_TOP_RESULTS)/6_1_fill.odb
	$(ECO_TOP_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report

$(TOP_BUILD)/$(ECO_VARIANT)_gds.sha256: $(TOP_BUILD)/$(ECO_VARIANT).sha256 $(ECO_SITE_RESULTS)/6_final.gds FORCE
	@sha256sum $< $(ECO_SITE_RESULTS)/6_final.gds | sed 's| $(CURDIR)/| |' | sha256sum > $@.tmp
	$(eco_hash)

$(ECO_TOP_RESULTS)/6_final.gds: $(TOP_BUILD)/$(ECO_VARIANT)_gds.sha256 | $(ECO_TOP_RESULTS)/6_final.odb
	$(ECO_TOP_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds
