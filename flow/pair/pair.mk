# PAIR LEVEL
# Two hardened copies abutted east to west inside a band of rows for the port buffers, built from the block's
# hand-off views. make pair-trial builds it from the trial views, into a folder of its own.
PAIR_NAME = nbldpc_pair
PAIR_DIR ?= build/$(PAIR_NAME)
PAIR_CORES ?= 4
PAIR_BLOCK_LEF ?= $(HANDOFF_DIR)/$(DESIGN_NAME).lef
PAIR_BLOCK_LIB ?= $(HANDOFF_DIR)/$(DESIGN_NAME)_ss.lib
PAIR_BLOCK_FAST_LIB ?= $(HANDOFF_DIR)/$(DESIGN_NAME)_ff.lib
PAIR_BLOCK_GDS ?= $(FINISH_DIR)/final.gds

# BANDS
# Four rows take a copy's 69 north port buffers, the densest pin group (13 um wide), at 50% utilization.
export PAIR_BAND_ROWS = 4
# The south band (rows, core margin and halo) goes in steps of the pitches of M4 to M7, to keep u_west's pins on track.
export PAIR_TRACK_STEP = 0.192
# The end bands fit two pairs of M9 straps between the core margin and the halo, 0.5 um apart for M9's wide-metal
# spacing; the west one goes in the same steps, and the east one up to whole sites.
export PAIR_BAND_END = 7.104
export PAIR_HALO = 1.08
# Each end band holds two pairs of M9 straps, VDD and VSS a step apart, whatever the block's own grid.
export PAIR_M9_WIDTH = 0.8
export PAIR_M9_STEP = 1.35
export PAIR_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PAIR_PORT_BUFFER = BUFx4_ASAP7_75t_R
export PAIR_PLACE_DENSITY = 0.3
# tied off inside the block and held constant by the pair's constraints, so they never switch and need no buffer
export PAIR_CONSTANT_OUTPUTS = ahb0_hreadyout ahb0_hresp ahb1_hreadyout ahb1_hresp

# fill cells of the pair's rows, which must match the implants of the cells beside them
PAIR_FILL_CELLS ?= $(FILL_CELLS)
PAIR_ENV = DESIGN_NAME=$(PAIR_NAME) NUM_CORES=$(PAIR_CORES) FILL_CELLS="$(PAIR_FILL_CELLS)" \
    PAIR_RTL=rtl/$(PAIR_NAME).v PAIR_BLOCK_LEF=$(PAIR_BLOCK_LEF) PAIR_BLOCK_LIB=$(PAIR_BLOCK_LIB) \
    PAIR_BLOCK_FAST_LIB=$(PAIR_BLOCK_FAST_LIB)
# the pair's constraint files, by the prefix of their names, and the clocks that they read
PAIR_SDC_PREFIX ?= constraints/$(PAIR_NAME)_
PAIR_CLOCK_SDC ?= constraints/clocks_func.sdc
PAIR_CONSTRAINTS = $(wildcard $(PAIR_SDC_PREFIX)*.sdc) $(PAIR_CLOCK_SDC) constraints/mode_func.sdc
# Floorplan and placement read the constraints with the test controls free, so that their ports get buffers too;
# the tree and the routing repair against the functional mode.
PAIR_STAGE = $(PAIR_ENV) RESULTS_DIR=$(@D) INPUT_DB=$< SDC_FILE=$(PAIR_SDC_PREFIX)flow.sdc $(RUN_LAYOUT)
PAIR_LATE_STAGE = $(PAIR_ENV) RESULTS_DIR=$(@D) INPUT_DB=$< SDC_FILE=$(PAIR_SDC_PREFIX)func.sdc $(RUN_LAYOUT)

.PHONY: pair pair-trial pair-floorplan pair-pdn pair-place pair-cts pair-route pair-gds

pair: $(PAIR_DIR)/final/$(PAIR_NAME).gds
pair-floorplan: $(PAIR_DIR)/floorplan/floorplan.odb
pair-pdn: $(PAIR_DIR)/pdn/pdn.odb
pair-place: $(PAIR_DIR)/place/placed.odb
pair-cts: $(PAIR_DIR)/cts/cts.odb
pair-route: $(PAIR_DIR)/route/routed.odb
pair-gds: $(PAIR_DIR)/final/$(PAIR_NAME).gds

$(PAIR_DIR)/floorplan/floorplan.odb: rtl/$(PAIR_NAME).v $(PAIR_BLOCK_LEF) $(PAIR_BLOCK_LIB) flow/pair/floorplan.tcl $(PAIR_CONSTRAINTS)
	@mkdir -p $(@D)
	$(PAIR_STAGE) flow/pair/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	$(call unmatched,$(@D)/floorplan.log)

$(PAIR_DIR)/pdn/pdn.odb: $(PAIR_DIR)/floorplan/floorplan.odb flow/pair/pdn.tcl
	@mkdir -p $(@D)
	$(PAIR_STAGE) flow/pair/pdn.tcl > $(@D)/pdn.log 2>&1 || { tail -20 $(@D)/pdn.log; exit 1; }

$(PAIR_DIR)/place/placed.odb: $(PAIR_DIR)/pdn/pdn.odb flow/pair/place.tcl $(PAIR_CONSTRAINTS)
	@mkdir -p $(@D)
	$(PAIR_STAGE) flow/pair/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	$(call unmatched,$(@D)/place.log)

$(PAIR_DIR)/cts/cts.odb: $(PAIR_DIR)/place/placed.odb flow/pair/cts.tcl $(PAIR_CONSTRAINTS)
	@mkdir -p $(@D)
	$(PAIR_LATE_STAGE) flow/pair/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	$(call unmatched,$(@D)/cts.log)

$(PAIR_DIR)/route/routed.odb: $(PAIR_DIR)/cts/cts.odb flow/pair/route.tcl $(PAIR_CONSTRAINTS)
	@mkdir -p $(@D)
	$(PAIR_LATE_STAGE) flow/pair/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	$(call unmatched,$(@D)/route.log)
$(PAIR_DIR)/route/routed.def $(PAIR_DIR)/route/$(PAIR_NAME).v $(PAIR_DIR)/route/$(PAIR_NAME).spef: $(PAIR_DIR)/route/routed.odb ;

# The pair's own cells are streamed from the kit's layouts and each copy from the block's GDS.
PAIR_CELL_GDS ?= $(GDS_FILES)
$(PAIR_DIR)/final/$(PAIR_NAME).gds: $(PAIR_DIR)/route/routed.def $(PAIR_BLOCK_GDS) flow/pair/merge_gds.py
	@mkdir -p $(@D)
	klayout -zz -r flow/pair/merge_gds.py -rd def_file=$< -rd gds_out=$@ -rd tech_file=$(KLAYOUT_TECH_FILE) \
	    -rd lef_files="$(TECH_LEF) $(SC_LEF) $(PAIR_BLOCK_LEF)" -rd cell_gds="$(PAIR_CELL_GDS)" \
	    -rd block_gds=$(PAIR_BLOCK_GDS) > $(@D)/merge_gds.log 2>&1 || { tail -20 $(@D)/merge_gds.log; exit 1; }
	grep '^merge_gds:' $(@D)/merge_gds.log

# BUMP FEEDS
# The pair's sign-off feeds its M9 straps from the block's bump array.
.PHONY: pair-sources
PAIR_SOURCES_TOML ?= signoff/$(PAIR_NAME)_common.toml
pair-sources: $(PAIR_DIR)/route/routed.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< --toml $(PAIR_SOURCES_TOML)

# trial pair on the trial views, with no GDS of the block yet
pair-trial:
	$(MAKE) pair-route HANDOFF_DIR=$(BUILD_DIR)/views_trial PAIR_DIR=build/$(PAIR_NAME)_trial

# FLAT TIMING
# Every east-west path of the pair, timed flat from both copies' netlists and sign-off parasitics and through the
# block's views, at the slow and fast corners of both modes. A case that misses fails, and leaves its table.
FLAT_DIR = $(PAIR_DIR)/flat_timing
FLAT_CASES = func_SS func_FF shift_SS shift_FF
FLAT_BLOCK_SIGNOFF ?= $(VIEW_SIGNOFF_DIR)
FLAT_PAIR_SPEF ?= $(PAIR_DIR)/route/$(PAIR_NAME).spef
FLAT_LIB_FILES_SS = $(LIB_FILES)
FLAT_LIB_FILES_FF = $(FAST_LIB_FILES)
FLAT_VIEW_SS = $(HANDOFF_DIR)/$(DESIGN_NAME)_ss.lib
FLAT_VIEW_FF = $(HANDOFF_DIR)/$(DESIGN_NAME)_ff.lib
export FLAT_TOLERANCE_PS = 10

.PHONY: flat-timing
flat-timing: $(foreach case,$(FLAT_CASES),$(FLAT_DIR)/$(case).pass)
	@cat $(foreach case,$(FLAT_CASES),$(FLAT_DIR)/$(case)/summary.txt)

$(FLAT_DIR)/%.pass: scripts/flat_timing.tcl $(PAIR_DIR)/route/routed.odb $(FLAT_VIEW_SS) $(FLAT_VIEW_FF) $(PAIR_CONSTRAINTS) \
        constraints/clocks_shift.sdc constraints/mode_shift.sdc
	@mkdir -p $(FLAT_DIR)/$*
	rm -f $@; mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_DIR)/$* FLAT_SDC=$(PAIR_SDC_PREFIX)$$mode.sdc \
	    FLAT_LIB_FILES="$(FLAT_LIB_FILES_$(word 2,$(subst _, ,$*)))" FLAT_BLOCK_VIEW=$(FLAT_VIEW_$(word 2,$(subst _, ,$*))) \
	    FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_SIGNOFF)/layout/final.v FLAT_BLOCK_SPEF=$(FLAT_BLOCK_SIGNOFF)/parasitics/$$corner.spef \
	    FLAT_PAIR_NETLIST=$(PAIR_DIR)/route/$(PAIR_NAME).v FLAT_PAIR_SPEF=$(FLAT_PAIR_SPEF) \
	    $(RUN_LAYOUT) scripts/flat_timing.tcl > $(FLAT_DIR)/$*/summary.txt 2>&1; status=$$?; \
	    tail -1 $(FLAT_DIR)/$*/summary.txt; test $$status -eq 0 && touch $@
