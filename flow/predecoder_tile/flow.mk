# Tile flow: synthesis, floorplan and placement of predecoder_tile

ifndef ASAP7_DIR
include flow/lib/asap7.mk
endif
ifndef TOOL_THREADS
include tools/tools.mk
endif

TILE := predecoder_tile
TILE_BUILD := build/$(TILE)
TILE_DESIGN := designs/$(TILE).json
TILE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_DESIGN))
TILE_SDC := $(wildcard constraints/$(TILE)/*.sdc)
TILE_SCRIPTS := flow/$(TILE)/setup.tcl $(wildcard flow/lib/*.tcl) $(FLOW_HOOKS)

.PHONY: synth-tile synth-tile-width floorplan-tile place-tile clock-tile route-tile final-tile views-tile \
	check-floorplan-tile test-check-floorplan FORCE

synth-tile: $(TILE_BUILD)/synth/$(TILE).v
floorplan-tile: $(TILE_BUILD)/floorplan/floorplan.odb
place-tile: $(TILE_BUILD)/place/place.odb $(TILE_BUILD)/place.png
clock-tile: $(TILE_BUILD)/clock/clock.odb
route-tile: $(TILE_BUILD)/route/route.odb
final-tile: $(TILE_BUILD)/final/$(TILE).gds $(TILE_BUILD)/final.png

# A stage that fails leaves no database behind for the next call to trust
.DELETE_ON_ERROR:

# A stage reruns when the content of its inputs or settings changes. Its stamp
# is rewritten only then, and the stamp of a stage takes in the one before.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { echo '$(2)'; sha256sum $(1); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(TILE_BUILD)/synth/inputs.sha: $(TILE_DESIGN) FORCE
	$(call content_stamp,$(TILE_DESIGN) $(TILE_RTL) $(TILE_SDC) tools/synth.tcl,$(SYNTHESIZE_VERSION) $(FLOW_LIBS_SS) $(FLOW_DONT_USE))

$(TILE_BUILD)/synth/$(TILE).v: $(TILE_BUILD)/synth/inputs.sha
	@mkdir -p $(TILE_BUILD)/logs
	@echo "synthesis of $(TILE), log in $(TILE_BUILD)/logs/synth.log"
	@SYNTH_TOP=$(TILE) SYNTH_FILES="$(TILE_RTL)" SYNTH_LIBS="$(FLOW_LIBS_SS)" SYNTH_LEF="$(ASAP7_TECH_LEF)" \
	SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_SDC=constraints/$(TILE)/func.sdc SYNTH_RESET=rst_n \
	SYNTH_OUT=$(TILE_BUILD)/synth $(SYNTHESIZE) > $(TILE_BUILD)/logs/synth.log 2>&1

# Trial synthesis at another row width (make synth-tile-width TILE_ROW_WIDTH=96),
# from a copy of the package; the flow itself follows the package as written
TILE_ROW_WIDTH ?= 128
TILE_TRIAL := $(TILE_BUILD)/synth_w$(TILE_ROW_WIDTH)
synth-tile-width:
	@mkdir -p $(TILE_TRIAL)
	sed -E 's/(parameter int ROW_WIDTH = )[0-9]+;/\1$(TILE_ROW_WIDTH);/' rtl/predecoder_pkg.sv > $(TILE_TRIAL)/predecoder_pkg.sv
	@SYNTH_TOP=$(TILE) SYNTH_FILES="$(TILE_TRIAL)/predecoder_pkg.sv $(filter-out rtl/predecoder_pkg.sv,$(TILE_RTL))" \
	SYNTH_LIBS="$(FLOW_LIBS_SS)" SYNTH_LEF="$(ASAP7_TECH_LEF)" SYNTH_DONT_USE="$(FLOW_DONT_USE)" \
	SYNTH_SDC=constraints/$(TILE)/func.sdc SYNTH_RESET=rst_n SYNTH_OUT=$(TILE_TRIAL) \
	$(SYNTHESIZE) > $(TILE_TRIAL)/synth.log 2>&1
	@head -8 $(TILE_TRIAL)/summary.txt

$(TILE_BUILD)/floorplan/inputs.sha: $(TILE_BUILD)/synth/$(TILE).v FORCE
	$(call content_stamp,$< $(TILE_SDC) $(TILE_SCRIPTS) flow/$(TILE)/floorplan.tcl flow/$(TILE)/power.tcl,$(LAYOUT_VERSION))

$(TILE_BUILD)/floorplan/floorplan.odb: $(TILE_BUILD)/floorplan/inputs.sha
	@mkdir -p $(TILE_BUILD)/logs
	$(LAYOUT) flow/$(TILE)/floorplan.tcl > $(TILE_BUILD)/logs/floorplan.log 2>&1

$(TILE_BUILD)/place/inputs.sha: $(TILE_BUILD)/floorplan/floorplan.odb FORCE
	$(call content_stamp,$(TILE_BUILD)/floorplan/inputs.sha $(TILE_SDC) $(TILE_SCRIPTS) flow/$(TILE)/place.tcl,$(LAYOUT_VERSION))

$(TILE_BUILD)/place/place.odb: $(TILE_BUILD)/place/inputs.sha
	@mkdir -p $(TILE_BUILD)/logs
	$(LAYOUT) flow/$(TILE)/place.tcl > $(TILE_BUILD)/logs/place.log 2>&1

# Clock tree and routing read both corners' Liberty
$(TILE_BUILD)/clock/inputs.sha: $(TILE_BUILD)/place/place.odb FORCE
	$(call content_stamp,$(TILE_BUILD)/place/inputs.sha $(TILE_SDC) $(TILE_SCRIPTS) flow/$(TILE)/clock.tcl,$(LAYOUT_VERSION) $(FLOW_LIBS_FF))

$(TILE_BUILD)/clock/clock.odb: $(TILE_BUILD)/clock/inputs.sha
	$(LAYOUT) flow/$(TILE)/clock.tcl > $(TILE_BUILD)/logs/clock.log 2>&1

$(TILE_BUILD)/route/inputs.sha: $(TILE_BUILD)/clock/clock.odb FORCE
	$(call content_stamp,$(TILE_BUILD)/clock/inputs.sha $(TILE_SDC) $(TILE_SCRIPTS) flow/$(TILE)/route.tcl,$(LAYOUT_VERSION) $(FLOW_LIBS_FF))

$(TILE_BUILD)/route/route.odb: $(TILE_BUILD)/route/inputs.sha
	$(LAYOUT) flow/$(TILE)/route.tcl > $(TILE_BUILD)/logs/route.log 2>&1

# The ECO rounds on the routed tile give the final database
$(TILE_BUILD)/final/inputs.sha: $(TILE_BUILD)/route/route.odb FORCE
	$(call content_stamp,$(TILE_BUILD)/route/inputs.sha $(TILE_SDC) $(TILE_SCRIPTS) flow/$(TILE)/eco.tcl,$(LAYOUT_VERSION) $(FLOW_LIBS_FF))

$(TILE_BUILD)/final/$(TILE).odb: $(TILE_BUILD)/final/inputs.sha
	$(LAYOUT) flow/$(TILE)/eco.tcl > $(TILE_BUILD)/logs/eco.log 2>&1

# Each stage also writes its DEF and netlist
$(TILE_BUILD)/floorplan/floorplan.def $(TILE_BUILD)/floorplan/floorplan.v: $(TILE_BUILD)/floorplan/floorplan.odb ;
$(TILE_BUILD)/place/place.def $(TILE_BUILD)/place/place.v: $(TILE_BUILD)/place/place.odb ;
$(TILE_BUILD)/clock/clock.def $(TILE_BUILD)/clock/clock.v: $(TILE_BUILD)/clock/clock.odb ;
$(TILE_BUILD)/route/route.def $(TILE_BUILD)/route/route.v $(TILE_BUILD)/route/route.spef: $(TILE_BUILD)/route/route.odb ;
$(TILE_BUILD)/final/$(TILE).def $(TILE_BUILD)/final/$(TILE).v: $(TILE_BUILD)/final/$(TILE).odb ;

# Layout stream: the final DEF merged with the kit's cell layouts by the
# platform's KLayout script. The technology file's LEF paths count from the
# DEF's folder, or the stream loses its vias.
TILE_CELL_GDS := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_BUILD)/final/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	--lef-files $(FLOW_LEFS) --reference-dir $(@D)

$(TILE_BUILD)/final/$(TILE).gds: $(TILE_BUILD)/final/$(TILE).def $(TILE_BUILD)/final/klayout.lyt
	klayout -zz -rd design_name=$(TILE) -rd in_def=$< -rd in_files="$(TILE_CELL_GDS)" -rd seal_file="" \
	-rd out_file=$@ -rd tech_file=$(TILE_BUILD)/final/klayout.lyt -rd layer_map="" \
	-r $(FLOW_HOME)/util/def2stream.py > $(TILE_BUILD)/logs/gds.log 2>&1

$(TILE_BUILD)/final.png: $(TILE_BUILD)/final/$(TILE).def flow/$(TILE)/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE) flow/$(TILE)/picture.tcl > $(TILE_BUILD)/logs/picture_final.log 2>&1

$(TILE_BUILD)/place.png: $(TILE_BUILD)/place/place.odb flow/lib/picture.tcl
	PICTURE_DEF=$(TILE_BUILD)/place/place.def PICTURE_PNG=$@ $(PICTURE) flow/lib/picture.tcl > $(TILE_BUILD)/logs/picture.log 2>&1

# Views of the routed tile for the top, one session a corner, so that no
# corner's model takes another's delays
TILE_VIEWS := $(TILE_BUILD)/views
views-tile: $(foreach corner,SS TT FF,$(TILE_VIEWS)/$(TILE)_$(corner).lib) $(TILE_VIEWS)/$(TILE).gds

$(TILE_VIEWS)/inputs.sha: $(TILE_BUILD)/final/$(TILE).odb FORCE
	$(call content_stamp,$(TILE_BUILD)/final/inputs.sha $(TILE_SDC) $(TILE_SCRIPTS) flow/$(TILE)/views.tcl,$(LAYOUT_VERSION))

$(TILE_VIEWS)/$(TILE)_%.lib: $(TILE_VIEWS)/inputs.sha
	@mkdir -p $(TILE_BUILD)/logs
	VIEW_CORNER=$* $(LAYOUT) flow/$(TILE)/views.tcl > $(TILE_BUILD)/logs/views_$*.log 2>&1

$(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE).v: $(TILE_VIEWS)/$(TILE)_SS.lib ;

$(TILE_VIEWS)/$(TILE).gds: $(TILE_BUILD)/final/$(TILE).gds
	@mkdir -p $(@D)
	cp $< $@

# Floorplan and scan targets of the placed tile
check-floorplan-tile: $(TILE_BUILD)/place/place.odb
	CHECK_SETUP=flow/$(TILE)/setup.tcl CHECK_DB=$(TILE_BUILD)/place/place.odb \
	$(LAYOUT) scripts/check_floorplan.tcl > $(TILE_BUILD)/logs/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(TILE_BUILD)/logs/check_floorplan.log; exit $$status

# The checker must fail on a tile that breaks the targets
test-check-floorplan:
	@mkdir -p build/tests
	@if CHECK_SETUP=tests/cases/floorplan_bad/setup.tcl CHECK_DEF=tests/cases/floorplan_bad/tile.def \
	    $(LAYOUT) scripts/check_floorplan.tcl > build/tests/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a bad floorplan"; exit 1; \
	elif grep -q '^check_floorplan: [0-9]* failed' build/tests/check_floorplan_bad.log; then \
	    grep '^FAIL' build/tests/check_floorplan_bad.log; echo "check_floorplan failed on the bad floorplan, as it must"; \
	else echo "check_floorplan did not finish on the bad floorplan"; exit 1; fi

# The same picture, kept with the documents
doc/figures/$(TILE).png: $(TILE_BUILD)/final.png
	@mkdir -p $(@D)
	cp $< $@
