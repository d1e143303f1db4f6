PYTHON ?= python3
CANDIDATES ?= 5
MODEL_ENV = OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1
SIGNOFF_CORES ?= 8

.PHONY: all ci model-test cases cases-rev2 check-cases matrix unit-vectors unit bench signoff-function signoff-early signoff \
        vt-share latency reset-x scan-flush pin-order

all: place

include flow/flow.mk
# The strip derivative's layout runs the block's stage rules in a make of its own (STRIP_LAYOUT=1), which reads
# none of the other designs' rules, since their file names follow variables that the strip sets.
ifeq ($(STRIP_LAYOUT),)
include flow/nbldpc_g1200/grade.mk
include flow/nbldpc_rev2/rev2.mk
include flow/nbldpc_rev2/views.mk
include flow/nbldpc_rev3/rev3.mk
include flow/nbldpc_rev3/bench.mk
include flow/nbldpc_rev3/views.mk
include flow/nbldpc_rev3/spares.mk
include flow/nbldpc_rev2_weight/weight.mk
include flow/nbldpc_strip/strip.mk
include flow/nbldpc_strip/bench.mk
include flow/nbldpc_strip/views.mk
include flow/nbldpc_strip/checks.mk
include flow/released_stamps.mk
else
include flow/nbldpc_strip/layout.mk
endif

# MODEL
model-test:
	$(MODEL_ENV) $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py tests/test_scripts.py

cases:
	$(MODEL_ENV) $(PYTHON) model/gen_cases.py tests/cases

cases-rev2:
	$(MODEL_ENV) $(PYTHON) model/gen_cases.py --weights tests/cases/rev2

# The committed vectors against a fresh write of them, byte for byte: the released cases, the revision's and the
# revision's weight cases (tests/cases/scripts holds inputs of the own scripts' tests, which the model does not write).
CASES_REFERENCE ?= tests/cases
check-cases:
	rm -rf $(BUILD_DIR)/cases_check
	$(MODEL_ENV) $(PYTHON) model/gen_cases.py $(BUILD_DIR)/cases_check/released > /dev/null
	$(MODEL_ENV) $(PYTHON) model/gen_cases.py --weights $(BUILD_DIR)/cases_check/rev2 > /dev/null
	$(MODEL_ENV) $(PYTHON) model/gen_cases.py --weight-cases $(BUILD_DIR)/cases_check/rev2_weight > /dev/null
	diff -r --exclude=rev2 --exclude=rev2_weight --exclude=scripts $(CASES_REFERENCE) $(BUILD_DIR)/cases_check/released
	diff -r $(CASES_REFERENCE)/rev2 $(BUILD_DIR)/cases_check/rev2
	diff -r $(CASES_REFERENCE)/rev2_weight $(BUILD_DIR)/cases_check/rev2_weight
	@echo "PASS check-cases: $$(ls $(BUILD_DIR)/cases_check/released | wc -l) released, $$(ls $(BUILD_DIR)/cases_check/rev2 | wc -l) revision and $$(ls $(BUILD_DIR)/cases_check/rev2_weight | wc -l) weight-case files written byte for byte as committed"

matrix:
	$(MODEL_ENV) $(PYTHON) model/search_matrix.py

unit-vectors:
	$(MODEL_ENV) $(PYTHON) model/unit_vectors.py --candidates $(CANDIDATES) build/model/unit_vectors

# SIMULATION
unit:
	bash tb/unit/run.sh
	bash tb/unit/run_periphery.sh

bench:
	bash tb/run_bench.sh

latency:
	bash scripts/measure_latency.sh

# OWN CHECKS
SCAN_NETLIST ?= $(PLACE_DIR)/placed.v
SCAN_FLUSH_DIR ?= build/scan_flush
SCAN_FLUSH_OPTIONS ?=
RESET_X_RTL ?= rtl

scan-flush: $(SCAN_NETLIST)
	SIM_FOUR_STATE="$(SIM_FOUR_STATE)" $(PYTHON) scripts/scan_flush.py $(SCAN_NETLIST) --out $(SCAN_FLUSH_DIR) $(SCAN_FLUSH_OPTIONS)

reset-x:
	SIM_FOUR_STATE="$(SIM_FOUR_STATE)" bash scripts/reset_x.sh $(RESET_X_RTL) $(RESET_X_SKIP)

# SIGN-OFF
signoff-function:
	signoff run signoff/nbldpc.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

# every level to GDS, the sign-off command on each, and the own checks
signoff:
	bash scripts/signoff.sh

signoff-early: $(PLACE_DIR)/placed.def
	signoff run signoff/nbldpc.toml -j $(SIGNOFF_CORES) --early $(PLACE_DIR)/placed.def --out build/signoff/early

# HAND-OFF
# GDS, abstract, Liberty at each corner, netlist, parasitics, constraints of each mode and pin order, from the
# signed-off database into build/nbldpc/handoff (rules in flow/views.mk).
.PHONY: handoff check-lef-pins check-pin-load check-insertion
handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

# The pin order comes from the final routed layout.
pin-order: $(HANDOFF_PINS)

# east pins against their west twins in the released abstract
RELEASED_LEF ?= $(HANDOFF_DIR)/$(DESIGN_NAME).lef
check-lef-pins:
	$(PYTHON) scripts/check_lef_pins.py $(RELEASED_LEF)

# load on the east outputs in every constraint file of the block against the west pins of the released slow view
RELEASED_SLOW_LIB ?= $(HANDOFF_DIR)/$(DESIGN_NAME)_ss.lib
PIN_LOAD_SDC ?= $(filter-out constraints/$(DESIGN_NAME)_pair_%,$(wildcard constraints/$(DESIGN_NAME)_*.sdc))
check-pin-load:
	$(PYTHON) scripts/check_pin_load.py --lib $(RELEASED_SLOW_LIB) $(PIN_LOAD_SDC)

# clock tree arcs of the views just built against the clock report of each corner
check-insertion: $(VIEW_LIBS) $(CLOCK_CORNER_REPORTS)
	$(PYTHON) scripts/check_insertion.py --slow ss --max-insertion $(CLOCK_MAX_INSERTION) --max-skew $(CLOCK_MAX_SKEW) \
	    $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib $(CLOCK_CORNER_DIR)/clock_report_$(corner).txt)

vt-share: $(PLACE_DIR)/placed.def
	$(PYTHON) scripts/vt_share.py $(PLACE_DIR)/placed.def

# LANDING GATE
ci:
	bash scripts/ci.sh
