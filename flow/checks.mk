# Checks of the project's own that span both levels: static drop at every tile instance, and flat timing

ifndef ASAP7_DIR
include flow/lib/asap7.mk
endif

CHECKS_OUT ?= build/checks

.PHONY: power-peak-tile power-peak-top ir-instances test-ir-compose-bad flat-timing test-flat-timing-bad

# Second load for power and drop

# The peak run goes through each level's own configuration, with the power run
# chosen by its variable. The top counts each tile at the power of the tile's
# whole run, which is the workload, so the top's copy names the tile's peak
# power instead.
PEAK_RUN := test=peak
PEAK_TILE := $(CHECKS_OUT)/ir/predecoder_tile_peak
PEAK_TOP := $(CHECKS_OUT)/ir/predecoder_peak

power-peak-tile: $(PEAK_TILE)/report.json
power-peak-top: $(PEAK_TOP)/report.json

$(PEAK_TILE)/report.json: build/predecoder_tile/final/predecoder_tile.def
	signoff run signoff/predecoder_tile.toml -j 4 --only power,ir -D power_run=$(PEAK_RUN) --out $(@D)

$(PEAK_TOP).toml: $(PEAK_TILE)/report.json
	{ echo 'include = "signoff/predecoder.toml"'; echo 'name = "predecoder"'; echo '[power]'; \
	  python3 -c 'import json, sys; print("macro_mw.predecoder_tile = %.4f" % json.load(open(sys.argv[1]))["figures"]["power_mw"])' $<; \
	} > $@

$(PEAK_TOP)/report.json: $(PEAK_TOP).toml build/predecoder/final/predecoder.def
	signoff run $< -j 4 --only power,ir -D power_run=$(PEAK_RUN) --out $(@D)

# Drop at every tile instance

# The run of the larger power at each level gives the loads. The top is
# solved twice from its routed database: with each tile's current drawn at
# the points of its M6 straps where the tile's own solution draws it, and
# with each tile as one block, for comparison.
IR_TOP_RUNS ?= build/signoff/predecoder $(PEAK_TOP)
IR_TILE_RUNS ?= build/signoff/predecoder_tile $(PEAK_TILE)
IR_OUT := $(CHECKS_OUT)/ir
IR_BUMPS := $(TOP_BUILD)/floorplan/bumps_NET.vsrc

define ir_solution
	IR_OUT=$(IR_OUT)/$(1) IR_MODE=$(1) IR_POWERS=$(IR_OUT)/inputs/powers.tsv \
	IR_SINKS_VDD=$(IR_OUT)/inputs/sinks_VDD.csv IR_SINKS_VSS=$(IR_OUT)/inputs/sinks_VSS.csv \
	IR_TILE_WATTS=$$(cat $(IR_OUT)/inputs/tile_watts) IR_VSRC=$(IR_OUT)/inputs/feeds_NET.vsrc \
	$(LAYOUT) flow/$(TOP)/ir_instances.tcl > $(IR_OUT)/$(1).log 2>&1
endef

ir-instances: $(TOP_BUILD)/final/$(TOP).odb
	rm -rf $(IR_OUT)/inputs $(IR_OUT)/resolved $(IR_OUT)/lumped $(IR_OUT)/instance_* $(IR_OUT)/summary.tsv
	python3 scripts/ir_inputs.py --top $(IR_TOP_RUNS) --tile $(IR_TILE_RUNS) --limits signoff/$(TOP).limits.toml \
	    --sources signoff/$(TOP)_power.toml --out $(IR_OUT)/inputs
	$(call ir_solution,resolved)
	$(call ir_solution,lumped)
	set -o pipefail; python3 scripts/ir_compose.py --resolved $(IR_OUT)/resolved --lumped $(IR_OUT)/lumped \
	    --command $(IR_TOP_RUNS) --tile $(IR_TILE_RUNS) --bumps $(IR_BUMPS) --out $(IR_OUT) | tee $(IR_OUT)/compose.log

# The composition must fail where one instance's drop is over the limit
test-ir-compose-bad:
	@mkdir -p build/tests
	@if python3 scripts/ir_compose.py --resolved tests/cases/ir_bad/resolved --lumped tests/cases/ir_bad/lumped \
	    --command tests/cases/ir_bad/top --tile tests/cases/ir_bad/tile tests/cases/ir_bad/tile_workload \
	    --bumps tests/cases/ir_bad/bumps_NET.vsrc --out build/tests/ir_bad > build/tests/ir_compose_bad.log 2>&1; then \
	    echo "ir_compose passed a drop over the limit"; exit 1; fi
	@sed -n 's/^FAIL \([^ ]* [^ ]*\) .*/\1/p' build/tests/ir_compose_bad.log | diff - tests/cases/ir_bad/expected.txt
	@echo "ir_compose failed as expected on: $$(paste -sd, tests/cases/ir_bad/expected.txt)"

# Flat timing across the levels

# Each mode at each corner in a session of its own, the four side by side
TIMER := sta -no_splash -exit
FLAT_TOP_RUN ?= build/signoff/predecoder
FLAT_TILE_RUN ?= build/signoff/predecoder_tile
FLAT_CONSTRAINTS ?= constraints/predecoder
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF

define flat_session
	mkdir -p $(2)/$(1) && rm -f $(2)/$(1)/summary.txt && \
	FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_TILE_RUN=$(FLAT_TILE_RUN) FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS) \
	FLAT_MODE=$(word 1,$(subst _, ,$(1))) \
	FLAT_CORNER=$(word 2,$(subst _, ,$(1))) FLAT_OUT=$(2)/$(1) FLAT_CLK_PERIOD=$(3) FLAT_SETUP_GOAL_PS=$(FLAT_SETUP_GOAL_PS) \
	$(TIMER) scripts/flat_timing.tcl > $(2)/$(1)/flat_timing.log 2>&1
endef

flat-timing:
	@$(foreach session,$(FLAT_SESSIONS),( $(call flat_session,$(session),$(CHECKS_OUT)/flat) ) & ) wait
	@passed=0; failed=0; \
	for session in $(FLAT_SESSIONS); do \
	    if [ -s $(CHECKS_OUT)/flat/$$session/summary.txt ]; then cat $(CHECKS_OUT)/flat/$$session/summary.txt; \
	    else echo "FAIL $$session: the session did not finish, see $(CHECKS_OUT)/flat/$$session/flat_timing.log"; fi; \
	done > $(CHECKS_OUT)/flat/summary.txt; \
	cat $(CHECKS_OUT)/flat/summary.txt; \
	passed=$$(grep -c '^PASS' $(CHECKS_OUT)/flat/summary.txt); failed=$$(grep -c '^FAIL' $(CHECKS_OUT)/flat/summary.txt); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Flat timing must fail with the core clock cut from 943 ps to 700 ps
test-flat-timing-bad:
	@if $(call flat_session,func_SS,build/tests/flat_bad,700); then \
	    echo "flat timing passed with the clock period cut"; exit 1; fi
	@grep '^FAIL func SS setup' build/tests/flat_bad/func_SS/summary.txt
	@echo "flat timing failed as expected with the clock period cut"

# Drop map of the worst instance, kept with the documents
doc/figures/ir_worst_instance.png: $(CHECKS_OUT)/ir/summary.tsv
	@mkdir -p $(@D)
	band=$$(awk -F'\t' 'NR > 1 && $$3 > worst { worst = $$3; name = $$1 } END { gsub(/[^0-9]/, "", name); print name }' $<); \
	cp $(CHECKS_OUT)/ir/instance_$$band.png $@

