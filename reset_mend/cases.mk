# Release 2.1's reset cases on release 2.2 and on release 1.2, under release
# 2.2's testbench

MEND_CASES := build/reset_mend/cases
MEND_CASES_RUN := +test=reset_mend +seed=31
MEND_CASES_TIMEOUT := 600

# The four sequences that end with a count of errors: the reference, one
# alternate and every alternate stopped at a burst's last quad, and a second
# reset while the reference drops beats
MEND_CASES_SEQUENCES := 4

# A netlist with the tile's RTL and the register files' models beside the
# cell models, under release 2.2's testbench
mend_netlist_files = $(VALID_CELL_MODELS) $(1) $(RTL_MACRO_MODELS) $(RESYNC_SRC)/rtl/lib/clock_gate.sv \
	$(addprefix $(RESYNC_SRC)/,$(RTL_TILE_FILES)) $(RESYNC_BENCH_FILES)

# Run the reset_mend run of a file list in a folder of its own: NAME, FILES
define mend_cases_run
	@rm -rf $(MEND_CASES)/$(1)
	@mkdir -p $(MEND_CASES)/$(1)
	@printf '%s\n' $(2) > $(MEND_CASES)/$(1)/files.f
	@echo "mend cases: simulating $(1), log in $(MEND_CASES)/$(1)/sim.log"
	@start=$$(date +%s); \
	timeout $(MEND_CASES_TIMEOUT) $(call valid_cases_sim,$(MEND_CASES)/$(1)/files.f,$(MEND_CASES_RUN)) \
	  > $(MEND_CASES)/$(1)/sim.log 2>&1; \
	echo $$? > $(MEND_CASES)/$(1)/exit_status; \
	echo "mend cases: $(1) ran for $$(( $$(date +%s) - start )) s, exit status $$(cat $(MEND_CASES)/$(1)/exit_status)"
	@grep -E '^(BENCH|reset_mend: .*(done|worst|apb_rst_n 50 ps))' $(MEND_CASES)/$(1)/sim.log || true
endef

# Judge a run that must pass: exit status 0 and BENCH PASS alone. NAME
define mend_cases_passed
	@test "$$(cat $(MEND_CASES)/$(1)/exit_status)" = 0 && grep -q '^BENCH PASS' $(MEND_CASES)/$(1)/sim.log \
	  && ! grep -q '^BENCH FAIL' $(MEND_CASES)/$(1)/sim.log \
	  || { echo "FAIL  mend cases: $(1) did not pass, see $(MEND_CASES)/$(1)/sim.log"; exit 1; }
	@echo "PASS  mend cases: $(1)"
endef

# Judge a run that must fail at every sequence, at the settings transfer and
# at the APB read: NAME
define mend_cases_failed
	@log=$(MEND_CASES)/$(1)/sim.log; \
	test -f $$log || { echo "FAIL  mend cases: $(1) left no log"; exit 1; }; \
	grep -q '^BENCH FAIL' $$log || { echo "FAIL  mend cases: $(1) did not end in BENCH FAIL, see $$log"; exit 1; }; \
	failed=$$(grep -cE '^reset_mend: .*: bursts [0-9]+ to [0-9]+ done, [1-9][0-9]* errors$$' $$log); \
	test $$failed -eq $(MEND_CASES_SEQUENCES) \
	  || { echo "FAIL  mend cases: $(1) failed at $$failed of $(MEND_CASES_SEQUENCES) sequences, see $$log"; exit 1; }; \
	stuck=$$(grep -c '^reset_mend: pixel side .*BUSY still set' $$log); \
	test $$stuck -gt 0 || { echo "FAIL  mend cases: $(1) cleared BUSY after every reset, see $$log"; exit 1; }; \
	grep -q '^reset_mend: apb_rst_n 50 ps before .*apb_pready 0 at the edge' $$log \
	  || { echo "FAIL  mend cases: $(1) completed the read at the APB reset, see $$log"; exit 1; }; \
	echo "PASS  mend cases: $(1) fails at all $(MEND_CASES_SEQUENCES) sequences, keeps BUSY set after $$stuck resets and drops the read at the APB reset"
endef

.PHONY: mend-cases mend-cases-on-netlist mend-cases-on-spare-netlist mend-cases-on-valid mend-cases-on-valid-netlist

# release 2.2's RTL, synthesized and routed netlists, which must pass
mend-cases: $(RESYNC_SRC)/applied
	$(call mend_cases_run,mend_rtl,tests/icg_model.v $(RESYNC_SIM_FILES) $(RESYNC_BENCH_FILES))
	$(call mend_cases_passed,mend_rtl)

mend-cases-on-netlist: $(RESYNC_SRC)/applied $(VALID_CELL_MODELS)
	@test -f $(SPARE)/synth.v || { echo "FAIL  mend cases: no $(SPARE)/synth.v to simulate"; exit 1; }
	$(call mend_cases_run,mend_netlist,$(call mend_netlist_files,$(SPARE)/synth.v))
	$(call mend_cases_passed,mend_netlist)

mend-cases-on-spare-netlist: $(RESYNC_SRC)/applied $(VALID_CELL_MODELS)
	@test -f $(SPARE)/final.def || { echo "FAIL  mend cases: release 2.2's top is not routed, no $(SPARE)/final.def"; exit 1; }
	$(call def_netlist,$(SPARE)/final.def,$(CHECKS_DIR)/netlists/$(SPARE_LEVEL)_final.v,$(CHECKS_TOP_LEFS))
	$(call mend_cases_run,spare_netlist,$(call mend_netlist_files,$(CHECKS_DIR)/netlists/$(SPARE_LEVEL)_final.v))
	$(call mend_cases_passed,spare_netlist)

# release 1.2's RTL and synthesized netlist, which must fail
mend-cases-on-valid: $(RESYNC_SRC)/applied
	$(call mend_cases_run,valid_rtl,tests/icg_model.v $(VALID_SIM_FILES) $(RESYNC_BENCH_FILES))
	$(call mend_cases_failed,valid_rtl)

mend-cases-on-valid-netlist: $(RESYNC_SRC)/applied $(VALID_CELL_MODELS)
	@test -f $(VALID_ECO)/synth.v || { echo "FAIL  mend cases: no $(VALID_ECO)/synth.v to simulate"; exit 1; }
	$(call mend_cases_run,valid_netlist,$(call mend_netlist_files,$(VALID_ECO)/synth.v))
	$(call mend_cases_failed,valid_netlist)
