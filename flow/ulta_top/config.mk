# ============================================================================
# config.mk: ORFS settings of the ulta_top level
# ============================================================================

ULTA_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW   = $(ULTA_ROOT)/flow/ulta_top

export DESIGN_NAME     = ulta_top
export DESIGN_NICKNAME = ulta_top
export PLATFORM        = ihp-sg13g2

# ============================================================================
# Views of the macros
# ============================================================================

SRAM_DIR         = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CAPTURE     = RM_IHPSG13_1P_256x32_c2_bm_bist
PHY_DIR          = $(ULTA_ROOT)/views/rxphy_x4
SITE_RESULTS    ?= $(ULTA_ROOT)/build/ulta_site/results/ihp-sg13g2/ulta_site/base
SITE_LEF        ?= $(SITE_RESULTS)/ulta_site.lef
SITE_SLOW_LIB   ?= $(SITE_RESULTS)/ulta_site_slow.lib
SITE_FAST_LIB   ?= $(SITE_RESULTS)/ulta_site_fast.lib
SITE_GDS        ?= $(SITE_RESULTS)/6_final.gds

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_CAPTURE).lef \
                              $(PHY_DIR)/rxphy_x4.lef \
                              $(SITE_LEF)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_CAPTURE)_slow_1p08V_125C.lib \
                              $(PHY_DIR)/rxphy_x4_slow_1p08V_125C.lib \
                              $(SITE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_CAPTURE)_fast_1p32V_m55C.lib \
                              $(PHY_DIR)/rxphy_x4_fast_1p32V_m40C.lib \
                              $(SITE_FAST_LIB)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_CAPTURE).gds \
                              $(SITE_GDS)

# Both corners are repaired, each with its own macro views.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES      = $(SLOW_LIB_FILES)

# ============================================================================
# Synthesis
# ============================================================================

export VERILOG_FILES      = $(sort $(wildcard $(ULTA_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(ULTA_ROOT)/constraints/ulta_top_func.sdc
export ULTA_TOP_SDC       = $(SDC_FILE)
export ABC_AREA           = 1

# ============================================================================
# Floorplan
# ============================================================================

# The die follows the partition's abstract: two partition columns around an
# 800 um central column, two partitions and a 50 um channel a column, and a
# 40 um corridor along the north edge.
SITE_SIZE   := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(SITE_LEF) 2>/dev/null)
MARGIN_X     = 9.6
MARGIN_Y     = 7.56
CENTRAL      = 800.16
CHANNEL      = 49.98
CORRIDOR     = 40.32
CORE_WIDTH  := $(shell awk 'BEGIN {printf "%.2f", 2 * $(word 1,$(SITE_SIZE)) + $(CENTRAL)}')
CORE_HEIGHT := $(shell awk 'BEGIN {printf "%.2f", 2 * $(word 2,$(SITE_SIZE)) + $(CHANNEL) + $(CORRIDOR)}')
export DIE_AREA  = 0 0 $(shell awk 'BEGIN {printf "%.2f %.2f", $(CORE_WIDTH) + 2 * $(MARGIN_X), $(CORE_HEIGHT) + 2 * $(MARGIN_Y)}')
export CORE_AREA = $(MARGIN_X) $(MARGIN_Y) $(shell awk 'BEGIN {printf "%.2f %.2f", $(CORE_WIDTH) + $(MARGIN_X), $(CORE_HEIGHT) + $(MARGIN_Y)}')
export ULTA_CHANNEL = $(CHANNEL)
export MAKE_TRACKS          = $(TOP_FLOW)/make_tracks.tcl
export FASTROUTE_TCL        = $(TOP_FLOW)/fastroute.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/keepout.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export PDN_TCL              = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL         = $(TOP_FLOW)/post_pdn.tcl
export REMOVE_ABC_BUFFERS   = 1
export IO_PLACER_H          = Metal3 Metal5
export IO_PLACER_V          = Metal2 Metal4

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.55
export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/pre_place.tcl
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = TopMetal1

# ============================================================================
# Clock tree
# ============================================================================

# The Liberty fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.03

# ============================================================================
# Routing and finishing
# ============================================================================

export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export OR_SEED    = 1

export NUM_CORES ?= 4
