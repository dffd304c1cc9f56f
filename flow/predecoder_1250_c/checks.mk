# Sign-off, own checks and hand-off of revision C of the 1.25 GHz grade top

.PHONY: signoff-top-1250-c lock-bench-1250-c early-top-1250-c own-checks-1250-c handoff-1250-c pictures-1250-c

REVC_1250_CHECKS := build/checks/revision_c_1250
TOP_1250C_RUN := build/signoff/$(TOP_1250C)

# Sign-off command, groups that need only the sources
lock-bench-1250-c: c1250-src
	signoff run signoff/$(TOP_1250C).toml -j 8 --only lock,design,bench --out $(CHECK_OUT)/$(TOP_1250C)

early-top-1250-c: $(TOP_1250C_BUILD)/synth/$(TOP).v
	signoff run signoff/$(TOP_1250C).toml -j 4 --early $< --out $(CHECK_OUT)/$(TOP_1250C).early

# Whole run. Its check of levels reads revision B's tile run, and its
# frozen table reads revision B's final top.
signoff-top-1250-c: final-top-1250-c views-top-1250-c c1250-src $(TOP_B_BUILD)/final/$(TOP).def
	@test -s $(TILE_B_RUN)/report.json || { echo "no finished run of revision B's tile in $(TILE_B_RUN)"; exit 1; }
	$(HEAVY) signoff run signoff/$(TOP_1250C).toml -j 8 $(SIGNOFF_FLAGS)

# The grade's own checks on revision C's top. The tile, its views, its
# whole run and its peak run are revision B's, and are not run again here.
# Spare mixes and the goal on scan hold cells are revision B's too.
REVC_1250_TILE_PEAK := $(REVB_CHECKS)/ir/$(TILE_B)_peak

REVC_1250_GRADE = GRADE_TILE_LEVEL=$(TILE_B) GRADE_TILE_BUILD=$(TILE_B_BUILD) GRADE_TILE_VIEWS=$(TILE_B_VIEWS) \
	GRADE_TILE_RUN=$(TILE_B_RUN) GRADE_TILE_BUDGETS=$(TILE_B_SIGNOFF_SDC_DIR)/interface.sdc GRADE_TILE_SIGNOFF=signoff-tile-b \
	GRADE_PEAK_TILE=$(REVC_1250_TILE_PEAK) GRADE_TOP_LEVEL=$(TOP_1250C) GRADE_TOP_SIGNOFF=signoff-top-1250-c \
	GRADE_TOP_BUILD=$(TOP_1250C_BUILD) GRADE_TOP_FINAL=$(TOP_1250C_BUILD)/final GRADE_TOP_RUN=$(TOP_1250C_RUN) \
	GRADE_TOP_SRC=$(REVC_1250_SRC) GRADE_CHECKS=$(REVC_1250_CHECKS) SPARES_OUT=$(REVC_1250_CHECKS)/spares \
	ROW_LEAD_OUT=$(REVC_1250_CHECKS)/row_lead GOALS_OUT=$(REVC_1250_CHECKS)/goals BUDGETS_OUT=$(REVC_1250_CHECKS)/budgets \
	POWER_OUT=$(REVC_1250_CHECKS)/power POWER_LABEL="Revision C" SPARE_MIX="$(REVB_SPARE_MIX)" \
	SPARE_MIX_TOP="$(REVB_SPARE_MIX_TOP)" SPARE_CHECK_OPTIONS=--clock-root GOAL_SCAN_HOLD_BUFFERS=$(REVB_SCAN_HOLD_BUFFERS)

OWN_CHECK_1250_C_STEPS := check-channels-1250-c xcheck-1250-c scan-shift-1250-c check-vt-1250-c check-skew-1250-c \
	check-row-lead-1250-c power-peak-1250-c ir-instances-1250-c flat-timing-1250-c check-goals-1250-c \
	check-budgets-1250-c power-breakdown-1250-c check-spares-1250-c

own-checks-1250-c:
	@scripts/run_steps.sh $(OWN_CHECK_1250_C_STEPS)

.PHONY: $(OWN_CHECK_1250_C_STEPS)

# Sources and chains
xcheck-1250-c: c1250-src
	@$(MAKE) --no-print-directory xcheck-1250 $(REVC_1250_GRADE)

scan-shift-1250-c: c1250-src
	@$(MAKE) --no-print-directory scan-shift-1250 $(REVC_1250_GRADE)

# Layout alone
check-channels-1250-c:
	@$(MAKE) --no-print-directory check-channels-1250 $(REVC_1250_GRADE)

check-vt-1250-c:
	@$(MAKE) --no-print-directory check-vt-1250 $(REVC_1250_GRADE)

check-skew-1250-c:
	@$(MAKE) --no-print-directory check-skew-1250 $(REVC_1250_GRADE)

check-row-lead-1250-c:
	@$(MAKE) --no-print-directory check-row-lead-1250 $(REVC_1250_GRADE)

check-goals-1250-c:
	@$(MAKE) --no-print-directory check-goals-1250 $(REVC_1250_GRADE)

check-spares-1250-c:
	@$(MAKE) --no-print-directory check-spares-1250 $(REVC_1250_GRADE)

# Peak load and drop. The tile's peak run is taken as revision B's own
# check left it, so make is told never to run it again from here.
power-peak-1250-c: c1250-src
	@$(call grade_need,$(REVC_1250_TILE_PEAK)/report.json)
	@$(MAKE) --no-print-directory power-peak-1250 $(REVC_1250_GRADE) -o $(REVC_1250_TILE_PEAK)/report.json

ir-instances-1250-c: c1250-src
	@$(call grade_need,$(REVC_1250_TILE_PEAK)/report.json)
	@$(MAKE) --no-print-directory ir-instances-1250 $(REVC_1250_GRADE) -o $(REVC_1250_TILE_PEAK)/report.json

# Whole runs of both levels
flat-timing-1250-c:
	@$(MAKE) --no-print-directory flat-timing-1250 $(REVC_1250_GRADE)

check-budgets-1250-c:
	@$(call grade_need_run,$(TOP_1250C_RUN),signoff-top-1250-c)
	@$(MAKE) --no-print-directory check-budgets-1250 $(REVC_1250_GRADE)

power-breakdown-1250-c:
	@$(call grade_need_run,$(TOP_1250C_RUN),signoff-top-1250-c)
	@$(MAKE) --no-print-directory power-breakdown-1250 $(REVC_1250_GRADE)

# Hand-off set of revision C: revision B's tile with its sign-off
# constraints, revision C's top, the drop maps of every instance, the spare
# lists of both levels and a manifest that names the runs
HANDOFF_1250_C := build/handoff_1250_c
TOP_1250C_MODE_SDC := $(foreach mode,func shift,$(TOP_1250C_VIEWS)/$(TOP)_$(mode).sdc)

$(TOP_1250C_VIEWS)/modes.sha: $(TOP_1250C_VIEWS)/$(TOP)_SS.lib FORCE
	$(call top_stamp,$(TOP_1250C_VIEWS)/inputs.sha $(TOP_1250C_VIEWS)/$(TOP)_SS.spef $(wildcard constraints/$(TOP_1250)/*.sdc) \
	$(TOP_1250C_SCRIPTS) flow/$(TOP_1250C)/modes.tcl,$(LAYOUT_VERSION))

$(TOP_1250C_MODE_SDC): $(TOP_1250C_VIEWS)/$(TOP)_%.sdc: $(TOP_1250C_VIEWS)/modes.sha
	VIEW_MODE=$* $(LAYOUT) flow/$(TOP_1250C)/modes.tcl > $(TOP_1250C_BUILD)/logs/modes_$*.log 2>&1

HANDOFF_1250_C_TOP := $(TOP_1250C_BUILD)/final/$(TOP).gds $(TOP_1250C_BUILD)/final/$(TOP).def $(TOP_1250C_VIEWS)/$(TOP).lef \
	$(TOP_1250C_VIEWS)/$(TOP).v $(TOP_1250C_MODE_SDC) \
	$(foreach corner,SS TT FF,$(TOP_1250C_VIEWS)/$(TOP)_$(corner).lib $(TOP_1250C_VIEWS)/$(TOP)_$(corner).spef)
REVC_1250_IR := $(REVC_1250_CHECKS)/ir
REVC_1250_IR_MORE = $(filter-out $(REVC_1250_IR)/summary.tsv $(REVC_1250_IR)/instance_%.png,$(wildcard $(REVC_1250_IR)/*.png $(REVC_1250_IR)/*.csv $(REVC_1250_IR)/*.tsv))

handoff-1250-c: $(HANDOFF_B_TILE) $(HANDOFF_1250_C_TOP)
	@test -s $(REVC_1250_IR)/summary.tsv || { echo "no drop maps in $(REVC_1250_IR) (make ir-instances-1250-c)"; exit 1; }
	rm -rf $(HANDOFF_1250_C)
	mkdir -p $(HANDOFF_1250_C)/$(TILE) $(HANDOFF_1250_C)/$(TOP)/ir
	cp $(HANDOFF_B_TILE) $(HANDOFF_1250_C)/$(TILE)/
	cp $(HANDOFF_1250_C_TOP) $(HANDOFF_1250_C)/$(TOP)/
	cp -r constraints/$(TILE_1250) $(HANDOFF_1250_C)/$(TILE)/constraints
	cp -r $(TILE_B_SIGNOFF_SDC_DIR) $(HANDOFF_1250_C)/$(TILE)/constraints/signoff
	cp -r constraints/$(TOP_1250) $(HANDOFF_1250_C)/$(TOP)/constraints
	cp $(REVC_1250_IR)/summary.tsv $(REVC_1250_IR)/instance_*.png $(REVC_1250_IR_MORE) $(HANDOFF_1250_C)/$(TOP)/ir/
	$(MAKE) --no-print-directory check-spares-1250-c SPARE_LISTS=$(HANDOFF_1250_C)
	python3 scripts/handoff_manifest.py $(HANDOFF_1250_C) --target handoff-1250-c \
	    --run $(TILE)=$(TILE_B_RUN) --run $(TOP)=$(TOP_1250C_RUN) \
	    --layout $(TILE)=$(TILE_B_BUILD)/final --layout $(TOP)=$(TOP_1250C_BUILD)/final
	@echo "hand-off set of revision C in $(HANDOFF_1250_C)"

# Picture of revision C's top with the spare clusters coloured by the clock
# root of their flops, from the list that check-spares-1250-c writes
REVC_1250_SPARE_LISTS := $(REVC_1250_CHECKS)/spares/lists

doc/figures/$(TOP_1250C)_spares.png: $(TOP_1250C_BUILD)/final/$(TOP).def $(REVC_1250_SPARE_LISTS)/$(TOP)/$(TOP)_spares.tsv scripts/spare_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/spare_picture.py --def $< $(addprefix --lef ,$(ASAP7_CELL_LEFS) $(RAM_LEF) $(TILE_B_VIEWS)/$(TILE).lef) \
	    --spares $(word 2,$^) --sites $(TOP_1250C_BUILD)/spares/sites.tsv --title $(TOP_1250C) --width 900 --png $@

pictures-1250-c: doc/figures/$(TOP_1250C)_spares.png
