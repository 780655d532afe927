# Tops with islands of spare cells (flow/top/islands.tcl): release 2.2
# (SPARE), laid out through every stage of the top's flow, whose sign-off,
# views and checks the build makes, and release 2.0's floorplan
# (SPARE_BASE), the start of release 2.2's frozen ports, pins and outline

SPARE_BASE := build/margaret_mfnr_spare
TOP_SHIFT_SDC := constraints/margaret_mfnr.shift.sdc
SPARE_INPUTS := flow/top/settings.tcl flow/top/backend.tcl flow/scan.tcl $(TOP_SDC) $(TOP_TILE_VIEWS)
SPARE_LP_INPUTS := flow/top/low_power.tcl $(SPARE_INPUTS)

# Release 2.0's netlist: release 1.2's, through the top's own synthesis
$(SPARE_BASE)/synth.v: $(VALID_ECO)/synth.v
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# Setup slack in ps that downsizing keeps on a top with islands, whose worst
# path after routing stands near 30 ps, under release 1.3's 40
SPARE_RESIZE_MARGIN := 20

# Layout stages of a top with islands: FOLDER, LEVEL
# Release 1.3's power recovery runs before fill: downsizing, removal of
# repair buffers that no limit needs, smaller clock leaf buffers. The last
# saves the stage whose latest clock ends are then brought within the tree's
# budget and whose hold in scan shift is mended, and the finish fills that.
define spare_layout
$(call layout_step,$(1)/floorplan.odb,flow/top/floorplan.tcl,$(1)/synth.v $(TILE_VIEWS) $(REGFILE_LEFS) flow/top/settings.tcl flow/top/islands.tcl,TOP_LEVEL=$(2) SDC=$(TOP_SDC))
$(call layout_step,$(1)/scan.odb,flow/top/scan_swap.tcl,$(1)/floorplan.odb flow/top/settings.tcl flow/scan.tcl,TOP_LEVEL=$(2) SDC=$(TOP_SDC))
$(call layout_step,$(1)/pdn.odb,flow/top/pdn.tcl,$(1)/scan.odb flow/top/settings.tcl,TOP_LEVEL=$(2) SDC=$(TOP_SDC))
$(call layout_step,$(1)/placed.odb,flow/top/place.tcl,$(1)/pdn.odb $(SPARE_INPUTS),TOP_LEVEL=$(2) SDC=$(TOP_SDC))
$(call layout_step,$(1)/cts.odb,flow/top/cts.tcl,$(1)/placed.odb $(SPARE_INPUTS),TOP_LEVEL=$(2) SDC=$(TOP_SDC))
$(call layout_step,$(1)/routed.odb,flow/top/route.tcl,$(1)/cts.odb $(SPARE_INPUTS),TOP_LEVEL=$(2) SDC=$(TOP_SDC))
$(call layout_step,$(1)/eco.odb,flow/top/eco.tcl,$(1)/routed.odb $(SPARE_INPUTS),TOP_LEVEL=$(2) SDC=$(TOP_SDC))
$(call layout_step,$(1)/resize.odb,flow/top/low_power_resize.tcl,$(1)/eco.odb $(1)/synth.v $(SPARE_LP_INPUTS),TOP_LEVEL=$(2) SDC=$(TOP_SDC) LP_LEVEL=$(2) LP_STAGE=resize LP_START="$(2) eco" RESIZE_SETUP_MARGIN=$(SPARE_RESIZE_MARGIN))
$(call layout_step,$(1)/unbuffer.odb,flow/top/low_power_unbuffer.tcl,$(1)/resize.odb $(1)/synth.v $(SPARE_LP_INPUTS),TOP_LEVEL=$(2) SDC=$(TOP_SDC) LP_LEVEL=$(2) LP_STAGE=unbuffer)
$(call layout_step,$(1)/leaves.odb,flow/top/low_power_leaves.tcl,$(1)/unbuffer.odb $(1)/synth.v $(SPARE_LP_INPUTS),TOP_LEVEL=$(2) SDC=$(TOP_SDC) LP_LEVEL=$(2) LP_STAGE=leaves)

$(1)/patch.odb: $(1)/leaves.odb
	@test -f $$@ || { echo "spare: $$@ was not written by the leaves stage"; exit 1; }

$(call layout_step,$(1)/clock_ends.odb,flow/top/clock_ends.tcl,$(1)/patch.odb $(1)/synth.v $(SPARE_LP_INPUTS),TOP_LEVEL=$(2) SDC=$(TOP_SDC) LP_LEVEL=$(2) LP_STAGE=clock_ends)
$(call layout_step,$(1)/shift_hold.odb,flow/top/shift_hold.tcl,$(1)/clock_ends.odb $(SPARE_INPUTS) $(TOP_SHIFT_SDC),TOP_LEVEL=$(2) SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) SHIFT_FROM=clock_ends)
$(call layout_step,$(1)/final.odb,flow/top/finish.tcl,$(1)/shift_hold.odb $(SPARE_INPUTS),TOP_LEVEL=$(2) SDC=$(TOP_SDC) FINISH_FROM=shift_hold)

# the list of spare cells, which the floorplan writes
$(1)/spare_cells.txt: $(1)/floorplan.odb
	@test -s $$@ || { echo "spare: $$@ was not written by the floorplan"; exit 1; }
endef

$(eval $(call spare_layout,$(SPARE),$(SPARE_LEVEL)))
$(eval $(call layout_step,$(SPARE_BASE)/floorplan.odb,flow/top/floorplan.tcl,$(SPARE_BASE)/synth.v $(TILE_VIEWS) $(REGFILE_LEFS) flow/top/settings.tcl flow/top/islands.tcl,TOP_LEVEL=margaret_mfnr_spare SDC=$(TOP_SDC)))

floorplan-spare: $(SPARE)/pdn.odb $(SPARE)/spare_cells.txt
	@grep -E '^spare islands' $(SPARE)/floorplan.log

place-spare: $(SPARE)/placed.odb
	@grep -E '^(worst slack|tns)' $(SPARE)/place_timing.rpt

cts-spare: $(SPARE)/cts.odb
	@grep -E '^(tree|insertion|cts) ' $(SPARE)/cts.log

route-spare: $(SPARE)/routed.odb
	@grep -E '^(groute|route) ' $(SPARE)/routed.log

finish-spare: $(SPARE)/final.odb
	@grep -E '^final ' $(SPARE)/final.log

# release 2.0's floorplan, the start of release 2.2's frozen pins
floorplan-spare-base: $(SPARE_BASE)/floorplan.odb
	@grep -E '^spare islands' $(SPARE_BASE)/floorplan.log

# Stream release 2.2's top with the tile's GDS, as for the top
$(SPARE)/final.gds: $(SPARE)/final.odb $(TILE)/final.gds $(TILE)/merge_tile.lef $(REGFILE_LEFS) $(TOP_GDS_MERGE)
	@echo "gds: $@, log in $(SPARE)/gds.log"
	@$(KLAYOUT_PYTHON) $(TOP_GDS_MERGE) --def $(SPARE)/final.def --top margaret_mfnr --out $@ \
	  --lef $(TILE)/merge_tile.lef $(addprefix --lef ,$(REGFILE_LEFS)) --gds $(TILE)/final.gds \
	  --allow-empty fakeregfile_128x64 --allow-empty fakeregfile_64x64 > $(SPARE)/gds.log 2>&1 \
	  || { tail -20 $(SPARE)/gds.log; exit 1; }

gds-spare: $(SPARE)/final.gds

# Pictures of release 2.2's top: placed, routed, and the islands marked
$(SPARE)/%.png: $(SPARE)/%.odb scripts/picture.tcl
	PICTURE_DEF=$(SPARE)/$*.def PICTURE_PNG=$@ MACRO_LEFS="$(REGFILE_LEFS) $(TILE)/merge_tile.lef" \
	  $(PICTURE_ENV) $(OPENROAD) scripts/picture.tcl > $(SPARE)/picture_$*.log 2>&1

# Sign-off of release 2.2's top, which reads the tile's whole run and starts
# its frozen items from release 2.0's floorplan
signoff-spare: $(SPARE)/final.gds $(SPARE_BASE)/floorplan.odb
	@test -f build/signoff/merge_tile/report.json || { echo "signoff-spare: the tile has no whole sign-off run"; exit 1; }
	signoff run signoff/$(SPARE_LEVEL).toml -j $(THREADS) --out build/signoff/$(SPARE_LEVEL) $(SIGNOFF_ARGS)

.PHONY: floorplan-spare place-spare cts-spare route-spare finish-spare floorplan-spare-base gds-spare signoff-spare

# Function checks of release 2.2's configuration
function-spare: $(RESYNC_SRC)/applied
	signoff run signoff/$(SPARE_LEVEL).toml --only $(SIGNOFF_FUNCTION) -j $(THREADS) --out build/ci/spare_function

# Early sign-off run on the placed top with its islands (its DEF, which the
# sign-off reads): constraints, taps,
# and every register clocked, the spare flip-flops among them
early-spare: $(SPARE)/placed.odb
	@test -f $(SPARE)/placed.def || { echo "early-spare: no $(SPARE)/placed.def"; exit 1; }
	signoff run signoff/$(SPARE_LEVEL).toml --early $(SPARE)/placed.def -j $(THREADS) --out build/ci/spare_early

# The islands marked over the placed and the routed top
$(SPARE)/islands_%.png: $(SPARE)/%.odb $(SPARE)/spare_cells.txt scripts/spare_picture.py $(REGFILE_LEFS) $(TILE)/merge_tile.lef
	@$(KLAYOUT_PYTHON) scripts/spare_picture.py --def $(SPARE)/$*.def --spares $(SPARE)/spare_cells.txt \
	  $(addprefix --lef ,$(REGFILE_LEFS) $(TILE)/merge_tile.lef) --out $@

picture-spare: $(SPARE)/islands_final.png $(SPARE)/final.png

.PHONY: function-spare early-spare picture-spare
