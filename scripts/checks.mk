# Project checks beyond sign-off

CHECKS_DIR := build/checks
CHECKS_TOP_LEFS = $(REGFILE_LEFS) $(TILE)/merge_tile.lef
LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TT_CELL_LIBS = $(sort $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_*_[RLS]*VT_TT_nldm_2*.lib*))

# The top that the general checks read: the newest release's, or another
# top's folder and level on the command line
CHECK_TOP ?= $(SPARE)
CHECK_TOP_LEVEL ?= $(SPARE_LEVEL)

# The latest layout of a level, by stage
latest_def = $(firstword $(wildcard $(1)/final.def $(1)/routed.def $(1)/cts.def $(1)/placed.def))

# Netlist of a level's DEF for the tools that read Verilog
define def_netlist
	@mkdir -p $(CHECKS_DIR)/netlists
	@echo "checks: netlist of $(1)"
	@NETLIST_DEF=$(1) NETLIST_OUT=$(2) MACRO_LEFS="$(3)" $(OPENROAD) scripts/def_netlist.tcl > $(2).log 2>&1 \
	  || { echo "FAIL  netlist of $(1), see $(2).log"; exit 1; }
endef

.PHONY: checks check-slvt check-outline check-fanout check-latency check-xprop check-scan check-scan-top check-flat-timing \
	check-models check-ports

checks: check-slvt check-outline check-fanout check-latency check-xprop check-scan check-ports

# SLVT share of the synthesized and the latest layout netlist of each level,
# and the routed layouts of the patched tops once their ECOs have run
check-slvt:
	@PYTHONPATH=scripts $(PYTHON) scripts/slvt_share.py merge_tile=$(TILE)/synth.v \
	  $(addprefix merge_tile=,$(call latest_def,$(TILE))) margaret_mfnr=$(CHECK_TOP)/synth.v \
	  $(addprefix $(CHECK_TOP_LEVEL)=,$(call latest_def,$(CHECK_TOP)))

# Starting utilization, aspect ratios and channels of the latest layouts
check-outline:
	@mkdir -p $(CHECKS_DIR)/outline
	@status=0; \
	echo "outline: merge_tile at the floorplan after the scan swap"; \
	OUTLINE_LEVEL=merge_tile OUTLINE_START=1 OUTLINE_DEF=$(TILE)/scan.def $(OPENROAD) scripts/outline.tcl \
	  > $(CHECKS_DIR)/outline/tile_start.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/outline/tile_start.log || status=1; \
	tile_def=$(or $(call latest_def,$(TILE)),$(TILE)/placed.def); \
	echo "outline: merge_tile in $$tile_def"; \
	CHECK_LEVEL=merge_tile CHECK_DEF=$$tile_def $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(CHECKS_DIR)/outline/tile_floorplan.log 2>&1; \
	$(PYTHON) scripts/pick_items.py $(CHECKS_DIR)/outline/tile_floorplan.log merge_tile "aspect ratio" || status=1; \
	OUTLINE_LEVEL=merge_tile OUTLINE_DEF=$$tile_def $(OPENROAD) scripts/outline.tcl \
	  > $(CHECKS_DIR)/outline/tile_layout.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/outline/tile_layout.log || status=1; \
	top_def=$(or $(call latest_def,$(CHECK_TOP)),$(CHECK_TOP)/placed.def); \
	echo "outline: $(CHECK_TOP_LEVEL) in $$top_def"; \
	CHECK_LEVEL=$(CHECK_TOP_LEVEL) CHECK_DEF=$$top_def MACRO_LEFS="$(CHECKS_TOP_LEFS)" \
	  $(if $(wildcard $(CHECK_TOP)/spare_cells.txt),CHECK_SPARES=$(CHECK_TOP)/spare_cells.txt) $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(CHECKS_DIR)/outline/top_floorplan.log 2>&1; \
	$(PYTHON) scripts/pick_items.py $(CHECKS_DIR)/outline/top_floorplan.log $(CHECK_TOP_LEVEL) "aspect ratio" || status=1; \
	OUTLINE_LEVEL=$(CHECK_TOP_LEVEL) OUTLINE_DEF=$$top_def MACRO_LEFS="$(CHECKS_TOP_LEFS)" $(OPENROAD) scripts/outline.tcl \
	  > $(CHECKS_DIR)/outline/top_channels.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/outline/top_channels.log || status=1; \
	echo "outline: $$([ $$status -eq 0 ] && echo passed || echo failed)"; exit $$status

# Loads of the broadcast registers in the latest netlist of each level
check-fanout:
	@status=0; \
	PYTHONPATH=scripts $(PYTHON) scripts/fanout.py merge_tile $(or $(call latest_def,$(TILE)),$(TILE)/synth.v) \
	  || status=1; \
	PYTHONPATH=scripts $(PYTHON) scripts/fanout.py margaret_mfnr $(or $(call latest_def,$(CHECK_TOP)),$(CHECK_TOP)/synth.v) \
	  $(addprefix --lef ,$(CHECKS_TOP_LEFS)) || status=1; \
	exit $$status

# Merge and weight latency of the tile RTL, and one master for all tiles
check-latency:
	@mkdir -p $(CHECKS_DIR)/latency
	@printf '%s\n' $(RTL_LIB_FILES) $(RTL_TILE_FILES) tests/icg_model.v tests/latency_tb.sv > $(CHECKS_DIR)/latency/files.f
	@echo "latency: simulating merge_tile, log in $(CHECKS_DIR)/latency/sim.log"
	@status=0; \
	$(SIM) -f $(CHECKS_DIR)/latency/files.f --top latency_tb --seed 1 > $(CHECKS_DIR)/latency/sim.log 2>&1 || status=1; \
	grep -E '^(offset|PASS|FAIL)' $(CHECKS_DIR)/latency/sim.log; \
	grep -q '^latency: passed' $(CHECKS_DIR)/latency/sim.log || { echo "FAIL  latency simulation did not pass"; status=1; }; \
	PYTHONPATH=scripts $(PYTHON) scripts/tile_masters.py $(CHECK_TOP)/synth.v $(call latest_def,$(CHECK_TOP)) || status=1; \
	exit $$status

# Known control outputs after both resets, in four states
XPROP_FILES = $(RTL_SIM_FILES)
XPROP_BENCH = tests/xprop_tb.sv
XPROP_DIR = $(CHECKS_DIR)/xprop

check-xprop:
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(XPROP_FILES) tests/icg_model.v $(XPROP_BENCH) > $(XPROP_DIR)/files.f
	@echo "xprop: simulating margaret_mfnr, log in $(XPROP_DIR)/sim.log"
	@status=0; \
	$(SIM) -f $(XPROP_DIR)/files.f --top xprop_tb --seed 1 > $(XPROP_DIR)/sim.log 2>&1 || status=1; \
	grep -E '^(xprop|PASS|FAIL)' $(XPROP_DIR)/sim.log; \
	grep -q '^xprop: passed' $(XPROP_DIR)/sim.log || status=1; \
	exit $$status

# Scan shift through every chain of the latest layouts
$(CHECKS_DIR)/cells.v: scripts/liberty_models.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/liberty_models.py --out $@.new $(TT_CELL_LIBS) && mv $@.new $@

CHECKS_TILE_DEF = $(or $(call latest_def,$(TILE)),$(TILE)/placed.def)
CHECKS_TOP_DEF = $(or $(call latest_def,$(TOP)),$(TOP)/placed.def)

check-scan: $(CHECKS_DIR)/cells.v
	$(call def_netlist,$(CHECKS_TILE_DEF),$(CHECKS_DIR)/netlists/merge_tile_scan.v,)
	@$(PYTHON) scripts/scan_shift.py --level merge_tile --cells $< --jobs $(THREADS) \
	  --tile-netlist $(CHECKS_DIR)/netlists/merge_tile_scan.v --tile-chains $(TILE)/scan_chains.txt \
	  --out $(CHECKS_DIR)/scan/merge_tile

check-scan-top: $(CHECKS_DIR)/cells.v
	$(call def_netlist,$(CHECKS_TILE_DEF),$(CHECKS_DIR)/netlists/merge_tile_scan.v,)
	$(call def_netlist,$(CHECKS_TOP_DEF),$(CHECKS_DIR)/netlists/margaret_mfnr_scan.v,$(CHECKS_TOP_LEFS))
	@$(PYTHON) scripts/scan_shift.py --level margaret_mfnr --cells $< --jobs $(THREADS) \
	  --tile-netlist $(CHECKS_DIR)/netlists/merge_tile_scan.v --tile-chains $(TILE)/scan_chains.txt \
	  --top-netlist $(CHECKS_DIR)/netlists/margaret_mfnr_scan.v --top-chains $(TOP)/scan_chains.txt \
	  --macro-models $(RTL_MACRO_MODELS) --out $(CHECKS_DIR)/scan/margaret_mfnr

# Flat timing of the routed hierarchy at SS and FF, and of the tile alone
# A sign-off run's netlist serves only while it is newer than the level's final DEF.
final_netlist = $(firstword $(wildcard $(1)/final.v) $(shell test build/signoff/$(notdir $(1))/layout/final.v -nt $(1)/final.def \
	&& echo build/signoff/$(notdir $(1))/layout/final.v))

check-flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat
	@$(if $(or $(call final_netlist,$(TILE)),$(wildcard $(TILE)/final.def)),true,echo "FAIL  flat timing: merge_tile is not routed, no $(TILE)/final.def or final netlist"; exit 1)
	@$(if $(or $(call final_netlist,$(TOP)),$(wildcard $(TOP)/final.def)),true,echo "FAIL  flat timing: margaret_mfnr is not routed, no $(TOP)/final.def or final netlist"; exit 1)
	$(if $(call final_netlist,$(TILE)),,$(call def_netlist,$(TILE)/final.def,$(CHECKS_DIR)/netlists/merge_tile_final.v,))
	$(if $(call final_netlist,$(TOP)),,$(call def_netlist,$(TOP)/final.def,$(CHECKS_DIR)/netlists/margaret_mfnr_final.v,$(CHECKS_TOP_LEFS)))
	@status=0; \
	for corner in SS FF; do \
	  for scope in tile hierarchy; do \
	    echo "flat timing: $$scope at $$corner, log in $(CHECKS_DIR)/flat/$${scope}_$$corner.log"; \
	    FLAT_CORNER=$$corner FLAT_SCOPE=$$scope \
	      FLAT_NETLIST_merge_tile=$(or $(call final_netlist,$(TILE)),$(CHECKS_DIR)/netlists/merge_tile_final.v) \
	      FLAT_NETLIST_margaret_mfnr=$(or $(call final_netlist,$(TOP)),$(CHECKS_DIR)/netlists/margaret_mfnr_final.v) \
	      $(STA) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat/$${scope}_$$corner.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|flat timing)' $(CHECKS_DIR)/flat/$${scope}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

# Port paths of the routed top against an outside tree balanced to PORT_LATENCY at SS
# The FF run scales that latency by the block's own insertion, so it takes
# the mean that the SS run measured.
PORT_LATENCY ?= 595

check-ports:
	@mkdir -p $(CHECKS_DIR)/ports
	@$(if $(or $(call final_netlist,$(TILE)),$(wildcard $(TILE)/final.def)),true,echo "FAIL  ports: merge_tile is not routed, no $(TILE)/final.def or final netlist"; exit 1)
	@$(if $(or $(call final_netlist,$(TOP)),$(wildcard $(TOP)/final.def)),true,echo "FAIL  ports: margaret_mfnr is not routed, no $(TOP)/final.def or final netlist"; exit 1)
	$(if $(call final_netlist,$(TILE)),,$(call def_netlist,$(TILE)/final.def,$(CHECKS_DIR)/netlists/merge_tile_final.v,))
	$(if $(call final_netlist,$(TOP)),,$(call def_netlist,$(TOP)/final.def,$(CHECKS_DIR)/netlists/margaret_mfnr_final.v,$(CHECKS_TOP_LEFS)))
	@status=0; \
	slow=; \
	for corner in SS FF; do \
	  log=$(CHECKS_DIR)/ports/$$corner.log; \
	  echo "ports: $$corner, log in $$log"; \
	  PORT_CORNER=$$corner PORT_LATENCY=$(PORT_LATENCY) PORT_SS_INSERTION=$$slow \
	    PORT_NETLIST_merge_tile=$(or $(call final_netlist,$(TILE)),$(CHECKS_DIR)/netlists/merge_tile_final.v) \
	    PORT_NETLIST_margaret_mfnr=$(or $(call final_netlist,$(TOP)),$(CHECKS_DIR)/netlists/margaret_mfnr_final.v) \
	    $(STA) scripts/port_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|port timing: (mean|outside|at))' $$log || status=1; \
	  slow=$$(sed -n 's/^port timing: mean insertion \([0-9.]*\) ps at SS .*/\1/p' $$log); \
	done; \
	echo "ports: $$([ $$status -eq 0 ] && echo passed || echo failed), tables in $(CHECKS_DIR)/ports"; \
	exit $$status

# Timing models of the tile and the tops against their routed layouts at every corner
MODEL_VIEWS ?= $(HANDOFF)
MODEL_LEVELS ?= merge_tile $(SPARE_LEVEL)
MODEL_INPUTS = $(foreach level,$(MODEL_LEVELS),$(HANDOFF)/$(level)/$(level).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).spef \
	  $(if $(filter $(HANDOFF),$(MODEL_VIEWS)),$(HANDOFF)/$(level)/$(level)_$(corner).lib)))

# Run the timing without THREADS in the environment, since the flow's
# procedures would then call set_thread_count, which sta does not have.
check-models: $(MODEL_INPUTS)
	@mkdir -p $(CHECKS_DIR)/models
	@status=0; \
	for level in $(MODEL_LEVELS); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    base=$(CHECKS_DIR)/models/$${level}_$$corner; \
	    rm -f $$base.*; \
	    for side in layout model; do \
	      echo "models: $$level at $$corner from the $$side, log in $$base.$$side.log"; \
	      MODEL_LEVEL=$$level MODEL_CORNER=$$corner MODEL_SIDE=$$side MODEL_VIEWS=$(MODEL_VIEWS) MODEL_OUT=$$base.$$side.txt \
	        env -u THREADS BUILD_ROOT=build $(STA) scripts/model_timing.tcl > $$base.$$side.log 2>&1 \
	        || echo "FAIL  models $$level $$corner: the $$side timing stopped, see $$base.$$side.log"; \
	    done; \
	    $(PYTHON) scripts/model_check.py --level $$level --corner $$corner --layout $$base.layout.txt \
	      --model $$base.model.txt --lib $(MODEL_VIEWS)/$$level/$${level}_$$corner.lib --report $$base.txt || status=1; \
	  done; \
	done; \
	echo "models: $$([ $$status -eq 0 ] && echo passed || echo failed), tables in $(CHECKS_DIR)/models"; \
	exit $$status

# Checks of a patched top, given the target suffix, its level, its build
# folder, its patched sources with their simulation files, and its name in logs
define patched_checks
.PHONY: check-xprop-$(1) check-scan-$(1) check-flat-timing-$(1) check-ports-$(1)

# four-state run on the patched RTL and testbench
check-xprop-$(1): $(4)/applied
	@$$(MAKE) --no-print-directory check-xprop XPROP_FILES="$(5)" XPROP_BENCH=$(4)/tests/xprop_tb.sv \
	  XPROP_DIR=$$(CHECKS_DIR)/xprop_$(1)

# scan shift through the chains of the patched top
check-scan-$(1): $$(CHECKS_DIR)/cells.v
	$$(call def_netlist,$$(CHECKS_TILE_DEF),$$(CHECKS_DIR)/netlists/merge_tile_scan.v,)
	$$(call def_netlist,$(3)/final.def,$$(CHECKS_DIR)/netlists/$(2)_scan.v,$$(CHECKS_TOP_LEFS))
	@$$(PYTHON) scripts/scan_shift.py --level margaret_mfnr --cells $$< --jobs $$(THREADS) \
	  --tile-netlist $$(CHECKS_DIR)/netlists/merge_tile_scan.v --tile-chains $$(TILE)/scan_chains.txt \
	  --top-netlist $$(CHECKS_DIR)/netlists/$(2)_scan.v --top-chains $(3)/scan_chains.txt \
	  --macro-models $$(RTL_MACRO_MODELS) --out $$(CHECKS_DIR)/scan/$(2)

# flat timing of the patched top with the tiles
check-flat-timing-$(1):
	@mkdir -p $$(CHECKS_DIR)/flat_$(1)
	@test -f $(3)/final.def || { echo "FAIL  flat timing: $(6) is not routed, no $(3)/final.def"; exit 1; }
	$$(if $$(call final_netlist,$$(TILE)),,$$(call def_netlist,$$(TILE)/final.def,$$(CHECKS_DIR)/netlists/merge_tile_final.v,))
	$$(call def_netlist,$(3)/final.def,$$(CHECKS_DIR)/netlists/$(2)_final.v,$$(CHECKS_TOP_LEFS))
	@status=0; \
	for corner in SS FF; do \
	  echo "flat timing: patched hierarchy at $$$$corner, log in $$(CHECKS_DIR)/flat_$(1)/hierarchy_$$$$corner.log"; \
	  FLAT_CORNER=$$$$corner FLAT_SCOPE=hierarchy \
	    FLAT_NETLIST_merge_tile=$$(or $$(call final_netlist,$$(TILE)),$$(CHECKS_DIR)/netlists/merge_tile_final.v) \
	    FLAT_NETLIST_margaret_mfnr=$$(CHECKS_DIR)/netlists/$(2)_final.v \
	    FLAT_SPEF_margaret_mfnr=$(3)/final.spef \
	    $$(STA) scripts/flat_timing.tcl > $$(CHECKS_DIR)/flat_$(1)/hierarchy_$$$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|flat timing)' $$(CHECKS_DIR)/flat_$(1)/hierarchy_$$$$corner.log || status=1; \
	done; \
	exit $$$$status

# port paths of the patched top against the ISP's tree
check-ports-$(1):
	@mkdir -p $$(CHECKS_DIR)/ports_$(1)
	@test -f $(3)/final.def || { echo "FAIL  ports: $(6) is not routed, no $(3)/final.def"; exit 1; }
	$$(if $$(call final_netlist,$$(TILE)),,$$(call def_netlist,$$(TILE)/final.def,$$(CHECKS_DIR)/netlists/merge_tile_final.v,))
	$$(call def_netlist,$(3)/final.def,$$(CHECKS_DIR)/netlists/$(2)_final.v,$$(CHECKS_TOP_LEFS))
	@status=0; \
	slow=; \
	for corner in SS FF; do \
	  log=$$(CHECKS_DIR)/ports_$(1)/$$$$corner.log; \
	  echo "ports: $(6) at $$$$corner, log in $$$$log"; \
	  PORT_CORNER=$$$$corner PORT_LATENCY=$$(PORT_LATENCY) PORT_SS_INSERTION=$$$$slow \
	    PORT_NETLIST_merge_tile=$$(or $$(call final_netlist,$$(TILE)),$$(CHECKS_DIR)/netlists/merge_tile_final.v) \
	    PORT_NETLIST_margaret_mfnr=$$(CHECKS_DIR)/netlists/$(2)_final.v \
	    PORT_SPEF_margaret_mfnr=$(3)/final.spef \
	    $$(STA) scripts/port_timing.tcl > $$$$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|port timing: (mean|outside|at))' $$$$log || status=1; \
	  slow=$$$$(sed -n 's/^port timing: mean insertion \([0-9.]*\) ps at SS .*/\1/p' $$$$log); \
	done; \
	echo "ports: $(6) $$$$([ $$$$status -eq 0 ] && echo passed || echo failed), tables in $$(CHECKS_DIR)/ports_$(1)"; \
	exit $$$$status
endef

$(eval $(call patched_checks,saturated,margaret_mfnr_saturated,$(ECO),$(ECO_SRC),$(ECO_SIM_FILES),the patched top))
$(eval $(call patched_checks,valid,margaret_mfnr_valid_reset,$(VALID_ECO),$(VALID_SRC),$(VALID_SIM_FILES),release 1.2's top))
$(eval $(call patched_checks,low-power,margaret_mfnr_low_power,$(LOW_POWER),$(VALID_SRC),$(VALID_SIM_FILES),release 1.3's top))
$(eval $(call patched_checks,spare,$(SPARE_LEVEL),$(SPARE),$(RESYNC_SRC),$(RESYNC_SIM_FILES),release 2.2's top))

# Count the cells that overlap the repeater channels of a routed top, which
# are meant for the planned repeaters and column buffers alone
CHANNEL_LEVEL_DIR ?= $(VALID_ECO)

count-channel-cells:
	@mkdir -p $(CHECKS_DIR)
	@CHANNEL_DEF=$(CHANNEL_LEVEL_DIR)/final.def MACRO_LEFS="$(CHECKS_TOP_LEFS)" $(OPENROAD) scripts/channel_cells.tcl \
	  > $(CHECKS_DIR)/channel_cells.log 2>&1 || { grep -E '^FAIL|Error' $(CHECKS_DIR)/channel_cells.log; exit 1; }
	@grep -E '^channel cell' $(CHECKS_DIR)/channel_cells.log

.PHONY: count-channel-cells

# Port paths against the ISP's tree after each stage of release 1.3's power
# recovery, on each stage's own routed extraction (the finished top is
# check-ports-low-power)
LOW_POWER_STAGES := resize unbuffer leaves
.PHONY: check-ports-low-power-stages
check-ports-low-power-stages:
	@mkdir -p $(CHECKS_DIR)/ports_low-power_stages
	$(if $(call final_netlist,$(TILE)),,$(call def_netlist,$(TILE)/final.def,$(CHECKS_DIR)/netlists/merge_tile_final.v,))
	$(call def_netlist,$(LOW_POWER)/resize.def,$(CHECKS_DIR)/netlists/margaret_mfnr_low_power_resize.v,$(CHECKS_TOP_LEFS))
	$(call def_netlist,$(LOW_POWER)/unbuffer.def,$(CHECKS_DIR)/netlists/margaret_mfnr_low_power_unbuffer.v,$(CHECKS_TOP_LEFS))
	$(call def_netlist,$(LOW_POWER)/leaves.def,$(CHECKS_DIR)/netlists/margaret_mfnr_low_power_leaves.v,$(CHECKS_TOP_LEFS))
	@status=0; \
	for stage in $(LOW_POWER_STAGES); do \
	  slow=; \
	  for corner in SS FF; do \
	    log=$(CHECKS_DIR)/ports_low-power_stages/$${stage}_$$corner.log; \
	    echo "ports: release 1.3's $$stage stage at $$corner, log in $$log"; \
	    PORT_CORNER=$$corner PORT_LATENCY=$(PORT_LATENCY) PORT_SS_INSERTION=$$slow \
	      PORT_NETLIST_merge_tile=$(or $(call final_netlist,$(TILE)),$(CHECKS_DIR)/netlists/merge_tile_final.v) \
	      PORT_NETLIST_margaret_mfnr=$(CHECKS_DIR)/netlists/margaret_mfnr_low_power_$$stage.v \
	      PORT_SPEF_margaret_mfnr=$(LOW_POWER)/$$stage.spef \
	      $(STA) scripts/port_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(FAIL|port timing: (mean|at))' $$log || status=1; \
	    slow=$$(sed -n 's/^port timing: mean insertion \([0-9.]*\) ps at SS .*/\1/p' $$log); \
	  done; \
	done; \
	echo "ports: release 1.3's stages $$([ $$status -eq 0 ] && echo passed || echo failed)"; \
	exit $$status

# Release 1.2's reset cases on release 1.3's routed netlist, which must pass:
# the recovery changes only sizes and buffers
.PHONY: valid-cases-on-low-power-netlist
valid-cases-on-low-power-netlist: $(VALID_SRC)/applied $(VALID_CELL_MODELS)
	@test -f $(LOW_POWER)/final.def || { echo "FAIL  valid cases: release 1.3's top is not routed, no $(LOW_POWER)/final.def"; exit 1; }
	$(call def_netlist,$(LOW_POWER)/final.def,$(CHECKS_DIR)/netlists/margaret_mfnr_low_power_final.v,$(CHECKS_TOP_LEFS))
	$(call valid_cases_run,low_power_netlist,$(call valid_netlist_files,$(CHECKS_DIR)/netlists/margaret_mfnr_low_power_final.v,$(VALID_SRC)))
	$(call valid_cases_passed,low_power_netlist,$(VALID_CASES)/low_power_netlist/sim.log,$$(cat $(VALID_CASES)/low_power_netlist/exit_status))

# Release 2.2's own checks: the spare cells, the floorplan and scan structure,
# the channels, the broadcast fanout, the tile masters, and release 1.2's
# and mended reset cases on its routed netlist
SPARE_CHECK_ENV = SPARE_LIST=$(SPARE)/spare_cells.txt SPARE_CHAINS=$(SPARE)/scan_chains.txt MACRO_LEFS="$(CHECKS_TOP_LEFS)"
.PHONY: check-spares check-spares-fails check-floorplan-spare check-outline-spare check-fanout-spare check-latency-spare \
	valid-cases-on-spare-netlist checks-spare

check-spares:
	@mkdir -p $(CHECKS_DIR)/spares
	@test -f $(SPARE)/final.def || { echo "FAIL  spare cells: release 2.2's top is not routed, no $(SPARE)/final.def"; exit 1; }
	@echo "spare cells: release 2.2's top, log in $(CHECKS_DIR)/spares/final.log"
	@SPARE_DEF=$(SPARE)/final.def SPARE_TABLE=$(CHECKS_DIR)/spares/spare_cells.txt $(SPARE_CHECK_ENV) \
	  $(OPENROAD) scripts/spare_check.tcl > $(CHECKS_DIR)/spares/final.log 2>&1; status=$$?; \
	grep -E '^(spare|column|[a-z -]+ +(PASS|FAIL))' $(CHECKS_DIR)/spares/final.log; \
	grep -q '^spare cells: 0 failed' $(CHECKS_DIR)/spares/final.log && [ $$status -eq 0 ]

# The spare-cell check on bad inputs, each of which it must fail with the
# named items: a spare flip-flop whose D a fix took, off every chain (the
# floorplan check must fail it too); nine islands taken out of the list,
# which leaves their cells unlisted and the band around them beyond the
# pitch; a spare inverter's output on a net
check-spares-fails:
	@mkdir -p $(CHECKS_DIR)/spares
	@test -f $(SPARE)/final.def || { echo "FAIL  spare cells: release 2.2's top is not routed, no $(SPARE)/final.def"; exit 1; }
	@$(PYTHON) scripts/spare_bad_inputs.py --def $(SPARE)/final.def --spares $(SPARE)/spare_cells.txt \
	  --out $(CHECKS_DIR)/spares/bad
	@status=0; \
	for case in used_flop dropped_island driven_output; do \
	  def=$(CHECKS_DIR)/spares/bad/$$case.def; list=$(CHECKS_DIR)/spares/bad/$$case.txt; \
	  log=$(CHECKS_DIR)/spares/bad_$$case.log; \
	  SPARE_DEF=$$def SPARE_LIST=$$list SPARE_CHAINS=$(SPARE)/scan_chains.txt MACRO_LEFS="$(CHECKS_TOP_LEFS)" \
	    SPARE_TABLE=$(CHECKS_DIR)/spares/bad_$$case.table $(OPENROAD) scripts/spare_check.tcl > $$log 2>&1; \
	  code=$$?; \
	  expected=$$(cat $(CHECKS_DIR)/spares/bad/$$case.expect); \
	  failed=$$(sed -n 's/^\([a-z -]*[a-z]\) *FAIL .*/\1/p' $$log | LC_ALL=C sort | tr '\n' ',' | sed 's/,$$//'); \
	  if [ $$code -ne 0 ] && [ "$$failed" = "$$expected" ]; then \
	    echo "PASS  spare check fails on $$case: $$failed"; \
	  else \
	    echo "FAIL  spare check on $$case: exit $$code, failed items '$$failed', expected '$$expected', see $$log"; status=1; \
	  fi; \
	done; \
	log=$(CHECKS_DIR)/spares/bad_used_flop_floorplan.log; \
	CHECK_LEVEL=$(SPARE_LEVEL) CHECK_DEF=$(CHECKS_DIR)/spares/bad/used_flop.def CHECK_SPARES=$(SPARE)/spare_cells.txt \
	  MACRO_LEFS="$(CHECKS_TOP_LEFS)" $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; code=$$?; \
	failed=$$(sed -n 's/^\([a-z -]*[a-z]\) *FAIL .*/\1/p' $$log | LC_ALL=C sort | tr '\n' ',' | sed 's/,$$//'); \
	if [ $$code -ne 0 ] && [ "$$failed" = "scan chains complete,scan enable tree" ]; then \
	  echo "PASS  floorplan check fails on used_flop: $$failed"; \
	else \
	  echo "FAIL  floorplan check on used_flop: exit $$code, failed items '$$failed', see $$log"; status=1; \
	fi; \
	exit $$status

# Floorplan, pins, memories, taps and scan structure of release 2.2's latest
# layout (placed in CI, routed in make signoff), with the unused spare
# flip-flops off the chains
check-floorplan-spare:
	@mkdir -p $(CHECKS_DIR)/outline
	@test -n "$(call latest_def,$(SPARE))" || { echo "FAIL  floorplan: release 2.2's top has no layout"; exit 1; }
	@echo "floorplan: release 2.2's top in $(call latest_def,$(SPARE)), log in $(CHECKS_DIR)/outline/spare_floorplan.log"
	@CHECK_LEVEL=$(SPARE_LEVEL) CHECK_DEF=$(call latest_def,$(SPARE)) CHECK_SPARES=$(SPARE)/spare_cells.txt \
	  MACRO_LEFS="$(CHECKS_TOP_LEFS)" $(OPENROAD) scripts/check_floorplan.tcl > $(CHECKS_DIR)/outline/spare_floorplan.log 2>&1; \
	status=$$?; grep -E 'FAIL|failed' $(CHECKS_DIR)/outline/spare_floorplan.log; \
	grep -q '^0 failed' $(CHECKS_DIR)/outline/spare_floorplan.log && [ $$status -eq 0 ]

# Column channels and spine of the routed top, and the cells in the channels
check-outline-spare:
	@mkdir -p $(CHECKS_DIR)/outline
	@OUTLINE_LEVEL=$(SPARE_LEVEL) OUTLINE_DEF=$(SPARE)/final.def MACRO_LEFS="$(CHECKS_TOP_LEFS)" \
	  $(OPENROAD) scripts/outline.tcl > $(CHECKS_DIR)/outline/spare_channels.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/outline/spare_channels.log; [ $$status -eq 0 ]
	@$(MAKE) --no-print-directory count-channel-cells CHANNEL_LEVEL_DIR=$(SPARE)

check-fanout-spare:
	@PYTHONPATH=scripts $(PYTHON) scripts/fanout.py margaret_mfnr $(SPARE)/final.def $(addprefix --lef ,$(CHECKS_TOP_LEFS))

# One master for all eight tiles in release 2.2's routed top
check-latency-spare:
	@PYTHONPATH=scripts $(PYTHON) scripts/tile_masters.py $(SPARE)/synth.v $(SPARE)/final.def

valid-cases-on-spare-netlist: $(RESYNC_SRC)/applied $(VALID_CELL_MODELS)
	@test -f $(SPARE)/final.def || { echo "FAIL  valid cases: release 2.2's top is not routed, no $(SPARE)/final.def"; exit 1; }
	$(call def_netlist,$(SPARE)/final.def,$(CHECKS_DIR)/netlists/$(SPARE_LEVEL)_final.v,$(CHECKS_TOP_LEFS))
	$(call valid_cases_run,spare_netlist,$(call mend_netlist_files,$(CHECKS_DIR)/netlists/$(SPARE_LEVEL)_final.v))
	$(call valid_cases_passed,spare_netlist,$(VALID_CASES)/spare_netlist/sim.log,$$(cat $(VALID_CASES)/spare_netlist/exit_status))

# Reset structure at the ports of release 2.2's routed netlist: the input
# buffers emptied only where the two resets meet, apb_pready from one
# register of the synchronized APB reset, which also resets the register
# block, and the request's synchronizer free of the pixel reset. Release
# 1.2's synthesized netlist must fail every item.
.PHONY: check-reset-structure
check-reset-structure: $(TILE)/merge_tile_SS.lib
	@mkdir -p $(CHECKS_DIR)/reset_structure
	@test -f $(SPARE)/final.def || { echo "FAIL  reset structure: release 2.2's top is not routed, no $(SPARE)/final.def"; exit 1; }
	@test -f $(VALID_ECO)/synth.v || { echo "FAIL  reset structure: no $(VALID_ECO)/synth.v"; exit 1; }
	$(call def_netlist,$(SPARE)/final.def,$(CHECKS_DIR)/netlists/$(SPARE_LEVEL)_final.v,$(CHECKS_TOP_LEFS))
	@status=0; \
	log=$(CHECKS_DIR)/reset_structure/mend.log; \
	echo "reset structure: release 2.2's routed netlist, log in $$log"; \
	STRUCTURE_NETLIST=$(CHECKS_DIR)/netlists/$(SPARE_LEVEL)_final.v STRUCTURE_TILE_LIB=$(TILE)/merge_tile_SS.lib \
	  $(STA) scripts/reset_structure.tcl > $$log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|reset structure)' $$log; \
	grep -q '^reset structure: 0 failed' $$log || status=1; \
	log=$(CHECKS_DIR)/reset_structure/valid.log; \
	echo "reset structure: release 1.2's synthesized netlist, which must fail every item, log in $$log"; \
	STRUCTURE_NETLIST=$(VALID_ECO)/synth.v STRUCTURE_TILE_LIB=$(TILE)/merge_tile_SS.lib \
	  $(STA) scripts/reset_structure.tcl > $$log 2>&1; \
	passed=$$(grep -c '^PASS' $$log); failed=$$(grep -c '^FAIL' $$log); \
	if [ $$passed -eq 0 ] && [ $$failed -eq 14 ]; then \
	  echo "PASS  reset structure fails all $$failed items on release 1.2"; \
	else \
	  echo "FAIL  reset structure on release 1.2: $$passed passed, $$failed failed, expected 0 and 14"; status=1; \
	fi; \
	exit $$status
