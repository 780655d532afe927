# Release 2.2's coarse resynchronization cases on release 2.2 and on release 2.1

RESYNC_CASES := build/coarse_resync/cases
RESYNC_CASES_RUN := +test=coarse_resync +seed=37
RESYNC_CASES_TIMEOUT := 1800

# trials of the reset at a burst's first merged quad with the broken burst's
# coarse data offered after the reset, and runs whose first coarse data
# comes in the fourth or eighth burst after a reset
RESYNC_AFTER_TRIALS := 28
RESYNC_WRAP_RUNS := 4

# Run the coarse_resync run of a file list in a folder of its own: NAME, FILES
define resync_cases_run
	@rm -rf $(RESYNC_CASES)/$(1)
	@mkdir -p $(RESYNC_CASES)/$(1)
	@printf '%s\n' $(2) > $(RESYNC_CASES)/$(1)/files.f
	@echo "resync cases: simulating $(1), log in $(RESYNC_CASES)/$(1)/sim.log"
	@start=$$(date +%s); \
	timeout $(RESYNC_CASES_TIMEOUT) $(call valid_cases_sim,$(RESYNC_CASES)/$(1)/files.f,$(RESYNC_CASES_RUN)) \
	  > $(RESYNC_CASES)/$(1)/sim.log 2>&1; \
	echo $$? > $(RESYNC_CASES)/$(1)/exit_status; \
	echo "resync cases: $(1) ran for $$(( $$(date +%s) - start )) s, exit status $$(cat $(RESYNC_CASES)/$(1)/exit_status)"
	@grep -E '^(BENCH|coarse_resync: .*(trials|runs), [0-9]+ errors$$)' $(RESYNC_CASES)/$(1)/sim.log || true
endef

# Judge a run that must pass: exit status 0, BENCH PASS alone, and the three
# sequences' summaries with no error. NAME
define resync_cases_passed
	@log=$(RESYNC_CASES)/$(1)/sim.log; \
	test "$$(cat $(RESYNC_CASES)/$(1)/exit_status)" = 0 && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log \
	  || { echo "FAIL  resync cases: $(1) did not pass, see $$log"; exit 1; }; \
	clean=$$(grep -cE '^coarse_resync: .*: [0-9]+ (trials|runs), 0 errors$$' $$log); \
	test $$clean -eq 3 || { echo "FAIL  resync cases: $(1) gave $$clean of 3 sequence summaries without errors, see $$log"; exit 1; }; \
	echo "PASS  resync cases: $(1)"
endef

# Judge a run that must fail at every trial whose coarse data comes after the
# reset and at the runs whose first coarse data wraps the burst count: NAME
define resync_cases_failed
	@log=$(RESYNC_CASES)/$(1)/sim.log; \
	test -f $$log || { echo "FAIL  resync cases: $(1) left no log"; exit 1; }; \
	grep -q '^BENCH FAIL' $$log || { echo "FAIL  resync cases: $(1) did not end in BENCH FAIL, see $$log"; exit 1; }; \
	after=$$(grep -cE '^coarse_resync: reset [0-9]+ cycles after .*, coarse data after the reset: .*, [1-9][0-9]* errors$$' $$log); \
	test $$after -eq $(RESYNC_AFTER_TRIALS) \
	  || { echo "FAIL  resync cases: $(1) failed $$after of $(RESYNC_AFTER_TRIALS) trials with coarse data after the reset, see $$log"; exit 1; }; \
	wrap=$$(grep -cE '^coarse_resync: coarse data in burst [48] after .*, [1-9][0-9]* errors$$' $$log); \
	test $$wrap -eq $(RESYNC_WRAP_RUNS) \
	  || { echo "FAIL  resync cases: $(1) failed $$wrap of $(RESYNC_WRAP_RUNS) runs with coarse data in burst 4 or 8, see $$log"; exit 1; }; \
	echo "PASS  resync cases: $(1) fails all $$after trials with coarse data after the reset and the $$wrap runs with coarse data in burst 4 or 8"
endef

.PHONY: resync-cases resync-cases-on-netlist resync-cases-on-spare-netlist resync-cases-on-mend

# release 2.2's RTL, synthesized and routed netlists, which must pass
resync-cases: $(RESYNC_SRC)/applied
	$(call resync_cases_run,resync_rtl,tests/icg_model.v $(RESYNC_SIM_FILES) $(RESYNC_BENCH_FILES))
	$(call resync_cases_passed,resync_rtl)

resync-cases-on-netlist: $(RESYNC_SRC)/applied $(VALID_CELL_MODELS)
	@test -f $(SPARE)/synth.v || { echo "FAIL  resync cases: no $(SPARE)/synth.v to simulate"; exit 1; }
	$(call resync_cases_run,resync_netlist,$(call mend_netlist_files,$(SPARE)/synth.v))
	$(call resync_cases_passed,resync_netlist)

resync-cases-on-spare-netlist: $(RESYNC_SRC)/applied $(VALID_CELL_MODELS)
	@test -f $(SPARE)/final.def || { echo "FAIL  resync cases: release 2.2's top is not routed, no $(SPARE)/final.def"; exit 1; }
	$(call def_netlist,$(SPARE)/final.def,$(CHECKS_DIR)/netlists/$(SPARE_LEVEL)_final.v,$(CHECKS_TOP_LEFS))
	$(call resync_cases_run,spare_netlist,$(call mend_netlist_files,$(CHECKS_DIR)/netlists/$(SPARE_LEVEL)_final.v))
	$(call resync_cases_passed,spare_netlist)

# release 2.1's RTL under release 2.2's testbench, which must fail
resync-cases-on-mend: $(RESYNC_SRC)/applied $(MEND_SRC)/applied
	$(call resync_cases_run,mend_rtl,tests/icg_model.v $(MEND_SIM_FILES) $(RESYNC_BENCH_FILES))
	$(call resync_cases_failed,mend_rtl)
