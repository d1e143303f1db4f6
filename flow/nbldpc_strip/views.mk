# VIEWS, HAND-OFF, PAIR AND EXIT CHECKS
# The block's rules, made by the strip's own make with the strip's database, sign-off parasitics, constraints and
# folders. The views are committed under views/nbldpc_strip with the block's cell name, and the strip's pair is
# built from them into build/nbldpc_strip/pair with the pair's constraints.
STRIP_VIEWS = views/$(STRIP)
STRIP_SIGNOFF_DIR = build/signoff/$(STRIP)
STRIP_PAIR_DIR = $(STRIP_DIR)/pair
STRIP_VIEW_VARIABLES = VIEW_SDC=$(STRIP_SDC_DIR)/view.sdc VIEW_SIGNOFF_DIR=$(STRIP_SIGNOFF_DIR) \
    HANDOFF_DIR=$(STRIP_VIEWS) HANDOFF_SDC_PREFIX=$(STRIP_SDC_DIR)/ \
    SIGNOFF_SPEF=$(STRIP_SIGNOFF_DIR)/parasitics/SS.spef CLOCK_REPORT_SDC=$(STRIP_SDC_DIR)/func.sdc \
    PIN_LOAD_SDC="$(STRIP_SDC_DIR)/flow.sdc $(STRIP_SDC_DIR)/func.sdc $(STRIP_SDC_DIR)/shift.sdc" \
    PAIR_DIR=$(STRIP_PAIR_DIR) PAIR_SOURCES_TOML=signoff/$(STRIP)_pair_common.toml CLOCK_REPORT_SPARES='spare_*'
STRIP_VIEW_MAKE = $(STRIP_MAKE) $(STRIP_VIEW_VARIABLES)

.PHONY: strip-gds strip-views strip-release-views strip-handoff strip-pair strip-pair-place strip-pair-sources \
    strip-flat-timing strip-clock-report strip-check-insertion strip-check-lef-pins strip-check-pin-load strip-sources-toml
strip-gds: strip-synth
	$(STRIP_MAKE) finish
strip-views: strip-gds
	$(STRIP_VIEW_MAKE) views
strip-release-views: strip-gds
	$(STRIP_VIEW_MAKE) release-views
strip-handoff: strip-gds
	$(STRIP_VIEW_MAKE) handoff

# make handoff builds the strip's set beside the released ones.
ifeq ($(GRADE_INNER)$(REV_INNER)$(REV3_INNER),)
handoff: strip-handoff
endif
strip-pair: strip-gds
	$(STRIP_VIEW_MAKE) pair
# the pair's placement from the committed views alone, for the landing gate
strip-pair-place:
	$(STRIP_VIEW_MAKE) pair-place
strip-pair-sources: strip-pair
	$(STRIP_VIEW_MAKE) pair-sources
strip-flat-timing: strip-gds
	$(STRIP_VIEW_MAKE) -k flat-timing
# The 38 spare flops have their clock pins tied, so the report leaves them out and must count exactly those.
STRIP_SPARE_FLOPS = 38
strip-clock-report: strip-gds
	$(STRIP_VIEW_MAKE) clock-report
	@grep -q '^$(STRIP_SPARE_FLOPS) spare flops ' $(STRIP_DIR)/finish/clock_report_ss.txt || { \
	    echo "FAIL strip-clock-report: the report does not leave out exactly $(STRIP_SPARE_FLOPS) spare flops"; exit 1; }
strip-check-insertion: strip-gds
	$(STRIP_VIEW_MAKE) check-insertion
# the exit checks on the committed views, or on the hand-off set with RELEASED_LEF and RELEASED_SLOW_LIB
strip-check-lef-pins:
	$(STRIP_VIEW_MAKE) check-lef-pins
strip-check-pin-load:
	$(STRIP_VIEW_MAKE) check-pin-load

# BUMP FEEDS
# The strip's sign-off feeds its M9 straps from the block's bump array, at the strip's own straps.
strip-sources-toml: strip-gds
	python3 scripts/bump_sources.py $(STRIP_DIR)/finish/final.def --toml signoff/$(STRIP)_common.toml

# MACRO ACCESS
# The router's access to every macro pin and a stack from the grid on every macro rail, on the final layout.
.PHONY: strip-check-macro-access
strip-check-macro-access: strip-gds
	$(STRIP_MAKE) check-macro-access MACRO_ACCESS_DB=$(STRIP_DIR)/finish/final.odb

# picture of the strip's final layout for the documents
.PHONY: strip-layout-image
strip-layout-image: strip-gds
	DEF_FILE=$(STRIP_DIR)/finish/final.def IMAGE_FILE=doc/layout_strip.png QT_QPA_PLATFORM=offscreen \
	    $(STRIP_MAKE) --no-print-directory layout-image-strip-here
