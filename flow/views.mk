# HAND-OFF VIEWS
# LEF abstract, Liberty at SS, TT and FF, netlist and parasitics of the block, from its final routed database and
# the parasitics that its sign-off run extracted.
# make views-trial writes the same views from the clock-tree database with estimated wires, into a folder of its own.
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEW_SOURCE ?= $(FINISH_DIR)/final.odb
VIEW_PARASITICS ?= signoff
VIEW_SIGNOFF_DIR ?= build/signoff/$(DESIGN_NAME)
VIEW_CORES ?= 4
# the fill cells that the netlist of the views leaves out
VIEW_FILL_CELLS ?= $(FILL_CELLS)
VIEW_SDC = constraints/$(DESIGN_NAME)_view.sdc

export TYPICAL_LIB_FILES = $(foreach vt,$(SYNTH_VT),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    SEQ_$(vt)_TT_nldm_220123.lib INVBUF_$(vt)_TT_nldm_220122.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
    AO_$(vt)_TT_nldm_211120.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz)) \
    $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
VIEW_SPEF_ss = $(VIEW_SIGNOFF_DIR)/parasitics/SS.spef
VIEW_SPEF_tt = $(VIEW_SIGNOFF_DIR)/parasitics/TT.spef
VIEW_SPEF_ff = $(VIEW_SIGNOFF_DIR)/parasitics/FF.spef
VIEW_LIB_FILES_ss = $(LIB_FILES)
VIEW_LIB_FILES_tt = $(TYPICAL_LIB_FILES)
VIEW_LIB_FILES_ff = $(FAST_LIB_FILES)

VIEW_CORNERS = ss tt ff
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)
VIEW_LEF = $(VIEWS_DIR)/$(DESIGN_NAME).lef
VIEW_NETLIST = $(VIEWS_DIR)/$(DESIGN_NAME).v
VIEW_SPEF = $(VIEWS_DIR)/$(DESIGN_NAME).spef
VIEW_INPUTS = $(VIEW_SOURCE) $(if $(filter signoff,$(VIEW_PARASITICS)),$(VIEW_SPEF_ss) $(VIEW_SPEF_tt) $(VIEW_SPEF_ff)) flow/views.tcl $(filter-out constraints/$(DESIGN_NAME)_pair_%,$(wildcard constraints/*.sdc))

.PHONY: views views-trial release-views

views: $(VIEW_LIBS)

# The committed hand-off views, which the pair is built from. The pair's sign-off compares them with the views just
# built, so a block that changed needs them released again.
HANDOFF_DIR ?= views
release-views: $(VIEW_LIBS)
	mkdir -p $(HANDOFF_DIR)
	cp $(VIEW_LEF) $(VIEW_LIBS) $(HANDOFF_DIR)/

# Each corner in a session of its own; the slow one also writes the abstract, the netlist and the parasitics.
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEW_INPUTS)
	@mkdir -p $(@D)
	VIEW_DB=$(VIEW_SOURCE) VIEW_CORNER=$* VIEW_LIB_FILES="$(VIEW_LIB_FILES_$*)" VIEW_SDC=$(VIEW_SDC) VIEW_LIB=$@ \
	    FILL_CELLS="$(VIEW_FILL_CELLS)" \
	    VIEW_PARASITICS=$(VIEW_PARASITICS) VIEW_CORNER_SPEF=$(VIEW_SPEF_$*) NUM_CORES=$(VIEW_CORES) \
	    $(if $(filter ss,$*),VIEW_LEF=$(VIEW_LEF) VIEW_NETLIST=$(VIEW_NETLIST) VIEW_SPEF=$(VIEW_SPEF)) \
	    $(RUN_LAYOUT) flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }
$(VIEW_LEF) $(VIEW_NETLIST): $(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib ;

# trial views of the clock-tree database, never handed off
views-trial:
	$(MAKE) views VIEW_SOURCE=$(CTS_DIR)/cts.odb VIEW_PARASITICS=estimate VIEWS_DIR=$(BUILD_DIR)/views_trial

# HAND-OFF
# What the integrator receives, gathered in one folder from the signed-off database: the views of the rules above,
# the GDS, the sign-off's parasitics, the constraints of each mode and the pin order. make handoff builds it.
HANDOFF_BUILD_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_GDS ?= $(FINISH_DIR)/final.gds
PIN_DEF ?= $(FINISH_DIR)/final.def
HANDOFF_MODES = func shift
HANDOFF_PINS = $(HANDOFF_BUILD_DIR)/$(DESIGN_NAME)_pins.txt
HANDOFF_FILES = $(addprefix $(HANDOFF_BUILD_DIR)/$(DESIGN_NAME), .gds .lef .v \
    $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) \
    $(HANDOFF_PINS)

$(HANDOFF_BUILD_DIR)/$(DESIGN_NAME).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BUILD_DIR)/$(DESIGN_NAME).lef: $(VIEW_LEF)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BUILD_DIR)/$(DESIGN_NAME).v: $(VIEW_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BUILD_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_DIR)/$(DESIGN_NAME)_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Parasitics of a sign-off run that judged another layout are refused: the run's report must list the hash of
# this layout's DEF.
$(HANDOFF_BUILD_DIR)/$(DESIGN_NAME)_%.spef: $(VIEW_SPEF_ss) $(VIEW_SPEF_tt) $(VIEW_SPEF_ff) $(VIEW_SOURCE) scripts/check_signed_off.py
	@mkdir -p $(@D)
	python3 scripts/check_signed_off.py $(VIEW_SIGNOFF_DIR)/report.json $(PIN_DEF)
	cp $(VIEW_SPEF_$*) $@

# one session writes the mode's constraints on the slow corner, a second reads them back on the netlist
HANDOFF_SDC_PREFIX ?= constraints/$(DESIGN_NAME)_
$(HANDOFF_BUILD_DIR)/$(DESIGN_NAME)_%.sdc: $(HANDOFF_SDC_PREFIX)%.sdc $(BLOCK_SDC) scripts/handoff_sdc.tcl \
        $(VIEW_SOURCE) $(VIEW_SPEF_ss) $(HANDOFF_BUILD_DIR)/$(DESIGN_NAME).v
	@mkdir -p $(@D)
	HANDOFF_STEP=write HANDOFF_DB=$(VIEW_SOURCE) HANDOFF_SPEF=$(VIEW_SPEF_ss) HANDOFF_MODE_SDC=$< HANDOFF_SDC=$@ \
	    NUM_CORES=$(VIEW_CORES) $(RUN_LAYOUT) scripts/handoff_sdc.tcl > $(@D)/sdc_$*.log 2>&1 || { tail -20 $(@D)/sdc_$*.log; exit 1; }
	$(call unmatched,$(@D)/sdc_$*.log)
	HANDOFF_STEP=read HANDOFF_NETLIST=$(HANDOFF_BUILD_DIR)/$(DESIGN_NAME).v HANDOFF_SDC=$@ NUM_CORES=$(VIEW_CORES) \
	    $(RUN_LAYOUT) scripts/handoff_sdc.tcl > $(@D)/sdc_$*_read.log 2>&1 || { tail -20 $(@D)/sdc_$*_read.log; exit 1; }
	grep '^handoff:' $(@D)/sdc_$*_read.log

$(HANDOFF_PINS): $(PIN_DEF) scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $(PIN_DEF) --output $@

# CLOCK REPORT AT EACH CORNER
# The clock report of the final layout once for each corner, each in a session of its own on the sign-off's
# parasitics of that corner. The clock pins see what the timing views saw, so the views' clock tree arcs can be
# compared with these reports. make clock-report writes them beside its own.
CLOCK_CORNER_DIR ?= $(FINISH_DIR)
CLOCK_CORNER_DEF ?= $(FINISH_DIR)/final.def
CLOCK_CORNER_REPORTS = $(foreach corner,$(VIEW_CORNERS),$(CLOCK_CORNER_DIR)/clock_report_$(corner).txt)

clock-report: $(CLOCK_CORNER_REPORTS)

$(CLOCK_CORNER_DIR)/clock_report_%.txt: $(CLOCK_CORNER_DEF) $(VIEW_SPEF_ss) $(VIEW_SPEF_tt) $(VIEW_SPEF_ff) \
        scripts/clock_report.tcl $(VIEW_SDC) $(BLOCK_SDC)
	@mkdir -p $(@D)
	DEF_FILE=$(CLOCK_CORNER_DEF) SPEF_FILE=$(VIEW_SPEF_$*) LIB_FILES="$(VIEW_LIB_FILES_$*)" CLOCK_REPORT_SDC=$(VIEW_SDC) \
	    CLOCK_REPORT_CORNER=$* $(CLOCK_REPORT) > $(@D)/clock_report_$*.log 2>&1; status=$$?; \
	    grep -E '^(FAIL|clock|core_clk|fab_clk|[0-9]+ sinks)' $(@D)/clock_report_$*.log; test $$status -eq 0
	cp $(@D)/clock_report_$*.log $@

include flow/pair/pair.mk
