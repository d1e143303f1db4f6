# REVISION 2 WEIGHT TESTS
# Revision 2 as released, run on the weight cases in tests/cases/rev2_weight by a copy of its patched testbench with
# eco/nbldpc_rev2_weight/tb.patch on top. Both benches stay outside the sign-off and the landing gate.
WEIGHT = nbldpc_rev2_weight
WEIGHT_DIR = build/$(WEIGHT)
WEIGHT_PATCH = eco/$(WEIGHT)/tb.patch
WEIGHT_TB = $(WEIGHT_DIR)/tb/nbldpc_tb.sv
WEIGHT_THREADS ?= 3
WEIGHT_RUNS ?= +test=weight_bits +test=weight_cap +test=weight_restart +test=weight_busy
WEIGHT_MACRO_MODELS = tb/models/fakeram_256x128.v tb/models/fakeregfile_64x64.v

.PHONY: cases-rev2-weight rev2-weight-sources rev2-weight-bench rev2-weight-gate

cases-rev2-weight:
	$(MODEL_ENV) $(PYTHON) model/gen_cases.py --weight-cases tests/cases/rev2_weight

# PATCHED TESTBENCH
# Revision 2's patched testbench, which make rev-sources writes, with the weight runs added.
rev2-weight-sources: $(WEIGHT_TB)
$(WEIGHT_TB): $(REV_DIR)/sources/done $(WEIGHT_PATCH)
	rm -rf $(WEIGHT_DIR)/tb
	mkdir -p $(WEIGHT_DIR)/tb
	cp $(REV_DIR)/tb/nbldpc_tb.sv $(WEIGHT_DIR)/tb/
	patch --no-backup-if-mismatch --forward --batch -s -p1 -d $(WEIGHT_DIR) < $(WEIGHT_PATCH) || { rm -f $@; exit 1; }
	! find $(WEIGHT_DIR)/tb -name '*.rej' -o -name '*.orig' | grep .

# RTL
# The clock-gate cell comes from the kit in sign-off, so its behavioural model stands in here.
rev2-weight-bench: $(WEIGHT_TB)
	THREADS=$(WEIGHT_THREADS) bash flow/$(WEIGHT)/run_bench.sh $(WEIGHT_DIR)/rtl $(REV_RTL_FILES) \
	    $(WEIGHT_MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_R.v $(WEIGHT_TB) -- $(WEIGHT_RUNS)

# GATE LEVEL
# The routed netlist of the revision with the kit's cell models, from a random start state. The netlist is read, not
# made: a missing one fails the run rather than starting the revision's flow. The cells' timing blocks are ignored,
# so the run checks function only.
WEIGHT_NETLIST ?= $(REV_FINISH_DIR)/final.v
WEIGHT_GATE_DIR ?= $(WEIGHT_DIR)/gate
WEIGHT_GATE_SEED ?= 1
WEIGHT_GATE_BUILD_OPTIONS = -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
    --output-split-cfuncs 1000 -CFLAGS -O1
WEIGHT_GATE_RUN_OPTIONS = +verilator+rand+reset+2 +verilator+seed+$(WEIGHT_GATE_SEED)
rev2-weight-gate: $(WEIGHT_TB)
	@test -f $(WEIGHT_NETLIST) || { echo "FAIL rev2-weight-gate: no netlist at $(WEIGHT_NETLIST)"; exit 1; }
	rm -rf $(WEIGHT_GATE_DIR)
	mkdir -p $(WEIGHT_GATE_DIR)/models
	$(PYTHON) flow/$(WEIGHT)/gate_models.py $(WEIGHT_NETLIST) $(WEIGHT_GATE_DIR)/models > $(WEIGHT_GATE_DIR)/models.f
	THREADS=$(WEIGHT_THREADS) RUN_TIMEOUT=3600 BUILD_OPTIONS="$(WEIGHT_GATE_BUILD_OPTIONS)" \
	    RUN_OPTIONS="$(WEIGHT_GATE_RUN_OPTIONS)" bash flow/$(WEIGHT)/run_bench.sh $(WEIGHT_GATE_DIR) $(WEIGHT_NETLIST) \
	    $$(cat $(WEIGHT_GATE_DIR)/models.f) $(WEIGHT_TB) -- $(WEIGHT_RUNS)
