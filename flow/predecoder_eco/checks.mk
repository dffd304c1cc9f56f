# Own checks of the ECO'd top, in folders of their own beside the 1.0 checks

.PHONY: own-checks-eco check-channels-eco check-vt-eco check-skew-eco power-peak-eco ir-instances-eco flat-timing-eco

# Layout under check (its final/ folder) and its sign-off run. The tile is
# that of 1.0 throughout. The checks read these files where they stand and
# have no rule that builds them, so no check can start a layout run of
# either top.
ECO_CHECK_BUILD ?= $(ECO_BUILD)
ECO_RUN ?= build/signoff/$(ECO)
ECO_CONFIG ?= signoff/$(ECO).toml
ECO_CHECKS ?= build/checks/eco

OWN_CHECK_ECO_STEPS := xcheck-eco check-channels-eco scan-shift-eco check-vt-eco check-skew-eco \
	power-peak-eco ir-instances-eco flat-timing-eco check-budgets-eco

own-checks-eco:
	@scripts/run_steps.sh $(OWN_CHECK_ECO_STEPS)

# Floorplan and threshold mix

# The ECO has no placement stage of its own, so the channels are read from
# its final DEF
check-channels-eco:
	python3 scripts/check_channels.py --def $(ECO_CHECK_BUILD)/final/$(TOP).def --lef $(RAM_LEF) --lef $(TILE_LEF) \
	    --setup flow/$(TOP)/setup.tcl

check-vt-eco:
	@python3 scripts/check_vt_share.py --tile $(call vt_netlist,$(TILE_BUILD),$(TILE)) --top $(ECO_CHECK_BUILD)/final/$(TOP).v

# Clock skew across the hierarchy, as the 1.0 top's sessions with the ECO's
# netlist and parasitics. The tile alone is not run again.
ECO_SKEW_RUN = $(subst $(TOP_BUILD)/final/,$(ECO_CHECK_BUILD)/final/,$(SKEW_TOP_RUN))

check-skew-eco: SKEW_BUILD = $(ECO_CHECKS)/skew
check-skew-eco:
	@mkdir -p $(SKEW_BUILD)
	@passed=0; failed=0; \
	$(foreach corner,SS FF,$(call skew_session,top,$(ECO_SKEW_RUN),$(corner))) \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Peak load

# The tile's peak power comes from its own 1.0 run. The run is repeated when
# the ECO's DEF, its configuration or the tile's figure changes.
ECO_PEAK = $(ECO_CHECKS)/ir/$(ECO)_peak

power-peak-eco: $(ECO_PEAK)/report.json

$(ECO_PEAK).sha: FORCE
	$(call top_stamp,$(PEAK_TILE)/report.json $(ECO_CHECK_BUILD)/final/$(TOP).def $(ECO_CONFIG),$(ECO_CONFIG) $(PEAK_RUN))

$(ECO_PEAK)/report.json: $(ECO_PEAK).sha
	{ echo 'include = "$(ECO_CONFIG)"'; echo 'name = "$(ECO)"'; echo '[power]'; \
	  python3 -c 'import json, sys; print("macro_mw.predecoder_tile = %.4f" % json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(PEAK_TILE)/report.json; } > $(ECO_PEAK).toml
	signoff run $(ECO_PEAK).toml -j 4 --only power,ir -D power_run=$(PEAK_RUN) --out $(@D)

# Drop at every tile instance

# The top's drop script reads the database of the build folder that its
# setup names. It runs from a copy whose setup names the ECO's folder, so
# that the 1.0 script stays as it is.
ECO_IR = $(ECO_CHECKS)/ir
ECO_IR_SCRIPT = $(ECO_IR)/script

define eco_ir_solution
	IR_OUT=$(ECO_IR)/$(1) IR_MODE=$(1) IR_POWERS=$(ECO_IR)/inputs/powers.tsv \
	IR_SINKS_VDD=$(ECO_IR)/inputs/sinks_VDD.csv IR_SINKS_VSS=$(ECO_IR)/inputs/sinks_VSS.csv \
	IR_TILE_WATTS=$$(cat $(ECO_IR)/inputs/tile_watts) IR_VSRC=$(ECO_IR)/inputs/feeds_NET.vsrc \
	$(LAYOUT) $(ECO_IR_SCRIPT)/ir_instances.tcl > $(ECO_IR)/$(1).log 2>&1 || { tail -3 $(ECO_IR)/$(1).log; exit 1; }
endef

ir-instances-eco: $(ECO_PEAK)/report.json
	rm -rf $(ECO_IR)/inputs $(ECO_IR)/resolved $(ECO_IR)/lumped $(ECO_IR)/instance_* $(ECO_IR)/summary.tsv $(ECO_IR_SCRIPT)
	@test -f $(ECO_CHECK_BUILD)/final/$(TOP).odb || { echo "no database $(ECO_CHECK_BUILD)/final/$(TOP).odb"; exit 1; }
	mkdir -p $(ECO_IR_SCRIPT)
	cp flow/$(TOP)/ir_instances.tcl $(ECO_IR_SCRIPT)/
	sed 's|^set build build/$(TOP)$$|set build $(ECO_CHECK_BUILD)|' flow/$(TOP)/setup.tcl > $(ECO_IR_SCRIPT)/setup.tcl
	@grep -qx 'set build $(ECO_CHECK_BUILD)' $(ECO_IR_SCRIPT)/setup.tcl || { echo "the top's setup names no build folder"; exit 1; }
	python3 scripts/ir_inputs.py --top $(ECO_RUN) $(ECO_PEAK) --tile $(IR_TILE_RUNS) --limits signoff/$(TOP).limits.toml \
	    --sources signoff/$(TOP)_power.toml --out $(ECO_IR)/inputs
	$(call eco_ir_solution,resolved)
	$(call eco_ir_solution,lumped)
	set -o pipefail; python3 scripts/ir_compose.py --resolved $(ECO_IR)/resolved --lumped $(ECO_IR)/lumped \
	    --command $(ECO_RUN) $(ECO_PEAK) --tile $(IR_TILE_RUNS) --bumps $(IR_BUMPS) --out $(ECO_IR) | tee $(ECO_IR)/compose.log

# Flat timing: the ECO's sign-off run with the tile's
flat-timing-eco:
	@$(HEAVY) $(MAKE) --no-print-directory flat-timing CHECKS_OUT=$(ECO_CHECKS) FLAT_TOP_RUN=$(ECO_RUN)
