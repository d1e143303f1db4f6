DESIGN_NAME = nbldpc
BUILD_DIR = build/$(DESIGN_NAME)
SYNTH_DIR = $(BUILD_DIR)/synth
FLOORPLAN_DIR = $(BUILD_DIR)/floorplan
PDN_DIR = $(BUILD_DIR)/pdn
PLACE_DIR = $(BUILD_DIR)/place
CTS_DIR = $(BUILD_DIR)/cts
ROUTE_DIR = $(BUILD_DIR)/route
ECO_DIR = $(BUILD_DIR)/eco
FINISH_DIR = $(BUILD_DIR)/finish
EQUIV_DIR = $(BUILD_DIR)/equiv

include tools/tools.mk

export DESIGN_NAME
export NUM_CORES ?= 8
export FLOW_DIR = $(CURDIR)/flow

# PLATFORM
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# the macros' masters, whose views every stage reads
MACRO_MASTERS = fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export LIB_FILES = $(foreach vt,$(SYNTH_VT),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz)) \
    $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# The memories have a typical view alone, which both corners take.
export FAST_LIB_FILES = $(foreach vt,$(SYNTH_VT),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    SEQ_$(vt)_FF_nldm_220123.lib INVBUF_$(vt)_FF_nldm_220122.lib.gz SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
    AO_$(vt)_FF_nldm_211120.lib.gz OA_$(vt)_FF_nldm_211120.lib.gz)) \
    $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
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
# the common pitch of M4 to M7
export DIE_WIDTH_STEP = 0.192
export MACRO_HALO = 2.16
export CORE_BAND_OVER_MACROS = 3
# A column of rows between the die edge and the outer memories holds the port buffers, beside the halo. At 3.78 um it
# is wide enough for an M9 strap of each net to cross its rails.
export MACRO_EDGE_CHANNEL = 5.94
export MACRO_PIN_CHANNEL = 20
export MACROS_WEST = u_intrinsic0 MY u_intrinsic2 MY
export MACROS_EAST = u_intrinsic3 R0 u_intrinsic1 R0
export MACROS_NORTH = u_check_bank0 R0 u_check_bank1 R0 u_check_bank2 MY
export MACROS_SOUTH = u_check_bank3 R0 u_check_bank4 R0 u_check_bank5 MY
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
FLOORPLAN_SETTINGS = $(LAYOUT_VERSION) $(CORE_UTILIZATION) $(CORE_ASPECT_RATIO) $(CORE_MARGIN) $(DIE_WIDTH_STEP) $(MACRO_HALO) \
    $(CORE_BAND_OVER_MACROS) $(MACRO_EDGE_CHANNEL) $(MACRO_PIN_CHANNEL) $(MACROS_WEST) $(MACROS_EAST) $(MACROS_NORTH) $(MACROS_SOUTH) $(PIN_PITCH) \
    $(PIN_CLOCK_GAP) $(PIN_LAYERS_WEST_EAST) $(PIN_LAYERS_NORTH) $(PIN_LAYERS_SOUTH) $(PIN_LAYERS_CLOCK) $(PINS_WEST) \
    $(PDN_M9_PITCH) $(PINS_EAST) $(PINS_NORTH) $(PINS_SOUTH_CLOCKS) $(PINS_SOUTH_CORE) $(PINS_SOUTH_FABRIC)

# POWER GRID
# Rails alternate at every row boundary, VSS on the even ones from the core's edge. Each M8 strap is centred on a rail
# of its own net: VSS at 1.62 um (row 6) and VDD 2.43 um above it (row 15).
export PDN_M8_WIDTH = 0.4
export PDN_M8_SPACING = 2.03
export PDN_M8_PITCH = 5.4
export PDN_M8_OFFSET = 1.62
export PDN_M9_WIDTH = 1.0
export PDN_M9_PITCH = 2.7
export PDN_M9_OFFSET = 1.35
PDN_SETTINGS = $(LAYOUT_VERSION) $(PDN_M8_WIDTH) $(PDN_M8_SPACING) $(PDN_M8_PITCH) $(PDN_M8_OFFSET) $(PDN_M9_WIDTH) \
    $(PDN_M9_PITCH) $(PDN_M9_OFFSET) $(MACRO_HALO)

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
export PORT_BUFFER = BUFx2_ASAP7_75t_R
# A derivative's placement settings of its own (spare cells) join the block's.
PLACE_SETTINGS = $(LAYOUT_VERSION) $(PORT_BUFFER) $(MACRO_EDGE_CHANNEL) $(MACRO_HALO) $(TAP_CELL_NAME) $(TAP_DISTANCE) $(PLACE_DENSITY) $(MIN_ROUTING_LAYER) \
    $(MAX_ROUTING_LAYER) $(SCAN_CHAINS_CORE) $(SCAN_COLUMN_WIDTH) $(MAX_FANOUT)$(if $(PLACE_EXTRA_SETTINGS), $(PLACE_EXTRA_SETTINGS))

# CLOCK TREE
export CTS_WIRE_LAYER = M5
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MACRO_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export SETUP_SLACK_MARGIN = 25
# The estimates before extraction miss a few port drivers' slew by some percent, so repair keeps a margin in hand.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
export HOLD_MAX_BUFFER_PERCENT = 30
CTS_SETTINGS = $(LAYOUT_VERSION) $(CTS_WIRE_LAYER) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_MACRO_BUFFER) $(CTS_CLUSTER_SIZE) \
    $(CTS_CLUSTER_DIAMETER) $(CTS_ARGS) $(SLEW_MARGIN) $(CAP_MARGIN) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(HOLD_MAX_BUFFER_PERCENT) $(MAX_FANOUT)

# ROUTING
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTING_ADJUSTMENT = 0.25
export ANTENNA_RATIO_MARGIN = 10
export FILL_CELLS = $(foreach vt,$(VT_TAGS),DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
    DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
ROUTE_SETTINGS = $(LAYOUT_VERSION) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) \
    $(ROUTING_ADJUSTMENT) $(ANTENNA_RATIO_MARGIN) $(FILL_CELLS) $(CTS_WIRE_LAYER) $(SLEW_MARGIN) $(CAP_MARGIN) $(SETUP_SLACK_MARGIN) \
    $(HOLD_SLACK_MARGIN) $(HOLD_MAX_BUFFER_PERCENT) $(MAX_FANOUT)

# FINISH
export GDS_FILES = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
# the memories have no layout and stay empty in the GDS
export GDS_ALLOW_EMPTY = fake.*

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
.PHONY: synth floorplan pdn place cts route eco finish gds stamp-check check-floorplan check-def clock-report clock-report-cts check-clocks \
    equivalence layout-image layout-image-final

# the block's own constraints, without those of the pair and of the hand-off views
BLOCK_SDC = $(filter-out constraints/nbldpc_pair_% constraints/nbldpc_view.sdc,$(wildcard constraints/*.sdc))
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SCRIPTS) $(BLOCK_SDC)
# the stage scripts that a derivative may replace, and every script that each stage reads
FLOORPLAN_SCRIPT = flow/floorplan.tcl
FLOORPLAN_SCRIPTS = $(FLOORPLAN_SCRIPT)
PDN_SCRIPT = flow/pdn.tcl
PDN_SCRIPTS = $(PDN_SCRIPT)
PLACE_SCRIPT = flow/place.tcl
PLACE_SCRIPTS = $(PLACE_SCRIPT)
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS) flow/scan.tcl $(BLOCK_SDC)
PDN_INPUTS = $(FLOORPLAN_DIR)/floorplan.odb $(PDN_SCRIPTS)
PLACE_INPUTS = $(PDN_DIR)/pdn.odb $(PLACE_SCRIPTS) flow/scan.tcl $(BLOCK_SDC)
CTS_INPUTS = $(PLACE_DIR)/placed.odb flow/cts.tcl $(BLOCK_SDC)
ROUTE_INPUTS = $(CTS_DIR)/cts.odb flow/route.tcl $(BLOCK_SDC)
ECO_INPUTS = $(ROUTE_DIR)/routed.odb flow/eco.tcl $(BLOCK_SDC)
FINISH_INPUTS = $(ECO_DIR)/eco.odb flow/finish.tcl

$(SYNTH_DIR)/inputs.sha256: stamp-check
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))
$(FLOORPLAN_DIR)/inputs.sha256: stamp-check $(SYNTH_NETLIST)
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))
$(PDN_DIR)/inputs.sha256: stamp-check $(FLOORPLAN_DIR)/floorplan.odb
	$(call stamp,$(PDN_INPUTS),$(PDN_SETTINGS))
$(PLACE_DIR)/inputs.sha256: stamp-check $(PDN_DIR)/pdn.odb
	$(call stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))
$(CTS_DIR)/inputs.sha256: stamp-check $(PLACE_DIR)/placed.odb
	$(call stamp,$(CTS_INPUTS),$(CTS_SETTINGS))
$(ROUTE_DIR)/inputs.sha256: stamp-check $(CTS_DIR)/cts.odb
	$(call stamp,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))
$(ECO_DIR)/inputs.sha256: stamp-check $(ROUTE_DIR)/routed.odb
	$(call stamp,$(ECO_INPUTS),$(ROUTE_SETTINGS))
$(FINISH_DIR)/inputs.sha256: stamp-check $(ECO_DIR)/eco.odb
	$(call stamp,$(FINISH_INPUTS),$(LAYOUT_VERSION) $(TAP_CELL_NAME) $(FILL_CELLS))

# STAMP TEXT
# Each stage's stamp as this make would write it, on standard output and without running the stage. The arguments
# must stay those of the stamp call above, which scripts/check_released_stamps.py compares. A missing input fails
# here, where the stamp would only leave out its line.
define print_stamp
	@sha256sum $(1) && echo '$(2)'
endef

.PHONY: $(addprefix print-stamp-$(DESIGN_NAME)-,synth floorplan pdn place cts route eco finish)
print-stamp-$(DESIGN_NAME)-synth:
	$(call print_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))
print-stamp-$(DESIGN_NAME)-floorplan:
	$(call print_stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))
print-stamp-$(DESIGN_NAME)-pdn:
	$(call print_stamp,$(PDN_INPUTS),$(PDN_SETTINGS))
print-stamp-$(DESIGN_NAME)-place:
	$(call print_stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))
print-stamp-$(DESIGN_NAME)-cts:
	$(call print_stamp,$(CTS_INPUTS),$(CTS_SETTINGS))
print-stamp-$(DESIGN_NAME)-route:
	$(call print_stamp,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))
print-stamp-$(DESIGN_NAME)-eco:
	$(call print_stamp,$(ECO_INPUTS),$(ROUTE_SETTINGS))
print-stamp-$(DESIGN_NAME)-finish:
	$(call print_stamp,$(FINISH_INPUTS),$(LAYOUT_VERSION) $(TAP_CELL_NAME) $(FILL_CELLS))

# STAGES
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(RUN_SYNTHESIS) $(SYNTH_DIR) $(SDC_FILE) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

floorplan: $(FLOORPLAN_DIR)/floorplan.odb
$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha256
	RESULTS_DIR=$(FLOORPLAN_DIR) $(RUN_LAYOUT) $(FLOORPLAN_SCRIPT) > $(FLOORPLAN_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	$(call unmatched,$(FLOORPLAN_DIR)/floorplan.log)

pdn: $(PDN_DIR)/pdn.odb
$(PDN_DIR)/pdn.odb: $(PDN_DIR)/inputs.sha256
	RESULTS_DIR=$(PDN_DIR) INPUT_DB=$(FLOORPLAN_DIR)/floorplan.odb $(RUN_LAYOUT) $(PDN_SCRIPT) > $(PDN_DIR)/pdn.log 2>&1 || { tail -20 $(PDN_DIR)/pdn.log; exit 1; }

place: $(PLACE_DIR)/placed.odb
$(PLACE_DIR)/placed.odb: $(PLACE_DIR)/inputs.sha256
	RESULTS_DIR=$(PLACE_DIR) INPUT_DB=$(PDN_DIR)/pdn.odb $(RUN_LAYOUT) $(PLACE_SCRIPT) > $(PLACE_DIR)/place.log 2>&1 || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	$(call unmatched,$(PLACE_DIR)/place.log)
$(PLACE_DIR)/placed.def $(PLACE_DIR)/placed.v: $(PLACE_DIR)/placed.odb ;

cts: $(CTS_DIR)/cts.odb
$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha256
	RESULTS_DIR=$(CTS_DIR) INPUT_DB=$(PLACE_DIR)/placed.odb $(RUN_LAYOUT) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	$(call unmatched,$(CTS_DIR)/cts.log)
$(CTS_DIR)/cts.def: $(CTS_DIR)/cts.odb ;

route: $(ROUTE_DIR)/routed.odb
$(ROUTE_DIR)/routed.odb: $(ROUTE_DIR)/inputs.sha256
	RESULTS_DIR=$(ROUTE_DIR) INPUT_DB=$(CTS_DIR)/cts.odb $(RUN_LAYOUT) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	$(call unmatched,$(ROUTE_DIR)/route.log)
$(ROUTE_DIR)/routed.def: $(ROUTE_DIR)/routed.odb ;

# One round of repair on extracted wires, with only the touched nets routed again.
eco: $(ECO_DIR)/eco.odb
$(ECO_DIR)/eco.odb: $(ECO_DIR)/inputs.sha256
	RESULTS_DIR=$(ECO_DIR) INPUT_DB=$(ROUTE_DIR)/routed.odb $(RUN_LAYOUT) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	$(call unmatched,$(ECO_DIR)/eco.log)
$(ECO_DIR)/eco.def: $(ECO_DIR)/eco.odb ;

finish: $(FINISH_DIR)/final.odb gds
$(FINISH_DIR)/final.odb: $(FINISH_DIR)/inputs.sha256
	RESULTS_DIR=$(FINISH_DIR) INPUT_DB=$(ECO_DIR)/eco.odb $(RUN_LAYOUT) flow/finish.tcl > $(FINISH_DIR)/finish.log 2>&1 || { tail -20 $(FINISH_DIR)/finish.log; exit 1; }
$(FINISH_DIR)/final.def $(FINISH_DIR)/final.v: $(FINISH_DIR)/final.odb ;

# The GDS merge reads the DEF, which the open tools share.
gds: $(FINISH_DIR)/final.gds
$(FINISH_DIR)/final.gds: $(FINISH_DIR)/final.def flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$(FINISH_DIR)/final.def -rd gds_out=$@ \
	    -rd tech_file=$(KLAYOUT_TECH_FILE) -rd lef_files="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	    -rd gds_files="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(FINISH_DIR)/stream_gds.log 2>&1 \
	    || { tail -20 $(FINISH_DIR)/stream_gds.log; exit 1; }
	grep '^stream_gds:' $(FINISH_DIR)/stream_gds.log

# CHECKS
CHECK_FLOORPLAN = openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

check-floorplan: $(PLACE_DIR)/placed.odb
	DEF_FILE=$(PLACE_DIR)/placed.def $(CHECK_FLOORPLAN)

# the router's access to every macro pin, and a via stack from the grid on every macro rail
.PHONY: check-macro-access
MACRO_ACCESS_DB ?= $(PLACE_DIR)/placed.odb
check-macro-access: $(MACRO_ACCESS_DB)
	MACRO_ACCESS_DB=$(MACRO_ACCESS_DB) $(RUN_LAYOUT) scripts/check_macro_access.tcl

# insertion delay and skew of each clock at the slow corner, held to the specification's limits
export CLOCK_MAX_INSERTION = 350
export CLOCK_MAX_SKEW = 80
export CLOCK_REPORT_CLOCKS = core_clk fab_clk
export CLOCK_REPORT_SDC = constraints/nbldpc_func.sdc
CLOCK_REPORT = openroad -exit -no_init -threads 4 scripts/clock_report.tcl

# on the final layout, with the sign-off's extracted parasitics at the slow corner, which must be newer than the layout
SIGNOFF_SPEF ?= build/signoff/nbldpc/parasitics/SS.spef
clock-report: $(FINISH_DIR)/final.odb
	@test $(SIGNOFF_SPEF) -nt $(FINISH_DIR)/final.def || { echo "FAIL no sign-off parasitics newer than the layout at $(SIGNOFF_SPEF)"; exit 1; }
	DEF_FILE=$(FINISH_DIR)/final.def SPEF_FILE=$(SIGNOFF_SPEF) $(CLOCK_REPORT) > $(FINISH_DIR)/clock_report.txt 2>&1; \
	    status=$$?; grep -E '^(FAIL|clock|core_clk|fab_clk|[0-9]+ sinks)' $(FINISH_DIR)/clock_report.txt; exit $$status

clock-report-cts: $(CTS_DIR)/cts.odb
	DEF_FILE=$(CTS_DIR)/cts.def $(CLOCK_REPORT) > $(CTS_DIR)/clock_report.txt 2>&1; status=$$?; \
	    grep -E '^(FAIL|clock|core_clk|fab_clk|[0-9]+ sinks)' $(CTS_DIR)/clock_report.txt; exit $$status

# the same check on any layout, for its own test
check-clocks:
	$(CLOCK_REPORT)

# the same check on any layout, for its own test
check-def:
	DEF_FILE=$(DEF_FILE) $(CHECK_FLOORPLAN)

# the placed netlist against the RTL, with scan held off
equivalence: $(PLACE_DIR)/placed.odb
	$(call run_equivalence,$(PLACE_DIR)/placed.v)

# pictures of the placed and the final layout for the documents
layout-image: $(PLACE_DIR)/placed.odb
	DEF_FILE=$(PLACE_DIR)/placed.def IMAGE_FILE=doc/layout_placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/layout_image.tcl

layout-image-final: $(FINISH_DIR)/final.odb
	DEF_FILE=$(FINISH_DIR)/final.def IMAGE_FILE=doc/layout.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/layout_image_routed.tcl

include flow/views.mk
