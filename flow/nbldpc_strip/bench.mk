# STRIP TESTBENCH
# Revision 3's patched testbench with the strip's ID on the strip's RTL. tb/run_bench.sh takes its sources from the
# folder above its own, so each run gets a folder of links. Its tb/models holds the released models and the strip's
# half-width macro model, since tb/models itself must stay as released.
STRIP_DESIGN = designs/$(STRIP).json
STRIP_SIGNOFF_ARGS = $(shell $(PYTHON) -c 'import json, shlex; \
    print(" ".join(shlex.quote(entry) for entry in json.load(open("$(STRIP_DESIGN)"))["bench"]["plusargs"]))')
STRIP_BENCH_ARGS = $(STRIP_SIGNOFF_ARGS) $(addprefix +test=,$(REV3_PHASE_RUNS))
STRIP_BENCH_THREADS ?= 4
STRIP_TB_DIR = build/strip_tb
STRIP_BENCH_DIR = $(STRIP_TB_DIR)/bench
STRIP_MACRO_MODEL = $(STRIP_SOURCE_DIR)/tb/fakeram_256x64.v
STRIP_BENCH_MODELS = $(wildcard tb/models/*.v) $(STRIP_MACRO_MODEL)

.PHONY: strip-bench

# folder of links for tb/run_bench.sh: $(1) the folder, $(2) the RTL under test
strip_bench_root = rm -rf $(1) && mkdir -p $(1)/tb/models && ln -s $(abspath $(2)) $(1)/rtl \
    && ln -s $(abspath $(STRIP_DIR)/tb/nbldpc_tb.sv) $(1)/tb/nbldpc_tb.sv \
    && ln -s $(abspath $(STRIP_BENCH_MODELS)) $(1)/tb/models/ \
    && ln -s $(abspath tb/run_bench.sh) $(1)/tb/run_bench.sh && ln -s $(abspath tests) $(1)/tests

# RTL
# The sign-off's runs, then revision 3's three phase runs on their own, as in revision 3's rule.
strip-bench: $(STRIP_DIR)/sources/done $(STRIP_MACRO_MODEL) $(REV3_CASE_FILES)
	@test -n "$(STRIP_SIGNOFF_ARGS)" || { echo "FAIL strip-bench: no runs in $(STRIP_DESIGN)"; exit 1; }
	$(call strip_bench_root,$(STRIP_BENCH_DIR)/root,$(STRIP_DIR)/rtl)
	BUILD_DIR=$(abspath $(STRIP_BENCH_DIR)) JOBS=$(STRIP_BENCH_THREADS) bash $(STRIP_BENCH_DIR)/root/tb/run_bench.sh \
	    $(STRIP_BENCH_ARGS) > $(STRIP_BENCH_DIR)/summary.txt; status=$$?; cat $(STRIP_BENCH_DIR)/summary.txt; exit $$status

# WRAPPER UNIT BENCH
# The wrapper from the strip's sources on two copies of the strip's macro model, in the four-state simulator, so that
# the unknown output after a disabled edge is seen as unknown.
STRIP_WRAPPER_TB = $(STRIP_SOURCE_DIR)/tb/intrinsic_ram_tb.sv
STRIP_WRAPPER = $(STRIP_DIR)/rtl/nbldpc_intrinsic_ram.v
STRIP_WRAPPER_DIR = $(STRIP_TB_DIR)/wrapper
STRIP_WRAPPER_FAULT_DIR = $(STRIP_TB_DIR)/wrapper_faults
STRIP_WRAPPER_FAULTS = $(sort $(basename $(notdir $(wildcard $(STRIP_SOURCE_DIR)/faults/*.patch))))

# $(1) the wrapper, $(2) the log
strip_wrapper_run = $(SIM_FOUR_STATE) intrinsic_ram_tb $(1) $(STRIP_MACRO_MODEL) $(STRIP_WRAPPER_TB) > $(2) 2>&1
strip_wrapper_verdict = grep -E '^(PASS|FAIL) intrinsic_ram_tb' $(1) | tail -1

.PHONY: strip-wrapper-bench strip-wrapper-faults

strip-wrapper-bench: $(STRIP_DIR)/sources/done $(STRIP_MACRO_MODEL) $(STRIP_WRAPPER_TB)
	rm -rf $(STRIP_WRAPPER_DIR)
	mkdir -p $(STRIP_WRAPPER_DIR)
	@$(call strip_wrapper_run,$(STRIP_WRAPPER),$(STRIP_WRAPPER_DIR)/simulation.log); status=$$?; \
	verdict=$$($(call strip_wrapper_verdict,$(STRIP_WRAPPER_DIR)/simulation.log)); \
	grep '^ERROR' $(STRIP_WRAPPER_DIR)/simulation.log | head -5; \
	echo "$${verdict:-FAIL strip-wrapper-bench: no verdict (exit $$status), see $(STRIP_WRAPPER_DIR)/simulation.log}"; \
	[ $$status -eq 0 ] && [ "$${verdict%% *}" = PASS ]

# Each fault goes on a copy of the strip's wrapper. A fault counts as caught only when the bench runs to its own FAIL
# line and exits nonzero; a patch that does not apply exactly and a bench that does not build or finish fail the
# target.
strip-wrapper-faults: $(STRIP_DIR)/sources/done $(STRIP_MACRO_MODEL) $(STRIP_WRAPPER_TB)
	@test -n "$(STRIP_WRAPPER_FAULTS)" || { echo "FAIL strip-wrapper-faults: no fault in $(STRIP_SOURCE_DIR)/faults"; exit 1; }
	@missed=0; for fault in $(STRIP_WRAPPER_FAULTS); do \
	    folder=$(STRIP_WRAPPER_FAULT_DIR)/$$fault; \
	    rm -rf $$folder; \
	    mkdir -p $$folder/rtl; \
	    cp $(STRIP_WRAPPER) $$folder/rtl/; \
	    if ! patch --no-backup-if-mismatch --forward --batch --fuzz=0 -s -p1 -d $$folder \
	            < $(STRIP_SOURCE_DIR)/faults/$$fault.patch > $$folder/patch.log 2>&1; then \
	        echo "$$fault: FAIL, the patch does not apply: $$(head -1 $$folder/patch.log)"; \
	        missed=$$((missed + 1)); continue; fi; \
	    $(call strip_wrapper_run,$$folder/rtl/nbldpc_intrinsic_ram.v,$$folder/simulation.log); status=$$?; \
	    verdict=$$($(call strip_wrapper_verdict,$$folder/simulation.log)); \
	    if [ "$${verdict%% *}" = FAIL ] && [ $$status -ne 0 ]; then \
	        echo "$$fault: caught, $$verdict"; \
	        grep '^ERROR' $$folder/simulation.log | head -2 | sed 's/^/    /'; \
	    elif [ "$${verdict%% *}" = PASS ]; then \
	        echo "$$fault: FAIL, survived ($$verdict)"; missed=$$((missed + 1)); \
	    else \
	        echo "$$fault: FAIL, no verdict (exit $$status), the bench did not build or finish, see $$folder/simulation.log"; \
	        missed=$$((missed + 1)); fi; \
	done; \
	echo "$(words $(STRIP_WRAPPER_FAULTS)) faults, $$missed not caught"; \
	[ $$missed -eq 0 ]

# SCAN FLUSH WITH LIBERTY MODELS
# scripts/scan_flush.py with the cell models of revision 3's gate-level bench, on any routed netlist. The strip's is
# the default and has spare flops on no chain, like the revisions'; the block and the grade have none, so their runs
# take SCAN_LIBERTY_OPTIONS empty.
SCAN_LIBERTY_NETLIST ?= $(STRIP_DIR)/finish/final.v
SCAN_LIBERTY_DIR ?= $(STRIP_TB_DIR)/scan_flush_strip
SCAN_LIBERTY_OPTIONS ?= --spares 'spare_*'
SCAN_LIBERTY_MACROS = tb/models/fakeram_256x128.v tb/models/fakeregfile_64x64.v $(STRIP_MACRO_MODEL)

.PHONY: scan-flush-liberty
scan-flush-liberty:
	@test -f $(SCAN_LIBERTY_NETLIST) || { echo "FAIL scan-flush-liberty: no netlist at $(SCAN_LIBERTY_NETLIST)"; exit 1; }
	rm -rf $(SCAN_LIBERTY_DIR)
	mkdir -p $(SCAN_LIBERTY_DIR)
	@SIM_FOUR_STATE="$(SIM_FOUR_STATE)" $(PYTHON) flow/$(STRIP)/scan_flush_liberty.py $(SCAN_LIBERTY_NETLIST) \
	    --out $(SCAN_LIBERTY_DIR) $(addprefix --macro-model ,$(SCAN_LIBERTY_MACROS)) $(SCAN_LIBERTY_OPTIONS) \
	    > $(SCAN_LIBERTY_DIR)/summary.txt 2>&1; status=$$?; cat $(SCAN_LIBERTY_DIR)/summary.txt; exit $$status
