# Own checks of the 1.25 GHz grade, in a folder of their own beside those of the releases

.PHONY: own-checks-1250 check-channels-1250 check-vt-1250 check-skew-1250 power-peak-tile-1250 power-peak-1250 \
	ir-instances-1250 flat-timing-1250

# Layouts under check and the grade's whole sign-off runs. The checks read
# them where they stand and have no rule that builds them, so no check can
# start a layout run or a whole run of either level.
GRADE_CHECKS ?= build/checks/grade

# The tile under check: its level, its layout folder, its views and its
# whole run. Revision B names its own.
GRADE_TILE_LEVEL ?= $(TILE_1250)
GRADE_TILE_BUILD ?= $(TILE_1250_BUILD)
GRADE_TILE_VIEWS ?= $(TILE_1250_VIEWS)
GRADE_TILE_RUN ?= build/signoff/$(GRADE_TILE_LEVEL)
GRADE_TILE_SIGNOFF ?= signoff-tile-1250
GRADE_TILE_LEF = $(GRADE_TILE_VIEWS)/$(TILE).lef

# The top under check: its level, the target of its whole run, its layout
# and final folders and its patched sources. A metal revision of the grade's
# top names its own, with the grade's tile and floorplan.
GRADE_TOP_LEVEL ?= $(TOP_1250)
GRADE_TOP_SIGNOFF ?= signoff-top-1250
GRADE_TOP_BUILD ?= $(TOP_1250_BUILD)
GRADE_TOP_FINAL ?= $(GRADE_TOP_BUILD)/final
GRADE_TOP_RUN ?= build/signoff/$(GRADE_TOP_LEVEL)
GRADE_TOP_SRC ?= $(ECO_SRC)
grade_sources = $(patsubst $(ECO_SRC)/%,$(GRADE_TOP_SRC)/%,$(1))

OWN_CHECK_1250_STEPS := check-floorplan-tile-1250 check-channels-1250 xcheck-1250 scan-shift-tile-1250 scan-shift-1250 \
	check-vt-1250 check-skew-1250 check-row-lead-1250 test-check-row-lead-bad equivalence-tile-1250 power-peak-tile-1250 power-peak-1250 ir-instances-1250 \
	flat-timing-1250 check-goals-1250 check-budgets-1250 test-check-budgets-bad power-breakdown-1250 check-spares-1250 test-scan-shift-used-spare-bad

own-checks-1250:
	@scripts/run_steps.sh $(OWN_CHECK_1250_STEPS)

# Missing inputs
grade_need = for file in $(1); do test -s $$file || { echo "FAIL input: $$file is missing"; exit 1; }; done
grade_need_run = test -s $(1)/report.json || { echo "FAIL input: no whole sign-off run in $(1) (make $(2))"; exit 1; }

# Floorplan and threshold mix

# The grade's setup takes the 1.06 GHz top's settings and overrides some
check-channels-1250:
	@$(call grade_need,$(GRADE_TOP_BUILD)/place/place.def $(GRADE_TILE_LEF))
	python3 scripts/check_channels.py --def $(GRADE_TOP_BUILD)/place/place.def --lef $(RAM_LEF) --lef $(GRADE_TILE_LEF) \
	    --setup flow/$(TOP)/setup.tcl --setup flow/$(TOP_1250)/setup.tcl

check-vt-1250:
	@python3 scripts/check_vt_share.py --tile $(GRADE_TILE_BUILD)/final/$(TILE).v --top $(GRADE_TOP_FINAL)/$(TOP).v

# Clock skew

# The sessions of check-skew with the grade's netlists, parasitics and
# constraints in place of those of 1.06 GHz
grade_inputs = $(subst constraints/$(TOP)/,constraints/$(TOP_1250)/,$(subst constraints/$(TILE)/,constraints/$(TILE_1250)/,\
	$(subst $(TOP_BUILD)/final/,$(GRADE_TOP_FINAL)/,$(subst $(TILE_BUILD)/final/,$(GRADE_TILE_BUILD)/final/,$(1)))))
GRADE_SKEW_TILE_RUN = $(call grade_inputs,$(SKEW_TILE_RUN))
GRADE_SKEW_TOP_RUN = $(call grade_inputs,$(SKEW_TOP_RUN))

check-skew-1250: SKEW_BUILD = $(GRADE_CHECKS)/skew
check-skew-1250:
	@mkdir -p $(SKEW_BUILD)
	@passed=0; failed=0; \
	$(foreach corner,SS FF,$(call skew_session,tile,$(GRADE_SKEW_TILE_RUN),$(corner))) \
	$(foreach corner,SS FF,$(call skew_session,top,$(GRADE_SKEW_TOP_RUN),$(corner))) \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Peak load

# Each peak run is repeated when its layout, its configuration or, at the
# top, the tile's peak figure changes. The top's copy of its configuration
# names the tile's peak power, as for 1.06 GHz.
GRADE_PEAK_TILE ?= $(GRADE_CHECKS)/ir/$(GRADE_TILE_LEVEL)_peak
GRADE_PEAK_TOP := $(GRADE_CHECKS)/ir/$(GRADE_TOP_LEVEL)_peak

power-peak-tile-1250: $(GRADE_PEAK_TILE)/report.json
power-peak-1250: $(GRADE_PEAK_TOP)/report.json

$(GRADE_PEAK_TILE).sha: FORCE
	$(call top_stamp,$(GRADE_TILE_BUILD)/final/$(TILE).def signoff/$(GRADE_TILE_LEVEL).toml signoff/$(TILE_1250).limits.toml,$(PEAK_RUN))

$(GRADE_PEAK_TILE)/report.json: $(GRADE_PEAK_TILE).sha
	@$(call grade_need,$(GRADE_TILE_BUILD)/final/$(TILE).def)
	signoff run signoff/$(GRADE_TILE_LEVEL).toml -j 4 --only power,ir -D power_run=$(PEAK_RUN) --out $(@D)

$(GRADE_PEAK_TOP).sha: $(GRADE_PEAK_TILE)/report.json FORCE
	$(call top_stamp,$< $(GRADE_TOP_FINAL)/$(TOP).def signoff/$(GRADE_TOP_LEVEL).toml signoff/$(TOP_1250).limits.toml,$(PEAK_RUN))

$(GRADE_PEAK_TOP)/report.json: $(GRADE_PEAK_TOP).sha
	@$(call grade_need,$(GRADE_TOP_FINAL)/$(TOP).def)
	{ echo 'include = "signoff/$(GRADE_TOP_LEVEL).toml"'; echo 'name = "$(GRADE_TOP_LEVEL)"'; echo '[power]'; \
	  python3 -c 'import json, sys; print("macro_mw.predecoder_tile = %.4f" % json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(GRADE_PEAK_TILE)/report.json; } > $(GRADE_PEAK_TOP).toml
	signoff run $(GRADE_PEAK_TOP).toml -j 4 --only power,ir -D power_run=$(PEAK_RUN) --out $(@D)

# Drop at every tile instance

# The drop script runs through the grade's wrapper with the grade's tile
# views, on the database in the final folder under check. The top's run
# must have judged the database on disk, whose instances its power table
# names, and the bump feed points that the grade shares with the 1.06 GHz
# top must still be the grade's own. A metal revision keeps release 1.4's
# floorplan, so its feed points and bumps are read from there.
GRADE_IR := $(GRADE_CHECKS)/ir
GRADE_IR_TOP_RUNS := $(GRADE_TOP_RUN) $(GRADE_PEAK_TOP)
GRADE_IR_TILE_RUNS := $(GRADE_TILE_RUN) $(GRADE_PEAK_TILE)

define grade_ir_solution
	IR_OUT=$(GRADE_IR)/$(1) IR_MODE=$(1) IR_POWERS=$(GRADE_IR)/inputs/powers.tsv \
	IR_SINKS_VDD=$(GRADE_IR)/inputs/sinks_VDD.csv IR_SINKS_VSS=$(GRADE_IR)/inputs/sinks_VSS.csv \
	IR_TILE_WATTS=$$(cat $(GRADE_IR)/inputs/tile_watts) IR_VSRC=$(GRADE_IR)/inputs/feeds_NET.vsrc IR_LAYOUT=$(GRADE_TOP_FINAL) \
	TILE_LEF=$(GRADE_TILE_LEF) TILE_LIB_TT=$(GRADE_TILE_VIEWS)/$(TILE)_TT.lib \
	$(LAYOUT) flow/$(TOP_1250)/ir_instances.tcl > $(GRADE_IR)/$(1).log 2>&1 || { tail -3 $(GRADE_IR)/$(1).log; exit 1; }
endef

grade_same_layout = python3 -c 'import hashlib, json, sys; \
	judged = json.load(open(sys.argv[1] + "/report.json"))["inputs"].get(sys.argv[2]); \
	same = judged == hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	same or print(f"FAIL input: {sys.argv[1]} did not judge the {sys.argv[2]} on disk"); sys.exit(not same)' $(1) $(2)

ir-instances-1250: $(GRADE_PEAK_TOP)/report.json
	@$(call grade_need_run,$(GRADE_TILE_RUN),$(GRADE_TILE_SIGNOFF))
	@$(call grade_need_run,$(GRADE_TOP_RUN),$(GRADE_TOP_SIGNOFF))
	@$(call grade_need,$(GRADE_TOP_FINAL)/$(TOP).odb $(GRADE_TOP_BUILD)/floorplan/power_sources.toml)
	@$(call grade_same_layout,$(GRADE_TOP_RUN),$(GRADE_TOP_FINAL)/$(TOP).def)
	@sed 1,3d signoff/$(TOP)_power.toml | diff -q - $(GRADE_TOP_BUILD)/floorplan/power_sources.toml > /dev/null || \
	    { echo "FAIL input: the grade's bump feed points differ from signoff/$(TOP)_power.toml"; exit 1; }
	rm -rf $(GRADE_IR)/inputs $(GRADE_IR)/resolved $(GRADE_IR)/lumped $(GRADE_IR)/instance_* $(GRADE_IR)/summary.tsv
	python3 scripts/ir_inputs.py --top $(GRADE_IR_TOP_RUNS) --tile $(GRADE_IR_TILE_RUNS) --limits signoff/$(TOP_1250).limits.toml \
	    --sources signoff/$(TOP)_power.toml --out $(GRADE_IR)/inputs
	$(call grade_ir_solution,resolved)
	$(call grade_ir_solution,lumped)
	set -o pipefail; python3 scripts/ir_compose.py --resolved $(GRADE_IR)/resolved --lumped $(GRADE_IR)/lumped \
	    --command $(GRADE_IR_TOP_RUNS) --tile $(GRADE_IR_TILE_RUNS) --bumps $(GRADE_TOP_BUILD)/floorplan/bumps_NET.vsrc \
	    --out $(GRADE_IR) | tee $(GRADE_IR)/compose.log

# Flat timing: the grade's whole runs, each mode timed by the grade's constraints
flat-timing-1250:
	@$(call grade_need_run,$(GRADE_TILE_RUN),$(GRADE_TILE_SIGNOFF))
	@$(call grade_need_run,$(GRADE_TOP_RUN),$(GRADE_TOP_SIGNOFF))
	@$(HEAVY) $(MAKE) --no-print-directory flat-timing CHECKS_OUT=$(GRADE_CHECKS) FLAT_TOP_RUN=$(GRADE_TOP_RUN) \
	    FLAT_TILE_RUN=$(GRADE_TILE_RUN) FLAT_CONSTRAINTS=constraints/$(TOP_1250)
