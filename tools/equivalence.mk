# Equivalence of the tile's placed netlist with its RTL

ifndef TILE_BUILD
include flow/predecoder_tile/flow.mk
endif

# The checker takes its thread count from the job file and refuses
# --threads beside --config, so EQUIVALENCE is not used here.
EQUIVALENCE_JOB = eqcheck --config
EQUIVALENCE_REFERENCE = gatesyn ref --threads $(TOOL_THREADS)
EQUIVALENCE_WALL_S := 900

TILE_EQUIVALENCE := $(TILE_BUILD)/equivalence
TILE_EQUIVALENCE_BAD := $(TILE_BUILD)/equivalence_bad
TILE_PLACED_NETLIST := $(TILE_BUILD)/place/place.v
TILE_CLOCKS := $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(TILE_DESIGN))
TILE_SCAN_OUTPUTS := scan_out

equivalence_comma := ,
equivalence_list = [$(subst ' ','$(equivalence_comma) ',$(foreach item,$(1),'$(item)'))]

.PHONY: equivalence-tile test-equivalence-tile-bad

# Job file, given the candidate netlist below the run folder and the
# synthesis folder that made it, by default that of TILE_BUILD. The register
# mapping of synthesis guides the search from its stages folder.
define equivalence_tile_job
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['$(1)', 'in/reference.v.boxes']
verilog_design1_top: '$(TILE)'
verilog_design2_top: '$(TILE)'
liberty_files: $(call equivalence_list,$(FLOW_LIBS_SS))
mode: replace
golden_x: free
coarse_cells: true
no_guess: true
clock: $(call equivalence_list,$(TILE_CLOCKS))
constants: {scan_en: 0}
hints: ['$(realpath $(or $(2),$(TILE_BUILD)/synth)/stages)']
threads: $(TOOL_THREADS)
budget_wall_s: $(EQUIVALENCE_WALL_S)
report_json: report.json
log_file: eqcheck.log
endef

# Runs the job in folder $(1). The checker refuses a path through a symbolic
# link, and build/ may be one, so it runs in the resolved folder.
define equivalence_run
cd -P $(1) && rm -f eqcheck.out eqcheck.log report.json && \
$(EQUIVALENCE_JOB) job.yaml > eqcheck.out 2>&1; \
status=$$?; grep 'Verdict' eqcheck.out || tail -5 eqcheck.out; exit $$status
endef

# Reference from the RTL, without the scan outputs that the RTL ties low
$(TILE_EQUIVALENCE)/in/reference.v: $(TILE_DESIGN) $(TILE_RTL)
	@mkdir -p $(@D)
	@echo "reference of $(TILE) from its RTL, log in $(@D)/reference.log"
	@$(EQUIVALENCE_REFERENCE) --top $(TILE) $(addprefix --lib ,$(FLOW_LIBS_SS)) \
	$(addprefix --remove-port ,$(TILE_SCAN_OUTPUTS)) --findings $(@D)/findings.txt -o $@ $(TILE_RTL) \
	> $(@D)/reference.log 2>&1 || { tail -5 $(@D)/reference.log; exit 1; }

# Candidate: the placed netlist without scan outputs and tap cells
$(TILE_EQUIVALENCE)/in/netlist.v: $(TILE_BUILD)/place/place.odb scripts/netlist_copy.py
	@mkdir -p $(@D)
	@test -f $(TILE_PLACED_NETLIST) || { echo "no placed netlist $(TILE_PLACED_NETLIST)"; exit 1; }
	@python3 scripts/netlist_copy.py $(TILE_PLACED_NETLIST) $@ --top $(TILE) \
	$(addprefix --remove-port ,$(TILE_SCAN_OUTPUTS)) --drop-pinless

equivalence-tile: export EQUIVALENCE_JOB_TEXT = $(call equivalence_tile_job,in/netlist.v)
equivalence-tile: $(TILE_EQUIVALENCE)/in/reference.v $(TILE_EQUIVALENCE)/in/netlist.v
	@test -d $(TILE_BUILD)/synth/stages || { echo "no stages of synthesis in $(TILE_BUILD)/synth"; exit 1; }
	@printf '%s\n' "$$EQUIVALENCE_JOB_TEXT" > $(TILE_EQUIVALENCE)/job.yaml
	@echo "equivalence of $(TILE_PLACED_NETLIST) with the RTL, log in $(TILE_EQUIVALENCE)/eqcheck.out"
	@$(call equivalence_run,$(TILE_EQUIVALENCE))

# A copy of the candidate with one gate changed
$(TILE_EQUIVALENCE_BAD)/in/netlist.v: $(TILE_EQUIVALENCE)/in/reference.v $(TILE_EQUIVALENCE)/in/netlist.v scripts/netlist_swap_gate.py
	@mkdir -p $(@D)
	@cp $(TILE_EQUIVALENCE)/in/reference.v $(TILE_EQUIVALENCE)/in/reference.v.boxes $(@D)/
	@python3 scripts/netlist_swap_gate.py $(TILE_EQUIVALENCE)/in/netlist.v $@

# The check must find the changed gate. Only the verdict of a difference
# (exit 1) counts, because a run without an answer proves nothing.
test-equivalence-tile-bad: export EQUIVALENCE_JOB_TEXT = $(call equivalence_tile_job,in/netlist.v)
test-equivalence-tile-bad: $(TILE_EQUIVALENCE_BAD)/in/netlist.v
	@printf '%s\n' "$$EQUIVALENCE_JOB_TEXT" > $(TILE_EQUIVALENCE_BAD)/job.yaml
	@( $(call equivalence_run,$(TILE_EQUIVALENCE_BAD)) ); status=$$?; \
	if [ $$status -eq 1 ]; then echo "the changed gate was found, as it must be"; \
	elif [ $$status -eq 0 ]; then echo "the changed gate passed as equivalent"; exit 1; \
	else echo "no verdict on the changed netlist (exit $$status)"; exit 1; fi
