# MARGARET-MFNR layout

# the ECO of release 1.1, on a patched copy of the sources
ECO := build/margaret_mfnr_saturated
ECO_SRC := build/eco/src
# the ECO of release 1.2, on a copy of release 1.1's patched sources
VALID_ECO := build/margaret_mfnr_valid_reset
VALID_SRC := build/eco_valid_reset/src
# the power recovery of release 1.3, an ECO on release 1.2's routed top
LOW_POWER := build/margaret_mfnr_low_power
# release 2.1, release 1.2's logic with the mend of the resets at the
# ports, on a copy of its sources
MEND_SRC := build/reset_mend/src
# release 2.2, a new layout with islands of spare cells of release 2.1's
# logic and the coarse port's resynchronization, on a copy of its sources
SPARE_LEVEL := margaret_mfnr_coarse_resync
SPARE := build/$(SPARE_LEVEL)
RESYNC_SRC := build/coarse_resync/src

include tools/tools.mk
include tools/valid_cases.mk
include eco/eco.mk
include eco_valid_reset/eco.mk
include eco_valid_reset/cases.mk
include reset_mend/mend.mk
include coarse_resync/resync.mk
include coarse_resync/cases.mk
include reset_mend/cases.mk
include scripts/mutants.mk

THREADS ?= 8
TILE := build/merge_tile
TOP := build/margaret_mfnr
TILE_SDC := constraints/merge_tile.func.sdc
TOP_SDC := constraints/margaret_mfnr.func.sdc
LAYOUT_ENV = BUILD_ROOT=build THREADS=$(THREADS)
PICTURE_ENV = QT_QPA_PLATFORM=offscreen
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
# The 128x64 register file's abstract is written at build time with its supply
# bars moved off the pins' spacing (scripts/regfile_lef.py); the 64x64 one is the kit's.
REGFILE_LEFS := build/lib/fakeregfile_128x64.lef $(KIT_LEF_DIR)/fakeregfile_64x64.lef
TILE_VIEWS := $(TILE)/merge_tile.lef $(TILE)/merge_tile_SS.lib $(TILE)/merge_tile_TT.lib $(TILE)/merge_tile_FF.lib

.PHONY: all layout-check floorplan-tile place-tile abstract-tile picture-tile check-tile stage-report \
	floorplan-top place-top picture-top check-top

all: place-tile abstract-tile place-top

# Rewrite a stamp only when the command or the content of its inputs changes,
# so that a file that is only touched redoes nothing
define layout_stamp
	@mkdir -p $(@D)
	@{ echo "$(strip $(1))"; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Rules for one layout step, given its output, script, inputs and environment
define layout_step
$(1).stamp: layout-check $(3)
	$$(call layout_stamp,$(4) $$(PNR) $(2),$(3) $(2) flow/common.tcl)

$(1): $(1).stamp
	@echo "layout: $(1), log in $(basename $(1)).log"
	@$$(LAYOUT_ENV) $(4) $$(PNR) $(2) > $(basename $(1)).log 2>&1 || { tail -30 $(basename $(1)).log; exit 1; }
endef

# tile
$(eval $(call layout_step,$(TILE)/floorplan.odb,flow/tile/floorplan.tcl,$(TILE)/synth.v flow/tile/settings.tcl,))
$(eval $(call layout_step,$(TILE)/scan.odb,flow/tile/scan_swap.tcl,$(TILE)/floorplan.odb flow/tile/settings.tcl flow/scan.tcl,))
$(eval $(call layout_step,$(TILE)/pdn.odb,flow/tile/pdn.tcl,$(TILE)/scan.odb flow/tile/settings.tcl,))
$(eval $(call layout_step,$(TILE)/placed.odb,flow/tile/place.tcl,$(TILE)/pdn.odb flow/tile/settings.tcl flow/scan.tcl $(TILE_SDC),SDC=$(TILE_SDC)))
$(eval $(call layout_step,$(TILE)/placed_netlist.v,flow/write_netlist.tcl,$(TILE)/placed.odb,LEVEL=merge_tile STAGE=placed))
$(eval $(call layout_step,$(TILE)/merge_tile.lef,flow/tile/abstract_lef.tcl,$(TILE)/placed.odb flow/tile/settings.tcl,))
$(eval $(call layout_step,$(TILE)/merge_tile_SS.lib,flow/tile/timing_model.tcl,$(TILE)/placed.odb flow/tile/settings.tcl $(TILE_SDC),SDC=$(TILE_SDC) CORNER=SS))
$(eval $(call layout_step,$(TILE)/merge_tile_FF.lib,flow/tile/timing_model.tcl,$(TILE)/placed.odb flow/tile/settings.tcl $(TILE_SDC),SDC=$(TILE_SDC) CORNER=FF))
$(eval $(call layout_step,$(TILE)/merge_tile_TT.lib,flow/tile/timing_model.tcl,$(TILE)/placed.odb flow/tile/settings.tcl $(TILE_SDC),SDC=$(TILE_SDC) CORNER=TT))
$(eval $(call layout_step,$(TILE)/stage_report.txt,scripts/stage_report.tcl,$(TILE)/placed.odb $(TILE_SDC),SDC=$(TILE_SDC)))

floorplan-tile: $(TILE)/pdn.odb
place-tile: $(TILE)/placed.odb $(TILE)/stage_report.txt
	@grep -E 'stages:' $(TILE)/stage_report.txt
	@grep -E '^(worst slack|tns)' $(TILE)/place_timing.rpt
abstract-tile: $(TILE_VIEWS)
stage-report: $(TILE)/stage_report.txt
	@cat $<

# top
build/lib/fakeregfile_128x64.lef: scripts/regfile_lef.py
	@mkdir -p $(@D)
	python3 scripts/regfile_lef.py --lef $(KIT_LEF_DIR)/fakeregfile_128x64.lef --out $@

$(eval $(call layout_step,$(TOP)/floorplan.odb,flow/top/floorplan.tcl,$(TOP)/synth.v $(TILE_VIEWS) $(REGFILE_LEFS) flow/top/settings.tcl,))
$(eval $(call layout_step,$(TOP)/scan.odb,flow/top/scan_swap.tcl,$(TOP)/floorplan.odb flow/top/settings.tcl flow/scan.tcl,))
$(eval $(call layout_step,$(TOP)/pdn.odb,flow/top/pdn.tcl,$(TOP)/scan.odb flow/top/settings.tcl,))
$(eval $(call layout_step,$(TOP)/placed.odb,flow/top/place.tcl,$(TOP)/pdn.odb flow/top/settings.tcl flow/top/backend.tcl flow/scan.tcl $(TOP_SDC),SDC=$(TOP_SDC)))

floorplan-top: $(TOP)/pdn.odb
place-top: $(TOP)/placed.odb
	@grep -E '^(worst slack|tns)' $(TOP)/place_timing.rpt

# pictures of the placed levels
$(TILE)/placed.png: $(TILE)/placed.odb scripts/picture.tcl
	PICTURE_DEF=$(TILE)/placed.def PICTURE_PNG=$@ $(PICTURE_ENV) $(OPENROAD) scripts/picture.tcl > $(TILE)/picture.log 2>&1

$(TOP)/placed.png: $(TOP)/placed.odb scripts/picture.tcl
	PICTURE_DEF=$(TOP)/placed.def PICTURE_PNG=$@ MACRO_LEFS="$(REGFILE_LEFS) $(TILE)/merge_tile.lef" \
	  $(PICTURE_ENV) $(OPENROAD) scripts/picture.tcl > $(TOP)/picture.log 2>&1

picture-tile: $(TILE)/placed.png
picture-top: $(TOP)/placed.png

# floorplan and scan checks on the placed layouts
check-tile:
	CHECK_LEVEL=merge_tile CHECK_DEF=$(TILE)/placed.def $(OPENROAD) scripts/check_floorplan.tcl

check-top:
	CHECK_LEVEL=margaret_mfnr CHECK_DEF=$(TOP)/placed.def MACRO_LEFS="$(REGFILE_LEFS) $(TILE)/merge_tile.lef" \
	  $(OPENROAD) scripts/check_floorplan.tcl

# flow sanity on the placed tile: constraints that match nothing, unconstrained endpoints, supplies, macros
flow-check-tile: $(TILE)/placed.odb
	CHECK_DEF=$(TILE)/placed.def CHECK_SDC=$(TILE_SDC) $(OPENROAD) scripts/flow_check.tcl > $(TILE)/flow_check.log 2>&1 \
	  || { grep -E 'PASS|FAIL|Error' $(TILE)/flow_check.log; exit 1; }
	@grep -E 'PASS|FAIL|flow check' $(TILE)/flow_check.log

# equivalence of the placed tile, scan swapped and stitched, with the RTL
equiv-placed-tile: $(TILE)/placed_netlist.v
	$(MAKE) equiv-tile TILE_EQUIV_NETLIST=$(TILE)/placed_netlist.v

# sign-off checks that need no layout, and the early checks of each level
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
function-top:
	signoff run signoff/margaret_mfnr.toml --only $(SIGNOFF_FUNCTION) -j $(THREADS) --out build/ci/top_function

function-tile:
	signoff run signoff/merge_tile.toml --only $(SIGNOFF_FUNCTION) -j $(THREADS) --out build/ci/tile_function

early-tile: $(TILE)/placed.odb
	signoff run signoff/merge_tile.toml --early $(TILE)/placed.def -j $(THREADS) --out build/ci/tile_early

early-top: $(TOP)/synth.v
	signoff run signoff/margaret_mfnr.toml --early $(TOP)/synth.v -j $(THREADS) --out build/ci/top_early

model-tests:
	$(PYTHON) -m unittest discover -s model -v

# the project's test command
# The function checks of the tile and of release 2.2 and release 2.2's
# coarse resynchronization cases run here, and the top's flow runs through
# placement on release 2.2's floorplan with its islands, with the floorplan
# check and the early sign-off run on it.
CHECK_STEPS := model-tests function-tile model-tests-resync function-spare resync-cases resync-cases-on-mend place-tile flow-check-tile equiv-placed-tile \
	check-tile early-tile abstract-tile place-spare check-floorplan-spare early-spare
check: $(CHECK_STEPS)
	@echo "check: $(words $(CHECK_STEPS)) passed, 0 failed"

.PHONY: flow-check-tile equiv-placed-tile function-top function-tile early-tile early-top model-tests check

# Whole sign-off: the tile and release 2.2's top to GDS, release 2.0's
# floorplan as the start of release 2.2's frozen pins, the hand-off views that
# sign-off compares with the committed ones, the sign-off command on the
# tile and on release 2.2's top, the project's own checks of both (the
# spare-cell check and the reset cases among them), the power tables of
# release 2.2, and the table in runs/
# SIGNOFF_ARGS=--record adds each run's figures to runs/signoff.csv.
# Releases 1.0.1 to 2.1 are built and signed off at the commits that the
# README names, and their targets below are not part of this run.
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS := check-slvt check-outline check-fanout check-latency check-xprop-spare \
	check-scan-spare check-flat-timing-spare stage-report-final check-models \
	check-ports-spare valid-cases-on-spare-netlist mend-cases mend-cases-on-netlist mend-cases-on-valid \
	mend-cases-on-valid-netlist mend-cases-on-spare-netlist resync-cases resync-cases-on-netlist \
	resync-cases-on-spare-netlist resync-cases-on-mend \
	check-spares check-spares-fails check-floorplan-spare check-outline-spare check-fanout-spare \
	check-latency-spare check-reset-structure power-spare
OLDER_CHECKS := check-xprop check-xprop-saturated check-xprop-valid check-scan check-scan-valid check-flat-timing \
	check-flat-timing-saturated check-flat-timing-valid check-ports check-ports-saturated check-ports-valid \
	check-scan-low-power check-flat-timing-low-power check-ports-low-power check-ports-low-power-stages \
	valid-cases-on-low-power-netlist
signoff:
	@mkdir -p build/checks
	@status=0; \
	$(MAKE) finish-tile gds-spare floorplan-spare-base || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) signoff-tile || status=1; \
	$(MAKE) signoff-spare || status=1; \
	$(MAKE) -k $(SIGNOFF_CHECKS) > build/checks/summary.txt 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' build/checks/summary.txt; \
	$(PYTHON) scripts/signoff_table.py --levels merge_tile $(SPARE_LEVEL) || status=1; \
	echo "signoff: $$([ $$status -eq 0 ] && echo passed || echo failed)"; \
	exit $$status

# The project's own checks of releases 1.0.1, 1.1, 1.2 and 1.3, at the
# commit that the README names
checks-older:
	@mkdir -p build/checks
	@status=0; \
	$(MAKE) -k $(OLDER_CHECKS) > build/checks/older_summary.txt 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' build/checks/older_summary.txt; \
	echo "checks-older: $$([ $$status -eq 0 ] && echo passed || echo failed)"; \
	exit $$status

.PHONY: checks-older
.PHONY: signoff

# back end of each level, the hand-off and the project's own checks
include flow/tile_backend.mk
include flow/top_backend.mk
include flow/eco_backend.mk
include flow/valid_reset_backend.mk
include flow/low_power_backend.mk
include flow/spare_backend.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/power.mk
