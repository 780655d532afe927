# Synthesis, equivalence and tool commands

THREADS ?= 8
EQUIV_WALL_S ?= 3600
PYTHON ?= python3

# tool commands
SYNTH := gatesyn
EQUIV := eqcheck
PNR := laypnr -exit -no_init -threads $(THREADS)
OPENROAD := openroad -exit -no_init -threads $(THREADS)
STA := sta -exit -no_init -threads $(THREADS)
SIM := poppy sim --threads $(THREADS)

# RTL file lists
RTL_LIB_FILES := $(sort $(wildcard rtl/lib/*.sv))
RTL_MACRO_MODELS := $(sort $(wildcard rtl/macros/*.v))
RTL_TILE_FILES := $(sort $(wildcard rtl/tile/*.sv))
RTL_TOP_FILES := $(sort $(wildcard rtl/top/*.sv))
RTL_SIM_FILES := $(RTL_LIB_FILES) $(RTL_MACRO_MODELS) $(RTL_TILE_FILES) $(RTL_TOP_FILES)

# slow-corner libraries
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SEQ_RVT_LIB := $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
REGFILE_LIBS := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
CELL_LIBS := $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*VT_SS_nldm_2*.lib*))

.PHONY: content-check equiv-tile equiv-top tool-versions

comma := ,

# Rewrite a stamp only when the command or the content of its inputs changes, so that a touched file redoes nothing.
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(strip $(1))"; $(SYNTH) --version; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Fill in an equivalence job: top, liberty list, clocks, constants, control rule.
# Let an x of the RTL take any value where the reference's findings name one, as a proof of free x would fail there.
define equiv_job
	sed -e "s|@TOP@|$(1)|" \
	    -e "s|@LIBERTY@|$(foreach lib,$(2),'$(lib)',)|" -e "s|,\]|]|" \
	    -e "s|@CLOCKS@|$(3)|" -e "s|@CONSTANTS@|$(4)|" -e "s|@CONTROL_RULE@|$(5)|" \
	    -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(@D)/ref.findings && echo dont_care || echo free)|" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    tools/equiv.job.in > $(@D)/job.yaml
endef

# tile synthesis
TILE_SYNTH_FILES = $(RTL_LIB_FILES) $(RTL_TILE_FILES)
TILE_SYNTH = $(SYNTH) tools/synth.tcl top merge_tile out build/merge_tile threads $(THREADS) \
	sdc constraints/merge_tile.func.sdc rtl '$(TILE_SYNTH_FILES)'

build/merge_tile/synth.stamp: content-check
	$(call content_stamp,$(TILE_SYNTH),$(TILE_SYNTH_FILES) constraints/merge_tile.func.sdc tools/synth.tcl)

build/merge_tile/synth.v: build/merge_tile/synth.stamp
	@rm -rf $@ $(@D)/stages
	@echo "synthesis: merge_tile, log in $(@D)/synth.log"
	@$(TILE_SYNTH) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -E '^synth:|FLOW-040|PROOF-001' $(@D)/synth.log

# top synthesis, with the tile as a black box and the register files as macros
# Name the tile's Liberty view in TILE_LIB once the layout has written one, so that paths at the tiles are timed.
TILE_LIB ?=
TOP_SYNTH_FILES = $(RTL_LIB_FILES) $(RTL_TILE_FILES) $(RTL_TOP_FILES)
TOP_SYNTH = $(SYNTH) tools/synth.tcl top margaret_mfnr out build/margaret_mfnr threads $(THREADS) \
	sdc constraints/margaret_mfnr.func.sdc blackboxes merge_tile macro_libs '$(REGFILE_LIBS) $(TILE_LIB)' \
	rtl '$(TOP_SYNTH_FILES)'

build/margaret_mfnr/synth.stamp: content-check
	$(call content_stamp,$(TOP_SYNTH),$(TOP_SYNTH_FILES) $(TILE_LIB) constraints/margaret_mfnr.func.sdc tools/synth.tcl)

build/margaret_mfnr/synth.v: build/margaret_mfnr/synth.stamp
	@rm -rf $@ $(@D)/stages
	@echo "synthesis: margaret_mfnr, log in $(@D)/synth.log"
	@$(TOP_SYNTH) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -E '^synth:|FLOW-040|PROOF-001' $(@D)/synth.log

# tile equivalence
# Compare without scan_out, which the RTL ties low and the layout stitches, and with scan_en held low.
TILE_EQUIV_NETLIST ?= build/merge_tile/synth.v
TILE_REF = $(SYNTH) ref --top merge_tile --lib $(SEQ_RVT_LIB) --ignore-assertions --remove-port scan_out \
	--findings build/merge_tile/equiv/ref.findings -o build/merge_tile/equiv/ref.v $(TILE_SYNTH_FILES)

build/merge_tile/equiv/ref.stamp: content-check
	$(call content_stamp,$(TILE_REF),$(TILE_SYNTH_FILES))

build/merge_tile/equiv/ref.v: build/merge_tile/equiv/ref.stamp
	@echo "equivalence: reference of merge_tile"
	@$(TILE_REF) 2> $(@D)/ref.log || { cat $(@D)/ref.log; exit 1; }

build/merge_tile/equiv/run.stamp: content-check build/merge_tile/synth.v build/merge_tile/equiv/ref.v
	$(call content_stamp,$(TILE_EQUIV_NETLIST) $(EQUIV_WALL_S) $(shell $(EQUIV) --version),$(TILE_EQUIV_NETLIST) build/merge_tile/equiv/ref.v tools/equiv.job.in)

build/merge_tile/equiv/passed: build/merge_tile/equiv/run.stamp
	@rm -f $@
	$(PYTHON) tools/drop_outputs.py $(TILE_EQUIV_NETLIST) $(@D)/net.v --top merge_tile --port scan_out
	@$(call equiv_job,merge_tile,$(CELL_LIBS),'clk_pix',scan_en: 0,on)
	@echo "equivalence: $(TILE_EQUIV_NETLIST) against the RTL, log in $(@D)/eqcheck.log"
	@cd $$(realpath $(@D)/..) && $(EQUIV) --config equiv/job.yaml > equiv/eqcheck.out 2>&1; \
	    status=$$?; grep -E 'Verdict' equiv/eqcheck.out; exit $$status
	@touch $@

equiv-tile: build/merge_tile/equiv/passed

# top equivalence, with tiles and register files compared at their pins
# Hold scan_en and test_mode low. Two clocks need the control rule off, so glitches and crossings stay unchecked here.
TOP_EQUIV_NETLIST ?= build/margaret_mfnr/synth.v
TOP_REF = $(SYNTH) ref --top margaret_mfnr --lib $(SEQ_RVT_LIB) $(foreach lib,$(REGFILE_LIBS),--lib $(lib)) \
	--blackbox merge_tile --ignore-assertions --remove-port scan_out \
	--findings build/margaret_mfnr/equiv/ref.findings -o build/margaret_mfnr/equiv/ref.v $(TOP_SYNTH_FILES)

build/margaret_mfnr/equiv/ref.stamp: content-check
	$(call content_stamp,$(TOP_REF),$(TOP_SYNTH_FILES))

build/margaret_mfnr/equiv/ref.v: build/margaret_mfnr/equiv/ref.stamp
	@echo "equivalence: reference of margaret_mfnr"
	@$(TOP_REF) 2> $(@D)/ref.log || { cat $(@D)/ref.log; exit 1; }

build/margaret_mfnr/equiv/run.stamp: content-check build/margaret_mfnr/synth.v build/margaret_mfnr/equiv/ref.v
	$(call content_stamp,$(TOP_EQUIV_NETLIST) $(EQUIV_WALL_S) $(shell $(EQUIV) --version),$(TOP_EQUIV_NETLIST) build/margaret_mfnr/equiv/ref.v tools/equiv.job.in)

build/margaret_mfnr/equiv/passed: build/margaret_mfnr/equiv/run.stamp
	@rm -f $@
	$(PYTHON) tools/drop_outputs.py $(TOP_EQUIV_NETLIST) $(@D)/net.v --top margaret_mfnr --port scan_out
	@$(call equiv_job,margaret_mfnr,$(CELL_LIBS) $(REGFILE_LIBS),'clk_pix'$(comma) 'apb_clk',scan_en: 0$(comma) test_mode: 0,off)
	@echo "equivalence: $(TOP_EQUIV_NETLIST) against the RTL, log in $(@D)/eqcheck.log"
	@cd $$(realpath $(@D)/..) && $(EQUIV) --config equiv/job.yaml > equiv/eqcheck.out 2>&1; \
	    status=$$?; grep -E 'Verdict' equiv/eqcheck.out; exit $$status
	@touch $@

equiv-top: build/margaret_mfnr/equiv/passed

# A mutant of the tile against the tile's RTL, for a sign-off survivor
# The checker reads no word-level candidate, so the tile's reference is lowered to
# Yosys's gates and proved against it first; the mutant's reference is then proved
# against the same gates. Settled mode frees the registers, and clock gates stand for enables.
MUTANT ?= operand_select
MUTANT_DIR = build/mutants/$(MUTANT)
MUTANT_WALL_S ?= 900
TILE_REF_ARGS = ref --top merge_tile --lib $(SEQ_RVT_LIB) --ignore-assertions --remove-port scan_out

define mutant_job
	sed -e "s|@GOLDEN@|$(2)|" -e "s|@LIBERTY@|$(SEQ_RVT_LIB)|" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@WALL@|$(MUTANT_WALL_S)|" -e "s|@NAME@|$(1)|" tools/mutant.job.in > $(MUTANT_DIR)/$(1).yaml
endef

equiv-mutant:
	@rm -rf $(MUTANT_DIR)
	@mkdir -p $(MUTANT_DIR)/in
	$(PYTHON) scripts/mutate_rtl.py $(MUTANT) --out $(MUTANT_DIR)/rtl $(TILE_SYNTH_FILES)
	@echo "equivalence: references of merge_tile and of mutant $(MUTANT)"
	@$(SYNTH) $(TILE_REF_ARGS) -o $(MUTANT_DIR)/in/tile.v $(TILE_SYNTH_FILES) 2> $(MUTANT_DIR)/tile_ref.log \
	    || { cat $(MUTANT_DIR)/tile_ref.log; exit 1; }
	@$(SYNTH) $(TILE_REF_ARGS) -o $(MUTANT_DIR)/in/mutant.v $(addprefix $(MUTANT_DIR)/rtl/,$(notdir $(TILE_SYNTH_FILES))) \
	    2> $(MUTANT_DIR)/mutant_ref.log || { cat $(MUTANT_DIR)/mutant_ref.log; exit 1; }
	yosys -q -p "read_liberty -lib $(SEQ_RVT_LIB); read_verilog -icells $(MUTANT_DIR)/in/tile.v; \
	    hierarchy -top merge_tile; techmap; opt_clean; write_verilog -noexpr -noattr $(MUTANT_DIR)/in/tile_gates.v"
	@$(call mutant_job,lowering,in/tile.v)
	@$(call mutant_job,mutant,in/mutant.v)
	@echo "equivalence: the tile's gates against its reference, log in $(MUTANT_DIR)/lowering.log"
	@cd $$(realpath $(MUTANT_DIR)) && $(EQUIV) --config lowering.yaml > lowering.out 2>&1; \
	    status=$$?; grep -E 'Verdict' lowering.out; exit $$status
	@echo "equivalence: mutant $(MUTANT) against the tile's gates, log in $(MUTANT_DIR)/mutant.log"
	@cd $$(realpath $(MUTANT_DIR)) && $(EQUIV) --config mutant.yaml > mutant.out 2>&1; \
	    status=$$?; grep -E 'Verdict' mutant.out; exit $$status

.PHONY: equiv-mutant

tool-versions:
	@$(SYNTH) --version
	@laypnr --version
	@poppy --version
	@$(EQUIV) --version

# synthesis of the ECO's patched top, as for the top
ECO_SYNTH = $(SYNTH) tools/synth.tcl top margaret_mfnr out $(ECO) threads $(THREADS) \
	sdc constraints/margaret_mfnr.func.sdc blackboxes merge_tile macro_libs '$(REGFILE_LIBS) $(TILE_LIB)' \
	rtl '$(ECO_RTL_FILES)'

$(ECO)/synth.stamp: content-check $(ECO_SRC)/applied
	$(call content_stamp,$(ECO_SYNTH),$(ECO_RTL_FILES) $(TILE_LIB) constraints/margaret_mfnr.func.sdc tools/synth.tcl)

$(ECO)/synth.v: $(ECO)/synth.stamp
	@rm -rf $@ $(@D)/stages
	@echo "synthesis: margaret_mfnr with the ECO's patch, log in $(@D)/synth.log"
	@$(ECO_SYNTH) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -E '^synth:|FLOW-040|PROOF-001' $(@D)/synth.log

# synthesis of release 1.2's patched top, as for the top
VALID_SYNTH = $(SYNTH) tools/synth.tcl top margaret_mfnr out $(VALID_ECO) threads $(THREADS) \
	sdc constraints/margaret_mfnr.func.sdc blackboxes merge_tile macro_libs '$(REGFILE_LIBS) $(TILE_LIB)' \
	rtl '$(VALID_RTL_FILES)'

$(VALID_ECO)/synth.stamp: content-check $(VALID_SRC)/applied
	$(call content_stamp,$(VALID_SYNTH),$(VALID_RTL_FILES) $(TILE_LIB) constraints/margaret_mfnr.func.sdc tools/synth.tcl)

$(VALID_ECO)/synth.v: $(VALID_ECO)/synth.stamp
	@rm -rf $@ $(@D)/stages
	@echo "synthesis: margaret_mfnr with release 1.2's patch, log in $(@D)/synth.log"
	@$(VALID_SYNTH) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -E '^synth:|FLOW-040|PROOF-001' $(@D)/synth.log

# synthesis of release 2.2's patched top, as for the top
RESYNC_SYNTH = $(SYNTH) tools/synth.tcl top margaret_mfnr out $(SPARE) threads $(THREADS) \
	sdc constraints/margaret_mfnr.func.sdc blackboxes merge_tile macro_libs '$(REGFILE_LIBS) $(TILE_LIB)' \
	rtl '$(RESYNC_RTL_FILES)'

$(SPARE)/synth.stamp: content-check $(RESYNC_SRC)/applied
	$(call content_stamp,$(RESYNC_SYNTH),$(RESYNC_RTL_FILES) $(TILE_LIB) constraints/margaret_mfnr.func.sdc tools/synth.tcl)

$(SPARE)/synth.v: $(SPARE)/synth.stamp
	@rm -rf $@ $(@D)/stages
	@echo "synthesis: margaret_mfnr with release 2.2's patches, log in $(@D)/synth.log"
	@$(RESYNC_SYNTH) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -E '^synth:|FLOW-040|PROOF-001' $(@D)/synth.log

# A mutant of the tile inside a harness of tests/mutant_harness.sv, for a
# survivor that shows only under inputs that the top never gives
# The harness holds scan_en low itself. Mode reset starts both designs from
# the harness's own reset, held for the five cycles that reach the tile.
MUTANT_HARNESS ?= tile_scheduled
MUTANT_HARNESS_DIR = build/mutants/$(MUTANT)_$(MUTANT_HARNESS)_eqcheck
HARNESS_TOP_FILES := rtl/top/reset_pipeline.sv rtl/top/tile_scheduler.sv rtl/top/broadcast_source.sv rtl/top/column_hop.sv
HARNESS_REF_ARGS = ref --top $(MUTANT_HARNESS) --lib $(SEQ_RVT_LIB) --ignore-assertions

define harness_job
	sed -e "s|@GOLDEN@|$(2)|" -e "s|@LIBERTY@|$(SEQ_RVT_LIB)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@TOP@|$(MUTANT_HARNESS)|" \
	    -e "s|@WALL@|$(MUTANT_WALL_S)|" -e "s|@NAME@|$(1)|" tools/mutant_harness.job.in > $(MUTANT_HARNESS_DIR)/$(1).yaml
endef

equiv-mutant-harness:
	@rm -rf $(MUTANT_HARNESS_DIR)
	@mkdir -p $(MUTANT_HARNESS_DIR)/in
	$(PYTHON) scripts/mutate_rtl.py $(MUTANT) --out $(MUTANT_HARNESS_DIR)/rtl $(TILE_SYNTH_FILES)
	@echo "equivalence: references of $(MUTANT_HARNESS) with the tile and with mutant $(MUTANT)"
	@$(SYNTH) $(HARNESS_REF_ARGS) -o $(MUTANT_HARNESS_DIR)/in/harness.v $(TILE_SYNTH_FILES) $(HARNESS_TOP_FILES) \
	    tests/mutant_harness.sv 2> $(MUTANT_HARNESS_DIR)/harness_ref.log || { cat $(MUTANT_HARNESS_DIR)/harness_ref.log; exit 1; }
	@$(SYNTH) $(HARNESS_REF_ARGS) -o $(MUTANT_HARNESS_DIR)/in/mutant.v \
	    $(addprefix $(MUTANT_HARNESS_DIR)/rtl/,$(notdir $(TILE_SYNTH_FILES))) $(HARNESS_TOP_FILES) tests/mutant_harness.sv \
	    2> $(MUTANT_HARNESS_DIR)/mutant_ref.log || { cat $(MUTANT_HARNESS_DIR)/mutant_ref.log; exit 1; }
	yosys -q -p "read_liberty -lib $(SEQ_RVT_LIB); read_verilog -icells $(MUTANT_HARNESS_DIR)/in/harness.v; \
	    hierarchy -top $(MUTANT_HARNESS); techmap; opt_expr -mux_undef; setundef -zero; opt_clean; \
	    write_verilog -noexpr -noattr $(MUTANT_HARNESS_DIR)/in/harness_gates.v"
	@$(call harness_job,lowering,in/harness.v)
	@$(call harness_job,mutant,in/mutant.v)
	@echo "equivalence: the harness's gates against its reference, log in $(MUTANT_HARNESS_DIR)/lowering.log"
	@cd $$(realpath $(MUTANT_HARNESS_DIR)) && $(EQUIV) --config lowering.yaml > lowering.out 2>&1; \
	    status=$$?; grep -E 'Verdict' lowering.out; exit $$status
	@echo "equivalence: mutant $(MUTANT) in $(MUTANT_HARNESS) against the harness's gates, log in $(MUTANT_HARNESS_DIR)/mutant.log"
	@cd $$(realpath $(MUTANT_HARNESS_DIR)) && $(EQUIV) --config mutant.yaml > mutant.out 2>&1; \
	    status=$$?; grep -E 'Verdict' mutant.out; exit $$status

.PHONY: equiv-mutant-harness
