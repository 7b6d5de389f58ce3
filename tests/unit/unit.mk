# ============================================================================
# unit.mk: unit testbenches in Icarus and Verilator
# ============================================================================

NUM_CORES  ?= 4
UNIT_BUILD ?= build/unit_run
UNIT_RTL   ?= rtl
UNIT_LIMIT ?= 600

# Kit models
UNIT_LIBS      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_CELLS     := $(UNIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(UNIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v
UNIT_SRAM_CORE := $(UNIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
UNIT_SRAM_256  := $(UNIT_SRAM_CORE) $(UNIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
UNIT_SRAM_512  := $(UNIT_SRAM_CORE) $(UNIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# ----------------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------------

UNIT_FILES_ulta_axi_tb         := $(addprefix $(UNIT_RTL)/,ulta_pkg.sv ulta_sync.sv ulta_reset_sync.sv \
                                  ulta_axi_slave.sv ulta_axi_bridge.sv ulta_regfile.sv)
UNIT_FILES_ulta_corr_engine_tb := $(UNIT_CELLS) $(UNIT_SRAM_256) \
                                  $(addprefix $(UNIT_RTL)/,ulta_pkg.sv ulta_clock_gate.sv ulta_sram_256x32.sv \
                                  ulta_capture.sv ulta_corr_lane.sv ulta_correlator.sv ulta_divider.sv \
                                  ulta_peak.sv ulta_loop_filter.sv ulta_corr_engine.sv)
UNIT_FILES_ulta_farrow_tb      := $(UNIT_CELLS) \
                                  $(addprefix $(UNIT_RTL)/,ulta_pkg.sv ulta_clock_gate.sv ulta_farrow.sv)
UNIT_FILES_ulta_sample_pipe_tb := $(addprefix $(UNIT_RTL)/,ulta_pkg.sv ulta_sample_pipe.sv)
UNIT_FILES_ulta_site_smoke_tb  := $(UNIT_CELLS) $(UNIT_SRAM_512) \
                                  $(addprefix $(UNIT_RTL)/,ulta_pkg.sv ulta_reset_sync.sv ulta_clock_gate.sv \
                                  ulta_sram_512x32.sv ulta_crc16.sv ulta_deframer.sv ulta_write_side.sv \
                                  ulta_slot_table.sv ulta_queue.sv ulta_read_side.sv ulta_farrow.sv ulta_site.sv)
UNIT_FILES_ulta_timeline_tb    := $(addprefix $(UNIT_RTL)/,ulta_pkg.sv ulta_reset_sync.sv ulta_timeline.sv)
UNIT_FILES_ulta_model_tb       := model/ulta_model_pkg.sv

UNIT_PASS_ulta_model_tb := MODEL PASS

# Icarus cannot compile the reference model, whose subroutines take unpacked
# array ports, so its self-test is built with Verilator.
UNIT_ICARUS    := ulta_axi_tb ulta_corr_engine_tb ulta_farrow_tb ulta_sample_pipe_tb \
                  ulta_site_smoke_tb ulta_timeline_tb
UNIT_VERILATOR := ulta_model_tb

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

.PHONY: unit unit-case $(addprefix unit-,$(UNIT_ICARUS) $(UNIT_VERILATOR))

unit: $(addprefix unit-,$(UNIT_ICARUS) $(UNIT_VERILATOR)) unit-case

# A bench passes with a clean exit, its pass line and no error line. The
# error check is needed because a failed assertion in Icarus prints and goes on.
define unit_run
	@start=$$(date +%s); \
	timeout $(UNIT_LIMIT) $(1) > $(UNIT_BUILD)/$*/run.log 2>&1; \
	status=$$?; \
	echo "$*: exit status $$status after $$(($$(date +%s) - start)) s"; \
	test $$status -eq 0 || { tail -n 20 $(UNIT_BUILD)/$*/run.log; exit 1; }
	@! grep -E '^(ERROR|%Error)' $(UNIT_BUILD)/$*/run.log
	@grep -qx "$(or $(UNIT_PASS_$*),BENCH PASS)" $(UNIT_BUILD)/$*/run.log || \
	  { tail -n 20 $(UNIT_BUILD)/$*/run.log; echo "$*: no pass line"; exit 1; }
	@echo "$*: $(or $(UNIT_PASS_$*),BENCH PASS)"
endef

$(addprefix unit-,$(UNIT_ICARUS)): unit-%:
	@test -n "$(PDK_ROOT)" || { echo "$*: PDK_ROOT is not set"; exit 1; }
	rm -rf $(UNIT_BUILD)/$*
	mkdir -p $(UNIT_BUILD)/$*
	iverilog -g2012 -DFUNCTIONAL -s $* -o $(UNIT_BUILD)/$*/bench.vvp $(UNIT_FILES_$*) tests/unit/$*.sv \
	  > $(UNIT_BUILD)/$*/compile.log 2>&1 || { cat $(UNIT_BUILD)/$*/compile.log; exit 1; }
	$(call unit_run,vvp -n $(UNIT_BUILD)/$*/bench.vvp)

$(addprefix unit-,$(UNIT_VERILATOR)): unit-%:
	rm -rf $(UNIT_BUILD)/$*
	mkdir -p $(UNIT_BUILD)/$*
	verilator --binary -j $(NUM_CORES) -Wno-lint -Wno-style --top-module $* --Mdir $(UNIT_BUILD)/$*/obj \
	  -o bench $(UNIT_FILES_$*) tests/unit/$*.sv > $(UNIT_BUILD)/$*/compile.log 2>&1 || \
	  { tail -n 40 $(UNIT_BUILD)/$*/compile.log; exit 1; }
	$(call unit_run,$(UNIT_BUILD)/$*/obj/bench)

# ----------------------------------------------------------------------------
# Damaged copy
# ----------------------------------------------------------------------------

# A timeline copy that decides its load one value early must fail its bench,
# run through the same recipe as the good copy
UNIT_DAMAGED := $(UNIT_BUILD)/damaged

unit-case:
	rm -rf $(UNIT_DAMAGED)
	mkdir -p $(UNIT_DAMAGED)/rtl
	cp rtl/*.sv $(UNIT_DAMAGED)/rtl/
	sed "s/tl_next\[7:0\] == 8'hFF/tl_next[7:0] == 8'hFE/" rtl/ulta_timeline.sv > $(UNIT_DAMAGED)/rtl/ulta_timeline.sv
	! cmp -s rtl/ulta_timeline.sv $(UNIT_DAMAGED)/rtl/ulta_timeline.sv
	! $(MAKE) --no-print-directory -f tests/unit/unit.mk UNIT_RTL=$(UNIT_DAMAGED)/rtl UNIT_BUILD=$(UNIT_DAMAGED) \
	  unit-ulta_timeline_tb > $(UNIT_DAMAGED)/make.log 2>&1
	grep -qx "BENCH FAIL" $(UNIT_DAMAGED)/ulta_timeline_tb/run.log
	grep -q "load_done" $(UNIT_DAMAGED)/ulta_timeline_tb/run.log
	@echo "unit-case: damaged timeline fails its bench"
