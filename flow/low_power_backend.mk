# Release 1.3 back end: power recovery of release 1.2's routed top, as an ECO
# after release 1.2's patch and before fill. The RTL and netlist are release
# 1.2's; only sizes change and buffers that repair added are taken out.

LP_INPUTS := flow/top/low_power.tcl $(ECO_INPUTS)

# Release 1.2's synthesized netlist stands for the level
$(LOW_POWER)/synth.v: $(VALID_ECO)/synth.v
	@mkdir -p $(@D)
	@cp $< $@

# Release 1.2's scan chains, which the recovery does not touch
$(LOW_POWER)/scan_chains.txt: $(VALID_ECO)/scan_chains.txt
	@mkdir -p $(@D)
	@cp $< $@

# stage 1: downsizing of cells with setup slack
$(eval $(call layout_step,$(LOW_POWER)/resize.odb,flow/top/low_power_resize.tcl,$(VALID_ECO)/patch.odb $(VALID_ECO)/synth.v $(LP_INPUTS),SDC=$(TOP_SDC) LP_STAGE=resize))

# stage 2: removal of repair's buffers that no limit needs
$(eval $(call layout_step,$(LOW_POWER)/unbuffer.odb,flow/top/low_power_unbuffer.tcl,$(LOW_POWER)/resize.odb $(LOW_POWER)/synth.v $(LP_INPUTS),SDC=$(TOP_SDC) LP_STAGE=unbuffer))

# stage 3: smaller clock leaf buffers; it also saves the recovered top as the
# level's patch stage, which the finish fills
$(eval $(call layout_step,$(LOW_POWER)/leaves.odb,flow/top/low_power_leaves.tcl,$(LOW_POWER)/unbuffer.odb $(LOW_POWER)/synth.v $(LP_INPUTS),SDC=$(TOP_SDC) LP_STAGE=leaves))

$(LOW_POWER)/patch.odb: $(LOW_POWER)/leaves.odb
	@test -f $@ || { echo "low power: $@ was not written by the leaves stage"; exit 1; }

patch-low-power: $(LOW_POWER)/patch.odb $(LOW_POWER)/scan_chains.txt
	@grep -hE '^(resize|unbuffer|leaves)' $(addprefix $(LOW_POWER)/,resize_timing.rpt unbuffer_timing.rpt leaves_timing.rpt) | grep -v 'put back:'

$(eval $(call layout_step,$(LOW_POWER)/final.odb,flow/top/patch_finish.tcl,$(LOW_POWER)/patch.odb $(LOW_POWER)/synth.v $(LOW_POWER)/scan_chains.txt $(ECO_INPUTS),SDC=$(TOP_SDC) PATCH_LEVEL=margaret_mfnr_low_power))

finish-low-power: $(LOW_POWER)/final.odb
	@grep -E '^final ' $(LOW_POWER)/final.log

# Stream release 1.3's top with release 1.0's tile GDS, as for release 1.2
$(LOW_POWER)/final.gds: $(LOW_POWER)/final.odb $(TILE)/final.gds $(TILE)/merge_tile.lef $(REGFILE_LEFS) $(TOP_GDS_MERGE)
	@echo "gds: $@, log in $(LOW_POWER)/gds.log"
	@$(KLAYOUT_PYTHON) $(TOP_GDS_MERGE) --def $(LOW_POWER)/final.def --top margaret_mfnr --out $@ \
	  --lef $(TILE)/merge_tile.lef $(addprefix --lef ,$(REGFILE_LEFS)) --gds $(TILE)/final.gds \
	  --allow-empty fakeregfile_128x64 --allow-empty fakeregfile_64x64 > $(LOW_POWER)/gds.log 2>&1 \
	  || { tail -20 $(LOW_POWER)/gds.log; exit 1; }

gds-low-power: $(LOW_POWER)/final.gds

# Sign-off of release 1.3's top, which reads the tile's whole run
signoff-low-power: $(LOW_POWER)/final.gds
	@test -f build/signoff/merge_tile/report.json || { echo "signoff-low-power: the tile has no whole sign-off run"; exit 1; }
	signoff run signoff/margaret_mfnr_low_power.toml -j $(THREADS) --out build/signoff/margaret_mfnr_low_power $(SIGNOFF_ARGS)

.PHONY: patch-low-power finish-low-power gds-low-power signoff-low-power

# Function checks of release 1.3's configuration, whose design, bench and
# sources are release 1.2's
function-low-power: $(VALID_SRC)/applied
	signoff run signoff/margaret_mfnr_low_power.toml --only $(SIGNOFF_FUNCTION) -j $(THREADS) --out build/ci/low_power_function

.PHONY: function-low-power

# Picture of the recovery's changes over the routed top
$(LOW_POWER)/changes.png: $(LOW_POWER)/final.def $(VALID_ECO)/patch.def scripts/eco_picture.py $(REGFILE_LEFS) $(TILE)/merge_tile.lef
	@$(KLAYOUT_PYTHON) scripts/eco_picture.py --start $(VALID_ECO)/patch.def --final $(LOW_POWER)/final.def \
	  $(addprefix --lef ,$(REGFILE_LEFS) $(TILE)/merge_tile.lef) --out $@

picture-low-power: $(LOW_POWER)/changes.png

.PHONY: picture-low-power
