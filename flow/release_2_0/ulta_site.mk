# ============================================================================
# ulta_site.mk: ORFS settings of the release 2.0 partition
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../ulta_site/config.mk
REL20_FLOW := $(ULTA_ROOT)/flow/release_2_0

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

REL20_SITE_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                      $(ULTA_ROOT)/designs/ulta_site_2_0.json)
export VERILOG_FILES = $(addprefix $(ULTA_ROOT)/,$(REL20_SITE_FILES))
export ULTA_ROOT

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Release 1.2's core, on which the top's floorplan and the die goal stand. A
# core sized at 54% from each synthesis moves by a row as the mapping varies.
export ULTA_SITE_CORE = 857.28 759.78

# Settings of later stages, each hashed by the stage that reads it
include $(REL20_FLOW)/site_place.mk
include $(REL20_FLOW)/site_cts.mk
