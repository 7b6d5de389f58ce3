# ============================================================================
# ulta_top.mk: ORFS settings of the release 2.0 top
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../ulta_top/config.mk
REL20_FLOW = $(ULTA_ROOT)/flow/release_2_0

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

REL20_TOP_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                     $(ULTA_ROOT)/designs/ulta_top_2_0.json)
export VERILOG_FILES = $(addprefix $(ULTA_ROOT)/,$(REL20_TOP_FILES))
export ULTA_ROOT

# REVISION ties kept whole through tie repair
export PRE_FLOORPLAN_TCL  = $(REL20_FLOW)/top_pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(REL20_FLOW)/top_post_floorplan.tcl

# Settings of later stages, each hashed by the stage that reads it
include $(REL20_FLOW)/top_place.mk
include $(REL20_FLOW)/top_cts.mk
