# Top back end: clock tree, routing, fill and GDS

TOP_TILE_VIEWS := $(TILE)/merge_tile_SS.lib $(TILE)/merge_tile_FF.lib
TOP_BACKEND_INPUTS := flow/top/settings.tcl flow/top/backend.tcl $(TOP_SDC) $(TOP_TILE_VIEWS)
TOP_GDS_MERGE := $(wildcard scripts/gds_merge.py)
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

$(eval $(call layout_step,$(TOP)/cts.odb,flow/top/cts.tcl,$(TOP)/placed.odb $(TOP_BACKEND_INPUTS),SDC=$(TOP_SDC)))
$(eval $(call layout_step,$(TOP)/routed.odb,flow/top/route.tcl,$(TOP)/cts.odb $(TOP_BACKEND_INPUTS),SDC=$(TOP_SDC)))
$(eval $(call layout_step,$(TOP)/eco.odb,flow/top/eco.tcl,$(TOP)/routed.odb $(TOP_BACKEND_INPUTS),SDC=$(TOP_SDC)))
$(eval $(call layout_step,$(TOP)/final.odb,flow/top/finish.tcl,$(TOP)/eco.odb $(TOP_BACKEND_INPUTS),SDC=$(TOP_SDC)))

cts-top: $(TOP)/cts.odb
	@grep -E '^(tree|insertion|cts) ' $(TOP)/cts.log

route-top: $(TOP)/routed.odb
	@grep -E '^(groute|route) ' $(TOP)/routed.log

eco-top: $(TOP)/eco.odb
	@grep -E '^eco ' $(TOP)/eco.log

finish-top: $(TOP)/final.odb
	@grep -E '^final ' $(TOP)/final.log

.PHONY: cts-top route-top eco-top finish-top

# Stream the final DEF with the kit's cell layouts and the tile's GDS
# The register files have no layout in the kit and stay empty cells.
$(TOP)/final.gds: $(TOP)/final.odb $(TILE)/final.gds $(TILE)/merge_tile.lef $(REGFILE_LEFS) $(TOP_GDS_MERGE)
	@echo "gds: $@, log in $(TOP)/gds.log"
	@$(KLAYOUT_PYTHON) $(TOP_GDS_MERGE) --def $(TOP)/final.def --top margaret_mfnr --out $@ \
	  --lef $(TILE)/merge_tile.lef $(addprefix --lef ,$(REGFILE_LEFS)) --gds $(TILE)/final.gds \
	  --allow-empty fakeregfile_128x64 --allow-empty fakeregfile_64x64 > $(TOP)/gds.log 2>&1 \
	  || { tail -20 $(TOP)/gds.log; exit 1; }

gds-top: $(TOP)/final.gds

# pictures of the top after the tree and after routing
$(TOP)/%.png: $(TOP)/%.odb scripts/picture.tcl
	PICTURE_DEF=$(TOP)/$*.def PICTURE_PNG=$@ MACRO_LEFS="$(REGFILE_LEFS) $(TILE)/merge_tile.lef" \
	  $(PICTURE_ENV) $(OPENROAD) scripts/picture.tcl > $(TOP)/picture_$*.log 2>&1

picture-top-backend: $(TOP)/cts.png $(TOP)/final.png

.PHONY: gds-top picture-top-backend

# Sign-off of the top, which reads the tile's whole run
signoff-top: $(TOP)/final.gds
	@test -f build/signoff/merge_tile/report.json || { echo "signoff-top: the tile has no whole sign-off run"; exit 1; }
	signoff run signoff/margaret_mfnr.toml -j $(THREADS) --out build/signoff/margaret_mfnr $(SIGNOFF_ARGS)

.PHONY: signoff-top
