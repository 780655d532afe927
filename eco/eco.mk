# Release 1.1: the saturation flag as an ECO on release 1.0's routed top

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
# files that the patches add
ECO_NEW_RTL := rtl/top/saturation_flag.sv
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_LIB_FILES) $(RTL_TILE_FILES) $(sort $(RTL_TOP_FILES) $(ECO_NEW_RTL)))
ECO_SIM_FILES := $(addprefix $(ECO_SRC)/,$(RTL_LIB_FILES) $(RTL_MACRO_MODELS) $(RTL_TILE_FILES) \
	$(sort $(RTL_TOP_FILES) $(ECO_NEW_RTL)))
ECO_CASE_FILES := $(sort $(wildcard tests/cases/*/*.hex))

# Copy the frozen sources and apply the patches
# Rewrite a copied file only when its content changes, so that a stage
# stamped by content sees no change from a fresh copy.
$(ECO_SRC)/applied: $(ECO_PATCHES) $(RTL_SIM_FILES) $(wildcard tb/*.sv model/*.py) tests/xprop_tb.sv \
	tests/cases/README.rst $(ECO_CASE_FILES)
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new/tests
	@cp -r rtl tb model $(ECO_SRC).new/
	@cp -r tests/cases tests/xprop_tb.sv $(ECO_SRC).new/tests/
	@for patch_file in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC).new < $$patch_file || { echo "eco: $$patch_file does not apply"; exit 1; }; \
	done
# Write the cases from the patched model. It must give release 1.0's case
# files unchanged, because the patched testbench still plays them.
	@echo "eco: writing the cases with the patched model, log in $(dir $(ECO_SRC))cases.log"
	@$(PYTHON) -B $(ECO_SRC).new/model/make_cases.py > $(dir $(ECO_SRC))cases.log 2>&1 \
	  || { tail -20 $(dir $(ECO_SRC))cases.log; exit 1; }
	@for file in $(ECO_CASE_FILES); do \
	  cmp -s $$file $(ECO_SRC).new/$$file || { echo "eco: the patched model changes $$file"; exit 1; }; \
	done
	@mkdir -p $(ECO_SRC)
	@cd $(ECO_SRC).new && find . -type f | while read file; do \
	  cmp -s "$$file" "../src/$$file" || { mkdir -p "$$(dirname ../src/$$file)"; cp "$$file" "../src/$$file"; }; \
	done
	@rm -rf $(ECO_SRC).new
	@echo "eco: applied $(ECO_PATCHES) to a copy in $(ECO_SRC)"
	@touch $@

eco-source: $(ECO_SRC)/applied

# Function checks and model tests of the patched sources
function-saturated: $(ECO_SRC)/applied
	signoff run signoff/margaret_mfnr_saturated.toml --only $(SIGNOFF_FUNCTION) -j $(THREADS) --out build/ci/saturated_function

model-tests-saturated: $(ECO_SRC)/applied
	$(PYTHON) -B -m unittest discover -s $(ECO_SRC)/model -v

.PHONY: eco-source function-saturated model-tests-saturated
