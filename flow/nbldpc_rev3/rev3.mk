# REVISION 3
# Revision 2 with the near-miss interrupt (IRQ_STATUS[3], IRQ_ENABLE[3], CONFIG[19:16]) and 0x03 in ID[15:8], made
# by a metal-only ECO on revision 2's routed database with the spare cells that it placed. The released RTL and
# testbench stay as they are: the copies under build/nbldpc_rev3 take revision 2's patches and then this revision's.
REV3 = nbldpc_rev3
REV3_DIR = build/$(REV3)
REV3_PATCH_DIR = eco/$(REV3)
REV3_RTL_FILES = $(patsubst rtl/%,$(REV3_DIR)/rtl/%,$(RTL_FILES))
REV3_TB = $(REV3_DIR)/tb/nbldpc_tb.sv $(REV3_DIR)/tb/nbldpc_pair_tb.sv
REV3_PATCHES = $(foreach patch,rtl tb pair_tb,$(wildcard $(REV_PATCH_DIR)/$(patch).patch) $(wildcard $(REV3_PATCH_DIR)/$(patch).patch))
REV3_SOURCE_INPUTS = $(wildcard rtl/*.v) tb/nbldpc_tb.sv tb/nbldpc_pair_tb.sv $(REV3_PATCHES)

.PHONY: rev3-sources rev3-synth

# PATCHED SOURCES
# Revision 2's patches go first, in their own order, then this revision's that exist. A patch that no longer applies
# cleanly fails the rule, rather than leaving a partly patched copy.
$(REV3_DIR)/sources/inputs.sha256: stamp-check
	$(call stamp,$(REV3_SOURCE_INPUTS),)
rev3-sources: $(REV3_DIR)/sources/done
$(REV3_DIR)/sources/done: $(REV3_DIR)/sources/inputs.sha256
	rm -rf $(REV3_DIR)/rtl $(REV3_DIR)/tb
	mkdir -p $(REV3_DIR)/rtl $(REV3_DIR)/tb
	cp rtl/*.v $(REV3_DIR)/rtl/
	cp tb/nbldpc_tb.sv tb/nbldpc_pair_tb.sv $(REV3_DIR)/tb/
	for patch in $(REV3_PATCHES); do \
	    patch --no-backup-if-mismatch --forward --batch -s -p1 -d $(REV3_DIR) < $$patch || exit 1; done
	! find $(REV3_DIR) -name '*.rej' -o -name '*.orig' | grep .
	touch $@
$(REV3_RTL_FILES) $(REV3_TB): $(REV3_DIR)/sources/done ;

# SYNTHESIS
# The patched RTL with the block's script and constraints. Its netlist is the reference of the ECO's equivalence
# proof and names the registers of the change.
REV3_SYNTH_DIR = $(REV3_DIR)/synth
REV3_SYNTH_NETLIST = $(REV3_SYNTH_DIR)/$(DESIGN_NAME).v
$(REV3_SYNTH_DIR)/inputs.sha256: stamp-check $(REV3_DIR)/sources/done
	$(call stamp,$(REV3_RTL_FILES) tools/synth.tcl $(BLOCK_SDC),$(SYNTH_SETTINGS))
rev3-synth: $(REV3_SYNTH_NETLIST)
$(REV3_SYNTH_NETLIST): SYNTH_DIR = $(REV3_SYNTH_DIR)
$(REV3_SYNTH_NETLIST): $(REV3_SYNTH_DIR)/inputs.sha256
	$(RUN_SYNTHESIS) $(REV3_SYNTH_DIR) $(SDC_FILE) $(REV3_RTL_FILES) > $(REV3_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(REV3_SYNTH_DIR)/synth.log; exit 1; }
include flow/nbldpc_rev3/route.mk

# ECO
# Revision 2's released database, timed on the parasitics of revision 2's sign-off. That run must have judged this
# very layout, which scripts/check_signed_off.py compares by the hash in its report.
REV3_START_DB = $(REV_FINISH_DIR)/final.odb
REV3_START_DEF = $(REV_FINISH_DIR)/final.def
REV3_START_SIGNOFF ?= build/signoff/$(REV)
REV3_START_SPEF_SLOW = $(REV3_START_SIGNOFF)/parasitics/SS.spef
REV3_START_SPEF_FAST = $(REV3_START_SIGNOFF)/parasitics/FF.spef

# ECO SETTINGS
# The changed nets are timed on estimates of their wires, so the hold repair keeps 10 ps in hand at the endpoints
# that the ECO makes worse.
REV3_HOLD_MARGIN = 10
REV3_ECO_DIR = $(REV3_DIR)/eco
REV3_ECO_SETTINGS = $(LAYOUT_VERSION) $(REV3_HOLD_MARGIN) $(TAP_CELL_NAME) $(FILL_CELLS)
REV3_ECO_INPUTS = $(REV3_START_DB) $(REV3_START_SPEF_SLOW) $(REV3_START_SPEF_FAST) flow/$(REV3)/eco.tcl $(BLOCK_SDC)

.PHONY: rev3-eco

$(REV3_ECO_DIR)/inputs.sha256: stamp-check $(REV3_START_DB)
	python3 scripts/check_signed_off.py $(REV3_START_SIGNOFF)/report.json $(REV3_START_DEF)
	$(call stamp,$(REV3_ECO_INPUTS),$(REV3_ECO_SETTINGS))
rev3-eco: $(REV3_ECO_DIR)/eco.odb
$(REV3_ECO_DIR)/eco.odb: $(REV3_ECO_DIR)/inputs.sha256
	RESULTS_DIR=$(REV3_ECO_DIR) INPUT_DB=$(REV3_START_DB) SDC_FILE=$(SDC_FILE) \
	    START_SPEF_SLOW=$(REV3_START_SPEF_SLOW) START_SPEF_FAST=$(REV3_START_SPEF_FAST) \
	    REV3_HOLD_MARGIN=$(REV3_HOLD_MARGIN) $(RUN_LAYOUT) flow/$(REV3)/eco.tcl \
	    > $(REV3_ECO_DIR)/eco.log 2>&1 || { tail -20 $(REV3_ECO_DIR)/eco.log; exit 1; }
	$(call unmatched,$(REV3_ECO_DIR)/eco.log)
	grep '^eco:' $(REV3_ECO_DIR)/eco.log
$(REV3_ECO_DIR)/eco.def $(REV3_ECO_DIR)/eco.v $(REV3_ECO_DIR)/changed_nets.txt: $(REV3_ECO_DIR)/eco.odb ;
