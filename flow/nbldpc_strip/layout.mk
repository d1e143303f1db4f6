# RULES OF THE STRIP'S OWN MAKE
# Read only by the strip's layout make (STRIP_LAYOUT=1), beside the block's stage rules.

# GLOBAL ROUTE OF A PLACEMENT
# The routing stage's layers and adjustment, without a clock tree or repair, on the placed database of the build
# folder, so that arrangements compare on their placement (flow/trial/global_route.tcl).
.PHONY: global-route
global-route: $(PLACE_DIR)/placed.odb
	RESULTS_DIR=$(PLACE_DIR) INPUT_DB=$(PLACE_DIR)/placed.odb $(RUN_LAYOUT) flow/trial/global_route.tcl \
	    > $(PLACE_DIR)/global_route.log 2>&1 || { tail -20 $(PLACE_DIR)/global_route.log; exit 1; }
	cat $(PLACE_DIR)/global_route.rpt

# FLOORPLAN CHECK
# The strip's own targets replace the block's check on the block's rules: check-floorplan holds the placed layout
# to them, check-floorplan-floorplan the floorplan, and check-def any layout at the stage named by CHECK_STAGE.
export LIMITS_FILE = signoff/nbldpc_strip.limits.toml
CHECK_STAGE ?= placed
CHECK_FLOORPLAN = CHECK_STAGE=$(CHECK_STAGE) openroad -exit -no_init -threads 1 scripts/check_floorplan_strip.tcl

.PHONY: check-floorplan-floorplan
check-floorplan-floorplan: CHECK_STAGE = floorplan
check-floorplan-floorplan: $(FLOORPLAN_DIR)/floorplan.odb
	DEF_FILE=$(FLOORPLAN_DIR)/floorplan.def $(CHECK_FLOORPLAN)

# the picture rule of the strip's make, which reads the strip's views of the cells and macros
.PHONY: layout-image-strip-here
layout-image-strip-here:
	openroad -exit -no_init scripts/layout_image_routed.tcl
