# OUTLINE TRIALS
# Every trial reads the netlist kept in its own folder, so that a new synthesis of the block leaves it alone.
include flow/flow.mk

TRIAL_DIR = build/trial_outline
TRIAL_NETLIST = $(TRIAL_DIR)/synth/$(DESIGN_NAME).v
NUM_CORES = 4

.PHONY: outline-trial-released outline-trial-upright outline-trial-turned outline-trial-sweep

# released floorplan, 3.1:1 at 54 %
outline-trial-released: $(TRIAL_DIR)/released/global_route.rpt

# released arrangement stretched to 4:1, which the upright memories allow at about 42 %
# The aspect ratio only has to stay under the memories' height, so the core keeps the released height and the
# utilization sets the width.
$(TRIAL_DIR)/upright_4to1/%: export CORE_UTILIZATION = 41.7
$(TRIAL_DIR)/upright_4to1/%: export CORE_ASPECT_RATIO = 0.2
outline-trial-upright: $(TRIAL_DIR)/upright_4to1/global_route.rpt

# turned memories at 4:1 and 54 %, judged at pin access first
$(TRIAL_DIR)/turned/floorplan.odb: TRIAL_FLOORPLAN = flow/trial/floorplan_turned.tcl
outline-trial-turned: $(TRIAL_DIR)/turned/global_route.rpt

# access of one turned macro against its offset, orientation and the access options
outline-trial-sweep: $(TRIAL_DIR)/released/floorplan.odb
	mkdir -p $(TRIAL_DIR)/sweep
	INPUT_DB=$< RESULTS_DIR=$(TRIAL_DIR)/sweep $(RUN_LAYOUT) flow/trial/pin_access_sweep.tcl \
	    > $(TRIAL_DIR)/sweep/sweep.log 2>&1 || { tail -20 $(TRIAL_DIR)/sweep/sweep.log; exit 1; }
	cat $(TRIAL_DIR)/sweep/sweep.rpt

# STAGES
TRIAL_FLOORPLAN ?= flow/floorplan.tcl

$(TRIAL_DIR)/%/floorplan.odb: $(TRIAL_NETLIST)
	mkdir -p $(@D)
	SYNTH_NETLIST=$(TRIAL_NETLIST) RESULTS_DIR=$(@D) $(RUN_LAYOUT) $(TRIAL_FLOORPLAN) > $(@D)/floorplan.log 2>&1 \
	    || { tail -20 $(@D)/floorplan.log; exit 1; }
	$(call unmatched,$(@D)/floorplan.log)

$(TRIAL_DIR)/%/pin_access.rpt: $(TRIAL_DIR)/%/floorplan.odb flow/trial/pin_access.tcl
	INPUT_DB=$< RESULTS_DIR=$(@D) $(RUN_LAYOUT) flow/trial/pin_access.tcl > $(@D)/pin_access.log 2>&1 \
	    || { tail -20 $(@D)/pin_access.log; exit 1; }
	cat $@

# A floorplan goes on to the grid only when every macro pin has access.
$(TRIAL_DIR)/%/pdn.odb: $(TRIAL_DIR)/%/pin_access.rpt
	grep -q '^pins without access: 0$$' $< || { echo "pins without access, see $<"; exit 1; }
	RESULTS_DIR=$(@D) INPUT_DB=$(@D)/floorplan.odb $(RUN_LAYOUT) flow/pdn.tcl > $(@D)/pdn.log 2>&1 \
	    || { tail -20 $(@D)/pdn.log; exit 1; }

$(TRIAL_DIR)/%/placed.odb: $(TRIAL_DIR)/%/pdn.odb
	RESULTS_DIR=$(@D) INPUT_DB=$< $(RUN_LAYOUT) flow/place.tcl > $(@D)/place.log 2>&1 \
	    || { tail -20 $(@D)/place.log; exit 1; }
	$(call unmatched,$(@D)/place.log)

$(TRIAL_DIR)/%/global_route.rpt: $(TRIAL_DIR)/%/placed.odb flow/trial/global_route.tcl
	RESULTS_DIR=$(@D) INPUT_DB=$< $(RUN_LAYOUT) flow/trial/global_route.tcl > $(@D)/global_route.log 2>&1 \
	    || { tail -20 $(@D)/global_route.log; exit 1; }
	cat $@

.PRECIOUS: $(TRIAL_DIR)/%/floorplan.odb $(TRIAL_DIR)/%/pin_access.rpt $(TRIAL_DIR)/%/pdn.odb $(TRIAL_DIR)/%/placed.odb
