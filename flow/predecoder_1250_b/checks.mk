# Sign-off, own checks and hand-off of revision B of the 1.25 GHz grade

.PHONY: signoff-tile-b signoff-top-b lock-bench-b lock-design-tile-b early-tile-b early-top-b own-checks-b handoff-1250-b

REVB_CHECKS := build/checks/revision_b
TILE_B_RUN := build/signoff/$(TILE_B)
TOP_B_RUN := build/signoff/$(TOP_B)

# Sign-off command, groups that need only the sources
lock-bench-b: b-src
	signoff run signoff/$(TOP_B).toml -j 8 --only lock,design,bench --out $(CHECK_OUT)/$(TOP_B)

lock-design-tile-b: b-src
	signoff run signoff/$(TILE_B).toml -j 4 --only lock,design --out $(CHECK_OUT)/$(TILE_B)

early-tile-b: $(TILE_B_BUILD)/place/place.def
	signoff run signoff/$(TILE_B).toml -j 4 --early $< --out $(CHECK_OUT)/$(TILE_B).early

early-top-b: $(TOP_B_BUILD)/synth/$(TOP).v
	signoff run signoff/$(TOP_B).toml -j 4 --early $< --out $(CHECK_OUT)/$(TOP_B).early

# Whole runs, the tile first: the top's check of levels reads the tile's run
signoff-tile-b: final-tile-b views-tile-b b-src
	signoff run signoff/$(TILE_B).toml -j 8 $(SIGNOFF_FLAGS)

signoff-top-b: final-top-b views-top-b b-src
	@test -s $(TILE_B_RUN)/report.json || { echo "no finished run of revision B's tile in $(TILE_B_RUN)"; exit 1; }
	signoff run signoff/$(TOP_B).toml -j 8 $(SIGNOFF_FLAGS)

# The grade's own checks on revision B: both levels, their whole runs and
# revision B's patched sources stand in for release 1.4's, and every output
# goes to a folder of its own. The spare check takes revision B's mix and
# measures reach by clock root, and the goals add the scan paths' hold cells.
REVB_SPARE_MIX := flop_0=SDFHx1_ASAP7_75t_R flop_1=SDFHx1_ASAP7_75t_R nand2_0=NAND2x2_ASAP7_75t_R nand2_1=NAND2x2_ASAP7_75t_R \
	nor2_0=NOR2x2_ASAP7_75t_R nor2_1=NOR2x2_ASAP7_75t_R inv_0=INVx2_ASAP7_75t_R inv_1=INVx2_ASAP7_75t_R \
	ao21=AO21x2_ASAP7_75t_R oa21=OA21x2_ASAP7_75t_R xor2=XOR2x2_ASAP7_75t_R buf=BUFx6f_ASAP7_75t_R tie=TIELOx1_ASAP7_75t_R
REVB_SCAN_HOLD_BUFFERS := 20

REVB_GRADE = GRADE_TILE_LEVEL=$(TILE_B) GRADE_TILE_BUILD=$(TILE_B_BUILD) GRADE_TILE_VIEWS=$(TILE_B_VIEWS) \
	GRADE_TILE_RUN=$(TILE_B_RUN) GRADE_TILE_SIGNOFF=signoff-tile-b GRADE_TOP_LEVEL=$(TOP_B) GRADE_TOP_SIGNOFF=signoff-top-b \
	GRADE_TOP_BUILD=$(TOP_B_BUILD) GRADE_TOP_FINAL=$(TOP_B_BUILD)/final GRADE_TOP_RUN=$(TOP_B_RUN) GRADE_TOP_SRC=$(REVB_SRC) \
	GRADE_CHECKS=$(REVB_CHECKS) SPARES_OUT=$(REVB_CHECKS)/spares ROW_LEAD_OUT=$(REVB_CHECKS)/row_lead \
	GOALS_OUT=$(REVB_CHECKS)/goals BUDGETS_OUT=$(REVB_CHECKS)/budgets POWER_OUT=$(REVB_CHECKS)/power \
	POWER_LABEL="Revision B" SPARE_MIX="$(REVB_SPARE_MIX)" SPARE_CHECK_OPTIONS=--clock-root \
	GOAL_SCAN_HOLD_BUFFERS=$(REVB_SCAN_HOLD_BUFFERS)

OWN_CHECK_B_STEPS := check-floorplan-tile-b check-channels-b xcheck-b scan-shift-tile-b scan-shift-b check-vt-b check-skew-b \
	check-row-lead-b equivalence-tile-b power-peak-tile-b power-peak-b ir-instances-b flat-timing-b check-goals-b \
	check-budgets-b power-breakdown-b check-spares-b

own-checks-b:
	@scripts/run_steps.sh $(OWN_CHECK_B_STEPS)

.PHONY: $(filter-out check-floorplan-tile-b,$(OWN_CHECK_B_STEPS))

# Sources and chains
xcheck-b: b-src
	@$(MAKE) --no-print-directory xcheck-1250 $(REVB_GRADE)

scan-shift-tile-b: b-src
	@$(MAKE) --no-print-directory scan-shift-tile-1250 $(REVB_GRADE)

scan-shift-b: b-src
	@$(MAKE) --no-print-directory scan-shift-1250 $(REVB_GRADE)

equivalence-tile-b: b-src
	@$(MAKE) --no-print-directory equivalence-tile-1250 $(REVB_GRADE)

# Layout alone
check-channels-b:
	@$(MAKE) --no-print-directory check-channels-1250 $(REVB_GRADE)

check-vt-b:
	@$(MAKE) --no-print-directory check-vt-1250 $(REVB_GRADE)

check-skew-b:
	@$(MAKE) --no-print-directory check-skew-1250 $(REVB_GRADE)

check-row-lead-b:
	@$(MAKE) --no-print-directory check-row-lead-1250 $(REVB_GRADE)

check-goals-b:
	@$(MAKE) --no-print-directory check-goals-1250 $(REVB_GRADE)

check-spares-b:
	@$(MAKE) --no-print-directory check-spares-1250 $(REVB_GRADE)

# Peak load and drop
power-peak-tile-b: b-src
	@$(MAKE) --no-print-directory power-peak-tile-1250 $(REVB_GRADE)

power-peak-b: b-src
	@$(MAKE) --no-print-directory power-peak-1250 $(REVB_GRADE)

ir-instances-b: b-src
	@$(MAKE) --no-print-directory ir-instances-1250 $(REVB_GRADE)

# Whole runs of both levels
flat-timing-b:
	@$(MAKE) --no-print-directory flat-timing-1250 $(REVB_GRADE)

check-budgets-b:
	@$(call grade_need_run,$(TOP_B_RUN),signoff-top-b)
	@$(MAKE) --no-print-directory check-budgets-1250 $(REVB_GRADE)

power-breakdown-b:
	@$(call grade_need_run,$(TOP_B_RUN),signoff-top-b)
	@$(MAKE) --no-print-directory power-breakdown-1250 $(REVB_GRADE)
