# Release 2.1: the mend of the resets at the ports, on a copy of release 1.2's
# patched sources

MEND_PATCHES := $(sort $(wildcard reset_mend/*.patch))
MEND_RTL_FILES := $(addprefix $(MEND_SRC)/,$(RTL_LIB_FILES) $(RTL_TILE_FILES) $(sort $(RTL_TOP_FILES) $(ECO_NEW_RTL)))
MEND_SIM_FILES := $(addprefix $(MEND_SRC)/,$(RTL_LIB_FILES) $(RTL_MACRO_MODELS) $(RTL_TILE_FILES) \
	$(sort $(RTL_TOP_FILES) $(ECO_NEW_RTL)))

# Copy release 1.2's patched sources and apply release 2.1's patches on top.
# Rewrite a copied file only when its content changes, so that a stage
# stamped by content sees no change from a fresh copy.
$(MEND_SRC)/applied: $(VALID_SRC)/applied $(MEND_PATCHES)
	@rm -rf $(MEND_SRC).new
	@mkdir -p $(MEND_SRC).new
	@cp -r $(VALID_SRC)/. $(MEND_SRC).new/ && rm -f $(MEND_SRC).new/applied
	@for patch_file in $(MEND_PATCHES); do \
	  patch -s -p1 -d $(MEND_SRC).new < $$patch_file || { echo "mend: $$patch_file does not apply"; exit 1; }; \
	done
# The model is release 1.2's, so the cases must come out unchanged.
	@echo "mend: writing the cases with the model, log in $(dir $(MEND_SRC))cases.log"
	@mkdir -p $(MEND_SRC).new/check && cp -r $(MEND_SRC).new/tests/cases $(MEND_SRC).new/check/
	@$(PYTHON) -B $(MEND_SRC).new/model/make_cases.py > $(dir $(MEND_SRC))cases.log 2>&1 \
	  || { tail -20 $(dir $(MEND_SRC))cases.log; exit 1; }
	@diff -r -q $(MEND_SRC).new/check/cases $(MEND_SRC).new/tests/cases \
	  || { echo "mend: the model changes release 1.2's cases"; exit 1; }
	@rm -rf $(MEND_SRC).new/check
	@mkdir -p $(MEND_SRC)
	@cd $(MEND_SRC).new && find . -type f | while read file; do \
	  cmp -s "$$file" "../src/$$file" || { mkdir -p "$$(dirname ../src/$$file)"; cp "$$file" "../src/$$file"; }; \
	done
	@rm -rf $(MEND_SRC).new
	@echo "mend: applied $(MEND_PATCHES) to a copy of release 1.2's sources in $(MEND_SRC)"
	@touch $@

mend-source: $(MEND_SRC)/applied

model-tests-mend: $(MEND_SRC)/applied
	$(PYTHON) -B -m unittest discover -s $(MEND_SRC)/model -v

.PHONY: mend-source model-tests-mend
