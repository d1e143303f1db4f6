# RELEASED STAMPS
# A derived design is built by this make with its own variables, and must leave every released stage's stamp as
# the release's clean build wrote it. The record holds the hash of each of those stamps.
RELEASED_STAMPS ?= signoff/released_stamps.txt
RELEASED_STAGES = $(addprefix $(DESIGN_NAME)/,synth floorplan pdn place cts route eco finish) $(addprefix $(GRADE)/,eco finish) \
    $(addprefix $(REV)/,sources synth eco grid finish) $(addprefix $(REV3)/,sources synth eco route finish)
CHECK_RELEASED_STAMPS = $(PYTHON) scripts/check_released_stamps.py --record $(RELEASED_STAMPS) --stages "$(RELEASED_STAGES)"

.PHONY: released-stamps check-released-stamps check-released-stamps-here

# REVISION 2
# The stamp texts of revision 2's stages, with the arguments of their stamp calls in flow/nbldpc_rev2/rev2.mk, which
# stays as released.
.PHONY: $(addprefix print-stamp-$(REV)-,sources synth eco grid finish)
print-stamp-$(REV)-sources:
	$(call print_stamp,$(REV_SOURCE_INPUTS),)
print-stamp-$(REV)-synth:
	$(call print_stamp,$(REV_RTL_FILES) tools/synth.tcl $(BLOCK_SDC),$(SYNTH_SETTINGS))
print-stamp-$(REV)-eco:
	$(call print_stamp,$(REV_ECO_INPUTS),$(REV_ECO_SETTINGS))
print-stamp-$(REV)-grid:
	$(call print_stamp,$(REV_GRID_INPUTS),$(LAYOUT_VERSION) $(REV_M9_WIDTH))
print-stamp-$(REV)-finish:
	$(call print_stamp,$(REV_FINISH_INPUTS),$(LAYOUT_VERSION) $(TAP_CELL_NAME) $(FILL_CELLS))

# REVISION 3
# The stamp texts of revision 3's stages, with the arguments of their stamp calls in flow/nbldpc_rev3/rev3.mk and
# flow/nbldpc_rev3/route.mk, which stay as released.
.PHONY: $(addprefix print-stamp-$(REV3)-,sources synth eco route finish)
print-stamp-$(REV3)-sources:
	$(call print_stamp,$(REV3_SOURCE_INPUTS),)
print-stamp-$(REV3)-synth:
	$(call print_stamp,$(REV3_RTL_FILES) tools/synth.tcl $(BLOCK_SDC),$(SYNTH_SETTINGS))
print-stamp-$(REV3)-eco:
	$(call print_stamp,$(REV3_ECO_INPUTS),$(REV3_ECO_SETTINGS))
print-stamp-$(REV3)-route:
	$(call print_stamp,$(REV3_ROUTE_INPUTS),$(REV3_ROUTE_SETTINGS))
print-stamp-$(REV3)-finish:
	$(call print_stamp,$(REV3_ROUTE_DIR)/routed.odb flow/finish.tcl,$(LAYOUT_VERSION) $(TAP_CELL_NAME) $(FILL_CELLS))

# only from the built stamps of a clean checkout of the release
released-stamps:
	$(CHECK_RELEASED_STAMPS) --write

# under this make's own variables, which the script's calls of make inherit
check-released-stamps-here:
	$(CHECK_RELEASED_STAMPS)

check-released-stamps:
	@status=0; \
	    $(MAKE) --no-print-directory check-released-stamps-here || status=1; \
	    $(GRADE_MAKE) check-released-stamps-here || status=1; \
	    $(REV_MAKE) check-released-stamps-here || status=1; \
	    $(REV3_MAKE) check-released-stamps-here || status=1; \
	    exit $$status
