# REVISION 2
# Release 1.0's block with the last frame's syndrome weight in LAST and revision 0x02 in ID, made by a functional ECO
# on the released routed database. The released RTL and testbench stay as they are: the revision's changes are
# patches in eco/nbldpc_rev2, applied to copies under build/nbldpc_rev2.
REV = nbldpc_rev2
REV_DIR = build/$(REV)
REV_PATCH_DIR = eco/$(REV)
REV_RTL_FILES = $(patsubst rtl/%,$(REV_DIR)/rtl/%,$(RTL_FILES))
REV_TB = $(REV_DIR)/tb/nbldpc_tb.sv $(REV_DIR)/tb/nbldpc_pair_tb.sv
REV_SOURCE_INPUTS = $(wildcard rtl/*.v) tb/nbldpc_tb.sv tb/nbldpc_pair_tb.sv $(wildcard $(REV_PATCH_DIR)/*.patch)

.PHONY: rev-sources rev-synth

# PATCHED SOURCES
# A patch that no longer applies cleanly fails the rule, rather than leaving a partly patched copy.
$(REV_DIR)/sources/inputs.sha256: stamp-check
	$(call stamp,$(REV_SOURCE_INPUTS),)
rev-sources: $(REV_DIR)/sources/done
$(REV_DIR)/sources/done: $(REV_DIR)/sources/inputs.sha256
	rm -rf $(REV_DIR)/rtl $(REV_DIR)/tb
	mkdir -p $(REV_DIR)/rtl $(REV_DIR)/tb
	cp rtl/*.v $(REV_DIR)/rtl/
	cp tb/nbldpc_tb.sv tb/nbldpc_pair_tb.sv $(REV_DIR)/tb/
	for patch in rtl tb pair_tb; do \
	    patch --no-backup-if-mismatch --forward --batch -s -p1 -d $(REV_DIR) < $(REV_PATCH_DIR)/$$patch.patch || exit 1; done
	! find $(REV_DIR) -name '*.rej' -o -name '*.orig' | grep .
	touch $@
$(REV_RTL_FILES) $(REV_TB): $(REV_DIR)/sources/done ;

# SYNTHESIS
# The patched RTL with the block's script and constraints. Its netlist names the registers of the change, and is the
# reference of the ECO's equivalence proof.
REV_SYNTH_DIR = $(REV_DIR)/synth
REV_SYNTH_NETLIST = $(REV_SYNTH_DIR)/$(DESIGN_NAME).v
$(REV_SYNTH_DIR)/inputs.sha256: stamp-check $(REV_DIR)/sources/done
	$(call stamp,$(REV_RTL_FILES) tools/synth.tcl $(BLOCK_SDC),$(SYNTH_SETTINGS))
rev-synth: $(REV_SYNTH_NETLIST)
$(REV_SYNTH_NETLIST): SYNTH_DIR = $(REV_SYNTH_DIR)
$(REV_SYNTH_NETLIST): $(REV_SYNTH_DIR)/inputs.sha256
	$(RUN_SYNTHESIS) $(REV_SYNTH_DIR) $(SDC_FILE) $(REV_RTL_FILES) > $(REV_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(REV_SYNTH_DIR)/synth.log; exit 1; }

# START
# The released database, timed on the parasitics that the block's sign-off extracted from it. That run must have
# judged this very layout, which scripts/check_signed_off.py compares by the hash in its report.
REV_START_SIGNOFF ?= build/signoff/$(DESIGN_NAME)
REV_START_SPEF_SLOW = $(REV_START_SIGNOFF)/parasitics/SS.spef
REV_START_SPEF_FAST = $(REV_START_SIGNOFF)/parasitics/FF.spef

# ECO SETTINGS
# The repair pads no end that meets hold already: a margin just under zero keeps it to the ends that miss, so the
# ECO changes no path of the released layout that it does not touch.
REV_HOLD_MARGIN = -0.5
REV_SPARES_TCL = flow/$(REV)/spares.tcl

# SPARE CELLS
# Groups on an 11 by 4 grid over the logic area keep every logic cell within about 18 um of one, at about 1% of the
# cells. The library has no multiplexer, so an AO22 with the group's inverter on the select stands in for one.
REV_SPARE_COLUMNS = 11
REV_SPARE_ROWS = 4
REV_SPARE_MASTERS = INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2xp5_ASAP7_75t_R NAND2xp5_ASAP7_75t_R \
    NOR2xp33_ASAP7_75t_R NOR2xp33_ASAP7_75t_R AOI21xp5_ASAP7_75t_R OAI21xp5_ASAP7_75t_R AO22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
REV_SPARE_TIE = TIELOx1_ASAP7_75t_R
REV_SPARE_SETTINGS = $(REV_SPARE_COLUMNS) $(REV_SPARE_ROWS) $(REV_SPARE_MASTERS) $(REV_SPARE_TIE)
REV_SPARE_ENV = SPARE_COLUMNS=$(REV_SPARE_COLUMNS) SPARE_ROWS=$(REV_SPARE_ROWS) SPARE_MASTERS="$(REV_SPARE_MASTERS)" \
    SPARE_TIE_MASTER=$(REV_SPARE_TIE)
REV_ECO_DIR = $(REV_DIR)/eco
REV_GRID_DIR = $(REV_DIR)/grid
REV_FINISH_DIR = $(REV_DIR)/finish
REV_ECO_SETTINGS = $(LAYOUT_VERSION) $(REV_HOLD_MARGIN) $(HOLD_MAX_BUFFER_PERCENT) $(MIN_ROUTING_LAYER) \
    $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) $(FILL_CELLS) $(REV_SPARE_SETTINGS)
REV_ECO_INPUTS = $(FINISH_DIR)/final.odb $(REV_START_SPEF_SLOW) $(REV_START_SPEF_FAST) $(REV_SYNTH_NETLIST) \
    flow/$(REV)/eco.tcl $(REV_SPARES_TCL) $(BLOCK_SDC)
REV_FINISH_INPUTS = $(REV_GRID_DIR)/grid.odb flow/finish.tcl

.PHONY: rev-eco rev-finish rev-gds rev-eco-placed

$(REV_ECO_DIR)/inputs.sha256: stamp-check $(FINISH_DIR)/final.odb $(REV_SYNTH_NETLIST)
	python3 scripts/check_signed_off.py $(REV_START_SIGNOFF)/report.json $(FINISH_DIR)/final.def
	$(call stamp,$(REV_ECO_INPUTS),$(REV_ECO_SETTINGS))
$(REV_FINISH_DIR)/inputs.sha256: stamp-check $(REV_GRID_DIR)/grid.odb
	$(call stamp,$(REV_FINISH_INPUTS),$(LAYOUT_VERSION) $(TAP_CELL_NAME) $(FILL_CELLS))

REV_ECO_RUN = INPUT_DB=$(FINISH_DIR)/final.odb SDC_FILE=$(SDC_FILE) \
    START_SPEF_SLOW=$(REV_START_SPEF_SLOW) START_SPEF_FAST=$(REV_START_SPEF_FAST) REV_SYNTH_NETLIST=$(REV_SYNTH_NETLIST) \
    SPARES_TCL=$(REV_SPARES_TCL) REV_HOLD_MARGIN=$(REV_HOLD_MARGIN) $(REV_SPARE_ENV) \
    $(RUN_LAYOUT) flow/$(REV)/eco.tcl

rev-eco: $(REV_ECO_DIR)/eco.odb
$(REV_ECO_DIR)/eco.odb: $(REV_ECO_DIR)/inputs.sha256
	RESULTS_DIR=$(REV_ECO_DIR) $(REV_ECO_RUN) > $(REV_ECO_DIR)/eco.log 2>&1 || { tail -20 $(REV_ECO_DIR)/eco.log; exit 1; }
	$(call unmatched,$(REV_ECO_DIR)/eco.log)
$(REV_ECO_DIR)/eco.def: $(REV_ECO_DIR)/eco.odb ;

# the edits and their legalization alone, into a folder of its own, to judge them before routing
rev-eco-placed: $(REV_ECO_DIR)/inputs.sha256
	@mkdir -p $(REV_DIR)/eco_placed
	REV_STOP_BEFORE_ROUTE=1 RESULTS_DIR=$(REV_DIR)/eco_placed $(REV_ECO_RUN) \
	    > $(REV_DIR)/eco_placed/eco.log 2>&1 || { tail -20 $(REV_DIR)/eco_placed/eco.log; exit 1; }
	grep '^eco:' $(REV_DIR)/eco_placed/eco.log

# POWER GRID
# The released M9 straps of the two nets stand 0.35 um apart, where the technology LEF asks 1.0 um beside a strap
# 1.0 um wide. The stage narrows every strap and its pins about their centres and fits the V8 arrays to them, in
# place, because no signal wire reaches M8 or M9.
REV_M9_WIDTH = 0.85
REV_GRID_INPUTS = $(REV_ECO_DIR)/eco.odb flow/$(REV)/grid.tcl
.PHONY: rev-grid
$(REV_GRID_DIR)/inputs.sha256: stamp-check $(REV_ECO_DIR)/eco.odb
	$(call stamp,$(REV_GRID_INPUTS),$(LAYOUT_VERSION) $(REV_M9_WIDTH))
rev-grid: $(REV_GRID_DIR)/grid.odb
$(REV_GRID_DIR)/grid.odb: $(REV_GRID_DIR)/inputs.sha256
	RESULTS_DIR=$(REV_GRID_DIR) INPUT_DB=$(REV_ECO_DIR)/eco.odb REV_M9_WIDTH=$(REV_M9_WIDTH) $(RUN_LAYOUT) \
	    flow/$(REV)/grid.tcl > $(REV_GRID_DIR)/grid.log 2>&1 || { tail -20 $(REV_GRID_DIR)/grid.log; exit 1; }
	grep '^grid:' $(REV_GRID_DIR)/grid.log
$(REV_GRID_DIR)/grid.def: $(REV_GRID_DIR)/grid.odb ;

rev-finish: $(REV_FINISH_DIR)/final.odb
$(REV_FINISH_DIR)/final.odb: $(REV_FINISH_DIR)/inputs.sha256
	RESULTS_DIR=$(REV_FINISH_DIR) INPUT_DB=$(REV_GRID_DIR)/grid.odb $(RUN_LAYOUT) flow/finish.tcl \
	    > $(REV_FINISH_DIR)/finish.log 2>&1 || { tail -20 $(REV_FINISH_DIR)/finish.log; exit 1; }
$(REV_FINISH_DIR)/final.def $(REV_FINISH_DIR)/final.v: $(REV_FINISH_DIR)/final.odb ;

rev-gds: $(REV_FINISH_DIR)/final.gds
$(REV_FINISH_DIR)/final.gds: $(REV_FINISH_DIR)/final.def flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$(REV_FINISH_DIR)/final.def -rd gds_out=$@ \
	    -rd tech_file=$(KLAYOUT_TECH_FILE) -rd lef_files="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	    -rd gds_files="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(REV_FINISH_DIR)/stream_gds.log 2>&1 \
	    || { tail -20 $(REV_FINISH_DIR)/stream_gds.log; exit 1; }
	grep '^stream_gds:' $(REV_FINISH_DIR)/stream_gds.log

# SPARE CHECK
.PHONY: rev-check-spares
rev-check-spares: $(REV_FINISH_DIR)/final.def
	python3 scripts/check_spares.py $< --lef $(SC_LEF) $(ADDITIONAL_LEFS)
