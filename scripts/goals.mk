# Release goals of the 1.25 GHz top that the sign-off command does not measure, with their runs on bad inputs

.PHONY: check-goals-1250 test-check-goals-bad test-flat-timing-goal-bad test-check-skew-open-bad test-check-skew-open-pass

GOALS_OUT ?= build/checks/goals

# Goals against the figures of release 1.2. Nearly all of its 3,999 hold
# buffers at the top sat on the row inputs (3,595), because their registers
# are clocked late against a minimum input delay of 0, and those buffers
# are most of the growth of the top's own cells from 23,382 to 29,125. An
# earlier clock at the row registers removes them. Flat setup must not fall
# below the +28.0 ps of release 1.2.
GOAL_ROW_HOLD_BUFFERS := 900
GOAL_HOLD_BUFFERS := 1500
GOAL_OWN_CELLS := 26500
GOAL_FLAT_SETUP_PS := 28.0
# Revision B orders each chain by clock group, so that scan shift needs few
# hold cells (72 in release 1.4). Only its check sets the goal.
GOAL_SCAN_HOLD_BUFFERS ?=

# Hold buffers and own cells

# The routed top under check, which no rule here builds
GOALS_LAYOUT ?= $(GRADE_TOP_FINAL)
GOALS_LEFS = $(ASAP7_CELL_LEFS) $(RAM_LEF) $(GRADE_TILE_LEF)
goals_run = python3 scripts/check_goals.py --def $(1)/$(TOP).def --netlist $(1)/$(TOP).v $(addprefix --lef ,$(2)) \
	--row-hold-limit $(3) --hold-limit $(4) --placed-limit $(5) $(if $(6),--scan-hold-limit $(6))

check-goals-1250:
	@mkdir -p $(GOALS_OUT)
	@set -o pipefail; $(call goals_run,$(GOALS_LAYOUT),$(GOALS_LEFS),$(GOAL_ROW_HOLD_BUFFERS),$(GOAL_HOLD_BUFFERS),$(GOAL_OWN_CELLS),$(GOAL_SCAN_HOLD_BUFFERS)) \
	    | tee $(GOALS_OUT)/goals.log

# A made-up top with 11 hold cells, 5 of them on the row inputs (one a port
# buffer resized to a delay cell) and 1 on a scan path, and 17
# own cells: it must fail on limits one below each figure and pass on the
# figures themselves. Its copy with a hold cell more, on the way into the
# tile's scan input, must count 2 on scan paths. A DEF cut short and a
# missing DEF must fail as unread.
GOALS_CASE := tests/cases/goals_bad
GOALS_CASE_LEFS = $(ASAP7_CELL_LEFS) $(RAM_LEF) $(GOALS_CASE)/tile.lef

test-check-goals-bad:
	@mkdir -p $(GOALS_OUT)/bad
	@if $(call goals_run,$(GOALS_CASE),$(GOALS_CASE_LEFS),4,10,16) > $(GOALS_OUT)/bad/over.log 2>&1; then \
	    cat $(GOALS_OUT)/bad/over.log; echo "check_goals passed figures over their limits"; exit 1; fi
	@grep -v '^read ' $(GOALS_OUT)/bad/over.log | diff - $(GOALS_CASE)/expected.txt
	@$(call goals_run,$(GOALS_CASE),$(GOALS_CASE_LEFS),5,11,17) > $(GOALS_OUT)/bad/at.log 2>&1 || \
	    { cat $(GOALS_OUT)/bad/at.log; echo "check_goals failed figures at their limits"; exit 1; }
	@grep -q '^3 passed, 0 failed$$' $(GOALS_OUT)/bad/at.log
	@if $(call goals_run,$(GOALS_CASE),$(GOALS_CASE_LEFS),5,11,17,0) > $(GOALS_OUT)/bad/scan.log 2>&1; then \
	    cat $(GOALS_OUT)/bad/scan.log; echo "check_goals passed a scan hold cell over its limit"; exit 1; fi
	@grep -q '^FAIL hold buffers on scan paths: 1 (limit 0)$$' $(GOALS_OUT)/bad/scan.log
	@$(call goals_run,$(GOALS_CASE),$(GOALS_CASE_LEFS),5,11,17,1) > $(GOALS_OUT)/bad/scan_at.log 2>&1 || \
	    { cat $(GOALS_OUT)/bad/scan_at.log; echo "check_goals failed a scan hold figure at its limit"; exit 1; }
	@grep -q '^4 passed, 0 failed$$' $(GOALS_OUT)/bad/scan_at.log
	@if $(call goals_run,$(GOALS_CASE)/tile_scan_in,$(GOALS_CASE_LEFS),5,12,18,1) > $(GOALS_OUT)/bad/tile_scan_in.log 2>&1; then \
	    cat $(GOALS_OUT)/bad/tile_scan_in.log; echo "check_goals took a hold cell into a tile's scan input off the scan paths"; exit 1; fi
	@grep -q '^FAIL hold buffers on scan paths: 2 (limit 1)$$' $(GOALS_OUT)/bad/tile_scan_in.log
	@cp $(GOALS_CASE)/predecoder.v $(GOALS_OUT)/bad/predecoder.v
	@cp $(GOALS_CASE)/predecoder_cut.def $(GOALS_OUT)/bad/predecoder.def
	@if $(call goals_run,$(GOALS_OUT)/bad,$(GOALS_CASE_LEFS),5,11,17) > $(GOALS_OUT)/bad/cut.log 2>&1; then \
	    echo "check_goals passed a DEF cut short"; exit 1; fi
	@grep -q '^FAIL input: .*the COMPONENTS section has no end$$' $(GOALS_OUT)/bad/cut.log
	@rm $(GOALS_OUT)/bad/predecoder.def
	@if $(call goals_run,$(GOALS_OUT)/bad,$(GOALS_CASE_LEFS),5,11,17) > $(GOALS_OUT)/bad/missing.log 2>&1; then \
	    echo "check_goals passed without a DEF"; exit 1; fi
	@grep -q '^FAIL input: .*No such file or directory' $(GOALS_OUT)/bad/missing.log
	@grep -h '^FAIL' $(GOALS_OUT)/bad/over.log $(GOALS_OUT)/bad/scan.log $(GOALS_OUT)/bad/cut.log $(GOALS_OUT)/bad/missing.log
	@echo "check_goals failed on figures over their limits and on a cut and a missing DEF, as it must"

# Flat timing setup

# The grade's flat timing carries the goal beside its zero limit, so that
# every session's setup line is also held to it
flat-timing-1250: export FLAT_SETUP_GOAL_PS := $(GOAL_FLAT_SETUP_PS)

# A made-up top and tile whose worst path, across the tile's boundary, has
# +13.0 ps of setup slack: above the zero limit, below the goal
FLAT_GOAL_CASE := tests/cases/flat_goal_bad

test-flat-timing-goal-bad: FLAT_TOP_RUN = $(FLAT_GOAL_CASE)/top
test-flat-timing-goal-bad: FLAT_TILE_RUN = $(FLAT_GOAL_CASE)/tile
test-flat-timing-goal-bad: FLAT_CONSTRAINTS = $(FLAT_GOAL_CASE)
test-flat-timing-goal-bad: FLAT_SETUP_GOAL_PS = $(GOAL_FLAT_SETUP_PS)
test-flat-timing-goal-bad:
	@if $(call flat_session,func_SS,$(GOALS_OUT)/flat_bad,); then \
	    cat $(GOALS_OUT)/flat_bad/func_SS/summary.txt; echo "flat timing passed a setup slack below the goal"; exit 1; fi
	@grep -q '^PASS func SS setup worst 13.0 ps' $(GOALS_OUT)/flat_bad/func_SS/summary.txt
	@grep '^FAIL func SS setup goal: worst 13.0 ps, at least +28.0 ps$$' $(GOALS_OUT)/flat_bad/func_SS/summary.txt
	@echo "flat timing failed on the setup goal, as it must"

# Skew with an open output

# A made-up tile whose full adder leaves its carry open, alone and under a
# top. With every loaded net extracted the open carry must pass. With the
# parasitics of the adder's sum left out, the sum must fail as unread
# while the carry is still excused.
SKEW_OPEN_CASE := tests/cases/skew_open
SKEW_OPEN_RUN = SKEW_TILE_NETLIST=$(SKEW_OPEN_CASE)/tile.v SKEW_TILE_SPEF=$(SKEW_OPEN_CASE)/$(1).spef \
	SKEW_SDC=$(SKEW_OPEN_CASE)/func.sdc SKEW_LIMIT_PS=100 SKEW_CORNER=SS
SKEW_OPEN_TOP = SKEW_RAM_LIB=$(RAM_LIB) SKEW_TOP_NETLIST=$(SKEW_OPEN_CASE)/top.v SKEW_TOP_SPEF=$(SKEW_OPEN_CASE)/top.spef
skew_open = env $(2) $(LAYOUT) scripts/check_skew.tcl > $(GOALS_OUT)/skew_open/$(1).log 2>&1

test-check-skew-open-pass:
	@mkdir -p $(GOALS_OUT)/skew_open
	@$(call skew_open,tile_pass,$(call SKEW_OPEN_RUN,tile)) || \
	    { tail -5 $(GOALS_OUT)/skew_open/tile_pass.log; echo "check_skew failed the tile with an open carry"; exit 1; }
	@$(call skew_open,top_pass,$(call SKEW_OPEN_RUN,tile) $(SKEW_OPEN_TOP)) || \
	    { tail -5 $(GOALS_OUT)/skew_open/top_pass.log; echo "check_skew failed the top with an open carry"; exit 1; }
	@grep '^no parasitics at _1_/CON, which drives no load$$' $(GOALS_OUT)/skew_open/tile_pass.log
	@grep '^no parasitics at u_tile/_1_/CON, which is on no net$$' $(GOALS_OUT)/skew_open/top_pass.log
	@grep -h '^PASS clk SS, registers:' $(GOALS_OUT)/skew_open/tile_pass.log $(GOALS_OUT)/skew_open/top_pass.log
	@grep -q '^1 passed, 0 failed$$' $(GOALS_OUT)/skew_open/tile_pass.log
	@grep -q '^1 passed, 0 failed$$' $(GOALS_OUT)/skew_open/top_pass.log
	@echo "check_skew passed the open carry alone and under the top, as it must"

test-check-skew-open-bad:
	@mkdir -p $(GOALS_OUT)/skew_open
	@if $(call skew_open,tile_bad,$(call SKEW_OPEN_RUN,tile_unread)); then \
	    echo "check_skew passed the tile with its sum unread"; exit 1; fi
	@if $(call skew_open,top_bad,$(call SKEW_OPEN_RUN,tile_unread) $(SKEW_OPEN_TOP)); then \
	    echo "check_skew passed the top with the tile's sum unread"; exit 1; fi
	@grep -q '^  no parasitics at _1_/SN$$' $(GOALS_OUT)/skew_open/tile_bad.log
	@grep -q '^  no parasitics at u_tile/_1_/SN$$' $(GOALS_OUT)/skew_open/top_bad.log
	@grep -q '^no parasitics at u_tile/_1_/CON, which is on no net$$' $(GOALS_OUT)/skew_open/top_bad.log
	@grep -h '^FAIL input: 1 loaded nets have no parasitics$$' $(GOALS_OUT)/skew_open/tile_bad.log $(GOALS_OUT)/skew_open/top_bad.log
	@echo "check_skew failed on the unread sum alone and under the top, as it must"
