# Syndrome predecoder: both levels, their checks and the hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/lib/asap7.mk
include tools/tools.mk
include flow/predecoder_tile/flow.mk
include flow/predecoder/flow.mk
include tools/equivalence.mk
include tools/xcheck.mk

CHECK_OUT := build/checks

.PHONY: help ci signoff lock-bench-top lock-design-tile early-tile early-top equivalence-tile

help:
	@echo "make ci        what CI runs: lock, design and bench, tile flow to global placement,"
	@echo "               equivalence, early sign-off of both levels, floorplan checks"
	@echo "make signoff   every level from a clean checkout to GDS, then the sign-off command"

# Sign-off command, groups that need only the sources
lock-bench-top:
	signoff run signoff/predecoder.toml --only lock,design,bench --out $(CHECK_OUT)/predecoder

lock-design-tile:
	signoff run signoff/predecoder_tile.toml --only lock,design,bench --out $(CHECK_OUT)/predecoder_tile

# Constraints and taps before routing
early-tile: $(TILE_BUILD)/place/place.def
	signoff run signoff/predecoder_tile.toml -j 4 --early $< --out $(CHECK_OUT)/predecoder_tile.early

early-top: $(TOP_BUILD)/synth/$(TOP).v
	signoff run signoff/predecoder.toml -j 4 --early $< --out $(CHECK_OUT)/predecoder.early

# CI: every step runs, and the tally decides
CI_STEPS := lock-bench-top lock-design-tile xcheck test-xcheck-bad place-tile check-floorplan-tile \
	test-check-floorplan equivalence-tile test-equivalence-tile-bad early-tile synth-top early-top

ci:
	@scripts/run_steps.sh $(CI_STEPS)
