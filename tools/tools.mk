# Tool commands and their common options, for every level

TOOL_THREADS := 4

SYNTHESIZE = SYNTH_THREADS=$(TOOL_THREADS) gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(TOOL_THREADS) -no_splash -exit
PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads $(TOOL_THREADS) -no_splash -exit
EQUIVALENCE = eqcheck --config
SIMULATE = poppy sim

# Settings of the layout tool that the flow scripts take at their hook points
export FLOW_HOOKS := tools/hooks.tcl

# Versions, which the flow's stamps take in, so that a new tool rebuilds
SYNTHESIZE_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)

# Tools that the flow, the checks and CI call
REQUIRED_TOOLS := make python3 signoff gatesyn laypnr eqcheck poppy openroad sta verilator klayout

.PHONY: check-tools
check-tools:
	@missing=0; \
	for tool in $(REQUIRED_TOOLS); do \
	    if ! command -v $$tool >/dev/null 2>&1; then echo "missing tool: $$tool"; missing=1; fi; \
	done; \
	if [ ! -d "$(FLOW_HOME)/platforms/asap7" ]; then echo "missing the ASAP7 platform under FLOW_HOME"; missing=1; fi; \
	[ $$missing -eq 0 ] && echo "tools: all $(words $(REQUIRED_TOOLS)) found, and the ASAP7 platform"
