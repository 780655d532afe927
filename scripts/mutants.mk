# Named mutants against release 1.2's testbench

MUTANT_BENCH = build/mutants/bench_$(MUTANT)
MUTANT_BENCH_REFERENCE := build/mutants/bench_reference
MUTANT_BENCH_JOBS ?= 3
MUTANT_BENCH_LIMITS := signoff/margaret_mfnr.limits.toml

# Copy release 1.2's sources to $(1) and write its design.json and configuration
define mutant_bench_copy
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r $(VALID_SRC)/. $(1)/
	@rm -f $(1)/applied
	@$(PYTHON) scripts/mutant_bench.py setup --design eco_valid_reset/design.json --source $(VALID_SRC) \
	    --copy $(1) --limits $(MUTANT_BENCH_LIMITS)
endef

# Run the copy's bench through the sign-off command. Its verdict is read from
# the report, because a bench that fails to build also ends in a failed check.
define mutant_bench_run
	@echo "mutant bench: running the bench on $(1), log in $(1)/signoff.log"
	@signoff run $(1)/bench.toml --only bench -j $(MUTANT_BENCH_JOBS) --out $(1)/signoff > $(1)/signoff.log 2>&1; \
	    grep -E '^(PASS|FAIL) +bench' $(1)/signoff.log || true
endef

# The unchanged copy must pass before a failure on a mutant counts as a kill.
$(MUTANT_BENCH_REFERENCE)/passed: $(VALID_SRC)/applied eco_valid_reset/design.json scripts/mutant_bench.py
	@rm -f $@
	$(call mutant_bench_copy,$(MUTANT_BENCH_REFERENCE))
	$(call mutant_bench_run,$(MUTANT_BENCH_REFERENCE))
	@$(PYTHON) scripts/mutant_bench.py verdict --copy $(MUTANT_BENCH_REFERENCE) --expect passed
	@touch $@

mutant-bench-reference: $(MUTANT_BENCH_REFERENCE)/passed

# Apply the named mutation to the copy's RTL and pass only if the bench fails on it
mutant-bench: $(MUTANT_BENCH_REFERENCE)/passed
	$(call mutant_bench_copy,$(MUTANT_BENCH))
	@$(PYTHON) scripts/mutate_rtl.py $(MUTANT) --out $(MUTANT_BENCH)/mutated $(MUTANT_BENCH)/rtl/*/*.sv
	@for file in $(MUTANT_BENCH)/rtl/*/*.sv; do cp $(MUTANT_BENCH)/mutated/$$(basename $$file) $$file; done
	@rm -rf $(MUTANT_BENCH)/mutated
	@changed=$$(diff -rq $(VALID_SRC)/rtl $(MUTANT_BENCH)/rtl | wc -l); \
	    [ $$changed -eq 1 ] || { echo "mutant bench: $$changed RTL files differ from release 1.2's, expected 1"; exit 1; }
	$(call mutant_bench_run,$(MUTANT_BENCH))
	@$(PYTHON) scripts/mutant_bench.py verdict --copy $(MUTANT_BENCH) --expect killed

.PHONY: mutant-bench mutant-bench-reference

# Sequential proof of a named mutant by Yosys and ABC, where the equivalence checker gives no answer
PROVE_TIMEOUT_S ?= 1200

prove-mutant:
	$(PYTHON) scripts/prove_mutant.py $(MUTANT) --harness $(MUTANT_HARNESS) \
	    --out build/mutants/proofs/$(MUTANT)_$(MUTANT_HARNESS) --timeout $(PROVE_TIMEOUT_S)

.PHONY: prove-mutant
