# REVISION 3 TESTBENCH
# The patched testbench of the revision on its patched RTL, and the hand-made faults of the change. The released
# script tb/run_bench.sh takes its sources from the folder above its own, so each run gets a folder of links that
# holds the released script, the models and the cases beside the RTL under test.

# RUNS
# The sign-off's runs come from the revision's design description, one shell word each. Its registers run also
# runs near_miss, near_miss_collide and near_miss_resets, each as a phase from a reset. Those three still run on
# their own here, where each starts on its own phase of the two clocks and with its own strap.
REV3_DESIGN = designs/$(REV3).json
REV3_SIGNOFF_ARGS = $(shell $(PYTHON) -c 'import json, shlex; \
    print(" ".join(shlex.quote(entry) for entry in json.load(open("$(REV3_DESIGN)"))["bench"]["plusargs"]))')
REV3_PHASE_RUNS = near_miss near_miss_collide near_miss_resets
REV3_BENCH_ARGS = $(REV3_SIGNOFF_ARGS) $(addprefix +test=,$(REV3_PHASE_RUNS))
REV3_BENCH_THREADS ?= 3
REV3_FAULT_THREADS ?= 1
REV3_BENCH_DIR = $(REV3_DIR)/bench
REV3_FAULT_DIR = $(REV3_DIR)/faults
REV3_FAULTS = $(sort $(basename $(notdir $(wildcard $(REV3_PATCH_DIR)/faults/*.patch))))
REV3_CASE_FILES = $(wildcard tests/cases/*.hex tests/cases/rev2/*.hex tests/cases/rev2_weight/*.hex)

.PHONY: rev3-bench rev3-faults rev3-bench-gate

# folder of links for tb/run_bench.sh: $(1) the folder, $(2) the RTL under test
rev3_bench_root = rm -rf $(1) && mkdir -p $(1)/tb && ln -s $(abspath $(2)) $(1)/rtl \
    && ln -s $(abspath $(REV3_DIR)/tb/nbldpc_tb.sv) $(1)/tb/nbldpc_tb.sv && ln -s $(abspath tb/models) $(1)/tb/models \
    && ln -s $(abspath tb/run_bench.sh) $(1)/tb/run_bench.sh && ln -s $(abspath tests) $(1)/tests

# RTL
rev3-bench: $(REV3_DIR)/sources/done $(REV3_CASE_FILES)
	@test -n "$(REV3_SIGNOFF_ARGS)" || { echo "FAIL rev3-bench: no runs in $(REV3_DESIGN)"; exit 1; }
	$(call rev3_bench_root,$(REV3_BENCH_DIR)/root,$(REV3_DIR)/rtl)
	BUILD_DIR=$(abspath $(REV3_BENCH_DIR)) JOBS=$(REV3_BENCH_THREADS) bash $(REV3_BENCH_DIR)/root/tb/run_bench.sh \
	    $(REV3_BENCH_ARGS) > $(REV3_BENCH_DIR)/summary.txt; status=$$?; cat $(REV3_BENCH_DIR)/summary.txt; exit $$status

# HAND-MADE FAULTS
# Each fault goes on a fresh copy of the patched RTL and meets exactly the sign-off's runs, so a fault that only a
# run of its own catches counts as a survivor. A fault is a target of its own, so that make -j runs several at once.
# A fault fails the summary when every run passes, when its patch does not apply exactly, when the bench does not
# build or does not finish, which would otherwise read as a caught fault. Each run that fails is listed with the
# phase that it was in.
REV3_FAULT_TARGETS = $(addprefix rev3-fault-,$(REV3_FAULTS))
.PHONY: $(REV3_FAULT_TARGETS)

rev3-faults: $(REV3_FAULT_TARGETS)
	@test -n "$(REV3_FAULTS)" || { echo "FAIL rev3-faults: no fault in $(REV3_PATCH_DIR)/faults"; exit 1; }
	@missed=0; for fault in $(REV3_FAULTS); do \
	    verdict=$(REV3_FAULT_DIR)/$$fault/verdict.txt; \
	    if [ -f $$verdict ]; then cat $$verdict; else echo "$$fault: FAIL, no verdict"; fi; \
	    grep -qs "^$$fault: caught " $$verdict || missed=$$((missed + 1)); \
	done; \
	echo "$(words $(REV3_FAULTS)) faults, $$missed not caught"; \
	[ $$missed -eq 0 ]

$(REV3_FAULT_TARGETS): rev3-fault-%: $(REV3_DIR)/sources/done $(REV3_CASE_FILES)
	@test -n "$(REV3_SIGNOFF_ARGS)" || { echo "FAIL $@: no runs in $(REV3_DESIGN)"; exit 1; }
	@folder=$(REV3_FAULT_DIR)/$*; \
	rm -rf $$folder; \
	mkdir -p $$folder; \
	cp -r $(REV3_DIR)/rtl $$folder/rtl; \
	if ! patch --no-backup-if-mismatch --forward --batch --fuzz=0 -s -p1 -d $$folder \
	        < $(REV3_PATCH_DIR)/faults/$*.patch > $$folder/patch.log 2>&1; then \
	    echo "$*: FAIL, the patch does not apply: $$(head -1 $$folder/patch.log)" > $$folder/verdict.txt; \
	    cat $$folder/verdict.txt; exit 0; fi; \
	$(call rev3_bench_root,$$folder/root,$$folder/rtl) || exit 1; \
	BUILD_DIR=$(abspath $$folder/bench) JOBS=$(REV3_FAULT_THREADS) bash $$folder/root/tb/run_bench.sh \
	    $(REV3_SIGNOFF_ARGS) > $$folder/summary.txt 2>&1; \
	runs=$$(grep -c '^test=' $$folder/summary.txt); \
	caught=""; \
	for run in $$(sed -n 's/^\(test=[^ ]*\)  *FAIL .*/\1/p' $$folder/summary.txt); do \
	    phase=$$(sed -n 's/^PHASE \([^ ]*\) .*/\1/p' $$folder/bench/$$run.log | tail -1); \
	    caught="$$caught $${run#test=}$${phase:+/$$phase}"; done; \
	if grep -q '^build failed' $$folder/summary.txt; then \
	    echo "$*: FAIL, the bench does not build, see $$folder/bench/build.log"; \
	elif ! grep -q '^[0-9]* passed, [0-9]* failed$$' $$folder/summary.txt; then \
	    echo "$*: FAIL, the bench did not finish, see $$folder/summary.txt"; \
	elif [ -z "$$caught" ]; then \
	    echo "$*: FAIL, survived all $$runs runs"; \
	else \
	    echo "$*: caught by $$(echo $$caught | wc -w) of $$runs runs:$$caught"; \
	    sed -n 's/^test=[^ ]*  *FAIL  *[0-9.]* s  */    /p' $$folder/summary.txt; fi > $$folder/verdict.txt; \
	head -1 $$folder/verdict.txt

# GATE LEVEL
# The revision's routed netlist with the script and options of the weight bench's gate-level rule
# (flow/nbldpc_rev2_weight), from a random start state. A missing netlist fails the target rather than starting
# the revision's flow. The kit's flop models race in this simulator, because their state is held in a UDP that
# is updated by blocking assignments, so the sequential cells and clock gates come from gate_models.py beside
# this file. With the kit's models the revision's synthesized netlist failed every run on its first north word.
REV3_GATE_NETLIST ?= $(REV3_DIR)/finish/final.v
REV3_GATE_DIR ?= $(REV3_DIR)/bench_gate
rev3-bench-gate: $(REV3_DIR)/sources/done $(REV3_CASE_FILES)
	@test -f $(REV3_GATE_NETLIST) || { echo "FAIL rev3-bench-gate: no netlist at $(REV3_GATE_NETLIST)"; exit 1; }
	rm -rf $(REV3_GATE_DIR)
	mkdir -p $(REV3_GATE_DIR)/models
	$(PYTHON) flow/nbldpc_rev3/gate_models.py $(REV3_GATE_NETLIST) $(REV3_GATE_DIR)/models \
	    > $(REV3_GATE_DIR)/models.f
	THREADS=$(REV3_BENCH_THREADS) RUN_TIMEOUT=3600 BUILD_OPTIONS="$(WEIGHT_GATE_BUILD_OPTIONS)" \
	    RUN_OPTIONS="$(WEIGHT_GATE_RUN_OPTIONS)" bash flow/nbldpc_rev2_weight/run_bench.sh $(REV3_GATE_DIR) \
	    $(REV3_GATE_NETLIST) $$(cat $(REV3_GATE_DIR)/models.f) $(REV3_DIR)/tb/nbldpc_tb.sv -- $(REV3_BENCH_ARGS)
