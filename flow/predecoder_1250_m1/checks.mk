# Own checks of the grade on metal revision 1, through the grade's targets

M1_CHECKS := build/checks/m1
M1_RUN := build/signoff/$(M1)
M1_USED_SPARES := $(M1_BUILD)/used_spares.txt

OWN_CHECK_M1_STEPS := xcheck-m1 scan-shift-m1 check-spares-m1 check-vt-m1 check-skew-m1 check-row-lead-m1 \
	power-peak-m1 ir-instances-m1 flat-timing-m1 check-goals-m1 check-budgets-m1 power-breakdown-m1 check-metal-cones test-metal-cones-bad

.PHONY: own-checks-m1 $(OWN_CHECK_M1_STEPS)

own-checks-m1:
	@scripts/run_steps.sh $(OWN_CHECK_M1_STEPS)

# Used spares

# Every spare that the patch names, connected or moved to, is taken into
# the logic. The scan trace and the spare check read this list.
$(M1_USED_SPARES): $(M1_PATCH)
	@mkdir -p $(@D)
	@set -o pipefail; sed 's/#.*//' $< | grep -oE '\bspare_[0-9]+_[A-Za-z0-9_]+' | sort -u > $@.new || \
	    { rm -f $@.new; echo "FAIL input: $< names no spare"; exit 1; }
	@mv $@.new $@
	@echo "used spares of $(M1) in $@: $$(paste -sd ' ' $@)"

# The grade's targets on the revision

# The revised top, its whole run and its patched sources stand in for
# release 1.4's, each output goes to a folder of its own, and the tile's
# peak run stays the grade's, since the tile is release 1.4's.
M1_GRADE = GRADE_TOP_LEVEL=$(M1) GRADE_TOP_SIGNOFF=signoff-m1 GRADE_TOP_FINAL=$(M1_FINAL) GRADE_TOP_RUN=$(M1_RUN) \
	GRADE_TOP_SRC=$(M1_SRC) GRADE_CHECKS=$(M1_CHECKS) GRADE_PEAK_TILE=$(GRADE_PEAK_TILE) SPARE_USED_TOP=$(M1_USED_SPARES) \
	SPARES_OUT=$(M1_CHECKS)/spares ROW_LEAD_OUT=$(M1_CHECKS)/row_lead GOALS_OUT=$(M1_CHECKS)/goals \
	BUDGETS_OUT=$(M1_CHECKS)/budgets POWER_OUT=$(M1_CHECKS)/power POWER_LABEL="Release 1.5"

# Sources and chains
xcheck-m1: m1-src
	@$(MAKE) --no-print-directory xcheck-1250 $(M1_GRADE)

scan-shift-m1: m1-src $(M1_USED_SPARES)
	@$(MAKE) --no-print-directory scan-shift-1250 $(M1_GRADE)

check-spares-m1: $(M1_USED_SPARES)
	@$(MAKE) --no-print-directory check-spares-1250 $(M1_GRADE)

# Layout alone
check-vt-m1:
	@$(MAKE) --no-print-directory check-vt-1250 $(M1_GRADE)

check-skew-m1:
	@$(MAKE) --no-print-directory check-skew-1250 $(M1_GRADE)

check-row-lead-m1:
	@$(MAKE) --no-print-directory check-row-lead-1250 $(M1_GRADE)

check-goals-m1:
	@$(MAKE) --no-print-directory check-goals-1250 $(M1_GRADE)

# Peak load and drop
power-peak-m1: m1-src
	@$(MAKE) --no-print-directory power-peak-1250 $(M1_GRADE)

ir-instances-m1: m1-src
	@$(MAKE) --no-print-directory ir-instances-1250 $(M1_GRADE)

# Whole run of the revision. Flat timing holds it to the grade's setup goal.
flat-timing-m1:
	@$(MAKE) --no-print-directory flat-timing-1250 $(M1_GRADE)

check-budgets-m1:
	@$(call grade_need_run,$(M1_RUN),signoff-m1)
	@$(MAKE) --no-print-directory check-budgets-1250 $(M1_GRADE)

power-breakdown-m1:
	@$(call grade_need_run,$(M1_RUN),signoff-m1)
	@$(MAKE) --no-print-directory power-breakdown-1250 $(M1_GRADE)

# DRC windows over the fix

# The deck reads a sample of the die's 10 um windows. This lists, for each
# net that the fix rerouted, the windows that its wires cross and those
# that the revision's whole run read.
.PHONY: drc-windows-m1
drc-windows-m1:
	@$(call grade_need,$(M1_RUN)/report.json $(M1_FINAL)/$(TOP).def $(M1_FINAL)/rerouted.txt)
	$(PYTHON_EXE) scripts/drc_windows.py $(M1_RUN) $(M1_FINAL)/$(TOP).def $(M1_FINAL)/rerouted.txt

# Picture of the fix: the used spares, the rerouted nets and the cells that
# they join, on the revised top with a close-up of the fix
doc/figures/$(M1)_fix.png: $(M1_FINAL)/$(TOP).def $(M1_PATCH) scripts/metal_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/metal_picture.py --def $< $(addprefix --lef ,$(FLOW_LEFS) $(RAM_LEF) $(TILE_1250_VIEWS)/$(TILE).lef) \
	    --patch $(M1_PATCH) --rerouted $(M1_FINAL)/rerouted.txt --png $@
