# ============================================================================
# config.mk: ORFS settings of the ulta_site partition
# ============================================================================

ULTA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SITE_FLOW := $(ULTA_ROOT)/flow/ulta_site

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = ulta_site
export DESIGN_NICKNAME = ulta_site

# The design file's list is the one source of the RTL files
SITE_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                $(ULTA_ROOT)/designs/ulta_site.json 2>/dev/null)
ifeq ($(strip $(SITE_FILES)),)
  SITE_FILES := rtl/ulta_pkg.sv rtl/ulta_site.sv
endif
export VERILOG_FILES = $(addprefix $(ULTA_ROOT)/,$(SITE_FILES))
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE      = $(ULTA_ROOT)/constraints/ulta_site_func.sdc
export ULTA_SITE_SDC = $(SDC_FILE)

# Jitter queue SRAM
SRAM_NAME := RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

# Repair at both corners; the platform's corner lists pick up the SRAM views
export CORNERS = slow fast

# Run-to-run repeatability
export NUM_CORES ?= 4
export OR_SEED    = 1705

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# ABC's area script, whose mapping is the faster one on this kit
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# floorplan_size.tcl sets DIE_AREA and CORE_AREA from 54% utilisation
export ULTA_SITE_UTILIZATION = 54
export ULTA_SITE_HALO        = 12
export PRE_FLOORPLAN_TCL     = $(SITE_FLOW)/floorplan_size.tcl
export POST_FLOORPLAN_TCL    = $(SITE_FLOW)/scan_replace.tcl
export IO_CONSTRAINTS        = $(SITE_FLOW)/pins.tcl
export MAKE_TRACKS           = $(SITE_FLOW)/make_tracks.tcl
export FASTROUTE_TCL         = $(SITE_FLOW)/fastroute.tcl
export MACRO_PLACEMENT_TCL   = $(SITE_FLOW)/macros.tcl
export TAPCELL_TCL           = $(SITE_FLOW)/rows.tcl
export PDN_TCL               = $(SITE_FLOW)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.60

# Wirelength-driven placement while the scan flops are in
export GPL_TIMING_DRIVEN = 0

# Chains are stitched once the flops have places
export POST_GLOBAL_PLACE_TCL = $(SITE_FLOW)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The library's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE  = 8
export CTS_BUF_DISTANCE  = 100

# Port budgets follow the built tree, so the SDC is read again before repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SITE_FLOW)/post_cts.tcl

# Sign-off's extraction loaded the SRAM outputs 8% over the flow's estimate,
# one pin beyond the macro's 64 fF limit, so repair keeps 20% in hand
export CAP_MARGIN = 20

# Sign-off's own extraction read 20 ps less hold slack at the SRAM inputs
# than the flow's estimate at the fast corner
export HOLD_SLACK_MARGIN  = 0.08
export SETUP_SLACK_MARGIN = 0.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(SITE_FLOW)/pre_global_route.tcl

# Fillers only: decap goes in before detailed routing, where Metal1 stays clean
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
