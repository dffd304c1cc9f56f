# The tile's port budgets against the top's measured part of each tile port path

ifndef ASAP7_DIR
include flow/lib/asap7.mk
endif
ifndef TOOL_THREADS
include tools/tools.mk
endif
ifndef TILE_BUILD
include flow/predecoder_tile/flow.mk
endif
ifndef TOP_BUILD
include flow/predecoder/flow.mk
endif
ifndef ECO_BUILD
include flow/predecoder_eco/flow.mk
endif
ifndef TILE_1250_BUILD
include flow/predecoder_tile_1250/flow.mk
endif
ifndef TOP_1250_BUILD
include flow/predecoder_1250/flow.mk
endif

.PHONY: check-budgets-1250 check-budgets check-budgets-top check-budgets-eco report-budgets test-check-budgets-bad

BUDGETS_OUT ?= build/checks/budgets
BUDGETS_CORNER := SS

# The tile's clock needs no budget. Its scan enable is held at 0 by the
# top's case analysis in func, so no path reaches that pin to be measured.
BUDGETS_EXEMPT := --no-budget clk --untimed scan_en

# Routed tops and the sign-off runs whose parasitics are read. Each run
# must have extracted the DEF given beside it, which the script compares.
# With the run set empty, the flow's own SPEF beside the DEF is read, for
# a layout that has had no sign-off run yet.
BUDGETS_1250_DEF ?= $(GRADE_TOP_FINAL)/$(TOP).def
BUDGETS_1250_RUN ?= $(GRADE_TOP_RUN)
BUDGETS_1250_TILE_RUN ?= $(GRADE_TILE_RUN)
BUDGETS_TOP_RUN ?= build/signoff/$(TOP)
BUDGETS_ECO_RUN ?= build/signoff/$(ECO)
BUDGETS_TILE_RUN ?= build/signoff/$(TILE)

# The budgets that the grade's tile is signed off with
GRADE_TILE_BUDGETS ?= constraints/$(TILE_1250)/interface.sdc
# Tile views, the tile's interface constraints, its sign-off run (whose mean
# clock arrival at SS in func is the tile's insertion delay) and its DEF
BUDGETS_1250_TILE = $(GRADE_TILE_VIEWS) $(GRADE_TILE_BUDGETS) $(BUDGETS_1250_TILE_RUN) \
	$(GRADE_TILE_BUILD)/final/$(TILE).def

# The 1.06 GHz tile is signed off and handed off with the budgets in its
# signoff folder. Its layout was built with the planned ones.
BUDGETS_TILE = $(TILE_VIEWS) constraints/$(TILE)/signoff/interface.sdc $(BUDGETS_TILE_RUN) $(TILE_BUILD)/final/$(TILE).def
BUDGETS_TILE_BUILT = $(TILE_VIEWS) constraints/$(TILE)/interface.sdc $(BUDGETS_TILE_RUN) $(TILE_BUILD)/final/$(TILE).def

# One timing session and one comparison: $(1) folder under BUDGETS_OUT,
# $(2) top DEF, $(3) top's sign-off run or none, $(4) top constraints, $(5) tile
# (views, budgets, run, DEF), $(6) options of the comparison. A run that
# fails adds one to the shell's count in failed.
define budget_run
	out=$(BUDGETS_OUT)/$(1); mkdir -p $$out; rm -f $$out/ports.tsv $$out/table.tsv $$out/detail.tsv $$out/summary.txt; \
	echo "$(1): session log in $$out/session.log, table in $$out/table.tsv"; \
	if env BUDGET_DEF=$(2) BUDGET_SPEF=$(if $(3),$(3)/parasitics/$(BUDGETS_CORNER).spef,$(basename $(2)).spef) \
	    BUDGET_SDC=$(4)/func.sdc \
	    BUDGET_TILE_LEF=$(word 1,$(5))/$(TILE).lef BUDGET_TILE_LIB=$(word 1,$(5))/$(TILE)_$(BUDGETS_CORNER).lib \
	    BUDGET_RAM_LEF=$(RAM_LEF) BUDGET_RAM_LIB=$(RAM_LIB) BUDGET_CORNER=$(BUDGETS_CORNER) BUDGET_CLOCK=clk \
	    BUDGET_OUT=$$out/ports.tsv $(LAYOUT) scripts/check_budgets.tcl > $$out/session.log 2>&1; then \
	    python3 scripts/check_budgets.py --budgets $(word 2,$(5)) --measured $$out/ports.tsv \
	        --tile-run $(word 3,$(5)) --tile-def $(word 4,$(5)) $(if $(3),--top-run $(3)) $(BUDGETS_EXEMPT) \
	        --table $$out/table.tsv --detail $$out/detail.tsv $(6) > $$out/summary.txt 2>&1; status=$$?; \
	    cat $$out/summary.txt; [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	else grep '^FAIL' $$out/session.log; tail -3 $$out/session.log; \
	    echo "FAIL $(1): the timing session ended early"; failed=$$((failed + 1)); fi;
endef

# The 1.25 GHz grade against the budgets of its own tile
check-budgets-1250:
	@failed=0; \
	$(call budget_run,$(TOP_1250),$(BUDGETS_1250_DEF),$(BUDGETS_1250_RUN),constraints/$(TOP_1250),$(BUDGETS_1250_TILE)) \
	[ $$failed -eq 0 ]

# Releases 1.0 and 1.1, each top in a session of its own: $(1) prefix of
# the folder, $(2) tile, $(3) options of the comparison
budget_top = $(call budget_run,$(1)$(TOP),$(TOP_BUILD)/final/$(TOP).def,$(BUDGETS_TOP_RUN),constraints/$(TOP),$(2),$(3))
budget_eco = $(call budget_run,$(1)$(ECO),$(ECO_BUILD)/final/$(TOP).def,$(BUDGETS_ECO_RUN),constraints/$(TOP),$(2),$(3))

check-budgets-top:
	@failed=0; $(call budget_top,,$(BUDGETS_TILE)) [ $$failed -eq 0 ]

check-budgets-eco:
	@failed=0; $(call budget_eco,,$(BUDGETS_TILE)) [ $$failed -eq 0 ]

check-budgets:
	@failed=0; $(call budget_top,,$(BUDGETS_TILE)) $(call budget_eco,,$(BUDGETS_TILE)) \
	echo "$$failed of 2 tops failed"; [ $$failed -eq 0 ]

# Both tops against the budgets that the tile was built with, which they
# exceed on five of six groups. The tables are kept in built/, and only a
# group that could not be measured fails.
report-budgets:
	@failed=0; $(call budget_top,built/,$(BUDGETS_TILE_BUILT),--report) \
	$(call budget_eco,built/,$(BUDGETS_TILE_BUILT),--report) \
	echo "$$failed of 2 tops not measured in full"; [ $$failed -eq 0 ]

# The grade's top against a copy of its tile's budgets with row_parity cut
# from 360 to 300 ps, and against one with a line that the script can't read
BUDGETS_BAD := $(BUDGETS_OUT)/bad
BUDGETS_BAD_TILE = $(TILE_1250_VIEWS) tests/cases/budgets_bad/interface.sdc $(BUDGETS_1250_TILE_RUN) \
	$(TILE_1250_BUILD)/final/$(TILE).def

test-check-budgets-bad:
	@failed=0; \
	$(call budget_run,bad,$(BUDGETS_1250_DEF),$(BUDGETS_1250_RUN),constraints/$(TOP_1250),$(BUDGETS_BAD_TILE)) \
	if [ $$failed -eq 0 ]; then echo "check_budgets passed a budget under the top's part"; exit 1; fi; \
	grep -q '^FAIL row_parity: top part .* is over the budget of 300 ps by ' $(BUDGETS_BAD)/summary.txt && \
	grep -q '^10 groups, 1 over budget$$' $(BUDGETS_BAD)/summary.txt || \
	    { echo "check_budgets did not fail on row_parity alone"; exit 1; }
	@if python3 scripts/check_budgets.py --budgets tests/cases/budgets_bad/unreadable.sdc \
	    --measured $(BUDGETS_BAD)/ports.tsv --tile-run $(BUDGETS_1250_TILE_RUN) $(BUDGETS_EXEMPT) \
	    > $(BUDGETS_BAD)/unreadable.txt 2>&1; then \
	    cat $(BUDGETS_BAD)/unreadable.txt; echo "check_budgets read a budget that it can't parse"; exit 1; fi
	@grep '^FAIL input: tests/cases/budgets_bad/unreadable.sdc:22: cannot read line' $(BUDGETS_BAD)/unreadable.txt || \
	    { cat $(BUDGETS_BAD)/unreadable.txt; echo "check_budgets did not stop at the unreadable line"; exit 1; }
	@echo "check_budgets failed on the cut budget and on the unreadable line, as it must"
