# CLOCK REPORT
# The revision keeps the block's tree, cells and constraints; its report reads the revision's layout and sign-off
# parasitics.
REV_SIGNOFF_DIR = build/signoff/$(REV)
REV_SIGNOFF_SPEF = $(REV_SIGNOFF_DIR)/parasitics/SS.spef
.PHONY: rev-clock-report
rev-clock-report: $(REV_FINISH_DIR)/final.odb
	python3 scripts/check_signed_off.py $(REV_SIGNOFF_DIR)/report.json $(REV_FINISH_DIR)/final.def
	DEF_FILE=$(REV_FINISH_DIR)/final.def SPEF_FILE=$(REV_SIGNOFF_SPEF) CLOCK_REPORT_SPARES='spare_*' $(CLOCK_REPORT) \
	    > $(REV_FINISH_DIR)/clock_report.txt 2>&1; \
	    status=$$?; grep -E '^(FAIL|clock|core_clk|fab_clk|[0-9]+ sinks)' $(REV_FINISH_DIR)/clock_report.txt; exit $$status

# VIEWS, HAND-OFF, PAIR AND EXIT CHECKS
# The block's own rules, made again with the revision's database, sign-off parasitics and folders. Constraints, cells
# and fill stay the block's. The views are committed under views/nbldpc_rev2 with the block's cell name, and the
# revision's pair is built from them into build/nbldpc_rev2/pair.
REV_VIEWS = views/$(REV)
REV_VIEWS_DIR ?= $(REV_DIR)/views
# Only variables that no stage of the block hashes are set here, so the block's database stays as it is.
REV_MAKE = $(MAKE) --no-print-directory \
    VIEWS_DIR=$(REV_VIEWS_DIR) VIEW_SOURCE=$(REV_FINISH_DIR)/final.odb VIEW_SIGNOFF_DIR=$(REV_SIGNOFF_DIR) \
    HANDOFF_DIR=$(REV_VIEWS) HANDOFF_BUILD_DIR=$(REV_DIR)/handoff HANDOFF_GDS=$(REV_FINISH_DIR)/final.gds \
    PIN_DEF=$(REV_FINISH_DIR)/final.def \
    CLOCK_CORNER_DIR=$(REV_FINISH_DIR) CLOCK_CORNER_DEF=$(REV_FINISH_DIR)/final.def \
    PAIR_DIR=$(REV_DIR)/pair PAIR_BLOCK_GDS=$(REV_FINISH_DIR)/final.gds CLOCK_REPORT_SPARES='spare_*'

.PHONY: rev-views rev-release-views rev-handoff rev-pair rev-pair-place rev-flat-timing rev-check-insertion \
    rev-check-lef-pins rev-check-pin-load
rev-views: rev-gds
	$(REV_MAKE) views
rev-release-views: rev-gds
	$(REV_MAKE) release-views

# The inner call sets the grade's guard as well as its own, or it would build the grade's set too, with the
# revision's variables passed down to it.
rev-handoff: rev-gds
	$(REV_MAKE) GRADE_INNER=1 REV_INNER=1 handoff

# make handoff builds the revision's set beside the block's and the grade's; neither inner call builds it again.
ifeq ($(GRADE_INNER)$(REV_INNER),)
handoff: rev-handoff
endif
rev-pair: rev-gds
	$(REV_MAKE) pair
# the pair's placement from the committed views alone, for the landing gate
rev-pair-place:
	$(REV_MAKE) pair-place
rev-flat-timing: rev-gds
	$(REV_MAKE) -k flat-timing
rev-check-insertion: rev-gds
	$(REV_MAKE) check-insertion
# the exit checks on the committed views, or on the hand-off set with RELEASED_LEF and RELEASED_SLOW_LIB
rev-check-lef-pins:
	$(REV_MAKE) check-lef-pins
rev-check-pin-load:
	$(REV_MAKE) check-pin-load

# Picture of the revision's final layout for the documents: spare cells red, the ECO's gates and new flops blue.
# It needs KLayout's Python module, which PYTHON_EXE names.
.PHONY: rev-layout-image
rev-layout-image: rev-gds
	$(PYTHON_EXE) scripts/layout_image_spares.py $(REV_FINISH_DIR)/final.def doc/layout_rev2.png \
	    --lef $(SC_LEF) $(ADDITIONAL_LEFS) --eco eco_ u_link.weight u_link.cross_status_last_weight u_ahb.last_weight
