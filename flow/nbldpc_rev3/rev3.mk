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
