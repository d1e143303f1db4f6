# 1.2 GHZ GRADE
# The same macro with the core clock at 833 ps, made by a timing ECO on the released routed database of the block.
# Its stages write build/nbldpc_g1200 and leave the block's database as it is.
GRADE = nbldpc_g1200
GRADE_DIR = build/$(GRADE)
GRADE_ECO_DIR = $(GRADE_DIR)/eco
GRADE_FINISH_DIR = $(GRADE_DIR)/finish
GRADE_SDC_DIR = constraints/$(GRADE)
GRADE_SDC = $(wildcard $(GRADE_SDC_DIR)/*.sdc)
# the block-level files, without those of the pair and of the views
GRADE_BLOCK_SDC = $(filter-out $(GRADE_SDC_DIR)/pair_% $(GRADE_SDC_DIR)/view.sdc,$(GRADE_SDC))

# CELLS
# The ECO may also take SLVT cells, whose abstract, layouts and timing come on top of the block's.
GRADE_VT = LVT RVT SLVT
grade_cell_libs = $(foreach vt,$(GRADE_VT),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    SEQ_$(vt)_$(1)_nldm_220123.lib INVBUF_$(vt)_$(1)_nldm_220122.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz))
GRADE_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
GRADE_LIB_FILES = $(call grade_cell_libs,SS) $(GRADE_MACRO_LIBS)
GRADE_TYPICAL_LIB_FILES = $(call grade_cell_libs,TT) $(GRADE_MACRO_LIBS)
GRADE_FAST_LIB_FILES = $(call grade_cell_libs,FF) $(GRADE_MACRO_LIBS)
GRADE_EXTRA_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GRADE_GDS_FILES = $(GDS_FILES) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
# Fillers must match the implant of their neighbours, so the SLVT ones join the block's.
GRADE_FILL_CELLS = $(foreach vt,L R SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
    DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# START
# The released database, timed on the parasitics that the block's sign-off extracted from it. That run must have
# judged this very layout (scripts/check_signed_off.py compares the hash in its report), or they belong to another.
GRADE_START_SIGNOFF ?= build/signoff/$(DESIGN_NAME)
GRADE_START_SPEF_SLOW = $(GRADE_START_SIGNOFF)/parasitics/SS.spef
GRADE_START_SPEF_FAST = $(GRADE_START_SIGNOFF)/parasitics/FF.spef

# ECO SETTINGS
# Threshold swaps aim 10 ps past the period on sign-off's own parasitics. Hold keeps 8 ps in hand at the fast
# corner, for the 4 to 6 ps by which flat timing at the next level reads hold inside a block worse than the block
# alone. Two rounds of setup and hold.
GRADE_SETUP_MARGIN = 10
GRADE_HOLD_MARGIN = 8
GRADE_ROUNDS = 2
GRADE_ECO_SETTINGS = $(LAYOUT_VERSION) $(GRADE_VT) $(GRADE_SETUP_MARGIN) $(GRADE_HOLD_MARGIN) $(GRADE_ROUNDS) \
    $(HOLD_MAX_BUFFER_PERCENT) $(MAX_FANOUT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) \
    $(GRADE_FILL_CELLS)
GRADE_ECO_INPUTS = $(FINISH_DIR)/final.odb $(GRADE_START_SPEF_SLOW) $(GRADE_START_SPEF_FAST) flow/$(GRADE)/eco.tcl \
    $(GRADE_BLOCK_SDC) $(BLOCK_SDC)
GRADE_FINISH_INPUTS = $(GRADE_ECO_DIR)/eco.odb flow/finish.tcl

.PHONY: grade grade-eco grade-finish grade-gds

$(GRADE_ECO_DIR)/inputs.sha256: stamp-check $(FINISH_DIR)/final.odb
	python3 scripts/check_signed_off.py $(GRADE_START_SIGNOFF)/report.json $(FINISH_DIR)/final.def
	$(call stamp,$(GRADE_ECO_INPUTS),$(GRADE_ECO_SETTINGS))
$(GRADE_FINISH_DIR)/inputs.sha256: stamp-check $(GRADE_ECO_DIR)/eco.odb
	$(call stamp,$(GRADE_FINISH_INPUTS),$(LAYOUT_VERSION) $(TAP_CELL_NAME) $(GRADE_FILL_CELLS))

# the stamp texts, as for the block's stages
.PHONY: print-stamp-$(GRADE)-eco print-stamp-$(GRADE)-finish
print-stamp-$(GRADE)-eco:
	$(call print_stamp,$(GRADE_ECO_INPUTS),$(GRADE_ECO_SETTINGS))
print-stamp-$(GRADE)-finish:
	$(call print_stamp,$(GRADE_FINISH_INPUTS),$(LAYOUT_VERSION) $(TAP_CELL_NAME) $(GRADE_FILL_CELLS))

grade: grade-gds

grade-eco: $(GRADE_ECO_DIR)/eco.odb
$(GRADE_ECO_DIR)/eco.odb: $(GRADE_ECO_DIR)/inputs.sha256
	RESULTS_DIR=$(GRADE_ECO_DIR) INPUT_DB=$(FINISH_DIR)/final.odb SDC_FILE=$(GRADE_SDC_DIR)/eco.sdc \
	    LIB_FILES="$(GRADE_LIB_FILES)" FAST_LIB_FILES="$(GRADE_FAST_LIB_FILES)" GRADE_EXTRA_LEFS="$(GRADE_EXTRA_LEFS)" \
	    GRADE_START_SPEF_SLOW=$(GRADE_START_SPEF_SLOW) GRADE_START_SPEF_FAST=$(GRADE_START_SPEF_FAST) \
	    FILL_CELLS="$(GRADE_FILL_CELLS)" GRADE_SETUP_MARGIN=$(GRADE_SETUP_MARGIN) GRADE_HOLD_MARGIN=$(GRADE_HOLD_MARGIN) GRADE_ROUNDS=$(GRADE_ROUNDS) \
	    $(RUN_LAYOUT) flow/$(GRADE)/eco.tcl > $(GRADE_ECO_DIR)/eco.log 2>&1 || { tail -20 $(GRADE_ECO_DIR)/eco.log; exit 1; }
	$(call unmatched,$(GRADE_ECO_DIR)/eco.log)
$(GRADE_ECO_DIR)/eco.def: $(GRADE_ECO_DIR)/eco.odb ;

# the block's own finishing stage, on the grade's database
grade-finish: $(GRADE_FINISH_DIR)/final.odb
$(GRADE_FINISH_DIR)/final.odb: $(GRADE_FINISH_DIR)/inputs.sha256
	RESULTS_DIR=$(GRADE_FINISH_DIR) INPUT_DB=$(GRADE_ECO_DIR)/eco.odb FILL_CELLS="$(GRADE_FILL_CELLS)" \
	    $(RUN_LAYOUT) flow/finish.tcl \
	    > $(GRADE_FINISH_DIR)/finish.log 2>&1 || { tail -20 $(GRADE_FINISH_DIR)/finish.log; exit 1; }
$(GRADE_FINISH_DIR)/final.def $(GRADE_FINISH_DIR)/final.v: $(GRADE_FINISH_DIR)/final.odb ;

grade-gds: $(GRADE_FINISH_DIR)/final.gds
$(GRADE_FINISH_DIR)/final.gds: $(GRADE_FINISH_DIR)/final.def flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$(GRADE_FINISH_DIR)/final.def -rd gds_out=$@ \
	    -rd tech_file=$(KLAYOUT_TECH_FILE) -rd lef_files="$(TECH_LEF) $(SC_LEF) $(GRADE_EXTRA_LEFS) $(ADDITIONAL_LEFS)" \
	    -rd gds_files="$(GRADE_GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(GRADE_FINISH_DIR)/stream_gds.log 2>&1 \
	    || { tail -20 $(GRADE_FINISH_DIR)/stream_gds.log; exit 1; }
	grep '^stream_gds:' $(GRADE_FINISH_DIR)/stream_gds.log

# BUMP FEEDS
# The block and the grade share their grid, so both configurations read one list, which either final layout gives.
.PHONY: block-sources grade-sources
block-sources: $(FINISH_DIR)/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< --toml signoff/$(DESIGN_NAME)_common.toml
grade-sources: $(GRADE_FINISH_DIR)/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< --toml signoff/$(DESIGN_NAME)_common.toml

# CLOCK REPORT
# The grade's tree is the block's; its report reads the grade's cells, constraints and sign-off parasitics.
GRADE_SIGNOFF_DIR = build/signoff/$(GRADE)
GRADE_SIGNOFF_SPEF = $(GRADE_SIGNOFF_DIR)/parasitics/SS.spef
.PHONY: grade-clock-report
grade-clock-report: $(GRADE_FINISH_DIR)/final.odb
	python3 scripts/check_signed_off.py $(GRADE_SIGNOFF_DIR)/report.json $(GRADE_FINISH_DIR)/final.def
	DEF_FILE=$(GRADE_FINISH_DIR)/final.def SPEF_FILE=$(GRADE_SIGNOFF_SPEF) CLOCK_REPORT_SDC=$(GRADE_SDC_DIR)/func.sdc \
	    LIB_FILES="$(GRADE_LIB_FILES)" SC_LEF="$(SC_LEF) $(GRADE_EXTRA_LEFS)" $(CLOCK_REPORT) > $(GRADE_FINISH_DIR)/clock_report.txt 2>&1; \
	    status=$$?; grep -E '^(FAIL|clock|core_clk|fab_clk|[0-9]+ sinks)' $(GRADE_FINISH_DIR)/clock_report.txt; exit $$status

# VIEWS, HAND-OFF, PAIR AND EXIT CHECKS
# The block's own rules, made again with the grade's database, sign-off parasitics, constraints, cells and folders.
# The grade's views are committed under views/nbldpc_g1200, with the block's cell name, so that either grade drops
# into the same strip; its pair is built from them into build/nbldpc_g1200/pair.
GRADE_VIEWS = views/$(GRADE)
# Only variables that no stage of the block hashes are set here, so the block's database stays as it is.
GRADE_MAKE = $(MAKE) --no-print-directory SC_LEF="$(SC_LEF) $(GRADE_EXTRA_LEFS)" \
    VIEW_FILL_CELLS="$(GRADE_FILL_CELLS)" PAIR_FILL_CELLS="$(GRADE_FILL_CELLS)" PAIR_CELL_GDS="$(GRADE_GDS_FILES)" \
    LIB_FILES="$(GRADE_LIB_FILES)" FAST_LIB_FILES="$(GRADE_FAST_LIB_FILES)" TYPICAL_LIB_FILES="$(GRADE_TYPICAL_LIB_FILES)" \
    VIEWS_DIR=$(GRADE_DIR)/views VIEW_SOURCE=$(GRADE_FINISH_DIR)/final.odb VIEW_SIGNOFF_DIR=$(GRADE_SIGNOFF_DIR) \
    VIEW_SDC=$(GRADE_SDC_DIR)/view.sdc \
    VIEW_INPUTS="$(GRADE_FINISH_DIR)/final.odb $(addprefix $(GRADE_SIGNOFF_DIR)/parasitics/,SS.spef TT.spef FF.spef) flow/views.tcl $(GRADE_SDC) $(BLOCK_SDC)" \
    HANDOFF_DIR=$(GRADE_VIEWS) HANDOFF_BUILD_DIR=$(GRADE_DIR)/handoff HANDOFF_GDS=$(GRADE_FINISH_DIR)/final.gds \
    PIN_DEF=$(GRADE_FINISH_DIR)/final.def HANDOFF_SDC_PREFIX=$(GRADE_SDC_DIR)/ \
    CLOCK_CORNER_DIR=$(GRADE_FINISH_DIR) CLOCK_CORNER_DEF=$(GRADE_FINISH_DIR)/final.def \
    PAIR_DIR=$(GRADE_DIR)/pair PAIR_BLOCK_GDS=$(GRADE_FINISH_DIR)/final.gds PAIR_SDC_PREFIX=$(GRADE_SDC_DIR)/pair_ \
    PAIR_CLOCK_SDC=$(GRADE_SDC_DIR)/clocks_func.sdc \
    PIN_LOAD_SDC="$(GRADE_SDC_DIR)/func.sdc $(GRADE_SDC_DIR)/shift.sdc $(GRADE_SDC_DIR)/view.sdc $(GRADE_SDC_DIR)/eco.sdc"

.PHONY: grade-views grade-release-views grade-handoff grade-pair grade-pair-place grade-flat-timing grade-check-insertion \
    grade-check-lef-pins grade-check-pin-load
grade-views: grade-gds
	$(GRADE_MAKE) views
grade-release-views: grade-gds
	$(GRADE_MAKE) release-views
grade-handoff: grade-gds
	$(GRADE_MAKE) GRADE_INNER=1 handoff

# make handoff builds the grade's set beside the block's; the grade's own call of the rule builds its set alone.
ifndef GRADE_INNER
handoff: grade-handoff
endif
grade-pair: grade-gds
	$(GRADE_MAKE) pair
# the pair's placement from the committed views alone, for the landing gate
grade-pair-place:
	$(GRADE_MAKE) pair-place
grade-flat-timing: grade-gds
	$(GRADE_MAKE) -k flat-timing
grade-check-insertion: grade-gds
	$(GRADE_MAKE) check-insertion
# the exit checks on the committed views, or on the hand-off set with RELEASED_LEF and RELEASED_SLOW_LIB
grade-check-lef-pins:
	$(GRADE_MAKE) check-lef-pins
grade-check-pin-load:
	$(GRADE_MAKE) check-pin-load
