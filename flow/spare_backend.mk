# Release 2.0: release 1.2's logic laid out again through every stage of the
# top's flow, with islands of spare cells (flow/top/islands.tcl)

SPARE := build/margaret_mfnr_spare
SPARE_ENV := TOP_LEVEL=margaret_mfnr_spare SDC=$(TOP_SDC)
SPARE_INPUTS := flow/top/settings.tcl flow/top/backend.tcl flow/scan.tcl $(TOP_SDC) $(TOP_TILE_VIEWS)

# Release 1.2's synthesized netlist: release 1.0's RTL with the patches of
# releases 1.1 and 1.2, through the top's own synthesis
$(SPARE)/synth.v: $(VALID_ECO)/synth.v
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

$(eval $(call layout_step,$(SPARE)/floorplan.odb,flow/top/floorplan.tcl,$(SPARE)/synth.v $(TILE_VIEWS) $(REGFILE_LEFS) flow/top/settings.tcl flow/top/islands.tcl,$(SPARE_ENV)))
$(eval $(call layout_step,$(SPARE)/scan.odb,flow/top/scan_swap.tcl,$(SPARE)/floorplan.odb flow/top/settings.tcl flow/scan.tcl,$(SPARE_ENV)))
$(eval $(call layout_step,$(SPARE)/pdn.odb,flow/top/pdn.tcl,$(SPARE)/scan.odb flow/top/settings.tcl,$(SPARE_ENV)))
$(eval $(call layout_step,$(SPARE)/placed.odb,flow/top/place.tcl,$(SPARE)/pdn.odb $(SPARE_INPUTS),$(SPARE_ENV)))
$(eval $(call layout_step,$(SPARE)/cts.odb,flow/top/cts.tcl,$(SPARE)/placed.odb $(SPARE_INPUTS),$(SPARE_ENV)))
$(eval $(call layout_step,$(SPARE)/routed.odb,flow/top/route.tcl,$(SPARE)/cts.odb $(SPARE_INPUTS),$(SPARE_ENV)))
$(eval $(call layout_step,$(SPARE)/eco.odb,flow/top/eco.tcl,$(SPARE)/routed.odb $(SPARE_INPUTS),$(SPARE_ENV)))

# Release 1.3's power recovery stages on release 2.0's routed top, before
# fill: downsizing, removal of repair buffers that no limit needs, smaller
# clock leaf buffers; the last saves the stage that the finish fills
SPARE_LP_ENV := $(SPARE_ENV) LP_LEVEL=margaret_mfnr_spare
SPARE_LP_INPUTS := flow/top/low_power.tcl $(SPARE_INPUTS)
$(eval $(call layout_step,$(SPARE)/resize.odb,flow/top/low_power_resize.tcl,$(SPARE)/eco.odb $(SPARE)/synth.v $(SPARE_LP_INPUTS),$(SPARE_LP_ENV) LP_STAGE=resize LP_START="margaret_mfnr_spare eco"))
$(eval $(call layout_step,$(SPARE)/unbuffer.odb,flow/top/low_power_unbuffer.tcl,$(SPARE)/resize.odb $(SPARE)/synth.v $(SPARE_LP_INPUTS),$(SPARE_LP_ENV) LP_STAGE=unbuffer))
$(eval $(call layout_step,$(SPARE)/leaves.odb,flow/top/low_power_leaves.tcl,$(SPARE)/unbuffer.odb $(SPARE)/synth.v $(SPARE_LP_INPUTS),$(SPARE_LP_ENV) LP_STAGE=leaves))

$(SPARE)/patch.odb: $(SPARE)/leaves.odb
	@test -f $@ || { echo "spare: $@ was not written by the leaves stage"; exit 1; }

$(eval $(call layout_step,$(SPARE)/final.odb,flow/top/finish.tcl,$(SPARE)/patch.odb $(SPARE_INPUTS),$(SPARE_ENV) FINISH_FROM=patch))

# The list of spare cells, which the floorplan writes
$(SPARE)/spare_cells.txt: $(SPARE)/floorplan.odb
	@test -s $@ || { echo "spare: $@ was not written by the floorplan"; exit 1; }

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

# Stream release 2.0's top with release 1.0's tile GDS, as for the top
$(SPARE)/final.gds: $(SPARE)/final.odb $(TILE)/final.gds $(TILE)/merge_tile.lef $(REGFILE_LEFS) $(TOP_GDS_MERGE)
	@echo "gds: $@, log in $(SPARE)/gds.log"
	@$(KLAYOUT_PYTHON) $(TOP_GDS_MERGE) --def $(SPARE)/final.def --top margaret_mfnr --out $@ \
	  --lef $(TILE)/merge_tile.lef $(addprefix --lef ,$(REGFILE_LEFS)) --gds $(TILE)/final.gds \
	  --allow-empty fakeregfile_128x64 --allow-empty fakeregfile_64x64 > $(SPARE)/gds.log 2>&1 \
	  || { tail -20 $(SPARE)/gds.log; exit 1; }

gds-spare: $(SPARE)/final.gds

# Pictures of release 2.0's top: placed, routed, and the islands marked
$(SPARE)/%.png: $(SPARE)/%.odb scripts/picture.tcl
	PICTURE_DEF=$(SPARE)/$*.def PICTURE_PNG=$@ MACRO_LEFS="$(REGFILE_LEFS) $(TILE)/merge_tile.lef" \
	  $(PICTURE_ENV) $(OPENROAD) scripts/picture.tcl > $(SPARE)/picture_$*.log 2>&1

# Sign-off of release 2.0's top, which reads the tile's whole run
signoff-spare: $(SPARE)/final.gds
	@test -f build/signoff/merge_tile/report.json || { echo "signoff-spare: the tile has no whole sign-off run"; exit 1; }
	signoff run signoff/margaret_mfnr_spare.toml -j $(THREADS) --out build/signoff/margaret_mfnr_spare $(SIGNOFF_ARGS)

.PHONY: floorplan-spare place-spare cts-spare route-spare finish-spare gds-spare signoff-spare

# Function checks of release 2.0's configuration, whose design, bench and
# sources are release 1.2's
function-spare: $(VALID_SRC)/applied
	signoff run signoff/margaret_mfnr_spare.toml --only $(SIGNOFF_FUNCTION) -j $(THREADS) --out build/ci/spare_function

# Early sign-off run on the placed top with its islands (its DEF, which the
# sign-off reads): constraints, taps,
# and every register clocked, the spare flip-flops among them
early-spare: $(SPARE)/placed.odb
	@test -f $(SPARE)/placed.def || { echo "early-spare: no $(SPARE)/placed.def"; exit 1; }
	signoff run signoff/margaret_mfnr_spare.toml --early $(SPARE)/placed.def -j $(THREADS) --out build/ci/spare_early

# The islands marked over the placed and the routed top
$(SPARE)/islands_%.png: $(SPARE)/%.odb $(SPARE)/spare_cells.txt scripts/spare_picture.py $(REGFILE_LEFS) $(TILE)/merge_tile.lef
	@$(KLAYOUT_PYTHON) scripts/spare_picture.py --def $(SPARE)/$*.def --spares $(SPARE)/spare_cells.txt \
	  $(addprefix --lef ,$(REGFILE_LEFS) $(TILE)/merge_tile.lef) --out $@

picture-spare: $(SPARE)/islands_final.png $(SPARE)/final.png

.PHONY: function-spare early-spare picture-spare
