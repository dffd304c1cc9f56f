# Top flow: synthesis to GDS of predecoder, and its drop estimate

ifndef ASAP7_DIR
include flow/lib/asap7.mk
endif
ifndef TOOL_THREADS
include tools/tools.mk
endif

TOP := predecoder
TOP_BUILD := build/$(TOP)
TOP_DESIGN := designs/$(TOP).json
# The views' SDC is read by the views alone, so the layout stages leave it out
TOP_SDC := $(filter-out %/views.sdc,$(wildcard constraints/$(TOP)/*.sdc))
TOP_SCRIPTS := flow/$(TOP)/setup.tcl $(wildcard flow/lib/*.tcl) $(FLOW_HOOKS)

# The tile is hardened on its own, so the top's synthesis reads its RTL as a
# black box. Placement then times it by its own timing view.
TOP_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))
TILE_VIEWS ?= build/predecoder_tile/views
export TILE_LEF ?= $(TILE_VIEWS)/predecoder_tile.lef
export TILE_LIB_SS ?= $(TILE_VIEWS)/predecoder_tile_SS.lib
export TILE_LIB_TT ?= $(TILE_VIEWS)/predecoder_tile_TT.lib
export TILE_LIB_FF ?= $(TILE_VIEWS)/predecoder_tile_FF.lib
TILE_GDS ?= $(TILE_VIEWS)/predecoder_tile.gds
export FLOW_LIBS_TT ?= $(strip $(call asap7_libs,TT))
RAM_LEF := $(ASAP7_DIR)/lef/fakeram7_64x256.lef
RAM_LIB := $(ASAP7_NLDM)/fakeram7_64x256.lib

.PHONY: synth-top floorplan-top place-top clock-top route-top final-top views-top ir-top check-channels-top test-check-channels FORCE

synth-top: $(TOP_BUILD)/synth/$(TOP).v
floorplan-top: $(TOP_BUILD)/floorplan/floorplan.odb $(TOP_BUILD)/floorplan.png
place-top: $(TOP_BUILD)/place/place.odb $(TOP_BUILD)/place.png
clock-top: $(TOP_BUILD)/clock/clock.odb
route-top: $(TOP_BUILD)/route/route.odb
final-top: $(TOP_BUILD)/final/$(TOP).gds $(TOP_BUILD)/final.png

# Threads of the clock tree, routing and ECO stages, fixed so that runs
# compare and a run beside another level's leaves it its share
TOP_THREADS ?= 8

define top_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { echo '$(2)'; sha256sum $(1); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(TOP_BUILD)/synth/inputs.sha: $(TOP_DESIGN) FORCE
	$(call top_stamp,$(TOP_DESIGN) $(TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(SYNTHESIZE_VERSION) $(FLOW_LIBS_SS) $(FLOW_DONT_USE))

$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/synth/inputs.sha
	@mkdir -p $(TOP_BUILD)/logs
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(TOP_RTL)" SYNTH_LIBS="$(FLOW_LIBS_SS) $(RAM_LIB)" SYNTH_BLACKBOX=predecoder_tile \
	SYNTH_LEF="$(ASAP7_TECH_LEF)" SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_SDC=constraints/$(TOP)/func.sdc \
	SYNTH_OUT=$(TOP_BUILD)/synth $(SYNTHESIZE) > $(TOP_BUILD)/logs/synth.log 2>&1

$(TOP_BUILD)/floorplan/inputs.sha: $(TOP_BUILD)/synth/$(TOP).v $(TILE_LEF) FORCE
	$(call top_stamp,$< $(TILE_LEF) $(TOP_SCRIPTS) flow/$(TOP)/floorplan.tcl flow/$(TOP)/power.tcl,$(LAYOUT_VERSION))

$(TOP_BUILD)/floorplan/floorplan.odb: $(TOP_BUILD)/floorplan/inputs.sha
	$(LAYOUT) flow/$(TOP)/floorplan.tcl > $(TOP_BUILD)/logs/floorplan.log 2>&1

$(TOP_BUILD)/place/inputs.sha: $(TOP_BUILD)/floorplan/floorplan.odb $(TILE_LIB_SS) FORCE
	$(call top_stamp,$(TOP_BUILD)/floorplan/inputs.sha $(TOP_SDC) $(TILE_LIB_SS) $(TOP_SCRIPTS) flow/$(TOP)/place.tcl,$(LAYOUT_VERSION))

$(TOP_BUILD)/place/place.odb: $(TOP_BUILD)/place/inputs.sha
	$(LAYOUT) flow/$(TOP)/place.tcl > $(TOP_BUILD)/logs/place.log 2>&1

# Clock tree, routing and the ECO round read both corners' Liberty
$(TOP_BUILD)/clock/inputs.sha: $(TOP_BUILD)/place/place.odb $(TILE_LIB_SS) $(TILE_LIB_FF) FORCE
	$(call top_stamp,$(TOP_BUILD)/place/inputs.sha $(TOP_SDC) $(TILE_LIB_SS) $(TILE_LIB_FF) $(TOP_SCRIPTS) flow/$(TOP)/clock.tcl,$(LAYOUT_VERSION) $(FLOW_LIBS_FF))

$(TOP_BUILD)/clock/clock.odb: private TOOL_THREADS = $(TOP_THREADS)
$(TOP_BUILD)/clock/clock.odb: $(TOP_BUILD)/clock/inputs.sha
	$(LAYOUT) flow/$(TOP)/clock.tcl > $(TOP_BUILD)/logs/clock.log 2>&1

$(TOP_BUILD)/route/inputs.sha: $(TOP_BUILD)/clock/clock.odb FORCE
	$(call top_stamp,$(TOP_BUILD)/clock/inputs.sha $(TOP_SCRIPTS) flow/$(TOP)/route.tcl,$(LAYOUT_VERSION))

$(TOP_BUILD)/route/route.odb: private TOOL_THREADS = $(TOP_THREADS)
$(TOP_BUILD)/route/route.odb: $(TOP_BUILD)/route/inputs.sha
	$(LAYOUT) flow/$(TOP)/route.tcl > $(TOP_BUILD)/logs/route.log 2>&1

$(TOP_BUILD)/final/inputs.sha: $(TOP_BUILD)/route/route.odb FORCE
	$(call top_stamp,$(TOP_BUILD)/route/inputs.sha $(TOP_SCRIPTS) flow/$(TOP)/eco.tcl,$(LAYOUT_VERSION))

$(TOP_BUILD)/final/$(TOP).odb: private TOOL_THREADS = $(TOP_THREADS)
$(TOP_BUILD)/final/$(TOP).odb: $(TOP_BUILD)/final/inputs.sha
	$(LAYOUT) flow/$(TOP)/eco.tcl > $(TOP_BUILD)/logs/eco.log 2>&1

# Each stage also writes its DEF and netlist
$(TOP_BUILD)/clock/clock.def $(TOP_BUILD)/clock/clock.v: $(TOP_BUILD)/clock/clock.odb ;
$(TOP_BUILD)/route/route.def $(TOP_BUILD)/route/route.v $(TOP_BUILD)/route/route.spef: $(TOP_BUILD)/route/route.odb ;
$(TOP_BUILD)/final/$(TOP).def $(TOP_BUILD)/final/$(TOP).v: $(TOP_BUILD)/final/$(TOP).odb ;

# Layout stream: the final DEF merged with the kit's cells and the tile's
# GDS. The ring-buffer macro has an abstract and no layout in the kit, so
# its cell stays empty, as in the stock flow. The technology file's LEF
# paths count from the DEF's folder, or the stream loses its vias.
TOP_CELL_GDS := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_BUILD)/final/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt $(TILE_LEF)
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	--lef-files $(FLOW_LEFS) $(RAM_LEF) $(TILE_LEF) --reference-dir $(@D)

$(TOP_BUILD)/final/$(TOP).gds: $(TOP_BUILD)/final/$(TOP).def $(TOP_BUILD)/final/klayout.lyt $(TILE_GDS)
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$< \
	-rd in_files="$(TOP_CELL_GDS) $(TILE_GDS)" -rd seal_file="" -rd out_file=$@ \
	-rd tech_file=$(TOP_BUILD)/final/klayout.lyt -rd layer_map="" \
	-r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/gds.log 2>&1

# Views of the routed top for the controller, one session a corner, so that
# no corner's model takes another's delays. Each session links the tiles by
# their view of its own corner.
TOP_VIEWS := $(TOP_BUILD)/views
views-top: $(foreach corner,SS TT FF,$(TOP_VIEWS)/$(TOP)_$(corner).lib)

$(TOP_VIEWS)/inputs.sha: $(TOP_BUILD)/final/$(TOP).odb $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF) FORCE
	$(call top_stamp,$(TOP_BUILD)/final/inputs.sha $(wildcard constraints/$(TOP)/*.sdc) $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF) \
	$(TOP_SCRIPTS) flow/$(TOP)/views.tcl,$(LAYOUT_VERSION) $(FLOW_LIBS_TT))

$(TOP_VIEWS)/$(TOP)_%.lib: $(TOP_VIEWS)/inputs.sha
	@mkdir -p $(TOP_BUILD)/logs
	VIEW_CORNER=$* $(LAYOUT) flow/$(TOP)/views.tcl > $(TOP_BUILD)/logs/views_$*.log 2>&1

$(TOP_VIEWS)/$(TOP).lef $(TOP_VIEWS)/$(TOP).v: $(TOP_VIEWS)/$(TOP)_SS.lib ;
$(foreach corner,SS TT FF,$(TOP_VIEWS)/$(TOP)_$(corner).spef): $(TOP_VIEWS)/$(TOP)_%.spef: $(TOP_VIEWS)/$(TOP)_%.lib ;

# Static drop at planned power, from the bump sources of the floorplan
ir-top: $(TOP_BUILD)/place/ir.summary

$(TOP_BUILD)/place/ir.summary: $(TOP_BUILD)/place/place.odb flow/$(TOP)/ir.tcl
	$(LAYOUT) flow/$(TOP)/ir.tcl > $(TOP_BUILD)/logs/ir.log 2>&1

# Pictures, without the supply mesh above M7
define top_picture
	PICTURE_LEFS="$(FLOW_LEFS) $(RAM_LEF) $(TILE_LEF)" PICTURE_DEF=$(TOP_BUILD)/$(1)/$(1).def PICTURE_PNG=$@ \
	$(PICTURE) flow/$(TOP)/picture.tcl > $(TOP_BUILD)/logs/picture_$(1).log 2>&1
endef

$(TOP_BUILD)/floorplan.png: $(TOP_BUILD)/floorplan/floorplan.odb flow/$(TOP)/picture.tcl
	$(call top_picture,floorplan)

$(TOP_BUILD)/place.png: $(TOP_BUILD)/place/place.odb flow/$(TOP)/picture.tcl
	$(call top_picture,place)

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final/$(TOP).def flow/$(TOP)/picture.tcl
	PICTURE_LEFS="$(FLOW_LEFS) $(RAM_LEF) $(TILE_LEF)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	$(PICTURE) flow/$(TOP)/picture.tcl > $(TOP_BUILD)/logs/picture_final.log 2>&1

# Channels, orientations, pin sides and layers of the placed top
check-channels-top: $(TOP_BUILD)/place/place.odb
	python3 scripts/check_channels.py --def $(TOP_BUILD)/place/place.def --lef $(RAM_LEF) --lef $(TILE_LEF) \
	    --setup flow/$(TOP)/setup.tcl

# The checker must fail on a floorplan that breaks them, at each planted fault
test-check-channels:
	@mkdir -p build/tests
	@if python3 scripts/check_channels.py --def tests/cases/channels_bad/top.def --lef $(RAM_LEF) \
	    --lef tests/cases/channels_bad/tile.lef --setup flow/$(TOP)/setup.tcl > build/tests/check_channels_bad.log 2>&1; then \
	    echo "check_channels passed a bad floorplan"; exit 1; fi
	@sed -n 's/^FAIL \([^:]*\):.*/\1/p' build/tests/check_channels_bad.log | sort | diff - tests/cases/channels_bad/expected.txt
	@echo "check_channels failed as expected on $$(wc -l < tests/cases/channels_bad/expected.txt) items"

# Small picture of the routed top for the README
doc/figures/predecoder.png: $(TOP_BUILD)/final/$(TOP).def flow/$(TOP)/picture.tcl
	@mkdir -p $(@D)
	PICTURE_LEFS="$(FLOW_LEFS) $(RAM_LEF) $(TILE_LEF)" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.6 \
	$(PICTURE) flow/$(TOP)/picture.tcl > $(TOP_BUILD)/logs/picture_readme.log 2>&1
