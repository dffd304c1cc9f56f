# Scan shift of both levels' netlists in the simulator, and its run on a cut chain

ifndef TOOL_THREADS
include tools/tools.mk
endif
ifndef ASAP7_DIR
include flow/lib/asap7.mk
endif
ifndef TILE_BUILD
include flow/predecoder_tile/flow.mk
endif
ifndef TOP_BUILD
include flow/predecoder/flow.mk
endif

SCAN_BUILD := build/checks/own/scan

# The final netlist of a level, or the placed one until the final exists.
# They are read where they stand, so a missing one fails the check.
scan_netlist = $(firstword $(wildcard $(1)/final/$(2).v) $(1)/place/place.v)
SCAN_TILE_NETLIST := $(call scan_netlist,$(TILE_BUILD),$(TILE))
SCAN_TOP_NETLIST := $(call scan_netlist,$(TOP_BUILD),$(TOP))

# The kit models its cells in RVT alone, so each flavour gets a renamed copy.
# Their timing checks drive delayed copies of the pins, which stay unknown
# unless the specify blocks are left out.
SCAN_KIT_MODELS := $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SCAN_CELLS := $(SCAN_BUILD)/cells
SCAN_MODELS := $(SCAN_KIT_MODELS) $(foreach flavour,L SL,$(patsubst %,$(SCAN_CELLS)/$(flavour)_%,$(notdir $(SCAN_KIT_MODELS))))
SCAN_SIMULATION := --seed 1 --threads $(TOOL_THREADS) --timescale 1ns/1ps -nospecify $(addprefix -v ,$(SCAN_MODELS))
SCAN_TESTS := tests/scan
SCAN_BENCH = $(SCAN_TESTS)/scan_shift_driver.sv
SCAN_RAM_MODEL := tb/tb_fault_pkg.sv tb/fakeram7_64x256.sv

$(SCAN_CELLS)/L_%.v: $(ASAP7_DIR)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SCAN_CELLS)/SL_%.v: $(ASAP7_DIR)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

.PHONY: scan-shift-tile scan-shift-top test-scan-shift-bad scan-shift-cut

# Flops kept out of the chains by design, by name (the grade's spare cells),
# and the files of spares that a fix has used at each level, whose flops
# must be on a chain again
SCAN_OUTSIDE ?=
SCAN_USED_TILE ?=
SCAN_USED_TOP ?=
SCAN_KEPT_OUT = $(foreach pattern,$(SCAN_OUTSIDE),--outside '$(pattern)')
SCAN_KEPT_OUT_TILE = $(SCAN_KEPT_OUT) $(if $(SCAN_USED_TILE),--used $(SCAN_USED_TILE))
SCAN_KEPT_OUT_TOP = $(SCAN_KEPT_OUT) $(if $(SCAN_USED_TOP),--used $(SCAN_USED_TOP))

# Trace in folder $(1) with the options $(2), then shift bench $(3) through
# the netlists $(4) for as long as the longest chain needs, and hold the
# outputs to the trace. Every step runs, and all three must pass.
define scan_shift
	@mkdir -p $(1)
	@python3 scripts/scan_chains.py trace $(2) --json $(1)/chains.json > $(1)/trace.log 2>&1; \
	traced=$$?; grep -v '^chain ' $(1)/trace.log; \
	cycles=$$(python3 scripts/scan_chains.py cycles --chains $(1)/chains.json) || exit 1; \
	echo "shift of $(3) for $$cycles cycles, log in $(1)/shift.log"; \
	$(SIMULATE) $(SCAN_SIMULATION) --top $(3) $(4) $(SCAN_BENCH) $(SCAN_TESTS)/$(3).sv +cycles=$$cycles \
	    > $(1)/shift.log 2>&1; \
	simulated=$$?; grep -iE '(^|: )error' $(1)/shift.log | head -5; \
	python3 scripts/scan_chains.py compare --chains $(1)/chains.json --log $(1)/shift.log; \
	compared=$$?; [ $$traced -eq 0 ] && [ $$simulated -eq 0 ] && [ $$compared -eq 0 ]
endef

# Tap, fill and decap cells have no model and are left out of the copies
$(SCAN_BUILD)/%/tile.v: FORCE
	@test -f $(SCAN_TILE_NETLIST) || { echo "no netlist $(SCAN_TILE_NETLIST)"; exit 1; }
	@mkdir -p $(@D)
	@python3 scripts/netlist_copy.py $(SCAN_TILE_NETLIST) $@ --top $(TILE) --drop-pinless > /dev/null

$(SCAN_BUILD)/top/top.v: FORCE
	@test -f $(SCAN_TOP_NETLIST) || { echo "no netlist $(SCAN_TOP_NETLIST)"; exit 1; }
	@mkdir -p $(@D)
	@python3 scripts/netlist_copy.py $(SCAN_TOP_NETLIST) $@ --top $(TOP) --drop-pinless > /dev/null

scan-shift-tile: $(SCAN_BUILD)/tile/tile.v $(SCAN_MODELS)
	$(call scan_shift,$(SCAN_BUILD)/tile,--netlist $(SCAN_TILE_NETLIST) --top $(TILE) $(SCAN_KEPT_OUT_TILE),tb_scan_tile,$<)

# The whole top at gate level, each tile as its own netlist. The trace
# counts each tile chain by the tile's own trace.
scan-shift-top: $(SCAN_BUILD)/top/top.v $(SCAN_BUILD)/top/tile.v $(SCAN_MODELS)
	@mkdir -p $(SCAN_BUILD)/top/tile
	@python3 scripts/scan_chains.py trace --netlist $(SCAN_TILE_NETLIST) --top $(TILE) $(SCAN_KEPT_OUT_TILE) \
	    --json $(SCAN_BUILD)/top/tile/chains.json > $(SCAN_BUILD)/top/tile/trace.log 2>&1 || \
	    { tail -3 $(SCAN_BUILD)/top/tile/trace.log; exit 1; }
	$(call scan_shift,$(SCAN_BUILD)/top,--netlist $(SCAN_TOP_NETLIST) --top $(TOP) $(SCAN_KEPT_OUT_TOP) \
	    --block $(TILE)=$(SCAN_BUILD)/top/tile/chains.json,tb_scan_top,$(wordlist 1,2,$^) $(SCAN_RAM_MODEL))

# A copy of the tile with the scan input of one flop on chain 3 left open.
# The trace and the shift must both fail on chain 3, and only there.
SCAN_BAD := $(SCAN_BUILD)/bad
test-scan-shift-bad: $(SCAN_MODELS)
	@mkdir -p $(SCAN_BAD)/good
	@python3 scripts/scan_chains.py trace --netlist $(SCAN_TILE_NETLIST) --top $(TILE) $(SCAN_KEPT_OUT_TILE) \
	    --json $(SCAN_BAD)/good/chains.json > $(SCAN_BAD)/good/trace.log 2>&1 || \
	    { tail -3 $(SCAN_BAD)/good/trace.log; exit 1; }
	@python3 tests/scan/cut_chain.py $(SCAN_TILE_NETLIST) $(SCAN_BAD)/cut.v --chains $(SCAN_BAD)/good/chains.json --chain 3
	@python3 scripts/netlist_copy.py $(SCAN_BAD)/cut.v $(SCAN_BAD)/tile.v --top $(TILE) --drop-pinless > /dev/null
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-cut > $(SCAN_BAD)/check.log 2>&1; then \
	    cat $(SCAN_BAD)/check.log; echo "the scan shift passed a cut chain"; exit 1; \
	elif grep -q '^chain  3: netlist: the chain ends after .*; simulation no shift explains .*: FAIL$$' $(SCAN_BAD)/check.log && \
	     [ $$(grep -c '^chain .*: FAIL$$' $(SCAN_BAD)/check.log) -eq 1 ] && \
	     grep -q '^7 passed, 2 failed$$' $(SCAN_BAD)/check.log; then \
	    grep -E 'FAIL|passed' $(SCAN_BAD)/check.log; echo "the scan shift failed on the cut chain, as it must"; \
	else cat $(SCAN_BAD)/check.log; echo "the scan shift did not fail as expected on the cut chain"; exit 1; fi

scan-shift-cut:
	$(call scan_shift,$(SCAN_BAD),--netlist $(SCAN_BAD)/cut.v --top $(TILE),tb_scan_tile,$(SCAN_BAD)/tile.v)

# The same at the top: a copy with the scan input of one of the top's own
# flops on chain 11 left open, behind the chain of tile 1 that it runs through
.PHONY: test-scan-shift-top-bad scan-shift-top-cut

SCAN_TOP_BAD = $(SCAN_BUILD)/top_bad
test-scan-shift-top-bad: $(SCAN_BUILD)/top/tile.v $(SCAN_MODELS)
	@mkdir -p $(SCAN_TOP_BAD)/tile $(SCAN_TOP_BAD)/good
	@python3 scripts/scan_chains.py trace --netlist $(SCAN_TILE_NETLIST) --top $(TILE) $(SCAN_KEPT_OUT_TILE) \
	    --json $(SCAN_TOP_BAD)/tile/chains.json > $(SCAN_TOP_BAD)/tile/trace.log 2>&1 || \
	    { tail -3 $(SCAN_TOP_BAD)/tile/trace.log; exit 1; }
	@python3 scripts/scan_chains.py trace --netlist $(SCAN_TOP_NETLIST) --top $(TOP) $(SCAN_KEPT_OUT_TOP) \
	    --block $(TILE)=$(SCAN_TOP_BAD)/tile/chains.json --json $(SCAN_TOP_BAD)/good/chains.json \
	    > $(SCAN_TOP_BAD)/good/trace.log 2>&1 || { tail -3 $(SCAN_TOP_BAD)/good/trace.log; exit 1; }
	@python3 $(SCAN_TESTS)/cut_chain.py $(SCAN_TOP_NETLIST) $(SCAN_TOP_BAD)/cut.v --chains $(SCAN_TOP_BAD)/good/chains.json --chain 11
	@python3 scripts/netlist_copy.py $(SCAN_TOP_BAD)/cut.v $(SCAN_TOP_BAD)/top.v --top $(TOP) --drop-pinless > /dev/null
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-top-cut > $(SCAN_TOP_BAD)/check.log 2>&1; then \
	    cat $(SCAN_TOP_BAD)/check.log; echo "the scan shift passed a cut chain of the top"; exit 1; \
	elif grep -q '^chain 11: netlist: the chain ends after .*; simulation no shift explains .*: FAIL$$' $(SCAN_TOP_BAD)/check.log && \
	     [ $$(grep -c '^chain .*: FAIL$$' $(SCAN_TOP_BAD)/check.log) -eq 1 ] && \
	     grep -q '^64 passed, 2 failed$$' $(SCAN_TOP_BAD)/check.log; then \
	    grep -E 'FAIL|passed' $(SCAN_TOP_BAD)/check.log; echo "the scan shift failed on the cut chain of the top, as it must"; \
	else cat $(SCAN_TOP_BAD)/check.log; echo "the scan shift did not fail as expected on the cut chain of the top"; exit 1; fi

scan-shift-top-cut:
	$(call scan_shift,$(SCAN_TOP_BAD),--netlist $(SCAN_TOP_BAD)/cut.v --top $(TOP) \
	    --block $(TILE)=$(SCAN_TOP_BAD)/tile/chains.json,tb_scan_top,$(SCAN_TOP_BAD)/top.v $(SCAN_BUILD)/top/tile.v $(SCAN_RAM_MODEL))
