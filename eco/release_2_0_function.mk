# ============================================================================
# release_2_0_function.mk: release 2.0 sources and function checks
# ============================================================================

REL20_SOURCES              := build/release_2_0
REL20_PATCHES              := $(sort $(wildcard eco/release_2_0/*.patch))
REL20_FUNCTION_TOP_DESIGN  := designs/ulta_top_2_0.json
REL20_FUNCTION_SITE_CONFIG := signoff/ulta_site_2_0.toml
REL20_FUNCTION_TOP_CONFIG  := signoff/ulta_top_2_0.toml

.PHONY: rel20-sources rel20-bench rel20-site-bench rel20-top-bench rel20-coverage rel20-site-coverage \
        rel20-top-coverage rel20-mutants rel20-site-mutants rel20-top-mutants rel20-xcheck rel20-faults \
        rel20-revision-faults rel20-function-faults

# ----------------------------------------------------------------------------
# Release 2.0 sources, patched from release 1.2's copy
# ----------------------------------------------------------------------------

rel20-sources: $(REL20_SOURCES)/patched

# Release 1.2's hash stands for every earlier patch and the frozen sources
$(REL20_SOURCES)/sources.sha256: $(REL12_SOURCES)/sources.sha256 FORCE
	@mkdir -p $(@D)
	@test -n "$(REL20_PATCHES)" || { echo "rel20-sources: no patches in eco/release_2_0"; exit 1; }
	@sha256sum $(REL20_PATCHES) $(REL12_SOURCES)/sources.sha256 eco/release_2_0_function.mk | sha256sum > $@.tmp
	$(update_hash)

$(REL20_SOURCES)/patched: $(REL20_SOURCES)/sources.sha256 $(REL12_SOURCES)/patched
	rm -rf $(REL20_SOURCES)/scratch $(REL20_SOURCES)/rtl $(REL20_SOURCES)/model $(REL20_SOURCES)/tb $@
	mkdir -p $(REL20_SOURCES)/scratch
	cp -r $(REL12_SOURCES)/rtl $(REL12_SOURCES)/model $(REL12_SOURCES)/tb $(REL20_SOURCES)/scratch/
	@for patch_file in $(REL20_PATCHES); do \
	  echo "patch $$patch_file"; \
	  patch -s -p1 -F0 -N --no-backup-if-mismatch -r - -d $(REL20_SOURCES)/scratch < $$patch_file || \
	    { echo "rel20-sources: $$patch_file does not apply"; exit 1; }; \
	done
	mv $(REL20_SOURCES)/scratch/rtl $(REL20_SOURCES)/scratch/model $(REL20_SOURCES)/scratch/tb $(REL20_SOURCES)/
	rmdir $(REL20_SOURCES)/scratch
	touch $@

# ----------------------------------------------------------------------------
# Benches, coverage and mutants of both levels
# ----------------------------------------------------------------------------

rel20-bench: rel20-site-bench rel20-top-bench
rel20-coverage: rel20-site-coverage rel20-top-coverage
rel20-mutants: rel20-site-mutants rel20-top-mutants

rel20-site-bench: rel20-sources
	$(SIGNOFF) run $(REL20_FUNCTION_SITE_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out $(CI_OUT)/rel20_site_bench

rel20-top-bench: rel20-sources
	$(SIGNOFF) run $(REL20_FUNCTION_TOP_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out $(CI_OUT)/rel20_top_bench

rel20-site-coverage: rel20-sources
	$(SIGNOFF) run $(REL20_FUNCTION_SITE_CONFIG) --only coverage -j $(NUM_CORES) --out $(CI_OUT)/rel20_site_coverage

rel20-top-coverage: rel20-sources
	$(SIGNOFF) run $(REL20_FUNCTION_TOP_CONFIG) --only coverage -j $(NUM_CORES) --out $(CI_OUT)/rel20_top_coverage

rel20-site-mutants: rel20-sources
	$(SIGNOFF) run $(REL20_FUNCTION_SITE_CONFIG) --only mutants -j $(NUM_CORES) --out $(CI_OUT)/rel20_site_mutants

rel20-top-mutants: rel20-sources
	$(SIGNOFF) run $(REL20_FUNCTION_TOP_CONFIG) --only mutants -j $(NUM_CORES) --out $(CI_OUT)/rel20_top_mutants

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

# The damaged copy, whose write response flag lost its reset, must fail
REL20_XCHECK_BUILD := $(REL20_SOURCES)/xcheck
REL20_XCHECK_RTL    = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(REL20_FUNCTION_TOP_DESIGN)'))['files']))")
REL20_XCHECK_BAD    = $(patsubst $(REL20_SOURCES)/%,$(REL20_XCHECK_BUILD)/bad/%,$(REL20_XCHECK_RTL))

rel20-xcheck: rel20-sources
	@test -n "$(PDK_ROOT)" || { echo "rel20-xcheck: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(REL20_XCHECK_BUILD)
	$(XCHECK_IVERILOG) -o $(REL20_XCHECK_BUILD)/xcheck.vvp $(XCHECK_LIBS) $(REL20_XCHECK_RTL) $(XCHECK_TB) \
	  > $(REL20_XCHECK_BUILD)/compile.log 2>&1 || { cat $(REL20_XCHECK_BUILD)/compile.log; exit 1; }
	vvp -n $(REL20_XCHECK_BUILD)/xcheck.vvp > $(REL20_XCHECK_BUILD)/xcheck.log 2>&1 || { cat $(REL20_XCHECK_BUILD)/xcheck.log; exit 1; }
	grep -q "^XCHECK PASS" $(REL20_XCHECK_BUILD)/xcheck.log
	rm -rf $(REL20_XCHECK_BUILD)/bad
	mkdir -p $(REL20_XCHECK_BUILD)/bad
	cp -r $(REL20_SOURCES)/rtl $(REL20_XCHECK_BUILD)/bad/
	patch -s -p1 -F0 -N --no-backup-if-mismatch -r - -d $(REL20_XCHECK_BUILD)/bad < $(XCHECK_BAD)/ulta_axi_slave.patch
	$(XCHECK_IVERILOG) -o $(REL20_XCHECK_BUILD)/bad.vvp $(XCHECK_LIBS) $(REL20_XCHECK_BAD) $(XCHECK_TB) \
	  > $(REL20_XCHECK_BUILD)/bad_compile.log 2>&1 || { cat $(REL20_XCHECK_BUILD)/bad_compile.log; exit 1; }
	! vvp -n $(REL20_XCHECK_BUILD)/bad.vvp > $(REL20_XCHECK_BUILD)/bad.log 2>&1
	grep -q "^XCHECK FAIL" $(REL20_XCHECK_BUILD)/bad.log
	grep -q "s_axi_bresp is x" $(REL20_XCHECK_BUILD)/bad.log
	@echo "rel20-xcheck: release 2.0 RTL passes, damaged copy fails"

# ----------------------------------------------------------------------------
# LOCK_LOST, REVISION and function faults
# ----------------------------------------------------------------------------

# Each fault is made in a copy of one patched RTL file, and the top bench
# must fail on it. The two REVISION faults among the LOCK_LOST ones edit
# release 1.2's minor number, which release 2.0 no longer holds, so release
# 2.0 has REVISION faults of its own. A function fault stands in a folder
# named after the RTL file it edits; the other faults edit the register file.
REL20_FAULTS          := $(filter-out tests/cases/lock_lost_faults/revision_%,$(sort $(wildcard tests/cases/lock_lost_faults/*.sed)))
REL20_REVISION_FAULTS := $(sort $(wildcard tests/cases/rel20_revision_faults/*.sed))
REL20_FUNCTION_FAULTS := $(sort $(wildcard tests/cases/rel20_function_faults/*/*.sed))
REL20_FAULT_FILES     := $(REL20_FAULTS) $(REL20_REVISION_FAULTS) $(REL20_FUNCTION_FAULTS)
REL20_FAULT_BUILD     := $(REL20_SOURCES)/faults
REL20_FAULT_CORES     := $(shell echo $$(( ($(NUM_CORES) + 2) / 3 )))
REL20_REGFILE         := $(REL20_SOURCES)/rtl/ulta_regfile.sv

rel20_fault_rtl = $(if $(filter tests/cases/rel20_function_faults/%,$1),$(REL20_SOURCES)/rtl/$(notdir $(patsubst %/,%,$(dir $1))).sv,$(REL20_REGFILE))

# All sets in one pass keep all three slots busy, since each bench spends
# most of its time compiling
rel20-faults: rel20-sources
	@test -n "$(REL20_FAULTS)" || { echo "rel20-faults: no LOCK_LOST faults listed"; exit 1; }
	@test -n "$(REL20_REVISION_FAULTS)" || { echo "rel20-faults: no REVISION faults listed"; exit 1; }
	@test -n "$(REL20_FUNCTION_FAULTS)" || { echo "rel20-faults: no function faults listed"; exit 1; }
	$(MAKE) --no-print-directory -j 3 $(addprefix rel20-fault-,$(basename $(notdir $(REL20_FAULT_FILES))))

rel20-revision-faults: rel20-sources
	@test -n "$(REL20_REVISION_FAULTS)" || { echo "rel20-revision-faults: no faults listed"; exit 1; }
	$(MAKE) --no-print-directory -j 3 $(addprefix rel20-fault-,$(basename $(notdir $(REL20_REVISION_FAULTS))))

rel20-function-faults: rel20-sources
	@test -n "$(REL20_FUNCTION_FAULTS)" || { echo "rel20-function-faults: no faults listed"; exit 1; }
	$(MAKE) --no-print-directory -j 3 $(addprefix rel20-fault-,$(basename $(notdir $(REL20_FUNCTION_FAULTS))))

# One fault. Three run side by side, each bench on its own share of cores.
rel20-fault-%: rel20-sources
	@fault="$(filter %/$*.sed,$(REL20_FAULT_FILES))"; dir=$(REL20_FAULT_BUILD)/$*; \
	test $(words $(filter %/$*.sed,$(REL20_FAULT_FILES))) -eq 1 || { echo "$*: not exactly one fault of this name"; exit 1; }; \
	rtl="$(call rel20_fault_rtl,$(filter %/$*.sed,$(REL20_FAULT_FILES)))"; copy=$$dir/$$(basename $$rtl); \
	test -f $$rtl || { echo "$*: no RTL file $$rtl"; exit 1; }; \
	rm -rf $$dir && mkdir -p $$dir || exit 1; \
	sed -f $$fault $$rtl > $$copy || exit 1; \
	! cmp -s $$rtl $$copy || { echo "$*: the fault changes nothing"; exit 1; }; \
	$(PYTHON) -c "import json,sys; d=json.load(open('$(REL20_FUNCTION_TOP_DESIGN)')); \
	  d['files']=[sys.argv[2] if f==sys.argv[1] else f for f in d['files']]; \
	  json.dump(d, open(sys.argv[3], 'w'), indent=2)" $$rtl $$copy $$dir/design.json || exit 1; \
	grep -q "$$copy" $$dir/design.json || { echo "$*: design file not redirected"; exit 1; }; \
	sed 's|^design *=.*|design   = "'$$dir'/design.json"|' $(REL20_FUNCTION_TOP_CONFIG) > $$dir/config.toml; \
	grep -q "^design *= \"$$dir/design.json\"" $$dir/config.toml || { echo "$*: configuration not redirected"; exit 1; }; \
	if $(SIGNOFF) run $$dir/config.toml --only bench -j $(REL20_FAULT_CORES) --out $$dir/out > $$dir/signoff.log 2>&1; then \
	  echo "$*: the release 2.0 bench passes, it must fail"; exit 1; \
	fi; \
	grep -q "^FAIL  bench" $$dir/signoff.log || { echo "$*: no bench failure"; tail -3 $$dir/signoff.log; exit 1; }; \
	echo "$*: the release 2.0 bench fails, as it must"
