# STRIP DERIVATIVE
# nbldpc_strip: revision 3's function with ID[15:8] at 0x04, each intrinsic memory made of two 256x64 macros, laid
# out from its RTL as a strip of about 4:1 at 54%. It is a second design beside the released block. Its sources are
# the released RTL with revision 2's and revision 3's patches, then the strip's own patch and memory wrapper
# (strip/). Every layout stage is the block's rule and script, run by a make of its own with the strip's variables
# and folders, so that no stage of a released design changes.
STRIP = nbldpc_strip
STRIP_DIR = build/$(STRIP)
STRIP_SOURCE_DIR = strip
STRIP_RTL_FILES = $(patsubst rtl/%,$(STRIP_DIR)/rtl/%,$(RTL_FILES))
STRIP_TB = $(STRIP_DIR)/tb/nbldpc_tb.sv $(STRIP_DIR)/tb/nbldpc_pair_tb.sv
STRIP_PATCHES = $(REV3_PATCHES) $(wildcard $(STRIP_SOURCE_DIR)/*.patch)
STRIP_SOURCE_INPUTS = $(REV3_SOURCE_INPUTS) $(wildcard $(STRIP_SOURCE_DIR)/*.patch) $(wildcard $(STRIP_SOURCE_DIR)/rtl/*.v)

.PHONY: strip-sources

# SOURCES
# The patches of revision 2 and 3 go first, in their order, then the strip's; its files in strip/rtl replace the
# released ones of the same name. A patch that no longer applies cleanly fails the rule.
$(STRIP_DIR)/sources/inputs.sha256: stamp-check
	$(call stamp,$(STRIP_SOURCE_INPUTS),)
strip-sources: $(STRIP_DIR)/sources/done
$(STRIP_DIR)/sources/done: $(STRIP_DIR)/sources/inputs.sha256
	rm -rf $(STRIP_DIR)/rtl $(STRIP_DIR)/tb
	mkdir -p $(STRIP_DIR)/rtl $(STRIP_DIR)/tb
	cp rtl/*.v $(STRIP_DIR)/rtl/
	cp tb/nbldpc_tb.sv tb/nbldpc_pair_tb.sv $(STRIP_DIR)/tb/
	for patch in $(STRIP_PATCHES); do \
	    patch --no-backup-if-mismatch --forward --batch -s -p1 -d $(STRIP_DIR) < $$patch || exit 1; done
	! find $(STRIP_DIR) -name '*.rej' -o -name '*.orig' | grep .
	cp $(STRIP_SOURCE_DIR)/rtl/*.v $(STRIP_DIR)/rtl/
	touch $@
$(STRIP_RTL_FILES) $(STRIP_TB): $(STRIP_DIR)/sources/done ;

# CONSTRAINTS
# The block's constraints by mode, with the strip's macro masters in the derates.
STRIP_SDC_DIR = constraints/$(STRIP)
STRIP_SDC = $(wildcard $(STRIP_SDC_DIR)/*.sdc) $(filter-out constraints/nbldpc_% constraints/electrical.sdc,$(wildcard constraints/*.sdc))

# MACRO ARRANGEMENTS
# Each is a sequence of macros from the west port column eastward, one from the east port column westward, and a
# group centred on each long edge (flow/nbldpc_strip/floorplan.tcl). The halves of intrinsic memory m are
# u_intrinsicm.u_macro_lo (bits 63:0) and u_intrinsicm.u_macro_hi (bits 127:64).
#
# ends: the released topology on the strip. Lane 0's memories (0 and 2) at the west end and lane 1's (1 and 3) at
# the east end, the banks at mid-width of both long edges. The two halves of a memory stand on opposite edges with
# their pin edges facing each other across one pin channel, so that a 128-bit word's pins lie within about 55 um.
# The two memories of an end stand back to back on the south edge.
STRIP_MACROS_WEST_ends = u_intrinsic0.u_macro_lo MY north u_intrinsic0.u_macro_hi R0 south \
    u_intrinsic2.u_macro_hi MY south u_intrinsic2.u_macro_lo R0 north
STRIP_MACROS_EAST_ends = u_intrinsic1.u_macro_lo R0 north u_intrinsic1.u_macro_hi MY south \
    u_intrinsic3.u_macro_hi R0 south u_intrinsic3.u_macro_lo MY north
STRIP_MACROS_MIDDLE_NORTH_ends = u_check_bank0.u_macro R0 u_check_bank1.u_macro R0 u_check_bank2.u_macro MY
STRIP_MACROS_MIDDLE_SOUTH_ends = u_check_bank3.u_macro R0 u_check_bank4.u_macro R0 u_check_bank5.u_macro MY

# staggered: the ends' memories with 14 um pin channels, and the two bank groups side by side rather than facing
# each other. In ends, every wire across the middle passes the 19 um between the north and south banks, since the
# macros block M1 to M4, and the trial's gcell edges over capacity crowd there (run r24).
STRIP_MACROS_WEST_staggered = $(STRIP_MACROS_WEST_ends)
STRIP_MACROS_EAST_staggered = $(STRIP_MACROS_EAST_ends)
STRIP_MACROS_MIDDLE_NORTH_staggered = shift -21 $(STRIP_MACROS_MIDDLE_NORTH_ends)
STRIP_MACROS_MIDDLE_SOUTH_staggered = shift 21 $(STRIP_MACROS_MIDDLE_SOUTH_ends)
STRIP_PIN_CHANNEL_staggered = 14

STRIP_ARRANGEMENT ?= ends

# GRID
# The M9 straps take revision 2's mended width from the start: at the block's 1.0 um, straps of the two nets stand
# 0.35 um apart where the technology LEF asks 1.0 um.
STRIP_M9_WIDTH = 0.85

# SPARE CELLS
# Groups on a 13 by 3 grid over the 4:1 core, about 1% of the cells, the masters of revision 2's spares.
STRIP_SPARE_COLUMNS = 13
STRIP_SPARE_ROWS = 3

# The strip's make: the block's rules with these variables. Only the strip's folders are written.
STRIP_VARIABLES = STRIP_LAYOUT=1 BUILD_DIR=$(STRIP_DIR) RTL_FILES="$(STRIP_RTL_FILES)" \
    MACRO_MASTERS="fakeram_256x64 fakeregfile_64x64" \
    SDC_FILE=$(STRIP_SDC_DIR)/flow.sdc BLOCK_SDC="$(STRIP_SDC)" \
    SYNTH_SCRIPT=tools/synth_strip.tcl SYNTH_SCRIPTS="tools/synth_strip.tcl tools/synth.tcl" \
    FLOORPLAN_SCRIPT=flow/$(STRIP)/floorplan.tcl FLOORPLAN_SCRIPTS="flow/$(STRIP)/floorplan.tcl flow/floorplan.tcl" \
    PDN_SCRIPT=flow/$(STRIP)/pdn.tcl PDN_SCRIPTS="flow/$(STRIP)/pdn.tcl flow/pdn.tcl" \
    PLACE_SCRIPT=flow/$(STRIP)/place.tcl PLACE_SCRIPTS="flow/$(STRIP)/place.tcl flow/place.tcl flow/nbldpc_rev2/spares.tcl" \
    PDN_M9_WIDTH=$(STRIP_M9_WIDTH) \
    SPARE_COLUMNS=$(STRIP_SPARE_COLUMNS) SPARE_ROWS=$(STRIP_SPARE_ROWS) SPARE_MASTERS="$(REV_SPARE_MASTERS)" \
    SPARE_TIE_MASTER=$(REV_SPARE_TIE) PLACE_EXTRA_SETTINGS="$(STRIP_SPARE_COLUMNS) $(STRIP_SPARE_ROWS) $(REV_SPARE_MASTERS) $(REV_SPARE_TIE)"
STRIP_ARRANGEMENT_VARIABLES = MACROS_WEST="$(STRIP_MACROS_WEST_$(1))" MACROS_EAST="$(STRIP_MACROS_EAST_$(1))" \
    MACROS_NORTH="$(STRIP_MACROS_MIDDLE_NORTH_$(1))" MACROS_SOUTH="$(STRIP_MACROS_MIDDLE_SOUTH_$(1))" \
    $(if $(STRIP_PIN_CHANNEL_$(1)),MACRO_PIN_CHANNEL=$(STRIP_PIN_CHANNEL_$(1)))
STRIP_MAKE = $(MAKE) --no-print-directory $(STRIP_VARIABLES) $(call STRIP_ARRANGEMENT_VARIABLES,$(STRIP_ARRANGEMENT))

.PHONY: strip-synth strip-floorplan strip-pdn strip-place strip-cts strip-route strip-eco strip-finish
strip-synth: strip-sources
	$(STRIP_MAKE) synth
strip-floorplan strip-pdn strip-place strip-cts strip-route strip-eco strip-finish: strip-synth
	$(STRIP_MAKE) $(patsubst strip-%,%,$@)

# FLOORPLAN CHECK
# The strip's own check (flow/nbldpc_strip/layout.mk) on its placed layout and on its floorplan. strip-check-def
# takes any layout of the strip, such as a trial's, as DEF_FILE at the stage CHECK_STAGE (floorplan or placed), with
# the macros of STRIP_ARRANGEMENT.
.PHONY: strip-check-floorplan strip-check-floorplan-floorplan strip-check-def
strip-check-floorplan strip-check-floorplan-floorplan: strip-synth
	$(STRIP_MAKE) $(patsubst strip-%,%,$@)
strip-check-def:
	$(STRIP_MAKE) check-def DEF_FILE="$(DEF_FILE)" CHECK_STAGE="$(CHECK_STAGE)"

# ARRANGEMENT TRIALS
# Each arrangement is placed and globally routed from the strip's netlist in a folder of its own, with the routing
# stage's layers and adjustment and without a clock tree or repair (flow/trial/global_route.tcl).
STRIP_TRIAL_DIR = $(STRIP_DIR)/trial
.PHONY: strip-trial-%
strip-trial-%: strip-synth
	$(MAKE) --no-print-directory $(STRIP_VARIABLES) $(call STRIP_ARRANGEMENT_VARIABLES,$*) \
	    BUILD_DIR=$(STRIP_TRIAL_DIR)/$* SYNTH_DIR=$(STRIP_DIR)/synth global-route

# the same arrangement through the tree, routing, repair and GDS, in its trial folder
.PHONY: strip-trial-finish-%
strip-trial-finish-%: strip-synth
	$(MAKE) --no-print-directory $(STRIP_VARIABLES) $(call STRIP_ARRANGEMENT_VARIABLES,$*) \
	    BUILD_DIR=$(STRIP_TRIAL_DIR)/$* SYNTH_DIR=$(STRIP_DIR)/synth finish
