# Top flow: synthesis, floorplan, placement and drop estimate of predecoder

ifndef ASAP7_DIR
include flow/lib/asap7.mk
endif
ifndef TOOL_THREADS
include tools/tools.mk
endif

TOP := predecoder
TOP_BUILD := build/$(TOP)
TOP_DESIGN := designs/$(TOP).json
TOP_SDC := $(wildcard constraints/$(TOP)/*.sdc)
TOP_SCRIPTS := flow/$(TOP)/setup.tcl $(wildcard flow/lib/*.tcl)

# The tile is hardened on its own, so the top's synthesis reads its RTL as a
# black box. Placement then times it by its own timing view.
TOP_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))
TILE_VIEWS ?= build/predecoder_tile/views
export TILE_LEF ?= $(TILE_VIEWS)/predecoder_tile.lef
export TILE_LIB_SS ?= $(TILE_VIEWS)/predecoder_tile_SS.lib
export TILE_LIB_TT ?= $(TILE_VIEWS)/predecoder_tile_TT.lib
export FLOW_LIBS_TT ?= $(strip $(call asap7_libs,TT))
RAM_LEF := $(ASAP7_DIR)/lef/fakeram7_64x256.lef
RAM_LIB := $(ASAP7_NLDM)/fakeram7_64x256.lib

.PHONY: synth-top floorplan-top place-top ir-top check-channels-top test-check-channels FORCE

synth-top: $(TOP_BUILD)/synth/$(TOP).v
floorplan-top: $(TOP_BUILD)/floorplan/floorplan.odb $(TOP_BUILD)/floorplan.png
place-top: $(TOP_BUILD)/place/place.odb $(TOP_BUILD)/place.png

define top_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(TOP_BUILD)/synth/inputs.sha: $(TOP_DESIGN) FORCE
	$(call top_stamp,$(TOP_DESIGN) $(TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(SYNTHESIZE_VERSION) $(FLOW_LIBS_SS) $(FLOW_DONT_USE))

$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/synth/inputs.sha
	@mkdir -p $(TOP_BUILD)/logs
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(TOP_RTL)" SYNTH_LIBS="$(FLOW_LIBS_SS) $(RAM_LIB)" SYNTH_BLACKBOX=predecoder_tile \
	SYNTH_LEF="$(ASAP7_TECH_LEF)" SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_SDC=constraints/$(TOP)/func.sdc \
	SYNTH_OUT=$(TOP_BUILD)/synth $(SYNTHESIZE) > $(TOP_BUILD)/logs/synth.log 2>&1

$(TOP_BUILD)/floorplan/inputs.sha: $(TOP_BUILD)/synth/$(TOP).v FORCE
	$(call top_stamp,$< $(TILE_LEF) $(TOP_SCRIPTS) flow/$(TOP)/floorplan.tcl flow/$(TOP)/power.tcl,$(LAYOUT_VERSION))

$(TOP_BUILD)/floorplan/floorplan.odb: $(TOP_BUILD)/floorplan/inputs.sha
	$(LAYOUT) flow/$(TOP)/floorplan.tcl > $(TOP_BUILD)/logs/floorplan.log 2>&1

$(TOP_BUILD)/place/inputs.sha: $(TOP_BUILD)/floorplan/floorplan.odb FORCE
	$(call top_stamp,$(TOP_BUILD)/floorplan/inputs.sha $(TOP_SDC) $(TILE_LIB_SS) $(TOP_SCRIPTS) flow/$(TOP)/place.tcl,$(LAYOUT_VERSION))

$(TOP_BUILD)/place/place.odb: $(TOP_BUILD)/place/inputs.sha
	$(LAYOUT) flow/$(TOP)/place.tcl > $(TOP_BUILD)/logs/place.log 2>&1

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
