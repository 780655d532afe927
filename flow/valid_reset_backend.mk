# Release 1.2 back end: the gated merged_tvalid patched into release 1.1's routed top

# changed end points of the patch: the saturation flag, which takes the gated
# valid, and the merged_tvalid port, which the new gate drives
VALID_REGISTERS := 'u_saturation.saturated_q$$*'
VALID_PORTS := merged_tvalid

$(VALID_ECO)/cones.txt: $(VALID_ECO)/synth.v scripts/eco_cones.py scripts/netlist.py $(ECO_CONE_LEFS)
	@echo "eco: cones of the changed registers and ports, log in $(VALID_ECO)/cones.log"
	@$(PYTHON) scripts/eco_cones.py --netlist $(VALID_ECO)/synth.v --top margaret_mfnr \
	  $(addprefix --lef ,$(ECO_CONE_LEFS)) $(addprefix --register ,$(VALID_REGISTERS)) \
	  $(addprefix --port ,$(VALID_PORTS)) --prefix valid_ --out $@ > $(VALID_ECO)/cones.log 2>&1 \
	  || { cat $(VALID_ECO)/cones.log; exit 1; }
	@tail -1 $(VALID_ECO)/cones.log

$(eval $(call layout_step,$(VALID_ECO)/patch.odb,flow/top/valid_reset_patch.tcl,$(ECO)/patch.odb $(ECO)/synth.v $(ECO)/scan_chains.txt $(VALID_ECO)/cones.txt $(PATCH_SCRIPTS) $(ECO_INPUTS),SDC=$(TOP_SDC)))

patch-valid: $(VALID_ECO)/patch.odb
	@grep -E '^patch' $(VALID_ECO)/patch_timing.rpt

$(eval $(call layout_step,$(VALID_ECO)/final.odb,flow/top/patch_finish.tcl,$(VALID_ECO)/patch.odb $(ECO_INPUTS),SDC=$(TOP_SDC) PATCH_LEVEL=margaret_mfnr_valid_reset))

finish-valid: $(VALID_ECO)/final.odb
	@grep -E '^final ' $(VALID_ECO)/final.log

# Stream release 1.2's top with release 1.0's tile GDS, as for the top
$(VALID_ECO)/final.gds: $(VALID_ECO)/final.odb $(TILE)/final.gds $(TILE)/merge_tile.lef $(REGFILE_LEFS) $(TOP_GDS_MERGE)
	@echo "gds: $@, log in $(VALID_ECO)/gds.log"
	@$(KLAYOUT_PYTHON) $(TOP_GDS_MERGE) --def $(VALID_ECO)/final.def --top margaret_mfnr --out $@ \
	  --lef $(TILE)/merge_tile.lef $(addprefix --lef ,$(REGFILE_LEFS)) --gds $(TILE)/final.gds \
	  --allow-empty fakeregfile_128x64 --allow-empty fakeregfile_64x64 > $(VALID_ECO)/gds.log 2>&1 \
	  || { tail -20 $(VALID_ECO)/gds.log; exit 1; }

gds-valid: $(VALID_ECO)/final.gds

# Sign-off of release 1.2's top, which reads the tile's whole run
signoff-valid: $(VALID_ECO)/final.gds
	@test -f build/signoff/merge_tile/report.json || { echo "signoff-valid: the tile has no whole sign-off run"; exit 1; }
	signoff run signoff/margaret_mfnr_valid_reset.toml -j $(THREADS) --out build/signoff/margaret_mfnr_valid_reset $(SIGNOFF_ARGS)

.PHONY: patch-valid finish-valid gds-valid signoff-valid

# Wire length by layer of the nets that the patch routed again
wires-valid: $(VALID_ECO)/final.odb
	@$(PYTHON) scripts/net_layers.py --def $(VALID_ECO)/final.def --nets $(VALID_ECO)/patch_nets.txt --new-prefix valid_

.PHONY: wires-valid
