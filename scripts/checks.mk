# The project's own checks of the threshold mix and the clock skew, with their runs on bad inputs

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

OWN_CHECKS := build/checks/own

.PHONY: check-vt test-check-vt-bad check-skew test-check-skew-bad

# Threshold mix of the final netlists, or of the placed ones until those exist
vt_netlist = $(firstword $(wildcard $(1)/final/$(2).v) $(1)/place/place.v)

check-vt:
	@python3 scripts/check_vt_share.py --tile $(call vt_netlist,$(TILE_BUILD),$(TILE)) \
	    --top $(call vt_netlist,$(TOP_BUILD),$(TOP))

# Made-up netlists: 40% SLVT in the tile and 20% in the top's own cells, so
# that the tile fails, the top passes and two tiles with the top fail
test-check-vt-bad:
	@mkdir -p $(OWN_CHECKS)
	@if python3 scripts/check_vt_share.py --tile tests/cases/vt_share_bad/tile.v --top tests/cases/vt_share_bad/top.v \
	    > $(OWN_CHECKS)/vt_share_bad.log 2>&1; then \
	    cat $(OWN_CHECKS)/vt_share_bad.log; echo "check_vt_share passed a bad netlist"; exit 1; \
	elif grep -q '^predecoder_tile .* 40.0%  FAIL' $(OWN_CHECKS)/vt_share_bad.log && \
	     grep -q '^predecoder (own) .* 20.0%  PASS' $(OWN_CHECKS)/vt_share_bad.log && \
	     grep -q '^all levels (2 tiles) .* 33.3%  FAIL' $(OWN_CHECKS)/vt_share_bad.log && \
	     grep -q '^1 passed, 2 failed$$' $(OWN_CHECKS)/vt_share_bad.log; then \
	    grep 'FAIL' $(OWN_CHECKS)/vt_share_bad.log; echo "check_vt_share failed on the bad netlists, as it must"; \
	else cat $(OWN_CHECKS)/vt_share_bad.log; echo "check_vt_share did not fail as expected"; exit 1; fi

# Clock skew of the routed levels, one session a level and corner: the tile
# alone against 80 ps, and the top with every tile instance, flat, against
# 100 ps. Each session keeps its log and adds its verdicts to the tally; one
# that ends without its tally counts as failed.
SKEW_BUILD := $(OWN_CHECKS)/skew
SKEW_TILE_INPUTS := SKEW_TILE_NETLIST=$(TILE_BUILD)/final/$(TILE).v SKEW_TILE_SPEF=$(TILE_BUILD)/final/$(TILE).spef
SKEW_TILE_RUN := $(SKEW_TILE_INPUTS) SKEW_SDC=constraints/$(TILE)/func.sdc SKEW_LIMIT_PS=80
SKEW_TOP_RUN := $(SKEW_TILE_INPUTS) SKEW_SDC=constraints/$(TOP)/func.sdc SKEW_LIMIT_PS=100 SKEW_RAM_LIB=$(RAM_LIB) \
	SKEW_TOP_NETLIST=$(TOP_BUILD)/final/$(TOP).v SKEW_TOP_SPEF=$(TOP_BUILD)/final/$(TOP).spef

define skew_session
	log=$(SKEW_BUILD)/$(1)_$(3).log; echo "$(1) at $(3), log in $$log"; \
	env $(2) SKEW_CORNER=$(3) $(LAYOUT) scripts/check_skew.tcl > $$log 2>&1; status=$$?; \
	grep -E '^(read \S+$$$$|  |PASS|FAIL|no parasitics)' $$log; \
	tally=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log); \
	if [ -z "$$tally" ]; then failed=$$((failed + 1)); echo "FAIL $(1) $(3): the session ended early (exit $$status)"; \
	else set -- $$tally; passed=$$((passed + $$1)); failed=$$((failed + $$3)); fi;
endef

check-skew:
	@mkdir -p $(SKEW_BUILD)
	@passed=0; failed=0; \
	$(foreach corner,SS FF,$(call skew_session,tile,$(SKEW_TILE_RUN),$(corner))) \
	$(foreach corner,SS FF,$(call skew_session,top,$(SKEW_TOP_RUN),$(corner))) \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# The tile against a bound of 1 ps, which no tree meets
test-check-skew-bad:
	@mkdir -p $(SKEW_BUILD)
	@if env $(SKEW_TILE_INPUTS) SKEW_SDC=constraints/$(TILE)/func.sdc SKEW_LIMIT_PS=1 SKEW_CORNER=SS \
	    $(LAYOUT) scripts/check_skew.tcl > $(SKEW_BUILD)/tile_bad.log 2>&1; then \
	    grep -E '^(PASS|FAIL)' $(SKEW_BUILD)/tile_bad.log; echo "check_skew passed a bound of 1 ps"; exit 1; \
	elif grep -q '^FAIL clk SS, registers: skew .* (limit 1)' $(SKEW_BUILD)/tile_bad.log && \
	     grep -q '^0 passed, 1 failed$$' $(SKEW_BUILD)/tile_bad.log; then \
	    grep '^FAIL' $(SKEW_BUILD)/tile_bad.log; echo "check_skew failed on a bound of 1 ps, as it must"; \
	else tail -5 $(SKEW_BUILD)/tile_bad.log; echo "check_skew did not finish on a bound of 1 ps"; exit 1; fi
