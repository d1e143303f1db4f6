# SYNTHESIS
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
# A derivative's script may read the block's, so both are inputs of its synthesis.
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_SCRIPTS = $(SYNTH_SCRIPT)
RUN_SYNTHESIS = gatesyn --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT)

# LAYOUT
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
RUN_LAYOUT = laypnr -exit
# messages of a constraint that matches nothing
LAYOUT_UNMATCHED = \[WARNING STA-0(349|351|354|361|363|366|471)\]

# The abstract keeps the drawn shapes within two microns of the outline and closes the inside, so that the pins'
# own wires stay apart from the obstruction. Plain OpenROAD has no such option.
export ABSTRACT_OPTIONS = -edge_detail 2

# EQUIVALENCE
# The reference and the netlist both lose scan_out, which only the netlist drives. The checker refuses paths through
# a link and inputs in its own folder, so it runs in the real path with the inputs one folder below.
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)
EQUIVALENCE_LIBERTY = $(subst $(space),$(comma) ,$(foreach lib,$(LIB_FILES),'$(lib)'))
space := $(empty) $(empty)
comma := ,
define run_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(LIB_FILES)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/inputs/findings.txt -o $(EQUIV_DIR)/inputs/ref.v $(RTL_FILES)
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' $(1) > $(EQUIV_DIR)/inputs/netlist.v
	! grep -q 'output .*scan_out' $(EQUIV_DIR)/inputs/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	sed -e "s|@LIBERTY@|$(EQUIVALENCE_LIBERTY)|" -e "s|@THREADS@|$(NUM_CORES)|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -3 eqcheck.out; exit $$status
endef

# SIMULATION
# Four-state runs of the own checks. The testbench's top module follows the command, then its files and plusargs.
SIM_FOUR_STATE = poppy sim --threads 4 --timescale 1ns/1ps -nospecify --top

# CLOCK TREE
# The tree builder spends skew on setup unless a limit bounds it.
export CTS_ARGS = -max_skew 40 -no_inverters

# FAILING PATHS
# The released layout timed at the grade's period on its own sign-off parasitics, each failing register with its
# time in logic, buffers, wire and skew, summed by stage of the design.
.PHONY: grade-start-paths
grade-start-paths: $(FINISH_DIR)/final.odb
	@mkdir -p $(GRADE_DIR)/start
	PATHS_DB=$(FINISH_DIR)/final.odb PATHS_SPEF=$(GRADE_START_SPEF_SLOW) PATHS_SDC=$(GRADE_SDC_DIR)/func.sdc \
	    PATHS_OUT=$(GRADE_DIR)/start $(RUN_LAYOUT) tools/failing_paths.tcl > $(GRADE_DIR)/start/paths.log 2>&1 \
	    || { tail -20 $(GRADE_DIR)/start/paths.log; exit 1; }
	grep '^failing_paths:' $(GRADE_DIR)/start/paths.log
	python3 scripts/failing_classes.py $(GRADE_DIR)/start/registers.tsv $(GRADE_DIR)/start/ends.tsv \
	    | tee $(GRADE_DIR)/start/classes.tsv
