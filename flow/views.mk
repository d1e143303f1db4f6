# HAND-OFF VIEWS
# LEF abstract, Liberty at SS, TT and FF, netlist and parasitics of the block, from its final routed database and
# the parasitics that its sign-off run extracted.
# make views-trial writes the same views from the clock-tree database with estimated wires, into a folder of its own.
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEW_SOURCE ?= $(FINISH_DIR)/final.odb
VIEW_PARASITICS ?= signoff
VIEW_SIGNOFF_DIR ?= build/signoff/$(DESIGN_NAME)
VIEW_CORES ?= 4
VIEW_SDC = constraints/$(DESIGN_NAME)_view.sdc

export TYPICAL_LIB_FILES = $(foreach vt,$(SYNTH_VT),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    SEQ_$(vt)_TT_nldm_220123.lib INVBUF_$(vt)_TT_nldm_220122.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
    AO_$(vt)_TT_nldm_211120.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz)) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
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
	cp $(VIEW_LEF) $(VIEW_LIBS) $(HANDOFF_DIR)/

# Each corner in a session of its own; the slow one also writes the abstract, the netlist and the parasitics.
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEW_INPUTS)
	@mkdir -p $(@D)
	VIEW_DB=$(VIEW_SOURCE) VIEW_CORNER=$* VIEW_LIB_FILES="$(VIEW_LIB_FILES_$*)" VIEW_SDC=$(VIEW_SDC) VIEW_LIB=$@ \
	    VIEW_PARASITICS=$(VIEW_PARASITICS) VIEW_CORNER_SPEF=$(VIEW_SPEF_$*) NUM_CORES=$(VIEW_CORES) \
	    $(if $(filter ss,$*),VIEW_LEF=$(VIEW_LEF) VIEW_NETLIST=$(VIEW_NETLIST) VIEW_SPEF=$(VIEW_SPEF)) \
	    $(RUN_LAYOUT) flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }
$(VIEW_LEF) $(VIEW_NETLIST): $(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib ;

# trial views of the clock-tree database, never handed off
views-trial:
	$(MAKE) views VIEW_SOURCE=$(CTS_DIR)/cts.odb VIEW_PARASITICS=estimate VIEWS_DIR=$(BUILD_DIR)/views_trial

include flow/pair/pair.mk
