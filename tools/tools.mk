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
