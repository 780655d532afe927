# Tile back end: clock tree, routing, fill, GDS and sign-off

TILE_GDS_MERGE := scripts/gds_merge.py
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

$(eval $(call layout_step,$(TILE)/cts.odb,flow/tile/cts.tcl,$(TILE)/placed.odb flow/tile/settings.tcl flow/tile/corners.tcl $(TILE_SDC),SDC=$(TILE_SDC)))
$(eval $(call layout_step,$(TILE)/routed.odb,flow/tile/route.tcl,$(TILE)/cts.odb flow/tile/settings.tcl flow/tile/corners.tcl $(TILE_SDC),SDC=$(TILE_SDC)))
$(eval $(call layout_step,$(TILE)/final.odb,flow/tile/finish.tcl,$(TILE)/routed.odb flow/tile/settings.tcl flow/tile/corners.tcl $(TILE_SDC),SDC=$(TILE_SDC)))

# Write the views from the routed tile
# final.odb is rewritten only when its stamp changes, so its time stands for its content.
$(TILE_VIEWS): $(TILE)/final.odb

# Stream the final DEF with the kit's cell layouts
$(TILE)/final.gds: $(TILE)/final.odb $(TILE_GDS_MERGE)
	@echo "gds: $@, log in $(TILE)/gds.log"
	@$(KLAYOUT_PYTHON) $(TILE_GDS_MERGE) --def $(TILE)/final.def --top merge_tile --out $@ > $(TILE)/gds.log 2>&1 \
	  || { tail -20 $(TILE)/gds.log; exit 1; }

# Stage rule on the routed tile, with its extracted parasitics
$(eval $(call layout_step,$(TILE)/stage_report_final.txt,scripts/stage_report.tcl,$(TILE)/final.odb $(TILE_SDC),SDC=$(TILE_SDC) STAGE=final))

stage-report-final: $(TILE)/stage_report_final.txt
	@grep -E '^(PASS|FAIL)' $<

# Picture of the routed tile
$(TILE)/final.png: $(TILE)/final.odb scripts/picture.tcl
	PICTURE_DEF=$(TILE)/final.def PICTURE_PNG=$@ $(PICTURE_ENV) $(OPENROAD) scripts/picture.tcl > $(TILE)/picture_final.log 2>&1

picture-tile-backend: $(TILE)/final.png

cts-tile: $(TILE)/cts.odb
	@grep -E '^(insertion|tree|cts) ' $(TILE)/cts.log
route-tile: $(TILE)/routed.odb
	@grep -E '^(groute|route) ' $(TILE)/routed.log
finish-tile: $(TILE)/final.odb $(TILE)/final.gds $(TILE_VIEWS)
	@grep -E '^(final) ' $(TILE)/final.log

signoff-tile: finish-tile
	signoff run signoff/merge_tile.toml -j $(THREADS) --out build/signoff/merge_tile $(SIGNOFF_ARGS)

.PHONY: cts-tile route-tile finish-tile signoff-tile stage-report-final picture-tile-backend
