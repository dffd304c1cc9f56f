# Sign-off, own checks and hand-off of revision C of the 1.06 GHz top

.PHONY: lock-bench-c early-top-c signoff-top-c own-checks-c handoff-c

REVC_CHECKS := build/checks/revision_c
TOP_C_RUN := build/signoff/$(TOP_C)
TOP_C_CONFIG := signoff/$(TOP_C).toml

# Sign-off command, groups that need only the sources
lock-bench-c: c-src
	signoff run $(TOP_C_CONFIG) -j 8 --only lock,design,bench --out $(CHECK_OUT)/$(TOP_C)

early-top-c: $(TOP_C_BUILD)/synth/$(TOP).v
	signoff run $(TOP_C_CONFIG) -j 4 --early $< --out $(CHECK_OUT)/$(TOP_C).early

# Whole run. The check of levels reads the 1.06 GHz tile's run, and the
# frozen table reads the final DEF of the 1.0 top, whose outline and pins
# release 1.1 kept.
signoff-top-c: final-top-c views-top-c c-src $(TOP_BUILD)/final/$(TOP).def
	@test -s build/signoff/$(TILE)/report.json || { echo "no finished run of the tile in build/signoff/$(TILE)"; exit 1; }
	$(HEAVY) signoff run $(TOP_C_CONFIG) -j 8 $(SIGNOFF_FLAGS)

# Own checks of release 1.1's top, run on revision C: each is the ECO's
# rule in a make of its own, with revision C's layout, whole run,
# configuration, sources and output folder. The sources are made first, and
# that make takes release 1.1's rule for them as done, since ECO_SRC there
# names revision C's copy.
REVC_ECO := ECO_CHECK_BUILD=$(TOP_C_BUILD) ECO_RUN=$(TOP_C_RUN) ECO_CONFIG=$(TOP_C_CONFIG) ECO_CHECKS=$(REVC_CHECKS) \
	ECO_SRC=$(REVC_SRC) ECO_DESIGN=$(TOP_C_DESIGN) ECO_PEAK=$(REVC_CHECKS)/ir/$(TOP_C)_peak \
	IR_BUMPS=$(TOP_C_BUILD)/floorplan/bumps_NET.vsrc -o eco-src

OWN_CHECK_C_STEPS := xcheck-c check-channels-c scan-shift-c check-vt-c check-skew-c power-peak-c ir-instances-c \
	flat-timing-c check-budgets-c check-power-sources-c

own-checks-c:
	@scripts/run_steps.sh $(OWN_CHECK_C_STEPS)

.PHONY: $(OWN_CHECK_C_STEPS)

# Sources and chains
xcheck-c: c-src
	@$(MAKE) --no-print-directory xcheck-eco $(REVC_ECO)

scan-shift-c: c-src
	@$(MAKE) --no-print-directory scan-shift-eco $(REVC_ECO)

# Layout alone
check-channels-c:
	@$(MAKE) --no-print-directory check-channels-eco $(REVC_ECO)

check-vt-c:
	@$(MAKE) --no-print-directory check-vt-eco $(REVC_ECO)

check-skew-c:
	@$(MAKE) --no-print-directory check-skew-eco $(REVC_ECO)

# The sign-off configuration reads the bump feed points of the 1.0 top,
# which revision C's floorplan must give again
check-power-sources-c:
	@test -f $(TOP_C_BUILD)/floorplan/power_sources.toml || { echo "no feed points in $(TOP_C_BUILD)/floorplan"; exit 1; }
	@sed 1,3d signoff/$(TOP)_power.toml | diff - $(TOP_C_BUILD)/floorplan/power_sources.toml && \
	    echo "revision C's bump feed points equal those of signoff/$(TOP)_power.toml"

# Peak load and drop at every tile instance
power-peak-c: c-src
	@$(MAKE) --no-print-directory power-peak-eco $(REVC_ECO)

ir-instances-c: c-src
	@$(MAKE) --no-print-directory ir-instances-eco $(REVC_ECO)

# Whole runs of both levels
flat-timing-c:
	@$(MAKE) --no-print-directory flat-timing-eco $(REVC_ECO)

# The ECO's budget rule names the ECO's layout, so revision C takes the
# common session and comparison with its own layout and run
check-budgets-c: BUDGETS_OUT = $(REVC_CHECKS)/budgets
check-budgets-c:
	@failed=0; $(call budget_run,$(TOP_C),$(TOP_C_BUILD)/final/$(TOP).def,$(TOP_C_RUN),constraints/$(TOP),$(BUDGETS_TILE)) \
	[ $$failed -eq 0 ]

# Hand-off set: the 1.06 GHz tile's files as 'make handoff' collects them,
# and revision C's top with its drop maps. The tile's mode constraints are
# written from its sign-off constraints, by the rule in the Makefile.
HANDOFF_C := build/handoff_c
HANDOFF_C_TILE := $(TILE_VIEWS)/$(TILE).gds $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE).v \
	$(foreach corner,SS TT FF,$(TILE_VIEWS)/$(TILE)_$(corner).lib $(TILE_VIEWS)/$(TILE)_$(corner).spef)
HANDOFF_C_TILE_MODES := $(TILE_VIEWS)/$(TILE)_signoff
HANDOFF_C_TOP := $(TOP_C_BUILD)/final/$(TOP).gds $(TOP_C_BUILD)/final/$(TOP).def $(TOP_C_VIEWS)/$(TOP).lef \
	$(TOP_C_VIEWS)/$(TOP).v $(TOP_C_MODE_SDC) \
	$(foreach corner,SS TT FF,$(TOP_C_VIEWS)/$(TOP)_$(corner).lib $(TOP_C_VIEWS)/$(TOP)_$(corner).spef)
REVC_IR := $(REVC_CHECKS)/ir
REVC_IR_MORE = $(filter-out $(REVC_IR)/summary.tsv $(REVC_IR)/instance_%.png,$(wildcard $(REVC_IR)/*.png $(REVC_IR)/*.csv $(REVC_IR)/*.tsv))

handoff-c: $(HANDOFF_C_TILE) $(foreach mode,func shift,$(HANDOFF_C_TILE_MODES)/$(mode).sdc) $(HANDOFF_C_TOP)
	@test -s $(REVC_IR)/summary.tsv || { echo "no drop maps in $(REVC_IR) (make ir-instances-c)"; exit 1; }
	rm -rf $(HANDOFF_C)
	mkdir -p $(HANDOFF_C)/$(TILE) $(HANDOFF_C)/$(TOP)/ir
	cp $(HANDOFF_C_TILE) $(HANDOFF_C)/$(TILE)/
	$(foreach mode,func shift,cp $(HANDOFF_C_TILE_MODES)/$(mode).sdc $(HANDOFF_C)/$(TILE)/$(TILE)_$(mode).sdc;)
	cp $(HANDOFF_C_TOP) $(HANDOFF_C)/$(TOP)/
	cp -r constraints/$(TILE) $(HANDOFF_C)/$(TILE)/constraints
	cp -r constraints/$(TOP) $(HANDOFF_C)/$(TOP)/constraints
	cp $(REVC_IR)/summary.tsv $(REVC_IR)/instance_*.png $(REVC_IR_MORE) $(HANDOFF_C)/$(TOP)/ir/
	python3 scripts/handoff_manifest.py $(HANDOFF_C) --target handoff-c \
	    --run $(TILE)=build/signoff/$(TILE) --run $(TOP)=$(TOP_C_RUN) --layout $(TOP)=$(TOP_C_BUILD)/final
	@echo "hand-off set of revision C in $(HANDOFF_C)"
