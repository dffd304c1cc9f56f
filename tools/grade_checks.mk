# Four-state reset check, scan shift and equivalence of the 1.25 GHz grade, through the targets of xcheck.mk, scan.mk and equivalence.mk

.PHONY: xcheck-1250 scan-shift-tile-1250 scan-shift-1250 test-scan-shift-1250-bad equivalence-tile-1250

# Reset check

# The grade's RTL is that of release 1.1, so the check runs as xcheck-eco
# does, on the files of the grade's design in the sources under check
xcheck-1250: eco-src
	@$(MAKE) --no-print-directory xcheck XCHECK_BUILD=$(GRADE_CHECKS)/xcheck \
	    XCHECK_RTL="$(call grade_sources,$(TOP_1250_RTL))" XCHECK_BENCH="$(call grade_sources,$(ECO_XCHECK_BENCH))"

# Scan shift

# The grade's final netlists, with the grade's tile in every band and the
# benches of release 1.1 from the sources under check. Both trace their
# chain lengths from the netlists.
GRADE_SCAN_SETTINGS = SCAN_BUILD=$(GRADE_CHECKS)/scan SCAN_TILE_NETLIST=$(GRADE_TILE_BUILD)/final/$(TILE).v \
	SCAN_TOP_NETLIST=$(GRADE_TOP_FINAL)/$(TOP).v SCAN_TESTS=$(GRADE_TOP_SRC)/tests/scan \
	SCAN_RAM_MODEL="$(GRADE_TOP_SRC)/tb/tb_fault_pkg.sv $(GRADE_TOP_SRC)/tb/fakeram7_64x256.sv" SCAN_OUTSIDE='spare_*' \
	SCAN_USED_TILE=$(SPARE_USED_TILE) SCAN_USED_TOP=$(SPARE_USED_TOP)

scan-shift-tile-1250: eco-src
	@$(MAKE) --no-print-directory scan-shift-tile $(GRADE_SCAN_SETTINGS)

scan-shift-1250: eco-src
	@$(MAKE) --no-print-directory scan-shift-top $(GRADE_SCAN_SETTINGS)

test-scan-shift-1250-bad: eco-src
	@$(MAKE) --no-print-directory test-scan-shift-top-bad $(GRADE_SCAN_SETTINGS)

# Equivalence

# The grade tile's placed netlist against the RTL of the grade's design, as
# equivalence-tile does for 1.06 GHz, guided by the grade's synthesis
GRADE_EQUIVALENCE := $(GRADE_CHECKS)/equivalence_tile
GRADE_TILE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(GRADE_TILE_LEVEL).json)
GRADE_TILE_PLACED := $(GRADE_TILE_BUILD)/place/place.v

$(GRADE_EQUIVALENCE)/in/reference.v: designs/$(GRADE_TILE_LEVEL).json $(GRADE_TILE_RTL)
	@mkdir -p $(@D)
	@echo "reference of $(TILE) from the grade's RTL, log in $(@D)/reference.log"
	@$(EQUIVALENCE_REFERENCE) --top $(TILE) $(addprefix --lib ,$(FLOW_LIBS_SS)) \
	$(addprefix --remove-port ,$(TILE_SCAN_OUTPUTS)) --findings $(@D)/findings.txt -o $@ $(GRADE_TILE_RTL) \
	> $(@D)/reference.log 2>&1 || { tail -5 $(@D)/reference.log; exit 1; }

# Copied on every run, since the placed netlist is read where it stands
$(GRADE_EQUIVALENCE)/in/netlist.v: FORCE
	@test -f $(GRADE_TILE_PLACED) || { echo "no placed netlist $(GRADE_TILE_PLACED)"; exit 1; }
	@mkdir -p $(@D)
	@python3 scripts/netlist_copy.py $(GRADE_TILE_PLACED) $@ --top $(TILE) \
	$(addprefix --remove-port ,$(TILE_SCAN_OUTPUTS)) --drop-pinless

equivalence-tile-1250: export EQUIVALENCE_JOB_TEXT = $(call equivalence_tile_job,in/netlist.v,$(GRADE_TILE_BUILD)/synth)
equivalence-tile-1250: $(GRADE_EQUIVALENCE)/in/reference.v $(GRADE_EQUIVALENCE)/in/netlist.v
	@test -d $(GRADE_TILE_BUILD)/synth/stages || { echo "no stages of synthesis in $(GRADE_TILE_BUILD)/synth"; exit 1; }
	@printf '%s\n' "$$EQUIVALENCE_JOB_TEXT" > $(GRADE_EQUIVALENCE)/job.yaml
	@echo "equivalence of $(GRADE_TILE_PLACED) with the RTL, log in $(GRADE_EQUIVALENCE)/eqcheck.out"
	@$(call equivalence_run,$(GRADE_EQUIVALENCE))
