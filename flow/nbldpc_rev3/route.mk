# ROUTING OF THE CHANGE
# Only the nets whose pins the ECO changed are routed, while every other wire and via stays as revision 2 has it. A
# changed net keeps its old wire but for the pieces that served a lost pin, and gets a branch to any new pin; a new
# net is routed whole. The stage fails if a layer that the change does not need differs from revision 2's.
REV3_ECO_OUT = $(REV3_DIR)/eco
REV3_ROUTE_DIR = $(REV3_DIR)/route
REV3_FINAL_DIR = $(REV3_DIR)/finish
REV3_ROUTE_START = $(REV_FINISH_DIR)/final.def
# HWDATA[19:16] had no load in revision 2 and now feed the threshold register, and two of their pins are on M7 and
# two on M5, so M1 to M7 and V1 to V6 change whatever range the other nets keep to. Held to M2 to M4, the router
# left two markers among the four used spares of group 5_1 with each of three seeds; on M2 to M7 it closes. Every new
# pin takes a V1 via, whose M1 enclosure changes M1. Only the power grid's layers stay as released.
REV3_ROUTE_BOTTOM_LAYER = M2
REV3_ROUTE_TOP_LAYER = M7
REV3_FROZEN_LAYERS = V7 M8 V8 M9
REV3_ROUTE_INPUTS = $(REV3_ECO_OUT)/eco.odb $(REV3_ECO_OUT)/eco.def $(REV3_ECO_OUT)/changed_nets.txt $(REV3_ROUTE_START) \
    flow/$(REV3)/route.tcl flow/$(REV3)/splice.tcl flow/$(REV3)/wire_steps.tcl scripts/def_wiring_changes.py
REV3_ROUTE_SEED = 0
# The branch that LAST's weight bit 7 gains to the change starts on its old M2 wire beside the D wire of bit 8, and
# with each of four seeds the router left an end-of-line spacing marker between the two there. Routed whole, the
# net is free to leave its old track.
REV3_ROUTE_AFRESH = eco_net_snapshot_qn_7
# The router's result depends on its thread count, which is therefore fixed for this stage.
REV3_ROUTE_CORES = 4
REV3_ROUTE_SETTINGS = $(LAYOUT_VERSION) $(REV3_ROUTE_BOTTOM_LAYER) $(REV3_ROUTE_TOP_LAYER) $(REV3_ROUTE_SEED) \
    $(REV3_FROZEN_LAYERS) $(REV3_ROUTE_CORES) $(REV3_ROUTE_AFRESH)
REV3_WIRING_CHANGES = python3 scripts/def_wiring_changes.py --lef $(TECH_LEF) --expect-nets $(REV3_ECO_OUT)/changed_nets.txt

.PHONY: rev3-route rev3-finish rev3-gds

$(REV3_ROUTE_DIR)/inputs.sha256: stamp-check $(REV3_ECO_OUT)/eco.odb
	$(call stamp,$(REV3_ROUTE_INPUTS),$(REV3_ROUTE_SETTINGS))
$(REV3_FINAL_DIR)/inputs.sha256: stamp-check $(REV3_ROUTE_DIR)/routed.odb
	$(call stamp,$(REV3_ROUTE_DIR)/routed.odb flow/finish.tcl,$(LAYOUT_VERSION) $(TAP_CELL_NAME) $(FILL_CELLS))

# The pins that each net lost or gained, from revision 2's DEF against the ECO's, are made again in a routing session
# read from revision 2's DEF, so that the old wires are at hand. The splice runs in a session on the ECO's database.
rev3-route: $(REV3_ROUTE_DIR)/routed.odb
$(REV3_ROUTE_DIR)/routed.odb: $(REV3_ROUTE_DIR)/inputs.sha256
	$(REV3_WIRING_CHANGES) $(REV3_ROUTE_START) $(REV3_ECO_OUT)/eco.def --pin-changes $(REV3_ROUTE_DIR)/pin_changes.txt \
	    > $(REV3_ROUTE_DIR)/eco_changes.rpt || { cat $(REV3_ROUTE_DIR)/eco_changes.rpt; exit 1; }
	RESULTS_DIR=$(REV3_ROUTE_DIR) START_DEF=$(REV3_ROUTE_START) CHANGED_NETS=$(REV3_ECO_OUT)/changed_nets.txt \
	    PIN_CHANGES=$(REV3_ROUTE_DIR)/pin_changes.txt ROUTE_BOTTOM_LAYER=$(REV3_ROUTE_BOTTOM_LAYER) \
	    ROUTE_TOP_LAYER=$(REV3_ROUTE_TOP_LAYER) ROUTE_SEED=$(REV3_ROUTE_SEED) NUM_CORES=$(REV3_ROUTE_CORES) \
	    ROUTE_AFRESH='$(REV3_ROUTE_AFRESH)' \
	    $(RUN_LAYOUT) flow/$(REV3)/route.tcl > $(REV3_ROUTE_DIR)/route.log 2>&1 \
	    || { tail -20 $(REV3_ROUTE_DIR)/route.log; exit 1; }
	grep '^route:' $(REV3_ROUTE_DIR)/route.log
	RESULTS_DIR=$(REV3_ROUTE_DIR) INPUT_DB=$(REV3_ECO_OUT)/eco.odb WIRE_STEPS=$(REV3_ROUTE_DIR)/wires.tcl \
	    $(RUN_LAYOUT) flow/$(REV3)/splice.tcl > $(REV3_ROUTE_DIR)/splice.log 2>&1 || { tail -20 $(REV3_ROUTE_DIR)/splice.log; exit 1; }
	$(call unmatched,$(REV3_ROUTE_DIR)/splice.log)
	grep '^splice:' $(REV3_ROUTE_DIR)/splice.log
	$(REV3_WIRING_CHANGES) $(REV3_ROUTE_START) $(REV3_ROUTE_DIR)/routed.def --same-cells --same-special --lengths 10 \
	    --frozen $(subst $(space),$(comma),$(REV3_FROZEN_LAYERS)) > $(REV3_ROUTE_DIR)/layers.rpt \
	    || { cat $(REV3_ROUTE_DIR)/layers.rpt; exit 1; }
	cat $(REV3_ROUTE_DIR)/layers.rpt
$(REV3_ROUTE_DIR)/routed.def: $(REV3_ROUTE_DIR)/routed.odb ;

rev3-finish: $(REV3_FINAL_DIR)/final.odb
$(REV3_FINAL_DIR)/final.odb: $(REV3_FINAL_DIR)/inputs.sha256
	RESULTS_DIR=$(REV3_FINAL_DIR) INPUT_DB=$(REV3_ROUTE_DIR)/routed.odb $(RUN_LAYOUT) flow/finish.tcl \
	    > $(REV3_FINAL_DIR)/finish.log 2>&1 || { tail -20 $(REV3_FINAL_DIR)/finish.log; exit 1; }
$(REV3_FINAL_DIR)/final.def $(REV3_FINAL_DIR)/final.v: $(REV3_FINAL_DIR)/final.odb ;

rev3-gds: $(REV3_FINAL_DIR)/final.gds
$(REV3_FINAL_DIR)/final.gds: $(REV3_FINAL_DIR)/final.def flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$(REV3_FINAL_DIR)/final.def -rd gds_out=$@ \
	    -rd tech_file=$(KLAYOUT_TECH_FILE) -rd lef_files="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	    -rd gds_files="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(REV3_FINAL_DIR)/stream_gds.log 2>&1 \
	    || { tail -20 $(REV3_FINAL_DIR)/stream_gds.log; exit 1; }
	grep '^stream_gds:' $(REV3_FINAL_DIR)/stream_gds.log
