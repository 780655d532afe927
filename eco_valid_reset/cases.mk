# Release 1.2's reset cases on both releases

VALID_CASES := build/eco_valid_reset/cases
VALID_CASES_RUN := +test=valid_reset +seed=29
VALID_CASES_TIMEOUT := 600
VALID_BENCH_FILES := $(addprefix $(VALID_SRC)/tb/,margaret_mfnr_bench_pkg.sv stream_source.sv margaret_mfnr_tb.sv)
VALID_CELL_MODELS := build/checks/cells.v

# The run ends bursts 0 to 6 of the saturated case with a pixel reset each,
# and release 1.1 must fail at every one of them.
VALID_CASES_RESETS := 7

# A netlist leaves the tile and the register files as instances, so take
# the tile's RTL and the register files' models beside the cell models.
valid_netlist_files = $(VALID_CELL_MODELS) $(1) $(RTL_MACRO_MODELS) $(2)/rtl/lib/clock_gate.sv \
	$(addprefix $(2)/,$(RTL_TILE_FILES)) $(VALID_BENCH_FILES)

# Run the valid_reset run of a file list in a folder of its own: NAME, FILES
define valid_cases_run
	@rm -rf $(VALID_CASES)/$(1)
	@mkdir -p $(VALID_CASES)/$(1)
	@printf '%s\n' $(2) > $(VALID_CASES)/$(1)/files.f
	@echo "valid cases: simulating $(1), log in $(VALID_CASES)/$(1)/sim.log"
	@start=$$(date +%s); \
	timeout $(VALID_CASES_TIMEOUT) $(call valid_cases_sim,$(VALID_CASES)/$(1)/files.f,$(VALID_CASES_RUN)) \
	  > $(VALID_CASES)/$(1)/sim.log 2>&1; \
	echo $$? > $(VALID_CASES)/$(1)/exit_status; \
	echo "valid cases: $(1) ran for $$(( $$(date +%s) - start )) s, exit status $$(cat $(VALID_CASES)/$(1)/exit_status)"
	@grep -E '^(ERROR|BENCH)|first after the reset|STATUS 0x' $(VALID_CASES)/$(1)/sim.log || true
endef

# Judge a run that must pass: exit status 0 and BENCH PASS alone. NAME, LOG, EXIT STATUS
define valid_cases_passed
	@test "$(3)" = 0 && grep -q '^BENCH PASS' $(2) && ! grep -q '^BENCH FAIL' $(2) \
	  || { echo "FAIL  valid cases: $(1) did not pass, see $(2)"; exit 1; }
	@echo "PASS  valid cases: $(1)"
endef

# Judge a run that must fail: the bench reached its end, failed at every
# pixel reset and read STATUS.SATURATED set during the rail quad's reset. NAME, LOG
define valid_cases_failed
	@test -f $(2) || { echo "FAIL  valid cases: $(1) left no log $(2)"; exit 1; }
	@grep -q '^BENCH FAIL' $(2) || { echo "FAIL  valid cases: $(1) did not end in BENCH FAIL, see $(2)"; exit 1; }
	@failed=$$(grep -cE 'first after the reset, [1-9][0-9]* errors$$' $(2)); \
	test $$failed -eq $(VALID_CASES_RESETS) \
	  || { echo "FAIL  valid cases: $(1) failed at $$failed of $(VALID_CASES_RESETS) pixel resets, see $(2)"; exit 1; }
	@grep -q '^ERROR .*STATUS.SATURATED set during rst_pix_n' $(2) \
	  || { echo "FAIL  valid cases: $(1) did not see STATUS.SATURATED set during the reset, see $(2)"; exit 1; }
	@echo "PASS  valid cases: $(1) fails at all $(VALID_CASES_RESETS) pixel resets and at the read during the reset"
endef

.PHONY: valid-cases valid-cases-on-valid-netlist valid-cases-on-saturated valid-cases-on-saturated-netlist \
	valid-bench-on-saturated

# release 1.2's RTL and netlist, which must pass
valid-cases: $(VALID_SRC)/applied
	$(call valid_cases_run,valid_rtl,tests/icg_model.v $(VALID_SIM_FILES) $(VALID_BENCH_FILES))
	$(call valid_cases_passed,valid_rtl,$(VALID_CASES)/valid_rtl/sim.log,$$(cat $(VALID_CASES)/valid_rtl/exit_status))

valid-cases-on-valid-netlist: $(VALID_SRC)/applied $(VALID_CELL_MODELS)
	@test -f $(VALID_ECO)/synth.v || { echo "FAIL  valid cases: no $(VALID_ECO)/synth.v to simulate"; exit 1; }
	$(call valid_cases_run,valid_netlist,$(call valid_netlist_files,$(VALID_ECO)/synth.v,$(VALID_SRC)))
	$(call valid_cases_passed,valid_netlist,$(VALID_CASES)/valid_netlist/sim.log,$$(cat $(VALID_CASES)/valid_netlist/exit_status))

# release 1.1's RTL and netlist under release 1.2's testbench, which must fail
valid-cases-on-saturated: $(ECO_SRC)/applied $(VALID_SRC)/applied
	$(call valid_cases_run,saturated_rtl,tests/icg_model.v $(ECO_SIM_FILES) $(VALID_BENCH_FILES))
	$(call valid_cases_failed,saturated_rtl,$(VALID_CASES)/saturated_rtl/sim.log)

valid-cases-on-saturated-netlist: $(ECO_SRC)/applied $(VALID_SRC)/applied $(VALID_CELL_MODELS)
	@test -f $(ECO)/synth.v || { echo "FAIL  valid cases: no $(ECO)/synth.v to simulate"; exit 1; }
	$(call valid_cases_run,saturated_netlist,$(call valid_netlist_files,$(ECO)/synth.v,$(ECO_SRC)))
	$(call valid_cases_failed,saturated_netlist,$(VALID_CASES)/saturated_netlist/sim.log)

# Sign-off's own bench run on release 1.1's RTL with release 1.2's testbench,
# from a design file that keeps only the valid_reset run
VALID_SIGNOFF_SATURATED := $(VALID_CASES)/signoff_saturated
VALID_SIGNOFF_LOG := $(VALID_SIGNOFF_SATURATED)/out/bench/run.$(subst $(subst ,, ),$(comma),$(subst +,,$(VALID_CASES_RUN))).log

define VALID_SIGNOFF_CONFIG
include = "signoff/margaret_mfnr.limits.toml"
design = "$(VALID_SIGNOFF_SATURATED)/design.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]
endef

$(VALID_SIGNOFF_SATURATED)/design.json: eco_valid_reset/design.json
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [path.replace("$(VALID_SRC)/", "$(ECO_SRC)/") for path in design["files"]]; \
	  design["bench"]["plusargs"] = [sys.argv[3]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@ '$(VALID_CASES_RUN)'

valid-bench-on-saturated: $(VALID_SIGNOFF_SATURATED)/design.json $(ECO_SRC)/applied $(VALID_SRC)/applied
	$(file >$(VALID_SIGNOFF_SATURATED)/saturated.toml,$(VALID_SIGNOFF_CONFIG))
	@rm -f $(VALID_SIGNOFF_LOG)
	@echo "valid cases: sign-off's bench on release 1.1's RTL, logs in $(VALID_SIGNOFF_SATURATED)/out"
	@signoff run $(VALID_SIGNOFF_SATURATED)/saturated.toml --only bench -j $(THREADS) --out $(VALID_SIGNOFF_SATURATED)/out \
	  | grep -E '^(PASS|FAIL|SIGNOFF)|fail run' || true
	@grep -E '^(ERROR|BENCH)|first after the reset|STATUS 0x' $(VALID_SIGNOFF_LOG) || true
	$(call valid_cases_failed,signoff_saturated,$(VALID_SIGNOFF_LOG))
