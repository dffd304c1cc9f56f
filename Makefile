# Syndrome predecoder: both levels, their checks and the hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/lib/asap7.mk
include tools/tools.mk
include flow/predecoder_tile/flow.mk
include flow/predecoder/flow.mk
include flow/predecoder_eco/flow.mk
include flow/predecoder_tile_1250/flow.mk
include flow/predecoder_1250/flow.mk
include tools/equivalence.mk
include tools/xcheck.mk
include tools/scan.mk
include scripts/checks.mk
include flow/checks.mk
include flow/predecoder_eco/checks.mk
include tools/eco_checks.mk
include flow/predecoder_1250/checks.mk
include tools/grade_checks.mk
include scripts/goals.mk
include scripts/budgets.mk
include scripts/power_breakdown.mk
include scripts/row_lead.mk
include scripts/spares.mk
include flow/predecoder_1250/metal.mk
include flow/predecoder_1250_m1/flow.mk
include flow/predecoder_1250_m1/checks.mk
include flow/predecoder_tile_1250_b/flow.mk
include flow/predecoder_1250_b/flow.mk
include flow/predecoder_1250_b/checks.mk
include flow/predecoder_c/flow.mk
include flow/predecoder_c/checks.mk
include flow/predecoder_1250_c/flow.mk
include flow/predecoder_1250_c/checks.mk

CHECK_OUT := build/checks

.PHONY: help ci handoff signoff signoff-tile signoff-top signoff-eco own-checks lock-bench-top lock-design-tile lock-bench-eco early-tile early-top equivalence-tile
.PHONY: handoff-1250 signoff-tile-1250 signoff-top-1250 lock-design-tile-1250 lock-design-1250 early-tile-1250 early-top-1250
.PHONY: signoff-m1 lock-bench-m1 handoff-1250-m1

help:
	@echo "make ci        what CI runs: lock, design and bench, tile flow to global placement,"
	@echo "               equivalence, early sign-off of every level, floorplan checks"
	@echo "make signoff   the released levels from a clean checkout to GDS: the 1.06 GHz tile and"
	@echo "               revision C of its top, revision B's tile of the 1.25 GHz grade and revision C"
	@echo "               of the grade's top, then the sign-off command and the own checks"
	@echo "make handoff-c after make signoff: views, constraints and drop maps of the 1.06 GHz tile and"
	@echo "               revision C of its top in build/handoff_c"
	@echo "make handoff-1250-c"
	@echo "               after make signoff: revision B's tile and revision C of the grade's top in"
	@echo "               build/handoff_1250_c"
	@echo "The hand-off sets of earlier releases (handoff, handoff-1250, handoff-1250-m1,"
	@echo "handoff-1250-b) are built at their release commits."

# Sign-off command, groups that need only the sources
lock-bench-top:
	signoff run signoff/predecoder.toml -j 8 --only lock,design,bench,coverage,mutants --out $(CHECK_OUT)/predecoder

lock-design-tile:
	signoff run signoff/predecoder_tile.toml -j 8 --only lock,design,bench --out $(CHECK_OUT)/predecoder_tile

# Release 1.1 on its patched sources
lock-bench-eco: eco-src
	signoff run signoff/$(ECO).toml -j 8 --only lock,design,bench --out $(CHECK_OUT)/$(ECO)

# Constraints and taps before routing
early-tile: $(TILE_BUILD)/place/place.def
	signoff run signoff/predecoder_tile.toml -j 4 --early $< --out $(CHECK_OUT)/predecoder_tile.early

early-top: $(TOP_BUILD)/synth/$(TOP).v
	signoff run signoff/predecoder.toml -j 4 --early $< --out $(CHECK_OUT)/predecoder.early

# The 1.25 GHz grade. Its tile starts from the floorplan of the routed
# 1.06 GHz tile, so CI routes that tile before placing the grade's.
lock-design-tile-1250:
	signoff run signoff/$(TILE_1250).toml -j 4 --only lock,design --out $(CHECK_OUT)/$(TILE_1250)

lock-design-1250: eco-src
	signoff run signoff/$(TOP_1250).toml -j 4 --only lock,design --out $(CHECK_OUT)/$(TOP_1250)

# Metal revision 1 on its patched sources
lock-bench-m1: m1-src
	signoff run signoff/$(M1).toml -j 8 --only lock,design,bench --out $(CHECK_OUT)/$(M1)

early-tile-1250: $(TILE_1250_BUILD)/place/place.def
	signoff run signoff/$(TILE_1250).toml -j 4 --early $< --out $(CHECK_OUT)/$(TILE_1250).early

early-top-1250: $(TOP_1250_BUILD)/synth/$(TOP).v
	signoff run signoff/$(TOP_1250).toml -j 4 --early $< --out $(CHECK_OUT)/$(TOP_1250).early

# CI: every step runs, and the tally decides
CI_STEPS := lock-bench-top lock-design-tile xcheck test-xcheck-bad place-tile check-floorplan-tile \
	test-check-floorplan equivalence-tile test-equivalence-tile-bad scan-shift-tile test-scan-shift-bad \
	test-check-vt-bad test-ir-compose-bad early-tile synth-top early-top

CI_STEPS += lock-design-tile-1250 lock-design-1250 early-tile-1250 check-floorplan-tile-1250 synth-top-1250 early-top-1250
CI_STEPS += test-check-goals-bad test-flat-timing-goal-bad test-check-skew-open-bad test-check-skew-open-pass test-power-breakdown-bad
CI_STEPS += test-check-spares-bad check-floorplan-tile-b early-tile-b

# The benches and early runs of the released tops, and revision B's tile's
# design check, need only the patched sources, so they run beside the other
# steps once those exist. They take the sources' stamps as they are, which
# the other steps may write at the same time.
CI_SIDE_STEPS := lock-design-tile-b lock-bench-c synth-top-c early-top-c lock-bench-1250-c synth-top-1250-c early-top-1250-c
CI_SIDE_FLAGS := -o $(ECO_SRC)/inputs.sha -o $(REVB_SRC)/inputs.sha -o $(REVC_SRC)/inputs.sha -o $(REVC_1250_SRC)/inputs.sha

ci:
	@mkdir -p $(CHECK_OUT)
	@$(MAKE) --no-print-directory b-src c-src c1250-src
	@STEP_MAKE_FLAGS="$(CI_SIDE_FLAGS)" scripts/run_steps.sh $(CI_SIDE_STEPS) > $(CHECK_OUT)/ci_side.log 2>&1 & side=$$!; \
	scripts/run_steps.sh $(CI_STEPS) | tee $(CHECK_OUT)/ci_main.log; main=$${PIPESTATUS[0]}; \
	wait $$side; side_status=$$?; \
	echo "=== steps run beside the others, log in $(CHECK_OUT)/ci_side.log"; cat $(CHECK_OUT)/ci_side.log; \
	tail -qn1 $(CHECK_OUT)/ci_main.log $(CHECK_OUT)/ci_side.log | \
	    awk '/^[0-9]+ passed, [0-9]+ failed$$/ { passed += $$1; failed += $$3; read++ } \
	    END { if (read != 2) { print "a tally of the CI steps is missing"; exit 1 } print passed " passed, " failed " failed in all" }' || main=1; \
	[ $$main -eq 0 ] && [ $$side_status -eq 0 ]

# Bump feed points for the sign-off IR check, written by the top's floorplan
signoff/predecoder_power.toml: $(TOP_BUILD)/floorplan/floorplan.odb
	{ echo "# Generated by 'make $@' from the feed points that flow/predecoder/power.tcl"; \
	  echo "# writes: a point on each M9 strap under every bump's pad, VDD and VSS in a checkerboard."; \
	  echo "[power]"; cat $(TOP_BUILD)/floorplan/power_sources.toml; } > $@

# Sign-off: every level from a clean checkout to GDS, the tile first, since
# the top's check of levels needs the tile's whole run on the same GDS
# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-tile: final-tile views-tile
	signoff run signoff/predecoder_tile.toml -j 8 $(SIGNOFF_FLAGS)

signoff-top: final-top
	$(HEAVY) signoff run signoff/predecoder.toml -j 8 $(SIGNOFF_FLAGS)

# Release 1.1: the ECO on the routed 1.0 top, which make rebuilds first
signoff-eco: eco-top views-eco signoff/$(ECO)_frozen.toml
	$(HEAVY) signoff run signoff/$(ECO).toml -j 8 $(SIGNOFF_FLAGS)

# The 1.25 GHz grade, tile first. The top's run reads the tile's run folder,
# which a tile run empties first, so the two never run side by side.
signoff-tile-1250: final-tile-1250 views-tile-1250
	signoff run signoff/$(TILE_1250).toml -j 8 $(SIGNOFF_FLAGS)

# Its frozen table reads the routed top of release 1.1.
signoff-top-1250: final-top-1250 views-top-1250 $(ECO_BUILD)/final/$(TOP).def
	@test -s $(GRADE_TILE_RUN)/report.json || { echo "no finished run of the grade's tile in $(GRADE_TILE_RUN)"; exit 1; }
	$(HEAVY) signoff run signoff/$(TOP_1250).toml -j 8 $(SIGNOFF_FLAGS)

# Metal revision 1 of the grade's top, on release 1.4's routed top and the
# grade tile's run, which its check of levels reads
signoff-m1: final-m1 views-tile-1250 m1-src $(M1_BUILD)/synth/$(TOP).v
	@test -s $(GRADE_TILE_RUN)/report.json || { echo "no finished run of the grade's tile in $(GRADE_TILE_RUN)"; exit 1; }
	$(HEAVY) signoff run signoff/$(M1).toml -j 8 $(SIGNOFF_FLAGS)

OWN_CHECK_STEPS := xcheck check-floorplan-tile check-channels-top scan-shift-tile scan-shift-top \
	check-vt check-skew equivalence-tile power-peak-tile power-peak-top ir-instances flat-timing

own-checks:
	@scripts/run_steps.sh $(OWN_CHECK_STEPS)

# make signoff signs off the levels that the project releases: the 1.06 GHz
# tile with revision C of its top, and revision B's tile of the 1.25 GHz
# grade with revision C of the grade's top. Earlier levels are only laid
# out, where a released level starts from them: the 1.0 top and revision
# B's top give the outlines and pins that the frozen tables compare, and
# the grade tile gives revision B's tile its die. The ECO of release 1.1
# and metal revision 1 of release 1.5 are out of this build and of CI. Their
# scripts and patches stay, and make signoff at the release 1.6 commit runs
# them with every earlier level.
#
# The tile's layout and the patched sources come first. Two chains then run
# side by side, each step in turn, each with its log in $(SIGNOFF_STEPS):
# the 1.06 GHz levels, and the grade's. The tops' whole runs and the flat
# timing sessions take much memory, so at most two of them run at a time
# (scripts/slot.sh; three at once ran a 47 GB machine out of memory).
HEAVY := scripts/slot.sh
SIGNOFF_STEPS := build/checks/signoff_steps
SIGNOFF_FIRST := final-tile views-tile eco-src b-src c-src c1250-src
# The tiles' own checks leave out their budgets, which each top's budget
# check holds against that top's parts
OWN_CHECK_TILE_STEPS := check-floorplan-tile scan-shift-tile equivalence-tile power-peak-tile
OWN_CHECK_TILE_B_STEPS := check-floorplan-tile-b scan-shift-tile-b equivalence-tile-b power-peak-tile-b
SIGNOFF_106 := signoff-tile final-top final-top-c views-top-c signoff-top-c $(OWN_CHECK_TILE_STEPS) $(OWN_CHECK_C_STEPS)
SIGNOFF_1250 := final-tile-b views-tile-b signoff-tile-b $(OWN_CHECK_TILE_B_STEPS) final-top-b final-top-1250-c \
	views-top-1250-c signoff-top-1250-c $(OWN_CHECK_1250_C_STEPS)

signoff:
	@rm -rf $(SIGNOFF_STEPS) && mkdir -p $(SIGNOFF_STEPS)
	@export STEP_DONE_DIR=$(SIGNOFF_STEPS)/done SLOT_DIR=$(SIGNOFF_STEPS)/slots && mkdir -p $$STEP_DONE_DIR && \
	scripts/run_steps.sh $(SIGNOFF_FIRST) 2>&1 | tee $(SIGNOFF_STEPS)/first.log; \
	for chain in 106 1250; do \
	    case $$chain in 106) steps="$(SIGNOFF_106)";; 1250) steps="$(SIGNOFF_1250)";; esac; \
	    scripts/run_steps.sh $$steps > $(SIGNOFF_STEPS)/chain_$$chain.log 2>&1 & \
	done; \
	echo "=== two chains side by side, logs in $(SIGNOFF_STEPS)/chain_{106,1250}.log"; wait; \
	for log in chain_106 chain_1250; do echo "=== $$log"; grep '^===\|^failed steps\|passed, .* failed$$\|^SIGNOFF ' $(SIGNOFF_STEPS)/$$log.log; done; \
	tail -qn1 $(SIGNOFF_STEPS)/first.log $(SIGNOFF_STEPS)/chain_*.log | \
	    awk '/^[0-9]+ passed, [0-9]+ failed$$/ { passed += $$1; failed += $$3; read++ } \
	    END { if (read != 3) { print "a tally of the sign-off steps is missing"; exit 1 } \
	          print passed " passed, " failed " failed in all"; exit failed > 0 }'

# Hand-off set: GDS, abstracts, timing models, netlists, parasitics and mode
# constraints of both levels, the drop map of every tile instance, and a
# manifest that ties each file to its sign-off run and commit
HANDOFF := build/handoff

# Constraints of each mode as the timer reads them on the routed layout. The
# port budgets there name the register from whose clock arrival they count.
TOP_MODE_SDC := $(foreach mode,func shift,$(TOP_VIEWS)/$(TOP)_$(mode).sdc)

# The tile's modes are written from its sign-off constraints, whose budgets
# were measured at the top, while its layout and views keep the planned ones.
# The mode script reads constraints/predecoder_tile/MODE.sdc and writes
# views/predecoder_tile_MODE.sdc, so the mode signoff/func reads the sign-off
# file and writes into a folder of its own. The hand-off renames the files.
TILE_SIGNOFF_SDC := $(wildcard constraints/$(TILE)/signoff/*.sdc)
TILE_MODES := $(TILE_VIEWS)/$(TILE)_signoff
TILE_MODE_SDC := $(foreach mode,func shift,$(TILE_MODES)/$(mode).sdc)

$(TILE_MODES)/modes.sha: $(TILE_VIEWS)/$(TILE)_SS.lib FORCE
	$(call content_stamp,$(TILE_BUILD)/final/inputs.sha $(TILE_VIEWS)/$(TILE)_SS.spef $(TILE_SDC) $(TILE_SIGNOFF_SDC) \
	$(TILE_SCRIPTS) flow/$(TILE)/modes.tcl,$(LAYOUT_VERSION))

$(TILE_MODE_SDC): $(TILE_MODES)/%.sdc: $(TILE_MODES)/modes.sha
	VIEW_MODE=signoff/$* $(LAYOUT) flow/$(TILE)/modes.tcl > $(TILE_BUILD)/logs/modes_signoff_$*.log 2>&1

$(TOP_VIEWS)/modes.sha: $(TOP_VIEWS)/$(TOP)_SS.lib FORCE
	$(call content_stamp,$(TOP_VIEWS)/inputs.sha $(TOP_VIEWS)/$(TOP)_SS.spef flow/$(TOP)/modes.tcl,$(LAYOUT_VERSION))

$(TOP_MODE_SDC): $(TOP_VIEWS)/$(TOP)_%.sdc: $(TOP_VIEWS)/modes.sha
	VIEW_MODE=$* $(LAYOUT) flow/$(TOP)/modes.tcl > $(TOP_BUILD)/logs/modes_$*.log 2>&1

# The tile's parasitics come with its timing view of the same corner
$(foreach corner,SS TT FF,$(TILE_VIEWS)/$(TILE)_$(corner).spef): $(TILE_VIEWS)/$(TILE)_%.spef: $(TILE_VIEWS)/$(TILE)_%.lib ;

HANDOFF_TILE := $(TILE_VIEWS)/$(TILE).gds $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE).v $(TILE_MODE_SDC) \
	$(foreach corner,SS TT FF,$(TILE_VIEWS)/$(TILE)_$(corner).lib $(TILE_VIEWS)/$(TILE)_$(corner).spef)
# The top of release 1.1 is the ECO'd one, with the 1.0 tile
ECO_MODE_SDC := $(foreach mode,func shift,$(ECO_VIEWS)/$(TOP)_$(mode).sdc)
HANDOFF_TOP := $(ECO_BUILD)/final/$(TOP).gds $(ECO_BUILD)/final/$(TOP).def $(ECO_VIEWS)/$(TOP).lef $(ECO_VIEWS)/$(TOP).v $(ECO_MODE_SDC) \
	$(foreach corner,SS TT FF,$(ECO_VIEWS)/$(TOP)_$(corner).lib $(ECO_VIEWS)/$(TOP)_$(corner).spef)

# Drop maps and tables of the instances, as the drop check of the ECO'd top leaves them
IR_MAPS := $(ECO_CHECKS)/ir
IR_MAPS_MORE = $(filter-out $(IR_MAPS)/summary.tsv $(IR_MAPS)/instance_%.png,$(wildcard $(IR_MAPS)/*.png $(IR_MAPS)/*.csv $(IR_MAPS)/*.tsv))

handoff: $(HANDOFF_TILE) $(HANDOFF_TOP)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/$(TILE) $(HANDOFF)/$(TOP)/ir
	cp $(filter-out $(TILE_MODE_SDC),$(HANDOFF_TILE)) $(HANDOFF)/$(TILE)/
	$(foreach mode,func shift,cp $(TILE_MODES)/$(mode).sdc $(HANDOFF)/$(TILE)/$(TILE)_$(mode).sdc;)
	cp $(HANDOFF_TOP) $(HANDOFF)/$(TOP)/
	cp -r constraints/$(TILE) $(HANDOFF)/$(TILE)/constraints
	cp -r constraints/$(TOP) $(HANDOFF)/$(TOP)/constraints
	cp $(IR_MAPS)/summary.tsv $(IR_MAPS)/instance_*.png $(IR_MAPS_MORE) $(HANDOFF)/$(TOP)/ir/
	python3 scripts/handoff_manifest.py $(HANDOFF) --run $(TILE)=build/signoff/$(TILE) --run $(TOP)=build/signoff/$(ECO) \
	    --layout $(TOP)=$(ECO_BUILD)/final
	@echo "hand-off set in $(HANDOFF)"

# Hand-off set of the 1.25 GHz grade: the same views of both of its levels,
# the DEF of each, and the drop maps of its own check at every instance
HANDOFF_1250 := build/handoff_1250

TILE_1250_MODE_SDC := $(foreach mode,func shift,$(TILE_1250_VIEWS)/$(TILE)_$(mode).sdc)
TOP_1250_MODE_SDC := $(foreach mode,func shift,$(TOP_1250_VIEWS)/$(TOP)_$(mode).sdc)

$(TILE_1250_VIEWS)/modes.sha: $(TILE_1250_VIEWS)/$(TILE)_SS.lib FORCE
	$(call content_stamp,$(TILE_1250_BUILD)/final/inputs.sha $(TILE_1250_VIEWS)/$(TILE)_SS.spef $(TILE_1250_SDC) \
	$(TILE_1250_SCRIPTS) flow/$(TILE_1250)/modes.tcl,$(LAYOUT_VERSION))

$(TILE_1250_MODE_SDC): $(TILE_1250_VIEWS)/$(TILE)_%.sdc: $(TILE_1250_VIEWS)/modes.sha
	VIEW_MODE=$* $(LAYOUT) flow/$(TILE_1250)/modes.tcl > $(TILE_1250_BUILD)/logs/modes_$*.log 2>&1

$(TOP_1250_VIEWS)/modes.sha: $(TOP_1250_VIEWS)/$(TOP)_SS.lib FORCE
	$(call top_stamp,$(TOP_1250_VIEWS)/inputs.sha $(TOP_1250_VIEWS)/$(TOP)_SS.spef $(wildcard constraints/$(TOP_1250)/*.sdc) \
	$(TOP_1250_SCRIPTS) flow/$(TOP_1250)/modes.tcl,$(LAYOUT_VERSION))

$(TOP_1250_MODE_SDC): $(TOP_1250_VIEWS)/$(TOP)_%.sdc: $(TOP_1250_VIEWS)/modes.sha
	VIEW_MODE=$* $(LAYOUT) flow/$(TOP_1250)/modes.tcl > $(TOP_1250_BUILD)/logs/modes_$*.log 2>&1

HANDOFF_1250_TILE := $(TILE_1250_BUILD)/final/$(TILE).def $(TILE_1250_VIEWS)/$(TILE).gds $(TILE_1250_VIEWS)/$(TILE).lef \
	$(TILE_1250_VIEWS)/$(TILE).v $(TILE_1250_MODE_SDC) \
	$(foreach corner,SS TT FF,$(TILE_1250_VIEWS)/$(TILE)_$(corner).lib $(TILE_1250_VIEWS)/$(TILE)_$(corner).spef)
HANDOFF_1250_TOP := $(TOP_1250_BUILD)/final/$(TOP).gds $(TOP_1250_BUILD)/final/$(TOP).def $(TOP_1250_VIEWS)/$(TOP).lef \
	$(TOP_1250_VIEWS)/$(TOP).v $(TOP_1250_MODE_SDC) \
	$(foreach corner,SS TT FF,$(TOP_1250_VIEWS)/$(TOP)_$(corner).lib $(TOP_1250_VIEWS)/$(TOP)_$(corner).spef)

IR_MAPS_1250_MORE = $(filter-out $(GRADE_IR)/summary.tsv $(GRADE_IR)/instance_%.png,$(wildcard $(GRADE_IR)/*.png $(GRADE_IR)/*.csv $(GRADE_IR)/*.tsv))

# The levels keep their design names in the set, which the manifest reads
handoff-1250: $(HANDOFF_1250_TILE) $(HANDOFF_1250_TOP)
	@test -s $(GRADE_IR)/summary.tsv || { echo "no drop maps in $(GRADE_IR) (make ir-instances-1250)"; exit 1; }
	rm -rf $(HANDOFF_1250)
	mkdir -p $(HANDOFF_1250)/$(TILE) $(HANDOFF_1250)/$(TOP)/ir
	cp $(HANDOFF_1250_TILE) $(HANDOFF_1250)/$(TILE)/
	cp $(HANDOFF_1250_TOP) $(HANDOFF_1250)/$(TOP)/
	cp -r constraints/$(TILE_1250) $(HANDOFF_1250)/$(TILE)/constraints
	cp -r constraints/$(TOP_1250) $(HANDOFF_1250)/$(TOP)/constraints
	cp $(GRADE_IR)/summary.tsv $(GRADE_IR)/instance_*.png $(IR_MAPS_1250_MORE) $(HANDOFF_1250)/$(TOP)/ir/
	$(MAKE) --no-print-directory check-spares-1250 SPARE_LISTS=$(HANDOFF_1250)
	python3 scripts/handoff_manifest.py $(HANDOFF_1250) --target handoff-1250 \
	    --run $(TILE)=$(GRADE_TILE_RUN) --run $(TOP)=$(GRADE_TOP_RUN) \
	    --layout $(TILE)=$(TILE_1250_BUILD)/final --layout $(TOP)=$(TOP_1250_BUILD)/final
	@echo "hand-off set of the 1.25 GHz grade in $(HANDOFF_1250)"

# Hand-off set of metal revision 1: the grade's set with the revised top's
# views, the tile's views of release 1.4 and the spare lists with the used
# spares marked
HANDOFF_1250_M1 := build/handoff_1250_m1
HANDOFF_M1_TOP := $(M1_FINAL)/$(TOP).gds $(M1_FINAL)/$(TOP).def $(M1_VIEWS)/$(TOP).lef $(M1_VIEWS)/$(TOP).v $(M1_MODE_SDC) \
	$(foreach corner,SS TT FF,$(M1_VIEWS)/$(TOP)_$(corner).lib $(M1_VIEWS)/$(TOP)_$(corner).spef)
IR_MAPS_M1 := $(M1_CHECKS)/ir
IR_MAPS_M1_MORE = $(filter-out $(IR_MAPS_M1)/summary.tsv $(IR_MAPS_M1)/instance_%.png,$(wildcard $(IR_MAPS_M1)/*.png $(IR_MAPS_M1)/*.csv $(IR_MAPS_M1)/*.tsv))

handoff-1250-m1: $(HANDOFF_1250_TILE) $(HANDOFF_M1_TOP) $(M1_USED_SPARES)
	@test -s $(IR_MAPS_M1)/summary.tsv || { echo "no drop maps in $(IR_MAPS_M1) (make ir-instances-m1)"; exit 1; }
	rm -rf $(HANDOFF_1250_M1)
	mkdir -p $(HANDOFF_1250_M1)/$(TILE) $(HANDOFF_1250_M1)/$(TOP)/ir
	cp $(HANDOFF_1250_TILE) $(HANDOFF_1250_M1)/$(TILE)/
	cp $(HANDOFF_M1_TOP) $(HANDOFF_1250_M1)/$(TOP)/
	cp -r constraints/$(TILE_1250) $(HANDOFF_1250_M1)/$(TILE)/constraints
	cp -r constraints/$(TOP_1250) $(HANDOFF_1250_M1)/$(TOP)/constraints
	cp $(IR_MAPS_M1)/summary.tsv $(IR_MAPS_M1)/instance_*.png $(IR_MAPS_M1_MORE) $(HANDOFF_1250_M1)/$(TOP)/ir/
	$(MAKE) --no-print-directory check-spares-m1 SPARE_LISTS=$(HANDOFF_1250_M1)
	python3 scripts/handoff_manifest.py $(HANDOFF_1250_M1) --target handoff-1250-m1 \
	    --run $(TILE)=$(GRADE_TILE_RUN) --run $(TOP)=$(M1_RUN) \
	    --layout $(TILE)=$(TILE_1250_BUILD)/final --layout $(TOP)=$(M1_FINAL)
	@echo "hand-off set of metal revision 1 in $(HANDOFF_1250_M1)"
