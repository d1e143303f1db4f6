# CLOCK REPORT
# The revision keeps revision 2's tree, cells and constraints; its report reads the revision's layout and sign-off
# parasitics. The six spare flops of the change are sinks of the fabric clock now, so only the 38 spare flops left
# in groups outside columns 5 to 7, rows 0 and 1, stay out of the figures. The report must count exactly those.
REV3_SIGNOFF_DIR = build/signoff/$(REV3)
REV3_SIGNOFF_SPEF = $(REV3_SIGNOFF_DIR)/parasitics/SS.spef
REV3_USED_SPARE_FLOPS = spare_5_0_SDFHx1_0 spare_5_1_SDFHx1_0 spare_6_0_SDFHx1_0 spare_6_1_SDFHx1_0 spare_7_0_SDFHx1_0 \
    spare_7_1_SDFHx1_0
REV3_UNUSED_SPARE_FLOPS = 38
REV3_CLOCK_SPARES = spare_[0-48-9]* spare_[5-7]_[23]_*
.PHONY: rev3-clock-report
rev3-clock-report: $(REV3_FINAL_DIR)/final.odb
	python3 scripts/check_signed_off.py $(REV3_SIGNOFF_DIR)/report.json $(REV3_FINAL_DIR)/final.def
	DEF_FILE=$(REV3_FINAL_DIR)/final.def SPEF_FILE=$(REV3_SIGNOFF_SPEF) CLOCK_REPORT_SPARES='$(REV3_CLOCK_SPARES)' \
	    $(CLOCK_REPORT) > $(REV3_FINAL_DIR)/clock_report.txt 2>&1; \
	    status=$$?; grep -E '^(FAIL|clock|core_clk|fab_clk|[0-9]+ sinks|[0-9]+ spare)' $(REV3_FINAL_DIR)/clock_report.txt; \
	    grep -q '^$(REV3_UNUSED_SPARE_FLOPS) spare flops ' $(REV3_FINAL_DIR)/clock_report.txt || { \
	    echo "FAIL rev3-clock-report: the report does not leave out exactly $(REV3_UNUSED_SPARE_FLOPS) spare flops"; \
	    exit 1; }; exit $$status

# VIEWS, HAND-OFF, PAIR AND EXIT CHECKS
# The block's own rules, made again with the revision's database, sign-off parasitics and folders. Constraints, cells
# and fill stay the block's. The views are committed under views/nbldpc_rev3 with the block's cell name, and the
# revision's pair is built from them into build/nbldpc_rev3/pair.
REV3_VIEWS = views/$(REV3)
REV3_VIEWS_DIR ?= $(REV3_DIR)/views
# Only variables that no stage of the block or of revision 2 hashes are set here, so their databases stay as they are.
REV3_MAKE = $(MAKE) --no-print-directory \
    VIEWS_DIR=$(REV3_VIEWS_DIR) VIEW_SOURCE=$(REV3_FINAL_DIR)/final.odb VIEW_SIGNOFF_DIR=$(REV3_SIGNOFF_DIR) \
    HANDOFF_DIR=$(REV3_VIEWS) HANDOFF_BUILD_DIR=$(REV3_DIR)/handoff HANDOFF_GDS=$(REV3_FINAL_DIR)/final.gds \
    PIN_DEF=$(REV3_FINAL_DIR)/final.def \
    CLOCK_CORNER_DIR=$(REV3_FINAL_DIR) CLOCK_CORNER_DEF=$(REV3_FINAL_DIR)/final.def \
    PAIR_DIR=$(REV3_DIR)/pair PAIR_BLOCK_GDS=$(REV3_FINAL_DIR)/final.gds CLOCK_REPORT_SPARES='$(REV3_CLOCK_SPARES)'

.PHONY: rev3-views rev3-release-views rev3-handoff rev3-pair rev3-pair-place rev3-flat-timing rev3-check-insertion \
    rev3-check-lef-pins rev3-check-pin-load
rev3-views: rev3-gds
	$(REV3_MAKE) views
rev3-release-views: rev3-gds
	$(REV3_MAKE) release-views

# The inner call sets the guards of the grade and of revision 2 as well as its own, or it would build their sets
# too, with this revision's variables passed down to them.
rev3-handoff: rev3-gds
	$(REV3_MAKE) GRADE_INNER=1 REV_INNER=1 REV3_INNER=1 handoff

# make handoff builds the revision's set beside those of the block, the grade and revision 2; no inner call builds
# it again.
ifeq ($(GRADE_INNER)$(REV_INNER)$(REV3_INNER),)
handoff: rev3-handoff
endif
rev3-pair: rev3-gds
	$(REV3_MAKE) pair
# the pair's placement from the committed views alone, for the landing gate
rev3-pair-place:
	$(REV3_MAKE) pair-place
rev3-flat-timing: rev3-gds
	$(REV3_MAKE) -k flat-timing
rev3-check-insertion: rev3-gds
	$(REV3_MAKE) check-insertion
# the exit checks on the committed views, or on the hand-off set with RELEASED_LEF and RELEASED_SLOW_LIB
rev3-check-lef-pins:
	$(REV3_MAKE) check-lef-pins
rev3-check-pin-load:
	$(REV3_MAKE) check-pin-load

# SCAN FLUSH
# The fabric chain (chain 7) gains the change's six flops. The shift check takes every spare scan flop off a chain as
# unused, so the rule also requires the chain's new length, the six flops on it and the 38 others off every chain.
REV3_SCAN_NETLIST ?= $(REV3_FINAL_DIR)/final.v
REV3_SCAN_DIR ?= build/scan_flush_rev3
REV3_FABRIC_CHAIN = 7
REV3_FABRIC_CHAIN_FLOPS = 114
.PHONY: rev3-scan-flush
rev3-scan-flush: $(REV3_SCAN_NETLIST)
	mkdir -p $(REV3_SCAN_DIR); $(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(REV3_SCAN_NETLIST) SCAN_FLUSH_DIR=$(REV3_SCAN_DIR) \
	    SCAN_FLUSH_OPTIONS="--spares 'spare_*'" > $(REV3_SCAN_DIR)/summary.txt 2>&1; \
	    status=$$?; cat $(REV3_SCAN_DIR)/summary.txt; exit $$status
	@grep -q '^$(REV3_UNUSED_SPARE_FLOPS) spare scan flops ' $(REV3_SCAN_DIR)/summary.txt || { \
	    echo "FAIL rev3-scan-flush: not exactly $(REV3_UNUSED_SPARE_FLOPS) spare scan flops off the chains"; exit 1; }
	@length=$$(grep -c '^$(REV3_FABRIC_CHAIN) ' $(REV3_SCAN_DIR)/chains.txt); \
	    test "$$length" -eq $(REV3_FABRIC_CHAIN_FLOPS) || { \
	    echo "FAIL rev3-scan-flush: chain $(REV3_FABRIC_CHAIN) holds $$length flops, not $(REV3_FABRIC_CHAIN_FLOPS)"; exit 1; }
	@for flop in $(REV3_USED_SPARE_FLOPS); do \
	    grep -qx "$(REV3_FABRIC_CHAIN) $$flop" $(REV3_SCAN_DIR)/chains.txt || { \
	    echo "FAIL rev3-scan-flush: $$flop is not on chain $(REV3_FABRIC_CHAIN)"; exit 1; }; done
	@echo "PASS rev3-scan-flush: chain $(REV3_FABRIC_CHAIN) holds $(REV3_FABRIC_CHAIN_FLOPS) flops," \
	    "$(words $(REV3_USED_SPARE_FLOPS)) of them spare flops of the change"

# FOUR-STATE RESET
.PHONY: rev3-reset-x
rev3-reset-x: $(REV3_DIR)/sources/done
	$(MAKE) --no-print-directory reset-x RESET_X_RTL=$(REV3_DIR)/rtl RESET_X_DIR=build/reset_x_rev3

# Picture of the revision's final layout for the documents: spare cells that the change connects blue, spare cells
# still on their group's tie net red. It needs KLayout's Python module, which PYTHON_EXE names.
REV3_LAYOUT_DEF ?= $(REV3_FINAL_DIR)/final.def
REV3_LAYOUT_IMAGE ?= doc/layout_rev3.png
.PHONY: rev3-layout-image
rev3-layout-image: $(REV3_LAYOUT_DEF)
	$(PYTHON_EXE) scripts/layout_image_spares.py $(REV3_LAYOUT_DEF) $(REV3_LAYOUT_IMAGE) \
	    --lef $(SC_LEF) $(ADDITIONAL_LEFS) --used-spares 'spare_*_tie'
