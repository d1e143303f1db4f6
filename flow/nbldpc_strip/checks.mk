# OWN CHECKS OF THE STRIP
# The targets that the sign-off command does not measure, on the strip's routed layout and its sources. None of them
# builds the layout, so a missing netlist, DEF or report fails the target. Results go to build/strip_checks.
STRIP_CHECKS_DIR = build/strip_checks
STRIP_FINAL_DIR = $(STRIP_DIR)/finish
STRIP_LEFS = $(SC_LEF) $(foreach macro,fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
STRIP_MACRO_MODELS = $(STRIP_MACRO_MODEL) tb/models/fakeregfile_64x64.v

.PHONY: strip-checks strip-bench-gate strip-scan-flush strip-latency strip-check-spares strip-router-markers \
    strip-vt-share strip-reset-x
strip-checks: strip-latency strip-check-spares strip-router-markers strip-vt-share strip-reset-x strip-scan-flush \
    strip-bench-gate

# folder of links in which a script of the block that reads rtl/ and tb/models finds the strip's: $(1) the folder
strip_check_root = rm -rf $(1) && mkdir -p $(1)/scripts $(1)/tb/models \
    && ln -s $(abspath $(STRIP_DIR)/rtl) $(1)/rtl && ln -s $(abspath $(STRIP_BENCH_MODELS)) $(1)/tb/models/ \
    && ln -s $(abspath tb/unit tb/reset_x_tb.sv) $(1)/tb/ && ln -s $(abspath tests designs) $(1)/ \
    && ln -s $(abspath scripts/measure_latency.sh scripts/reset_x.sh) $(1)/scripts/

# GATE LEVEL
# Revision 3's gate-level rule on the strip's routed netlist and patched testbench: sequential cells and clock gates
# from their Liberty functions, the strip's 256x64 model and the released bank model.
STRIP_GATE_NETLIST ?= $(STRIP_FINAL_DIR)/final.v
STRIP_GATE_DIR ?= $(STRIP_CHECKS_DIR)/bench_gate
strip-bench-gate: $(STRIP_DIR)/sources/done $(REV3_CASE_FILES)
	@test -f $(STRIP_GATE_NETLIST) || { echo "FAIL strip-bench-gate: no netlist at $(STRIP_GATE_NETLIST)"; exit 1; }
	@test -n "$(STRIP_SIGNOFF_ARGS)" || { echo "FAIL strip-bench-gate: no runs in $(STRIP_DESIGN)"; exit 1; }
	rm -rf $(STRIP_GATE_DIR)
	mkdir -p $(STRIP_GATE_DIR)/models
	$(PYTHON) flow/$(STRIP)/gate_models.py $(STRIP_GATE_NETLIST) $(STRIP_GATE_DIR)/models \
	    $(addprefix --macro-model ,$(STRIP_MACRO_MODELS)) > $(STRIP_GATE_DIR)/models.f
	THREADS=$(STRIP_BENCH_THREADS) RUN_TIMEOUT=3600 BUILD_OPTIONS="$(WEIGHT_GATE_BUILD_OPTIONS)" \
	    RUN_OPTIONS="$(WEIGHT_GATE_RUN_OPTIONS)" bash flow/nbldpc_rev2_weight/run_bench.sh $(STRIP_GATE_DIR) \
	    $(STRIP_GATE_NETLIST) $$(cat $(STRIP_GATE_DIR)/models.f) $(STRIP_DIR)/tb/nbldpc_tb.sv -- $(STRIP_BENCH_ARGS) \
	    > $(STRIP_GATE_DIR)/summary.txt; status=$$?; cat $(STRIP_GATE_DIR)/summary.txt; exit $$status

# SCAN FLUSH
# The flush with the kit's cell models and then with the Liberty-function models, each on the routed netlist. Each
# result must hold the chains of the placement's stitching list in their order, seven core chains and the fabric
# chain, and must leave every spare scan flop of the netlist off the chains.
STRIP_SCAN_NETLIST ?= $(STRIP_FINAL_DIR)/final.v
STRIP_SCAN_CHAINS ?= $(STRIP_DIR)/place/scan_chains.txt
STRIP_SCAN_DIR ?= $(STRIP_CHECKS_DIR)/scan_flush
STRIP_CHAIN_COUNT = 8

# $(1) the folder of a flush result, $(2) its name
strip_chain_check = \
    sed 's/\\//g' $(STRIP_SCAN_CHAINS) > $(1)/chains_placed.txt; \
    placed=$$(cut -d' ' -f1 $(1)/chains_placed.txt | sort | uniq -c | awk '{ print $$2 ":" $$1 }' | paste -s -d' '); \
    flushed=$$(cut -d' ' -f1 $(1)/chains.txt | sort | uniq -c | awk '{ print $$2 ":" $$1 }' | paste -s -d' '); \
    echo "$(2): chain lengths placed $$placed, flushed $$flushed"; \
    test "$$(echo $$placed | wc -w)" -eq $(STRIP_CHAIN_COUNT) || { \
        echo "FAIL strip-scan-flush: $(STRIP_SCAN_CHAINS) holds $$(echo $$placed | wc -w) chains, not $(STRIP_CHAIN_COUNT)"; exit 1; }; \
    cmp -s $(1)/chains_placed.txt $(1)/chains.txt || { \
        echo "FAIL strip-scan-flush: the chains with the $(2) differ from $(STRIP_SCAN_CHAINS):"; \
        diff $(1)/chains_placed.txt $(1)/chains.txt | head -5; exit 1; }; \
    ! grep ' spare_' $(1)/chains.txt || { echo "FAIL strip-scan-flush: a spare flop is on a chain with the $(2)"; exit 1; }; \
    spares=$$(grep -cE '^\s*SDFH\w+\s+spare_' $(STRIP_SCAN_NETLIST)); \
    test "$$spares" -gt 0 && grep -q "^$$spares spare scan flops (spare_\*) on no chain$$" $(1)/summary.txt || { \
        echo "FAIL strip-scan-flush: with the $(2), not all $$spares spare scan flops of the netlist are off the chains"; exit 1; }; \
    echo "$(2): the chains of the placement in their order, $$spares spare scan flops off them"

# Under make -k the second flush runs even when the first fails.
.PHONY: strip-scan-flush-kit strip-scan-flush-liberty
strip-scan-flush: strip-scan-flush-kit strip-scan-flush-liberty
	@echo "PASS strip-scan-flush: every chain shifts with both model sets"

strip-scan-flush-kit:
	@test -f $(STRIP_SCAN_NETLIST) || { echo "FAIL strip-scan-flush: no netlist at $(STRIP_SCAN_NETLIST)"; exit 1; }
	@test -f $(STRIP_SCAN_CHAINS) || { echo "FAIL strip-scan-flush: no chain list at $(STRIP_SCAN_CHAINS)"; exit 1; }
	rm -rf $(STRIP_SCAN_DIR)/kit
	mkdir -p $(STRIP_SCAN_DIR)/kit
	@SIM_FOUR_STATE="$(SIM_FOUR_STATE)" $(PYTHON) scripts/scan_flush.py $(STRIP_SCAN_NETLIST) --out $(STRIP_SCAN_DIR)/kit \
	    --spares 'spare_*' $(addprefix --macro-model ,$(STRIP_MACRO_MODELS)) > $(STRIP_SCAN_DIR)/kit/summary.txt 2>&1; \
	    status=$$?; cat $(STRIP_SCAN_DIR)/kit/summary.txt; exit $$status
	@$(call strip_chain_check,$(STRIP_SCAN_DIR)/kit,kit models)

strip-scan-flush-liberty:
	@test -f $(STRIP_SCAN_CHAINS) || { echo "FAIL strip-scan-flush: no chain list at $(STRIP_SCAN_CHAINS)"; exit 1; }
	@$(MAKE) --no-print-directory scan-flush-liberty SCAN_LIBERTY_NETLIST=$(STRIP_SCAN_NETLIST) \
	    SCAN_LIBERTY_DIR=$(STRIP_SCAN_DIR)/liberty
	@$(call strip_chain_check,$(STRIP_SCAN_DIR)/liberty,Liberty models)

# READ-TO-WRITE LATENCY
# scripts/measure_latency.sh reads rtl/ and tb/models from the folder above its own, so it runs from a folder of
# links and writes its build there.
STRIP_LATENCY_DIR ?= $(STRIP_CHECKS_DIR)/latency
STRIP_LATENCY_LIMIT = 9
strip-latency: $(STRIP_DIR)/sources/done $(STRIP_MACRO_MODEL)
	$(call strip_check_root,$(STRIP_LATENCY_DIR))
	bash $(STRIP_LATENCY_DIR)/scripts/measure_latency.sh $(STRIP_LATENCY_LIMIT)

# SPARE CELLS
# No spare of the strip is used yet, so every spare counts as free, and every logic cell must lie within the limit
# of a spare of each kind as well as of a group.
STRIP_SPARES_DEF ?= $(STRIP_FINAL_DIR)/final.def
STRIP_SPARES_REPORT = $(STRIP_CHECKS_DIR)/check_spares.txt
STRIP_SPARE_DISTANCE = 25
strip-check-spares:
	@test -f $(STRIP_SPARES_DEF) || { echo "FAIL strip-check-spares: no DEF at $(STRIP_SPARES_DEF)"; exit 1; }
	@mkdir -p $(STRIP_CHECKS_DIR)
	python3 scripts/check_spares.py $(STRIP_SPARES_DEF) --lef $(STRIP_LEFS) --max-distance $(STRIP_SPARE_DISTANCE) \
	    --max-free-distance $(STRIP_SPARE_DISTANCE) > $(STRIP_SPARES_REPORT); status=$$?; \
	    cat $(STRIP_SPARES_REPORT); exit $$status

# ROUTER MARKERS
# The ECO stage routes last. Its detailed route writes the last report before the stage writes its database, which
# the script checks by the files' times, since a clean report is an empty file.
STRIP_MARKER_STAGE ?= $(STRIP_DIR)/eco
strip-router-markers:
	python3 scripts/router_markers.py $(STRIP_MARKER_STAGE)/eco_drc.rpt --stage-stamp $(STRIP_MARKER_STAGE)/inputs.sha256 \
	    --stage-database $(STRIP_MARKER_STAGE)/eco.odb --layers M8 V8 M9

# THRESHOLD SHARE
STRIP_VT_DEF ?= $(STRIP_FINAL_DIR)/final.def
strip-vt-share:
	$(PYTHON) scripts/vt_share.py $(STRIP_VT_DEF) --max-pct 28

# FOUR-STATE RESET
# scripts/reset_x.sh takes its models from tb/models, so it too runs from a folder of links.
STRIP_RESET_X_RTL ?= $(STRIP_DIR)/rtl
STRIP_RESET_X_DIR ?= $(STRIP_CHECKS_DIR)/reset_x
strip-reset-x: $(STRIP_DIR)/sources/done $(STRIP_MACRO_MODEL)
	$(call strip_check_root,$(STRIP_RESET_X_DIR)/root)
	SIM_FOUR_STATE="$(SIM_FOUR_STATE)" RESET_X_DIR=$(abspath $(STRIP_RESET_X_DIR)) \
	    bash $(STRIP_RESET_X_DIR)/root/scripts/reset_x.sh $(abspath $(STRIP_RESET_X_RTL)) $(RESET_X_SKIP)
