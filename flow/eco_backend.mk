# Release 1.1 back end: the saturation flag patched into release 1.0's routed top

# changed registers of the patch: the flag, its synchronizer, and the read data bit of STATUS
ECO_REGISTERS := 'u_saturation.saturated_q$$*' 'u_sync_saturated.*' 'u_apb.prdata_q[[]2]$$*'
ECO_CONE_LEFS := $(TILE)/merge_tile.lef $(REGFILE_LEFS)
# parts of the patch stage that both ECOs share
PATCH_SCRIPTS := flow/top/patch_start.tcl flow/top/patch_cones.tcl flow/top/patch_places.tcl flow/top/patch_route.tcl
ECO_INPUTS := flow/top/settings.tcl flow/top/backend.tcl flow/scan.tcl $(TOP_SDC) $(TOP_TILE_VIEWS)

$(ECO)/cones.txt: $(ECO)/synth.v scripts/eco_cones.py scripts/netlist.py $(ECO_CONE_LEFS)
	@echo "eco: cones of the changed registers, log in $(ECO)/cones.log"
	@$(PYTHON) scripts/eco_cones.py --netlist $(ECO)/synth.v --top margaret_mfnr \
	  $(addprefix --lef ,$(ECO_CONE_LEFS)) $(addprefix --register ,$(ECO_REGISTERS)) \
	  --prefix sat_ --out $@ > $(ECO)/cones.log 2>&1 || { cat $(ECO)/cones.log; exit 1; }
	@tail -1 $(ECO)/cones.log

$(eval $(call layout_step,$(ECO)/patch.odb,flow/top/saturated_patch.tcl,$(TOP)/eco.odb $(TOP)/scan_chains.txt $(ECO)/cones.txt $(PATCH_SCRIPTS) $(ECO_INPUTS),SDC=$(TOP_SDC)))

patch-saturated: $(ECO)/patch.odb
	@grep -E '^patch' $(ECO)/patch_timing.rpt

.PHONY: patch-saturated

$(eval $(call layout_step,$(ECO)/final.odb,flow/top/patch_finish.tcl,$(ECO)/patch.odb $(ECO_INPUTS),SDC=$(TOP_SDC) PATCH_LEVEL=margaret_mfnr_saturated))

finish-saturated: $(ECO)/final.odb
	@grep -E '^final ' $(ECO)/final.log

# Stream the patched top with release 1.0's tile GDS, as for the top
$(ECO)/final.gds: $(ECO)/final.odb $(TILE)/final.gds $(TILE)/merge_tile.lef $(REGFILE_LEFS) $(TOP_GDS_MERGE)
	@echo "gds: $@, log in $(ECO)/gds.log"
	@$(KLAYOUT_PYTHON) $(TOP_GDS_MERGE) --def $(ECO)/final.def --top margaret_mfnr --out $@ \
	  --lef $(TILE)/merge_tile.lef $(addprefix --lef ,$(REGFILE_LEFS)) --gds $(TILE)/final.gds \
	  --allow-empty fakeregfile_128x64 --allow-empty fakeregfile_64x64 > $(ECO)/gds.log 2>&1 \
	  || { tail -20 $(ECO)/gds.log; exit 1; }

gds-saturated: $(ECO)/final.gds

.PHONY: finish-saturated gds-saturated

# Sign-off of the patched top, which reads the tile's whole run
signoff-saturated: $(ECO)/final.gds
	@test -f build/signoff/merge_tile/report.json || { echo "signoff-saturated: the tile has no whole sign-off run"; exit 1; }
	signoff run signoff/margaret_mfnr_saturated.toml -j $(THREADS) --out build/signoff/margaret_mfnr_saturated $(SIGNOFF_ARGS)

.PHONY: signoff-saturated
