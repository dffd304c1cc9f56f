# Sign-off, own checks and hand-off of revision B of the 1.25 GHz grade

.PHONY: signoff-tile-b signoff-top-b lock-bench-b lock-design-tile-b early-tile-b early-top-b own-checks-b handoff-1250-b

REVB_CHECKS := build/checks/revision_b
# Revision B's tile signs off and hands off with these constraints; its
# layout and views keep the grade tile's
TILE_B_SIGNOFF_SDC_DIR := constraints/$(TILE_B)/signoff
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
# Each configuration's frozen table reads release 1.4's final DEF of its level
signoff-tile-b: final-tile-b views-tile-b b-src $(TILE_1250_BUILD)/final/$(TILE).def
	signoff run signoff/$(TILE_B).toml -j 8 $(SIGNOFF_FLAGS)

signoff-top-b: final-top-b views-top-b b-src $(TOP_1250_BUILD)/final/$(TOP).def
	@test -s $(TILE_B_RUN)/report.json || { echo "no finished run of revision B's tile in $(TILE_B_RUN)"; exit 1; }
	$(HEAVY) signoff run signoff/$(TOP_B).toml -j 8 $(SIGNOFF_FLAGS)

# The grade's own checks on revision B: both levels, their whole runs and
# revision B's patched sources stand in for release 1.4's, and every output
# goes to a folder of its own. The spare check takes revision B's mixes and
# measures reach by clock root, and the goals add the scan paths' hold cells.
REVB_SPARE_MIX := flop_0=SDFHx1_ASAP7_75t_R flop_1=SDFHx1_ASAP7_75t_R nand2_0=NAND2x2_ASAP7_75t_R nand2_1=NAND2x2_ASAP7_75t_R \
	nor2_0=NOR2x2_ASAP7_75t_R nor2_1=NOR2x2_ASAP7_75t_R inv_0=INVx2_ASAP7_75t_R inv_1=INVx2_ASAP7_75t_R \
	ao21=AO21x2_ASAP7_75t_R oa21=OA21x2_ASAP7_75t_R xor2=XOR2x2_ASAP7_75t_R buf=BUFx6f_ASAP7_75t_R tie=TIELOx1_ASAP7_75t_R
REVB_SPARE_MIX_TOP := flop_0=SDFHx1_ASAP7_75t_R flop_1=SDFHx1_ASAP7_75t_R nand2_0=NAND2x2_ASAP7_75t_SL \
	nand2_1=NAND2x2_ASAP7_75t_SL nor2_0=NOR2x2_ASAP7_75t_SL nor2_1=NOR2x2_ASAP7_75t_SL inv_0=INVx2_ASAP7_75t_SL \
	inv_1=INVx2_ASAP7_75t_SL ao21=AO21x2_ASAP7_75t_SL oa21=OA21x2_ASAP7_75t_SL xor2=XOR2x2_ASAP7_75t_SL \
	buf=BUFx6f_ASAP7_75t_SL tie=TIELOx1_ASAP7_75t_R
REVB_SCAN_HOLD_BUFFERS := 20

REVB_GRADE = GRADE_TILE_LEVEL=$(TILE_B) GRADE_TILE_BUILD=$(TILE_B_BUILD) GRADE_TILE_VIEWS=$(TILE_B_VIEWS) \
	GRADE_TILE_RUN=$(TILE_B_RUN) GRADE_TILE_BUDGETS=$(TILE_B_SIGNOFF_SDC_DIR)/interface.sdc GRADE_TILE_SIGNOFF=signoff-tile-b GRADE_TOP_LEVEL=$(TOP_B) GRADE_TOP_SIGNOFF=signoff-top-b \
	GRADE_TOP_BUILD=$(TOP_B_BUILD) GRADE_TOP_FINAL=$(TOP_B_BUILD)/final GRADE_TOP_RUN=$(TOP_B_RUN) GRADE_TOP_SRC=$(REVB_SRC) \
	GRADE_CHECKS=$(REVB_CHECKS) SPARES_OUT=$(REVB_CHECKS)/spares ROW_LEAD_OUT=$(REVB_CHECKS)/row_lead \
	GOALS_OUT=$(REVB_CHECKS)/goals BUDGETS_OUT=$(REVB_CHECKS)/budgets POWER_OUT=$(REVB_CHECKS)/power \
	POWER_LABEL="Revision B" SPARE_MIX="$(REVB_SPARE_MIX)" SPARE_MIX_TOP="$(REVB_SPARE_MIX_TOP)" SPARE_CHECK_OPTIONS=--clock-root \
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

# Metal trial on a scratch copy of revision B's routed top, which is not
# released: one spare stage in the register block's read data, in a count's
# clear and in a count's increment, with setup through each before and
# after. The top and its tile views are copied into a scratch folder, again
# whenever the routed top changes.
REVB_TRIAL := build/metal_b

.PHONY: metal-trial-b signoff-metal-trial-b

$(REVB_TRIAL)/top/$(TOP).odb: $(TOP_B_BUILD)/final/$(TOP).odb $(TILE_B_LIBS)
	@mkdir -p $(@D) $(REVB_TRIAL)/tile_views
	cp $(TOP_B_BUILD)/final/$(TOP).odb $(TOP_B_BUILD)/final/$(TOP).def $(TOP_B_BUILD)/final/$(TOP).spef $(@D)/
	cp $(TILE_B_VIEWS)/$(TILE).lef $(TILE_B_VIEWS)/$(TILE).gds $(TILE_B_VIEWS)/$(TILE)_*.lib $(REVB_TRIAL)/tile_views/

metal-trial-b: $(REVB_TRIAL)/top/$(TOP).odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) metal-top-1250 METAL_PATCH=flow/$(TOP_B)/metal_trial.patch METAL_TOP_START=$< \
	    METAL_TOP_OUT=$(REVB_TRIAL)/trial METAL_TILE_VIEWS=$(REVB_TRIAL)/tile_views

signoff-metal-trial-b: metal-trial-b b-src $(TOP_1250_BUILD)/final/$(TOP).def
	@test -s $(TILE_B_RUN)/report.json || { echo "no finished run of revision B's tile in $(TILE_B_RUN)"; exit 1; }
	signoff run signoff/$(TOP_B)_trial.toml -j 4 --only frozen,slack --out $(REVB_TRIAL)/signoff

# Hand-off set of revision B: GDS, DEF, LEF, Liberty, netlist, SPEF and mode
# constraints of both levels, the drop maps of every instance, the spare
# lists with each spare flop's clock root, and a manifest that names the
# runs. The constraints are the grade's, with revision B's tile sign-off
# constraints in the tile's constraints/signoff.
HANDOFF_1250_B := build/handoff_1250_b
TILE_B_MODE_SDC := $(foreach mode,func shift,$(TILE_B_VIEWS)/$(TILE)_$(mode).sdc)
TOP_B_MODE_SDC := $(foreach mode,func shift,$(TOP_B_VIEWS)/$(TOP)_$(mode).sdc)

$(TILE_B_VIEWS)/modes.sha: $(TILE_B_VIEWS)/$(TILE)_SS.lib FORCE
	$(call content_stamp,$(TILE_B_BUILD)/final/inputs.sha $(TILE_B_VIEWS)/$(TILE)_SS.spef $(TILE_1250_SDC) \
	$(wildcard $(TILE_B_SIGNOFF_SDC_DIR)/*.sdc) \
	$(TILE_B_SCRIPTS) flow/$(TILE_B)/modes.tcl,$(LAYOUT_VERSION))

$(TILE_B_MODE_SDC): $(TILE_B_VIEWS)/$(TILE)_%.sdc: $(TILE_B_VIEWS)/modes.sha
	VIEW_MODE=$* $(LAYOUT) flow/$(TILE_B)/modes.tcl > $(TILE_B_BUILD)/logs/modes_$*.log 2>&1

$(TOP_B_VIEWS)/modes.sha: $(TOP_B_VIEWS)/$(TOP)_SS.lib FORCE
	$(call top_stamp,$(TOP_B_VIEWS)/inputs.sha $(TOP_B_VIEWS)/$(TOP)_SS.spef $(wildcard constraints/$(TOP_1250)/*.sdc) \
	$(TOP_B_SCRIPTS) flow/$(TOP_B)/modes.tcl,$(LAYOUT_VERSION))

$(TOP_B_MODE_SDC): $(TOP_B_VIEWS)/$(TOP)_%.sdc: $(TOP_B_VIEWS)/modes.sha
	VIEW_MODE=$* $(LAYOUT) flow/$(TOP_B)/modes.tcl > $(TOP_B_BUILD)/logs/modes_$*.log 2>&1

HANDOFF_B_TILE := $(TILE_B_BUILD)/final/$(TILE).def $(TILE_B_VIEWS)/$(TILE).gds $(TILE_B_VIEWS)/$(TILE).lef \
	$(TILE_B_VIEWS)/$(TILE).v $(TILE_B_MODE_SDC) \
	$(foreach corner,SS TT FF,$(TILE_B_VIEWS)/$(TILE)_$(corner).lib $(TILE_B_VIEWS)/$(TILE)_$(corner).spef)
HANDOFF_B_TOP := $(TOP_B_BUILD)/final/$(TOP).gds $(TOP_B_BUILD)/final/$(TOP).def $(TOP_B_VIEWS)/$(TOP).lef \
	$(TOP_B_VIEWS)/$(TOP).v $(TOP_B_MODE_SDC) \
	$(foreach corner,SS TT FF,$(TOP_B_VIEWS)/$(TOP)_$(corner).lib $(TOP_B_VIEWS)/$(TOP)_$(corner).spef)
REVB_IR := $(REVB_CHECKS)/ir
REVB_IR_MORE = $(filter-out $(REVB_IR)/summary.tsv $(REVB_IR)/instance_%.png,$(wildcard $(REVB_IR)/*.png $(REVB_IR)/*.csv $(REVB_IR)/*.tsv))

handoff-1250-b: $(HANDOFF_B_TILE) $(HANDOFF_B_TOP)
	@test -s $(REVB_IR)/summary.tsv || { echo "no drop maps in $(REVB_IR) (make ir-instances-b)"; exit 1; }
	rm -rf $(HANDOFF_1250_B)
	mkdir -p $(HANDOFF_1250_B)/$(TILE) $(HANDOFF_1250_B)/$(TOP)/ir
	cp $(HANDOFF_B_TILE) $(HANDOFF_1250_B)/$(TILE)/
	cp $(HANDOFF_B_TOP) $(HANDOFF_1250_B)/$(TOP)/
	cp -r constraints/$(TILE_1250) $(HANDOFF_1250_B)/$(TILE)/constraints
	cp -r $(TILE_B_SIGNOFF_SDC_DIR) $(HANDOFF_1250_B)/$(TILE)/constraints/signoff
	cp -r constraints/$(TOP_1250) $(HANDOFF_1250_B)/$(TOP)/constraints
	cp $(REVB_IR)/summary.tsv $(REVB_IR)/instance_*.png $(REVB_IR_MORE) $(HANDOFF_1250_B)/$(TOP)/ir/
	$(MAKE) --no-print-directory check-spares-b SPARE_LISTS=$(HANDOFF_1250_B)
	python3 scripts/handoff_manifest.py $(HANDOFF_1250_B) --target handoff-1250-b \
	    --run $(TILE)=$(TILE_B_RUN) --run $(TOP)=$(TOP_B_RUN) \
	    --layout $(TILE)=$(TILE_B_BUILD)/final --layout $(TOP)=$(TOP_B_BUILD)/final
	@echo "hand-off set of revision B in $(HANDOFF_1250_B)"

# Pictures of both levels with the spare clusters coloured by the clock
# root of their flops, from the lists that check-spares-b writes
REVB_SPARE_LISTS := $(REVB_CHECKS)/spares/lists

doc/figures/$(TILE_B)_spares.png: $(TILE_B_BUILD)/final/$(TILE).def $(REVB_SPARE_LISTS)/$(TILE)/$(TILE)_spares.tsv scripts/spare_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/spare_picture.py --def $< $(addprefix --lef ,$(ASAP7_CELL_LEFS)) \
	    --spares $(word 2,$^) --title $(TILE_B) --width 600 --png $@

doc/figures/$(TOP_B)_spares.png: $(TOP_B_BUILD)/final/$(TOP).def $(REVB_SPARE_LISTS)/$(TOP)/$(TOP)_spares.tsv scripts/spare_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/spare_picture.py --def $< $(addprefix --lef ,$(ASAP7_CELL_LEFS) $(RAM_LEF) $(TILE_B_VIEWS)/$(TILE).lef) \
	    --spares $(word 2,$^) --sites $(TOP_B_BUILD)/spares/sites.tsv --title $(TOP_B) --width 900 --png $@

.PHONY: pictures-b
pictures-b: doc/figures/$(TILE_B)_spares.png doc/figures/$(TOP_B)_spares.png
