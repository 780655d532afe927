# Power of the routed tops by group, hierarchy, kind and net, at the sign-off's
# typical corner and on its workload activity (runs/r19_power_breakdown.rst,
# runs/r20_power_recovery.rst). Each reads a top's whole sign-off run: its
# typical extraction, its workload activity and its power table.

POWER_DIR := build/power
POWER_MACRO_LIBS := $(LIBERTY_DIR)/fakeregfile_128x64.lib $(LIBERTY_DIR)/fakeregfile_64x64.lib $(TILE)/merge_tile_TT.lib
POWER_ALLOWANCES := --allowance fakeregfile_128x64=3.0 --allowance fakeregfile_64x64=2.0

# Price a routed top in the three modes and write its tables, given its level,
# its build folder and the make target's suffix
define power_tables
.PHONY: power-$(3)
power-$(3):
	@mkdir -p $(POWER_DIR)
	@test -f build/signoff/$(1)/report.json || { echo "FAIL  power: $(1) has no whole sign-off run"; exit 1; }
	@$(PYTHON) scripts/power_activity.py build/signoff/$(1)/activity/activity.tcl --out $(POWER_DIR)/$(1)_activity.txt
	@status=0; \
	for mode in workload idle shift; do \
	  echo "power: $(1) in $$$$mode, log in $(POWER_DIR)/$(1)_$$$$mode.log"; \
	  POWER_ODB=$(2)/final.odb POWER_SPEF=build/signoff/$(1)/parasitics/TT.spef POWER_SDC=$$$$([ $$$$mode = shift ] && echo constraints/margaret_mfnr.shift.sdc || echo $(TOP_SDC)) \
	    POWER_LIBS="$(POWER_MACRO_LIBS)" POWER_ACTIVITY=$(POWER_DIR)/$(1)_activity.txt POWER_MODE=$$$$mode \
	    POWER_OUT=$(POWER_DIR)/$(1)_$$$$mode.tsv $(PNR) scripts/power_breakdown.tcl > $(POWER_DIR)/$(1)_$$$$mode.log 2>&1 \
	    || { echo "FAIL  power: $(1) in $$$$mode stopped, see $(POWER_DIR)/$(1)_$$$$mode.log"; status=1; continue; }; \
	  grep '^power:' $(POWER_DIR)/$(1)_$$$$mode.log; \
	done; \
	[ $$$$status -eq 0 ] || exit 1; \
	$(PYTHON) scripts/power_tables.py breakdown $(POWER_DIR)/$(1)_workload.tsv --title "$(1), workload" --nets 20 \
	  --signoff build/signoff/$(1)/report.json --instances build/signoff/$(1)/power/instances.tsv \
	  --tile-report build/signoff/merge_tile/report.json $(POWER_ALLOWANCES) > $(POWER_DIR)/$(1)_tables.rst || status=1; \
	for mode in idle shift; do \
	  $(PYTHON) scripts/power_tables.py breakdown $(POWER_DIR)/$(1)_$$$$mode.tsv --title "$(1), $$$$mode" \
	    >> $(POWER_DIR)/$(1)_tables.rst || status=1; \
	done; \
	grep -E '^(PASS|FAIL|$(1))' $(POWER_DIR)/$(1)_tables.rst; \
	exit $$$$status
endef

$(eval $(call power_tables,margaret_mfnr_valid_reset,$(VALID_ECO),valid))
$(eval $(call power_tables,margaret_mfnr_low_power,$(LOW_POWER),low-power))
$(eval $(call power_tables,$(SPARE_LEVEL),$(SPARE),spare))

# Release 1.3 against release 1.2 on the workload
.PHONY: power-compare
power-compare:
	@$(PYTHON) scripts/power_tables.py compare $(POWER_DIR)/margaret_mfnr_valid_reset_workload.tsv \
	  $(POWER_DIR)/margaret_mfnr_low_power_workload.tsv --title "release 1.2 -> 1.3, workload" \
	  > $(POWER_DIR)/compare.rst
	@head -1 $(POWER_DIR)/compare.rst

# Release 2.2 against release 1.2 on the workload
.PHONY: power-compare-spare
power-compare-spare:
	@$(PYTHON) scripts/power_tables.py compare $(POWER_DIR)/margaret_mfnr_valid_reset_workload.tsv \
	  $(POWER_DIR)/$(SPARE_LEVEL)_workload.tsv --title "release 1.2 -> 2.2, workload" \
	  > $(POWER_DIR)/compare_spare.rst
	@head -1 $(POWER_DIR)/compare_spare.rst

# Release 1.3's stages, each on its own routed extraction (the layout's, not
# the sign-off's) and release 1.2's workload activity, against release 1.2's
# patched top on its own; cells that a stage adds have no activity there, so
# they count leakage and the switching of their input pins only
LOW_POWER_POWER_STAGES := $(VALID_ECO)/patch $(LOW_POWER)/resize $(LOW_POWER)/unbuffer $(LOW_POWER)/leaves
.PHONY: power-stages
power-stages:
	@test -f $(POWER_DIR)/margaret_mfnr_valid_reset_activity.txt || { echo "FAIL  power: run make power-valid first"; exit 1; }
	@status=0; \
	for stage in $(LOW_POWER_POWER_STAGES); do \
	  name=$$(echo $$stage | sed 's|build/||; s|/|_|'); \
	  POWER_ODB=$$stage.odb POWER_SPEF=$$stage.spef POWER_SDC=$(TOP_SDC) POWER_LIBS="$(POWER_MACRO_LIBS)" \
	    POWER_ACTIVITY=$(POWER_DIR)/margaret_mfnr_valid_reset_activity.txt POWER_MODE=workload \
	    POWER_OUT=$(POWER_DIR)/stage_$$name.tsv $(PNR) scripts/power_breakdown.tcl > $(POWER_DIR)/stage_$$name.log 2>&1 \
	    || { echo "FAIL  power: $$stage stopped, see $(POWER_DIR)/stage_$$name.log"; status=1; continue; }; \
	  grep 'annotated' $(POWER_DIR)/stage_$$name.log; \
	  $(PYTHON) scripts/power_tables.py breakdown $(POWER_DIR)/stage_$$name.tsv --title $$name \
	    > $(POWER_DIR)/stage_$$name.rst || status=1; \
	  head -1 $(POWER_DIR)/stage_$$name.rst; \
	done; \
	exit $$status
