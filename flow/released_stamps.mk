# RELEASED STAMPS
# A derived design is built by this make with its own variables, and must leave every released stage's stamp as
# the release's clean build wrote it. The record holds the hash of each of those stamps.
RELEASED_STAMPS ?= signoff/released_stamps.txt
RELEASED_STAGES = $(addprefix $(DESIGN_NAME)/,synth floorplan pdn place cts route eco finish) $(addprefix $(GRADE)/,eco finish) \
    $(addprefix $(REV)/,sources synth eco grid finish) $(addprefix $(REV3)/,sources synth eco route finish) \
    $(if $(STRIP_RELEASED),$(STRIP)/sources $(STRIP_LAYOUT_STAGES))
CHECK_RELEASED_STAMPS = $(PYTHON) scripts/check_released_stamps.py --record $(RELEASED_STAMPS) --stages "$(RELEASED_STAGES)"

.PHONY: released-stamps check-released-stamps check-released-stamps-here check-released-stamps-strip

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

# STRIP DERIVATIVE
# The strip is a released design from release 1.4 on, once STRIP_RELEASED is set here and the record holds its
# stages. Its layout stages are stamped by its own make, which reads none of these rules and prints their stamps with
# the block's print-stamp-$(DESIGN_NAME)-* rules, so they are checked under that make alone. Its sources are stamped
# by this make (flow/nbldpc_strip/strip.mk), and checked here and under the other designs' makes.
STRIP_RELEASED = 1
STRIP_LAYOUT_STAGES = $(addprefix $(STRIP)/,synth floorplan pdn place cts route eco finish)
RELEASED_STAGES_HERE = $(filter-out $(STRIP_LAYOUT_STAGES),$(RELEASED_STAGES))
.PHONY: print-stamp-$(STRIP)-sources
print-stamp-$(STRIP)-sources:
	$(call print_stamp,$(STRIP_SOURCE_INPUTS),)

# only from the built stamps of a clean checkout of the release
released-stamps:
	$(CHECK_RELEASED_STAMPS) --write

# under this make's own variables, which the script's calls of make inherit
check-released-stamps-here:
	$(CHECK_RELEASED_STAMPS) --check "$(RELEASED_STAGES_HERE)"

# The strip's make reads no rule of this file, so the rule that runs the check there is given on its command line.
CHECK_RELEASED_STAMPS_STRIP = $(CHECK_RELEASED_STAMPS) --check "$(STRIP_LAYOUT_STAGES)" --printed-as $(STRIP)=$(DESIGN_NAME)
check-released-stamps-strip:
	$(STRIP_MAKE) --eval 'check-released-stamps-strip-here: ; $(CHECK_RELEASED_STAMPS_STRIP)' check-released-stamps-strip-here

check-released-stamps:
	@status=0; \
	    $(MAKE) --no-print-directory check-released-stamps-here || status=1; \
	    $(GRADE_MAKE) check-released-stamps-here || status=1; \
	    $(REV_MAKE) check-released-stamps-here || status=1; \
	    $(REV3_MAKE) check-released-stamps-here || status=1; \
	    if [ -n "$(STRIP_RELEASED)" ]; then $(MAKE) --no-print-directory check-released-stamps-strip || status=1; \
	    else echo "released_stamps: the strip derivative is not listed as released, and its make checks nothing"; fi; \
	    exit $$status
