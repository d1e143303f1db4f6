DESIGN_NAME = nbldpc
BUILD_DIR = build/$(DESIGN_NAME)
SYNTH_DIR = $(BUILD_DIR)/synth
FLOORPLAN_DIR = $(BUILD_DIR)/floorplan
PDN_DIR = $(BUILD_DIR)/pdn
PLACE_DIR = $(BUILD_DIR)/place
EQUIV_DIR = $(BUILD_DIR)/equiv

include tools/tools.mk

export DESIGN_NAME
export NUM_CORES ?= 8
export FLOW_DIR = $(CURDIR)/flow

# PLATFORM
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export LIB_FILES = $(foreach vt,$(SYNTH_VT),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz)) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export PLACE_SITE = asap7sc7p5t
export SDC_FILE = constraints/nbldpc_flow.sdc

# SYNTHESIS
export SYNTH_VT = LVT RVT
VT_TAGS = $(patsubst %VT,%,$(SYNTH_VT))
# the design's own file list, which the testbench and sign-off read too
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(DESIGN_NAME).json"))["files"]))')
SYNTH_SETTINGS = $(SYNTHESIS_VERSION) $(SYNTH_VT)

# FLOORPLAN
export SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.25
export CORE_MARGIN = 1.08
export MACRO_HALO = 2.16
export MACRO_MIN_GAP = 14
export MACRO_SPACING = 0
export MACRO_ROW_NORTH = u_intrinsic0 u_check_bank0 u_check_bank1 u_check_bank2 u_intrinsic1
export MACRO_ROW_SOUTH = u_intrinsic2 u_check_bank3 u_check_bank4 u_check_bank5 u_intrinsic3
export MACRO_ORIENT_NORTH = R90
export MACRO_ORIENT_SOUTH = R270
export PIN_PITCH = 0.192
export PIN_CLOCK_GAP = 2.4
export PIN_LAYERS_WEST_EAST = M4 M6
export PIN_LAYERS_NORTH = M5 M7
export PIN_LAYERS_SOUTH = M5 M7
export PIN_LAYERS_CLOCK = M7
export PINS_WEST = west_data* west_tag* west_sof west_valid
export PINS_EAST = east_data* east_tag* east_sof east_valid
export PINS_NORTH = dec_data* dec_valid dec_ready dec_last dec_status dec_idle
export PINS_SOUTH_CLOCKS = core_clk fab_clk
export PINS_SOUTH_CORE = core_rst_n strap_id* test_mode scan_en scan_in[0] scan_out[0] scan_in[1] scan_out[1] \
    scan_in[2] scan_out[2] scan_in[3] scan_out[3] scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6]
export PINS_SOUTH_FABRIC = fab_rst_n scan_in[7] scan_out[7] irq ahb_hsel ahb_hready ahb_htrans* ahb_hwrite ahb_hsize* \
    ahb_haddr* ahb_hreadyout ahb_hresp ahb_hwdata* ahb_hrdata*
FLOORPLAN_SETTINGS = $(LAYOUT_VERSION) $(CORE_UTILIZATION) $(CORE_ASPECT_RATIO) $(CORE_MARGIN) $(MACRO_HALO) \
    $(MACRO_MIN_GAP) $(MACRO_SPACING) $(MACRO_ROW_NORTH) $(MACRO_ROW_SOUTH) $(MACRO_ORIENT_NORTH) $(MACRO_ORIENT_SOUTH) $(PIN_PITCH) \
    $(PIN_CLOCK_GAP) $(PIN_LAYERS_WEST_EAST) $(PIN_LAYERS_NORTH) $(PIN_LAYERS_SOUTH) $(PIN_LAYERS_CLOCK) $(PINS_WEST) \
    $(PINS_EAST) $(PINS_NORTH) $(PINS_SOUTH_CLOCKS) $(PINS_SOUTH_CORE) $(PINS_SOUTH_FABRIC)

# POWER GRID
export PDN_M8_WIDTH = 0.8
export PDN_M8_PITCH = 5.4
export PDN_M8_OFFSET = 1.35
export PDN_M9_WIDTH = 0.8
export PDN_M9_PITCH = 5.4
export PDN_M9_OFFSET = 2.7
PDN_SETTINGS = $(LAYOUT_VERSION) $(PDN_M8_WIDTH) $(PDN_M8_PITCH) $(PDN_M8_OFFSET) $(PDN_M9_WIDTH) $(PDN_M9_PITCH) \
    $(PDN_M9_OFFSET) $(MACRO_HALO)

# PLACEMENT
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS_CORE = 7
export SCAN_COLUMN_WIDTH = 6
export MAX_FANOUT = 24
export PLACE_UTILIZATION_GROWTH = 8
PLACE_SETTINGS = $(LAYOUT_VERSION) $(TAP_CELL_NAME) $(TAP_DISTANCE) $(PLACE_DENSITY) $(MIN_ROUTING_LAYER) \
    $(MAX_ROUTING_LAYER) $(SCAN_CHAINS_CORE) $(SCAN_COLUMN_WIDTH) $(MAX_FANOUT)

# STAMPS
# A stage runs again only when the hash of its inputs and settings changes. The stamp is rewritten only then, so
# its time stamp follows content rather than touch.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A constraint that matches nothing fails the stage.
define unmatched
	@! grep -E '$(LAYOUT_UNMATCHED)' $(1) || { echo "a constraint matches nothing"; exit 1; }
endef

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn place stamp-check check-floorplan check-def equivalence layout-image

SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc)
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) flow/floorplan.tcl flow/scan.tcl $(wildcard constraints/*.sdc)
PDN_INPUTS = $(FLOORPLAN_DIR)/floorplan.odb flow/pdn.tcl
PLACE_INPUTS = $(PDN_DIR)/pdn.odb flow/place.tcl flow/scan.tcl $(wildcard constraints/*.sdc)

$(SYNTH_DIR)/inputs.sha256: stamp-check
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))
$(FLOORPLAN_DIR)/inputs.sha256: stamp-check $(SYNTH_NETLIST)
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))
$(PDN_DIR)/inputs.sha256: stamp-check $(FLOORPLAN_DIR)/floorplan.odb
	$(call stamp,$(PDN_INPUTS),$(PDN_SETTINGS))
$(PLACE_DIR)/inputs.sha256: stamp-check $(PDN_DIR)/pdn.odb
	$(call stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

# STAGES
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(RUN_SYNTHESIS) $(SYNTH_DIR) $(SDC_FILE) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

floorplan: $(FLOORPLAN_DIR)/floorplan.odb
$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha256
	RESULTS_DIR=$(FLOORPLAN_DIR) $(RUN_LAYOUT) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	$(call unmatched,$(FLOORPLAN_DIR)/floorplan.log)

pdn: $(PDN_DIR)/pdn.odb
$(PDN_DIR)/pdn.odb: $(PDN_DIR)/inputs.sha256
	RESULTS_DIR=$(PDN_DIR) INPUT_DB=$(FLOORPLAN_DIR)/floorplan.odb $(RUN_LAYOUT) flow/pdn.tcl > $(PDN_DIR)/pdn.log 2>&1 || { tail -20 $(PDN_DIR)/pdn.log; exit 1; }

place: $(PLACE_DIR)/placed.odb
$(PLACE_DIR)/placed.odb: $(PLACE_DIR)/inputs.sha256
	RESULTS_DIR=$(PLACE_DIR) INPUT_DB=$(PDN_DIR)/pdn.odb $(RUN_LAYOUT) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	$(call unmatched,$(PLACE_DIR)/place.log)
$(PLACE_DIR)/placed.def $(PLACE_DIR)/placed.v: $(PLACE_DIR)/placed.odb ;

# CHECKS
CHECK_FLOORPLAN = openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

check-floorplan: $(PLACE_DIR)/placed.odb
	DEF_FILE=$(PLACE_DIR)/placed.def $(CHECK_FLOORPLAN)

# the same check on any layout, for its own test
check-def:
	DEF_FILE=$(DEF_FILE) $(CHECK_FLOORPLAN)

# the placed netlist against the RTL, with scan held off
equivalence: $(PLACE_DIR)/placed.odb
	$(call run_equivalence,$(PLACE_DIR)/placed.v)

# picture of the placed layout for the documents
layout-image: $(PLACE_DIR)/placed.odb
	DEF_FILE=$(PLACE_DIR)/placed.def IMAGE_FILE=doc/layout_placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/layout_image.tcl
