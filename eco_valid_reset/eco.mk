# Release 1.2: merged_tvalid gated from the first edge of a pixel reset, as an
# ECO on release 1.1's routed top

VALID_PATCHES := $(sort $(wildcard eco_valid_reset/*.patch))
VALID_RTL_FILES := $(addprefix $(VALID_SRC)/,$(RTL_LIB_FILES) $(RTL_TILE_FILES) $(sort $(RTL_TOP_FILES) $(ECO_NEW_RTL)))
VALID_SIM_FILES := $(addprefix $(VALID_SRC)/,$(RTL_LIB_FILES) $(RTL_MACRO_MODELS) $(RTL_TILE_FILES) \
	$(sort $(RTL_TOP_FILES) $(ECO_NEW_RTL)))

# Copy release 1.1's patched sources and apply release 1.2's patches on top.
# Rewrite a copied file only when its content changes, so that a stage
# stamped by content sees no change from a fresh copy.
$(VALID_SRC)/applied: $(ECO_SRC)/applied $(VALID_PATCHES)
	@rm -rf $(VALID_SRC).new
	@mkdir -p $(VALID_SRC).new
	@cp -r $(ECO_SRC)/. $(VALID_SRC).new/ && rm -f $(VALID_SRC).new/applied
	@for patch_file in $(VALID_PATCHES); do \
	  patch -s -p1 -d $(VALID_SRC).new < $$patch_file || { echo "eco: $$patch_file does not apply"; exit 1; }; \
	done
# The cases are written by the patched model; release 1.2 plays release 1.1's
# case files, so the model must give them unchanged.
	@echo "eco: writing the cases with release 1.2's model, log in $(dir $(VALID_SRC))cases.log"
	@mkdir -p $(VALID_SRC).new/check && cp -r $(VALID_SRC).new/tests/cases $(VALID_SRC).new/check/
	@$(PYTHON) -B $(VALID_SRC).new/model/make_cases.py > $(dir $(VALID_SRC))cases.log 2>&1 \
	  || { tail -20 $(dir $(VALID_SRC))cases.log; exit 1; }
	@diff -r -q $(VALID_SRC).new/check/cases $(VALID_SRC).new/tests/cases \
	  || { echo "eco: release 1.2's model changes release 1.1's cases"; exit 1; }
	@rm -rf $(VALID_SRC).new/check
	@mkdir -p $(VALID_SRC)
	@cd $(VALID_SRC).new && find . -type f | while read file; do \
	  cmp -s "$$file" "../src/$$file" || { mkdir -p "$$(dirname ../src/$$file)"; cp "$$file" "../src/$$file"; }; \
	done
	@rm -rf $(VALID_SRC).new
	@echo "eco: applied $(VALID_PATCHES) to a copy of release 1.1's sources in $(VALID_SRC)"
	@touch $@

valid-source: $(VALID_SRC)/applied

# Function checks and model tests of release 1.2's sources
function-valid: $(VALID_SRC)/applied
	signoff run signoff/margaret_mfnr_valid_reset.toml --only $(SIGNOFF_FUNCTION) -j $(THREADS) --out build/ci/valid_function

model-tests-valid: $(VALID_SRC)/applied
	$(PYTHON) -B -m unittest discover -s $(VALID_SRC)/model -v

.PHONY: valid-source function-valid model-tests-valid
