# ============================================================================
# top.mk: ulta_top level targets through ORFS
# ============================================================================

TOP_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD  = $(TOP_ROOT)/build/ulta_top
TOP_ORFS   = $(MAKE) -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(TOP_ROOT)/flow/ulta_top/config.mk \
               WORK_HOME=$(TOP_BUILD) \
               NUM_CORES=4
TOP_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/ulta_top/base

.PHONY: top-synth top-floorplan top-place top-check

top-synth:
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

# Floorplan and scan targets on the placed top and, once built, the partition
top-check: top-place
	cd $(TOP_ROOT) && openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl
