# Release 2.2: the coarse port's resynchronization after a reset, on a copy
# of release 2.1's patched sources

RESYNC_PATCHES := $(sort $(wildcard coarse_resync/*.patch))
RESYNC_RTL_FILES := $(addprefix $(RESYNC_SRC)/,$(RTL_LIB_FILES) $(RTL_TILE_FILES) $(sort $(RTL_TOP_FILES) $(ECO_NEW_RTL)))
RESYNC_SIM_FILES := $(addprefix $(RESYNC_SRC)/,$(RTL_LIB_FILES) $(RTL_MACRO_MODELS) $(RTL_TILE_FILES) \
	$(sort $(RTL_TOP_FILES) $(ECO_NEW_RTL)))
RESYNC_BENCH_FILES := $(addprefix $(RESYNC_SRC)/tb/,margaret_mfnr_bench_pkg.sv stream_source.sv margaret_mfnr_tb.sv)

# Copy release 2.1's patched sources and apply release 2.2's patches on top.
# Rewrite a copied file only when its content changes, so that a stage
# stamped by content sees no change from a fresh copy.
$(RESYNC_SRC)/applied: $(MEND_SRC)/applied $(RESYNC_PATCHES)
	@rm -rf $(RESYNC_SRC).new
	@mkdir -p $(RESYNC_SRC).new
	@cp -r $(MEND_SRC)/. $(RESYNC_SRC).new/ && rm -f $(RESYNC_SRC).new/applied
	@for patch_file in $(RESYNC_PATCHES); do \
	  patch -s -p1 -d $(RESYNC_SRC).new < $$patch_file || { echo "resync: $$patch_file does not apply"; exit 1; }; \
	done
# Write the cases with the patched model, which adds the resync case. It
# must give release 2.1's case files unchanged.
	@echo "resync: writing the cases with the patched model, log in $(dir $(RESYNC_SRC))cases.log"
	@mkdir -p $(RESYNC_SRC).new/check && cp -r $(RESYNC_SRC).new/tests/cases $(RESYNC_SRC).new/check/
	@$(PYTHON) -B $(RESYNC_SRC).new/model/make_cases.py > $(dir $(RESYNC_SRC))cases.log 2>&1 \
	  || { tail -20 $(dir $(RESYNC_SRC))cases.log; exit 1; }
	@cd $(RESYNC_SRC).new/check && find cases -type f | while read file; do \
	  cmp -s "$$file" "../tests/$$file" || { echo "resync: the patched model changes $$file"; exit 1; }; \
	done
	@test -s $(RESYNC_SRC).new/tests/cases/resync/merged.hex || { echo "resync: the model wrote no resync case"; exit 1; }
	@rm -rf $(RESYNC_SRC).new/check
	@mkdir -p $(RESYNC_SRC)
	@cd $(RESYNC_SRC).new && find . -type f | while read file; do \
	  cmp -s "$$file" "../src/$$file" || { mkdir -p "$$(dirname ../src/$$file)"; cp "$$file" "../src/$$file"; }; \
	done
	@rm -rf $(RESYNC_SRC).new
	@echo "resync: applied $(RESYNC_PATCHES) to a copy of release 2.1's sources in $(RESYNC_SRC)"
	@touch $@

resync-source: $(RESYNC_SRC)/applied

model-tests-resync: $(RESYNC_SRC)/applied
	$(PYTHON) -B -m unittest discover -s $(RESYNC_SRC)/model -v

.PHONY: resync-source model-tests-resync
