# Spare cells of both grade levels: their check, the lists for the hand-off, and the check's runs on bad inputs

.PHONY: check-spares-1250 test-check-spares-bad

SPARES_OUT ?= build/checks/spares

# Plan of a cluster, kind and cell (Specification, Spare cells)
SPARE_MIX := flop_0=SDFHx1_ASAP7_75t_R flop_1=SDFHx1_ASAP7_75t_R nand2_0=NAND2x1_ASAP7_75t_R nand2_1=NAND2x1_ASAP7_75t_R \
	nor2_0=NOR2x1_ASAP7_75t_R nor2_1=NOR2x1_ASAP7_75t_R inv_0=INVx2_ASAP7_75t_R inv_1=INVx2_ASAP7_75t_R \
	ao21=AO21x1_ASAP7_75t_R oa21=OA21x2_ASAP7_75t_R xor2=XOR2x2_ASAP7_75t_R buf=BUFx6f_ASAP7_75t_R tie=TIELOx1_ASAP7_75t_R
SPARE_SHARE_PCT := 1 2
SPARE_REACH_TILE_UM := 20
SPARE_REACH_TOP_UM := 40
SPARE_CLOCK_PORTS := clk reg_clk

# Registers are the cells that the kit's sequential Liberty models as flops,
# latches or clock gates; one corner is enough to tell them apart
SPARE_LIBERTY := $(foreach lib,$(FLOW_LIBS_SS),$(if $(findstring _SEQ_,$(lib)),$(lib)))

spares_run = python3 scripts/check_spares.py --def $(1) $(addprefix --lef ,$(2)) $(addprefix --liberty ,$(SPARE_LIBERTY)) \
	$(addprefix --mix ,$(or $(5),$(SPARE_MIX))) --share $(SPARE_SHARE_PCT) $(addprefix --clock-port ,$(SPARE_CLOCK_PORTS)) --reach $(3) $(4)

# Both routed levels, which no rule here builds, the top from the final
# folder under check. A fix's used spares come in as SPARE_USED_TILE or
# SPARE_USED_TOP, a file of names. The lists go
# where the hand-off set wants them when SPARE_LISTS names its folder.
SPARE_LISTS ?= $(SPARES_OUT)/lists
SPARE_USED_TILE ?=
SPARE_USED_TOP ?=

# Revision B measures reach by clock root and fails a spare flop that does
# not run freely (SPARE_CHECK_OPTIONS=--clock-root)
SPARE_CHECK_OPTIONS ?=
# A level whose top clusters differ from the tile's names them here
SPARE_MIX_TOP ?=

define spares_level
	log=$(SPARES_OUT)/$(2).log; echo "$(2), log in $$log"; mkdir -p $(SPARE_LISTS)/$(2); \
	$(call spares_run,$(1),$(3),$(4),--list $(SPARE_LISTS)/$(2)/$(2)_spares.tsv $(if $(5),--used $(5)) $(SPARE_CHECK_OPTIONS),$(6)) > $$log 2>&1; \
	status=$$?; grep -v '^read ' $$log; [ $$status -eq 0 ] || failed=$$((failed + 1));
endef

check-spares-1250:
	@mkdir -p $(SPARES_OUT)
	@failed=0; \
	$(call spares_level,$(GRADE_TILE_BUILD)/final/$(TILE).def,$(TILE),$(ASAP7_CELL_LEFS),$(SPARE_REACH_TILE_UM),$(SPARE_USED_TILE)) \
	$(call spares_level,$(GRADE_TOP_FINAL)/$(TOP).def,$(TOP),$(ASAP7_CELL_LEFS) $(RAM_LEF) $(GRADE_TILE_LEF),$(SPARE_REACH_TOP_UM),$(SPARE_USED_TOP),$(SPARE_MIX_TOP)) \
	[ $$failed -eq 0 ] && echo "spares of both levels passed" || { echo "spares failed at $$failed levels"; exit 1; }

# Made-up level of 2,151 cells with three clusters (1.8% spares) and eight
# registers within 20 um of one, written by the generator beside it. With
# cluster 2 gone the share (1.2%) and the mix still pass and two registers
# lie beyond reach; with one input off its tie net only the ties fail. The
# same level cut short must fail as unread.
#
# The same level on clk and reg_clk, with a fourth cluster of reg_clk flops
# beside the register port and cluster 1 on a free-running leaf, passes
# with and without --clock-root. Two copies still pass the default check:
# with spare_1_flop_1 moved behind the clock gate, --clock-root must fail
# that flop, and with cluster 0's flops moved to reg_clk it must fail the
# reach of the clk registers beside cluster 0.
SPARES_CASE := tests/cases/spares_bad
SPARES_BAD := $(SPARES_OUT)/bad
SPARES_CASES := good cluster_removed floating_input clock_roots gated_flop reg_clk_cluster
spares_case = $(call spares_run,$(SPARES_CASE)/$(1).def,$(ASAP7_CELL_LEFS),$(SPARE_REACH_TILE_UM),$(2)) > $(SPARES_BAD)/$(1).log 2>&1
spares_root_case = $(call spares_run,$(SPARES_CASE)/$(1).def,$(ASAP7_CELL_LEFS),$(SPARE_REACH_TILE_UM),--clock-root $(2)) \
	> $(SPARES_BAD)/$(1)_root.log 2>&1

test-check-spares-bad:
	@rm -rf $(SPARES_BAD)
	@mkdir -p $(SPARES_BAD)/cases
	@python3 $(SPARES_CASE)/make_cases.py --out $(SPARES_BAD)/cases
	@for case in $(SPARES_CASES); do \
	    cmp -s $(SPARES_BAD)/cases/$$case.def $(SPARES_CASE)/$$case.def || \
	    { echo "$(SPARES_CASE)/$$case.def differs from what make_cases.py writes"; exit 1; }; done

	@$(call spares_case,good,--list $(SPARES_BAD)/good_spares.tsv) || \
	    { cat $(SPARES_BAD)/good.log; echo "check_spares failed the good level"; exit 1; }
	@grep -q '^4 passed, 0 failed$$' $(SPARES_BAD)/good.log
	@test $$(grep -c '^spare_[0-9]*_' $(SPARES_BAD)/good_spares.tsv) -eq 39 || \
	    { echo "the list of the good level does not hold its 39 spares"; exit 1; }

	@if $(call spares_case,cluster_removed,); then \
	    cat $(SPARES_BAD)/cluster_removed.log; echo "check_spares passed a level with a cluster removed"; exit 1; fi
	@grep -q '^FAIL reach: .* 2 of 8 registers .* beyond: u_core.shift\[4\]$$_DFF_P_, u_core.shift\[5\]$$_DFF_P_$$' $(SPARES_BAD)/cluster_removed.log && \
	 grep -q '^PASS mix: 2 of 2 clusters complete' $(SPARES_BAD)/cluster_removed.log && \
	 grep -q '^3 passed, 1 failed$$' $(SPARES_BAD)/cluster_removed.log || \
	    { cat $(SPARES_BAD)/cluster_removed.log; echo "check_spares failed the removed cluster for another reason"; exit 1; }

	@if $(call spares_case,floating_input,); then \
	    cat $(SPARES_BAD)/floating_input.log; echo "check_spares passed a floating spare input"; exit 1; fi
	@grep -q '^FAIL ties: 1 fault in .*: spare_1_nand2_0/B is on no net$$' $(SPARES_BAD)/floating_input.log && \
	 grep -q '^3 passed, 1 failed$$' $(SPARES_BAD)/floating_input.log || \
	    { cat $(SPARES_BAD)/floating_input.log; echo "check_spares failed the floating input for another reason"; exit 1; }

	@echo "spare_2_nand2_0" > $(SPARES_BAD)/used.txt
	@if $(call spares_run,$(SPARES_CASE)/good.def,$(ASAP7_CELL_LEFS),$(SPARE_REACH_TILE_UM),--used $(SPARES_BAD)/used.txt) \
	    > $(SPARES_BAD)/good_used.log 2>&1; then \
	    cat $(SPARES_BAD)/good_used.log; echo "check_spares counted a cluster that a fix drew on as complete"; exit 1; fi
	@grep -q '^FAIL reach: .* 2 of 8 registers .* beyond: u_core.shift\[4\]$$_DFF_P_, u_core.shift\[5\]$$_DFF_P_$$' $(SPARES_BAD)/good_used.log && \
	 grep -q '^PASS mix: 2 of 3 clusters complete and unused (1 drawn on by a fix: spare_2)' $(SPARES_BAD)/good_used.log || \
	    { cat $(SPARES_BAD)/good_used.log; echo "check_spares failed the drawn-on cluster for another reason"; exit 1; }

	@head -n -20 $(SPARES_CASE)/good.def > $(SPARES_BAD)/cut.def
	@if $(call spares_run,$(SPARES_BAD)/cut.def,$(ASAP7_CELL_LEFS),$(SPARE_REACH_TILE_UM),) > $(SPARES_BAD)/cut.log 2>&1; then \
	    echo "check_spares passed a DEF cut short"; exit 1; fi
	@grep -q '^FAIL input: .*the NETS section has no end$$' $(SPARES_BAD)/cut.log

	@for case in clock_roots gated_flop reg_clk_cluster; do \
	    $(call spares_case,$$case,) || { cat $(SPARES_BAD)/$$case.log; echo "check_spares failed $$case.def without --clock-root"; exit 1; }; \
	    grep -q '^4 passed, 0 failed$$' $(SPARES_BAD)/$$case.log || \
	    { cat $(SPARES_BAD)/$$case.log; echo "check_spares passed $$case.def for another reason"; exit 1; }; done

	@$(call spares_root_case,clock_roots,--list $(SPARES_BAD)/clock_roots_spares.tsv) || \
	    { cat $(SPARES_BAD)/clock_roots_root.log; echo "check_spares failed the level on two clocks under --clock-root"; exit 1; }
	@grep -q '^PASS clocks: 8 spare flops run freely on a leaf of their own tree, 6 on clk and 2 on reg_clk$$' $(SPARES_BAD)/clock_roots_root.log && \
	 grep -q '^PASS reach: .* clk worst [0-9.]* um, 0 of 8 beyond; reg_clk worst [0-9.]* um, 0 of 2 beyond$$' $(SPARES_BAD)/clock_roots_root.log && \
	 grep -q '^5 passed, 0 failed$$' $(SPARES_BAD)/clock_roots_root.log || \
	    { cat $(SPARES_BAD)/clock_roots_root.log; echo "check_spares judged the level on two clocks wrongly"; exit 1; }
	@test "$$(awk -F '\t' '$$1 ~ /_flop_/ { print $$1 "=" $$9 }' $(SPARES_BAD)/clock_roots_spares.tsv | paste -sd ' ')" = \
	    "spare_0_flop_0=clk spare_0_flop_1=clk spare_1_flop_0=clk spare_1_flop_1=clk spare_2_flop_0=clk spare_2_flop_1=clk spare_3_flop_0=reg_clk spare_3_flop_1=reg_clk" || \
	    { echo "the list of the level on two clocks gives the wrong clock roots"; exit 1; }

	@if $(call spares_root_case,gated_flop,--list $(SPARES_BAD)/gated_flop_spares.tsv); then \
	    cat $(SPARES_BAD)/gated_flop_root.log; echo "check_spares passed a spare flop behind a clock gate"; exit 1; fi
	@grep -q '^FAIL clocks: 1 of 8 spare flops does not run freely: spare_1_flop_1 behind clock gate u_core.gate.gate (ICGx1_ASAP7_75t_R);' $(SPARES_BAD)/gated_flop_root.log && \
	 grep -q '^FAIL reach: .* clk worst [0-9.]* um, 2 of 8 beyond: u_core.shift\[2\]$$_DFF_P_, u_core.shift\[3\]$$_DFF_P_; reg_clk worst [0-9.]* um, 0 of 2 beyond$$' $(SPARES_BAD)/gated_flop_root.log && \
	 grep -q '^3 passed, 2 failed$$' $(SPARES_BAD)/gated_flop_root.log && \
	 awk -F '\t' '$$1 == "spare_1_flop_1" && $$9 == "gated:u_core.gate.gate" { found = 1 } END { exit !found }' \
	    $(SPARES_BAD)/gated_flop_spares.tsv || \
	    { cat $(SPARES_BAD)/gated_flop_root.log; echo "check_spares failed the gated spare flop for another reason"; exit 1; }

	@if $(call spares_root_case,reg_clk_cluster,); then \
	    cat $(SPARES_BAD)/reg_clk_cluster_root.log; echo "check_spares passed clk registers whose only near cluster has reg_clk flops"; exit 1; fi
	@grep -q '^PASS clocks: 8 spare flops run freely on a leaf of their own tree, 4 on clk and 4 on reg_clk$$' $(SPARES_BAD)/reg_clk_cluster_root.log && \
	 grep -q '^FAIL reach: .* clk worst [0-9.]* um, 2 of 8 beyond: u_core.shift\[0\]$$_DFF_P_, u_core.shift\[1\]$$_DFF_P_; reg_clk worst [0-9.]* um, 0 of 2 beyond$$' $(SPARES_BAD)/reg_clk_cluster_root.log && \
	 grep -q '^4 passed, 1 failed$$' $(SPARES_BAD)/reg_clk_cluster_root.log || \
	    { cat $(SPARES_BAD)/reg_clk_cluster_root.log; echo "check_spares failed the reg_clk cluster for another reason"; exit 1; }

	@grep -h '^FAIL' $(SPARES_BAD)/cluster_removed.log $(SPARES_BAD)/floating_input.log $(SPARES_BAD)/good_used.log $(SPARES_BAD)/cut.log \
	    $(SPARES_BAD)/gated_flop_root.log $(SPARES_BAD)/reg_clk_cluster_root.log
	@echo "check_spares passed the good level and failed the removed cluster, the floating input, the cluster drawn on by a fix and the cut DEF, as it must"
	@echo "check_spares --clock-root passed the level on two clocks and failed the gated spare flop and the reg_clk cluster beside clk registers, which the default check passes, as it must"

# Scan with a fix's used spares: a spare flop that a fix has taken into
# the logic must be on a chain, so the grade tile's own netlist with its
# spare_0_flop_0 named as used must fail the trace on that flop, and a
# used name that the netlist lacks must stop it
.PHONY: test-scan-shift-used-spare-bad
SPARES_SCAN := $(SPARES_OUT)/scan_used
spares_trace = python3 scripts/scan_chains.py trace --netlist $(TILE_1250_BUILD)/final/$(TILE).v --top $(TILE) \
	--outside 'spare_*' --json $(SPARES_SCAN)/$(1).json $(2) > $(SPARES_SCAN)/$(1).log 2>&1

test-scan-shift-used-spare-bad:
	@rm -rf $(SPARES_SCAN) && mkdir -p $(SPARES_SCAN)
	@$(call spares_trace,clean,) || { tail -3 $(SPARES_SCAN)/clean.log; echo "the trace failed the tile as built"; exit 1; }
	@echo "spare_0_flop_0  # taken into the logic, left off the chains" > $(SPARES_SCAN)/used.txt
	@if $(call spares_trace,used,--used $(SPARES_SCAN)/used.txt); then \
	    echo "the trace passed a used spare flop on no chain"; exit 1; fi
	@grep '^  not on a chain: spare_0_flop_0$$' $(SPARES_SCAN)/used.log
	@echo "spare_0_flop_9" > $(SPARES_SCAN)/unknown.txt
	@if $(call spares_trace,unknown,--used $(SPARES_SCAN)/unknown.txt); then \
	    echo "the trace took a used spare that the netlist lacks"; exit 1; fi
	@grep "^scan_chains: .* names 1 cells that predecoder_tile lacks, spare_0_flop_9 first$$" $(SPARES_SCAN)/unknown.log
	@echo "the scan trace failed on a used spare flop off the chains and on an unknown used spare, as it must"
