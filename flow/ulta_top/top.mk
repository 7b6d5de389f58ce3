# ============================================================================
# top.mk: ulta_top level stages through ORFS
# ============================================================================

# Included from the main Makefile, or run alone with make -f. Each stage
# reruns when the content of its inputs changes: a stage's hash file keeps
# its date while that content stays the same, and the ORFS steps run by
# their do- targets, so no ORFS file date decides anything.

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME   ?= /opt/orfs/flow
TOP_BUILD   := $(TOP_ROOT)/build/ulta_top
TOP_RESULTS := $(TOP_BUILD)/results/ihp-sg13g2/ulta_top/base
TOP_ECO_RESULTS := $(TOP_BUILD)/results/ihp-sg13g2/ulta_top/eco2
TOP_FLOW    := $(TOP_ROOT)/flow/ulta_top
TOP_CONFIG  := $(TOP_FLOW)/config.mk
TOP_SDC     := $(TOP_ROOT)/constraints/ulta_top_func.sdc
TOP_THREADS := 8
SIGNOFF     ?= signoff

# Partition views and layout
SITE_LEF      ?= $(TOP_ROOT)/build/ulta_site/views/ulta_site.lef
SITE_SLOW_LIB ?= $(TOP_ROOT)/build/ulta_site/views/ulta_site_slow.lib
SITE_FAST_LIB ?= $(TOP_ROOT)/build/ulta_site/views/ulta_site_fast.lib
SITE_GDS      ?= $(TOP_ROOT)/build/ulta_site/results/ihp-sg13g2/ulta_site/base/6_final.gds

# Other macro views
TOP_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_VIEWS := $(TOP_ROOT)/views/rxphy_x4/rxphy_x4.lef \
             $(TOP_ROOT)/views/rxphy_x4/rxphy_x4_slow_1p08V_125C.lib \
             $(TOP_ROOT)/views/rxphy_x4/rxphy_x4_fast_1p32V_m40C.lib \
             $(TOP_SRAM)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
             $(TOP_SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
             $(TOP_SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
             $(SITE_LEF) $(SITE_SLOW_LIB) $(SITE_FAST_LIB)
TOP_GDS   := $(TOP_SRAM)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds $(SITE_GDS)

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_THREADS) \
             SITE_LEF=$(SITE_LEF) SITE_SLOW_LIB=$(SITE_SLOW_LIB) SITE_FAST_LIB=$(SITE_FAST_LIB) \
             SITE_GDS=$(SITE_GDS)

# Hooks by the stage that reads them
TOP_FLOORPLAN_HOOKS := $(addprefix $(TOP_FLOW)/,scan_replace.tcl make_tracks.tcl fastroute.tcl \
                         floorplan.tcl keepout.tcl pins.tcl pdn.tcl post_pdn.tcl)
TOP_PLACE_HOOKS     := $(addprefix $(TOP_FLOW)/,pre_place.tcl post_global_place.tcl sram_ports.tcl scan_stitch.tcl)
TOP_CTS_HOOKS       := $(TOP_FLOW)/post_cts.tcl
TOP_ROUTE_HOOKS     := $(TOP_FLOW)/pre_global_route.tcl

# Keeps a hash file, and so its date, while its content stays the same
define top_hash
	@cmp -s $@.tmp $@ && rm -f $@.tmp || mv -f $@.tmp $@
endef

.PHONY: FORCE top-synth top-floorplan top-place top-cts top-grt top-route top-gds top-eco top-eco-gds \
        top-place-report
FORCE:

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/6_final.odb
top-gds: $(TOP_RESULTS)/6_final.gds
top-eco: $(TOP_ECO_RESULTS)/6_final.odb
top-eco-gds: $(TOP_ECO_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Synthesis, with the partition as a black box from its Liberty view
$(TOP_BUILD)/synth.sha256: FORCE
	@mkdir -p $(@D)
	@files=$$($(TOP_ORFS) -s print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: *//p'); \
	test -n "$$files" || { echo "ulta_top: no RTL files"; exit 1; }; \
	sha256sum $$files $(TOP_CONFIG) $(TOP_SDC) $(SITE_SLOW_LIB) | sed 's| $(TOP_ROOT)/| |' \
	  | sha256sum > $@.tmp
	$(top_hash)

$(TOP_RESULTS)/1_synth.odb: $(TOP_BUILD)/synth.sha256
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Scan flip-flops, floorplan, macros, rows, grid and pins
$(TOP_BUILD)/floorplan.sha256: $(TOP_BUILD)/synth.sha256 FORCE
	@sha256sum $< $(TOP_FLOORPLAN_HOOKS) $(TOP_VIEWS) | sed 's| $(TOP_ROOT)/| |' | sha256sum > $@.tmp
	$(top_hash)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/floorplan.sha256 | $(TOP_RESULTS)/1_synth.odb
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) do-floorplan

# Placement and scan stitching
$(TOP_BUILD)/place.sha256: $(TOP_BUILD)/floorplan.sha256 FORCE
	@sha256sum $< $(TOP_PLACE_HOOKS) | sed 's| $(TOP_ROOT)/| |' | sha256sum > $@.tmp
	$(top_hash)

$(TOP_RESULTS)/3_place.odb: $(TOP_BUILD)/place.sha256 | $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) do-place

# Clock tree and its repair
$(TOP_BUILD)/cts.sha256: $(TOP_BUILD)/place.sha256 FORCE
	@sha256sum $< $(TOP_CTS_HOOKS) | sed 's| $(TOP_ROOT)/| |' | sha256sum > $@.tmp
	$(top_hash)

$(TOP_RESULTS)/4_cts.odb: $(TOP_BUILD)/cts.sha256 | $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) do-cts

# Global routing, where the run is judged before detailed routing
$(TOP_BUILD)/grt.sha256: $(TOP_BUILD)/cts.sha256 FORCE
	@sha256sum $< $(TOP_ROUTE_HOOKS) | sed 's| $(TOP_ROOT)/| |' | sha256sum > $@.tmp
	$(top_hash)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_BUILD)/grt.sha256 | $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) do-5_1_grt

# Detailed routing, antenna repair, fill cells and the final database
$(TOP_BUILD)/route.sha256: $(TOP_BUILD)/grt.sha256 FORCE
	@sha256sum $< | sed 's| $(TOP_ROOT)/| |' | sha256sum > $@.tmp
	$(top_hash)

$(TOP_RESULTS)/6_final.odb: $(TOP_BUILD)/route.sha256 | $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) clean_finish
	rm -f $(TOP_RESULTS)/5_2_route.odb
	# The flow's end check stops on the serial lane nets, which need no wire;
	# post_detail_route.tcl saves the database only when they are all it finds
	$(TOP_ORFS) do-5_2_route || test -f $(TOP_RESULTS)/5_2_route.odb
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	# Supply pins of cells that an earlier stage kept from global_connect
	cd $(TOP_ROOT) && ULTA_ODB=$(TOP_RESULTS)/6_final.odb \
	  openroad -no_init -exit $(TOP_FLOW)/eco_supply.tcl

# Layout with the SRAMs' and the partition's cells merged in
$(TOP_BUILD)/gds.sha256: $(TOP_BUILD)/route.sha256 FORCE
	@sha256sum $< $(TOP_GDS) | sed 's| $(TOP_ROOT)/| |' | sha256sum > $@.tmp
	$(top_hash)

$(TOP_RESULTS)/6_final.gds: $(TOP_BUILD)/gds.sha256 | $(TOP_RESULTS)/6_final.odb
	$(TOP_ORFS) do-gds

# Repair of the last timing and electrical misses on the routed database,
# in two rounds, each a flow variant of its own that reads the parasitics
# sign-off extracts from the layout before it at each corner. The second
# round mends what the first one's new wires broke. Clock slew is in ns at
# the slow corner.
TOP_ECO_SETTINGS := ULTA_ECO_CLOCK_SLEW=0.15 ULTA_ECO_DRV_MARGIN=20 \
                    ULTA_ECO_SETUP_MARGIN=0.05 ULTA_ECO_HOLD_MARGIN=0.05

# $(1) round, $(2) the stage it starts from, $(3) the hash that stage keeps
define top_eco_round
$$(TOP_BUILD)/$(1).sha256: $$(TOP_BUILD)/$(3).sha256 FORCE
	@echo "$$(TOP_ECO_SETTINGS)" | sha256sum - $$< $$(TOP_FLOW)/eco.tcl | sed 's| $$(TOP_ROOT)/| |' | sha256sum > $$@.tmp
	$$(top_hash)
$$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$(1)/6_final.odb: $$(TOP_BUILD)/$(1).sha256 | $$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$(2)/6_final.gds
	rm -rf $$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$(1) $$(TOP_BUILD)/$(1)_rc
	mkdir -p $$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$(1)
	cd $$(TOP_ROOT) && $$(SIGNOFF) run signoff/ulta_top.toml -D stage=$(2) --only parasitics \
	  -j $$(TOP_THREADS) --out $$(TOP_BUILD)/$(1)_rc
	cp $$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$(2)/6_final.odb $$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$(1)/6_eco_in.odb
	cp $$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$(2)/6_final.sdc $$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$(1)/6_eco_in.sdc
	cp $$(TOP_BUILD)/$(1)_rc/parasitics/slow_1p08V_125C.spef $$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$(1)/6_eco_in_slow.spef
	cp $$(TOP_BUILD)/$(1)_rc/parasitics/fast_1p32V_m40C.spef $$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$(1)/6_eco_in_fast.spef
	$$(TOP_ORFS) FLOW_VARIANT=$(1) $$(TOP_ECO_SETTINGS) RUN_SCRIPT=$$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$(1)/6_1_fill.odb
	$$(TOP_ORFS) FLOW_VARIANT=$(1) do-6_final.sdc do-6_report
$$(TOP_BUILD)/$(1)_gds.sha256: $$(TOP_BUILD)/$(1).sha256 FORCE
	@sha256sum $$< $$(TOP_GDS) | sed 's| $$(TOP_ROOT)/| |' | sha256sum > $$@.tmp
	$$(top_hash)
$$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$(1)/6_final.gds: $$(TOP_BUILD)/$(1)_gds.sha256 | $$(TOP_BUILD)/results/ihp-sg13g2/ulta_top/$(1)/6_final.odb
	$$(TOP_ORFS) FLOW_VARIANT=$(1) do-gds
endef

$(eval $(call top_eco_round,eco,base,route))
$(eval $(call top_eco_round,eco2,eco,eco))

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Cells, area and slow-corner timing of the placed top, PHY port apart
top-place-report: $(TOP_RESULTS)/3_place.odb
	cd $(TOP_ROOT) && TOP_RESULTS=$(TOP_RESULTS) ULTA_TOP_SDC=$(TOP_SDC) \
	  ADDITIONAL_SLOW_LIBS="$$($(TOP_ORFS) -s print-ADDITIONAL_SLOW_LIBS | sed -n 's/^ADDITIONAL_SLOW_LIBS: *//p')" \
	  openroad -no_init -exit -threads $(TOP_THREADS) $(TOP_FLOW)/report_place.tcl \
	  | tee $(TOP_BUILD)/report_place.log
