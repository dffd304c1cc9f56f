# Checks of the project's own that span both levels: static drop at every tile instance, and flat timing

ifndef ASAP7_DIR
include flow/lib/asap7.mk
endif

CHECKS_OUT ?= build/checks

.PHONY: power-peak-tile power-peak-top ir-compose test-ir-compose-bad flat-timing test-flat-timing-bad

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

# The run of the larger power at each level gives its drop maps
IR_TOP_RUNS ?= build/signoff/predecoder $(PEAK_TOP)
IR_TILE_RUNS ?= build/signoff/predecoder_tile $(PEAK_TILE)

ir-compose:
	python3 scripts/ir_compose.py --top $(IR_TOP_RUNS) --tile $(IR_TILE_RUNS) --out $(CHECKS_OUT)/ir

# The composition must fail where one instance's drop is over the limit
test-ir-compose-bad:
	@mkdir -p build/tests
	@if python3 scripts/ir_compose.py --top tests/cases/ir_bad/top --tile tests/cases/ir_bad/tile tests/cases/ir_bad/tile_workload \
	    --out build/tests/ir_bad > build/tests/ir_compose_bad.log 2>&1; then \
	    echo "ir_compose passed a drop over the limit"; exit 1; fi
	@sed -n 's/^FAIL \([^ ]* [^ ]*\) .*/\1/p' build/tests/ir_compose_bad.log | diff - tests/cases/ir_bad/expected.txt
	@echo "ir_compose failed as expected on: $$(paste -sd, tests/cases/ir_bad/expected.txt)"

# Flat timing across the levels

# Each mode at each corner in a session of its own, the four side by side
TIMER := sta -no_splash -exit
FLAT_TOP_RUN ?= build/signoff/predecoder
FLAT_TILE_RUN ?= build/signoff/predecoder_tile
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF

define flat_session
	mkdir -p $(2)/$(1) && rm -f $(2)/$(1)/summary.txt && \
	FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_TILE_RUN=$(FLAT_TILE_RUN) FLAT_MODE=$(word 1,$(subst _, ,$(1))) \
	FLAT_CORNER=$(word 2,$(subst _, ,$(1))) FLAT_OUT=$(2)/$(1) FLAT_CLK_PERIOD=$(3) \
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
