# Top of the 1.25 GHz grade: synthesis to GDS and views of predecoder at
# 0.800 ns, with the overflow counts of release 1.1 and the grade's tiles

TOP_1250 := predecoder_1250
TOP_1250_BUILD := build/$(TOP_1250)
TOP_1250_DESIGN := designs/$(TOP_1250).json
TOP_1250_SDC := $(filter-out %/views.sdc,$(wildcard constraints/$(TOP_1250)/*.sdc))
TOP_1250_SCRIPTS := flow/$(TOP_1250)/setup.tcl $(TOP_SCRIPTS) $(wildcard flow/$(TOP)/*.tcl) \
	flow/$(TOP_1250)/spares.tcl scripts/spare_sites.py

# The RTL of release 1.1: the frozen sources with the patches in eco/
TOP_1250_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_1250_DESIGN))

# Every stage of the grade's top reads the grade's tiles
$(TOP_1250_BUILD)/%: export TILE_LEF := $(TILE_1250_VIEWS)/$(TILE).lef
$(TOP_1250_BUILD)/%: export TILE_LIB_SS := $(TILE_1250_VIEWS)/$(TILE)_SS.lib
$(TOP_1250_BUILD)/%: export TILE_LIB_TT := $(TILE_1250_VIEWS)/$(TILE)_TT.lib
$(TOP_1250_BUILD)/%: export TILE_LIB_FF := $(TILE_1250_VIEWS)/$(TILE)_FF.lib
TILE_1250_LIBS := $(foreach corner,SS TT FF,$(TILE_1250_VIEWS)/$(TILE)_$(corner).lib)

.PHONY: synth-top-1250 floorplan-top-1250 place-top-1250 clock-top-1250 route-top-1250 final-top-1250 views-top-1250

synth-top-1250: $(TOP_1250_BUILD)/synth/$(TOP).v
floorplan-top-1250: $(TOP_1250_BUILD)/floorplan/floorplan.odb
place-top-1250: $(TOP_1250_BUILD)/place/place.odb $(TOP_1250_BUILD)/place.png
clock-top-1250: $(TOP_1250_BUILD)/clock/clock.odb
route-top-1250: $(TOP_1250_BUILD)/route/route.odb
final-top-1250: $(TOP_1250_BUILD)/final/$(TOP).gds $(TOP_1250_BUILD)/final.png

$(TOP_1250_BUILD)/synth/inputs.sha: $(ECO_SRC)/inputs.sha FORCE
	$(call top_stamp,$(TOP_1250_DESIGN) $(TOP_1250_RTL) $(TOP_1250_SDC) tools/synth.tcl,$(SYNTHESIZE_VERSION) $(FLOW_LIBS_SS) $(FLOW_DONT_USE))

$(TOP_1250_BUILD)/synth/$(TOP).v: $(TOP_1250_BUILD)/synth/inputs.sha
	@mkdir -p $(TOP_1250_BUILD)/logs
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(TOP_1250_RTL)" SYNTH_LIBS="$(FLOW_LIBS_SS) $(RAM_LIB)" SYNTH_BLACKBOX=predecoder_tile \
	SYNTH_LEF="$(ASAP7_TECH_LEF)" SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_SDC=constraints/$(TOP_1250)/func.sdc \
	SYNTH_OUT=$(TOP_1250_BUILD)/synth $(SYNTHESIZE) > $(TOP_1250_BUILD)/logs/synth.log 2>&1

$(TOP_1250_BUILD)/floorplan/inputs.sha: $(TOP_1250_BUILD)/synth/$(TOP).v $(TILE_1250_VIEWS)/$(TILE).lef FORCE
	$(call top_stamp,$< $(TILE_1250_VIEWS)/$(TILE).lef $(TOP_1250_SCRIPTS) flow/$(TOP_1250)/floorplan.tcl,$(LAYOUT_VERSION))

$(TOP_1250_BUILD)/floorplan/floorplan.odb: $(TOP_1250_BUILD)/floorplan/inputs.sha
	$(LAYOUT) flow/$(TOP_1250)/floorplan.tcl > $(TOP_1250_BUILD)/logs/floorplan.log 2>&1

# The bump feed points of the grade are those of the 1.06 GHz top, whose
# list the sign-off configurations share
$(TOP_1250_BUILD)/floorplan/power_sources.toml: $(TOP_1250_BUILD)/floorplan/floorplan.odb ;

.PHONY: check-power-sources-1250
check-power-sources-1250: $(TOP_1250_BUILD)/floorplan/power_sources.toml
	@sed 1,3d signoff/predecoder_power.toml | diff - $< && echo "the grade's bump feed points equal those of signoff/predecoder_power.toml"

# Each later stage takes in the one before and the tiles' views, through its stamp
define top_1250_stage
$(TOP_1250_BUILD)/$(1)/inputs.sha: $(TOP_1250_BUILD)/$(2) $(TILE_1250_LIBS) FORCE
	$$(call top_stamp,$(TOP_1250_BUILD)/$(dir $(2))inputs.sha $(TOP_1250_SDC) $(TILE_1250_LIBS) $(TOP_1250_SCRIPTS) flow/$(TOP_1250)/$(3).tcl,$(LAYOUT_VERSION) $(FLOW_LIBS_FF))

$(TOP_1250_BUILD)/$(1)/$(4).odb: private TOOL_THREADS = $(TOP_THREADS)
$(TOP_1250_BUILD)/$(1)/$(4).odb: $(TOP_1250_BUILD)/$(1)/inputs.sha
	$(LAYOUT) flow/$(TOP_1250)/$(3).tcl > $(TOP_1250_BUILD)/logs/$(3).log 2>&1
endef
$(eval $(call top_1250_stage,place,floorplan/floorplan.odb,place,place))
$(eval $(call top_1250_stage,clock,place/place.odb,clock,clock))
$(eval $(call top_1250_stage,route,clock/clock.odb,route,route))
$(eval $(call top_1250_stage,hold,route/route.odb,hold,hold))
$(eval $(call top_1250_stage,final,hold/hold.odb,eco,$(TOP)))

$(TOP_1250_BUILD)/place/place.def: $(TOP_1250_BUILD)/place/place.odb ;
$(TOP_1250_BUILD)/final/$(TOP).def $(TOP_1250_BUILD)/final/$(TOP).v: $(TOP_1250_BUILD)/final/$(TOP).odb ;

$(TOP_1250_BUILD)/final/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt $(TILE_1250_VIEWS)/$(TILE).lef
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	--lef-files $(FLOW_LEFS) $(RAM_LEF) $(TILE_1250_VIEWS)/$(TILE).lef --reference-dir $(@D)

$(TOP_1250_BUILD)/final/$(TOP).gds: $(TOP_1250_BUILD)/final/$(TOP).def $(TOP_1250_BUILD)/final/klayout.lyt $(TILE_1250_VIEWS)/$(TILE).gds
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$< \
	-rd in_files="$(TOP_CELL_GDS) $(TILE_1250_VIEWS)/$(TILE).gds" -rd seal_file="" -rd out_file=$@ \
	-rd tech_file=$(TOP_1250_BUILD)/final/klayout.lyt -rd layer_map="" \
	-r $(FLOW_HOME)/util/def2stream.py > $(TOP_1250_BUILD)/logs/gds.log 2>&1

define top_1250_picture
	PICTURE_LEFS="$(FLOW_LEFS) $(RAM_LEF) $(TILE_1250_VIEWS)/$(TILE).lef" PICTURE_DEF=$(1) PICTURE_PNG=$@ \
	$(PICTURE) flow/$(TOP)/picture.tcl > $(TOP_1250_BUILD)/logs/picture_$(2).log 2>&1
endef

$(TOP_1250_BUILD)/place.png: $(TOP_1250_BUILD)/place/place.odb flow/$(TOP)/picture.tcl
	$(call top_1250_picture,$(TOP_1250_BUILD)/place/place.def,place)

$(TOP_1250_BUILD)/final.png: $(TOP_1250_BUILD)/final/$(TOP).def flow/$(TOP)/picture.tcl
	$(call top_1250_picture,$<,final)

# Views of the routed top, one session a corner
TOP_1250_VIEWS := $(TOP_1250_BUILD)/views
views-top-1250: $(foreach corner,SS TT FF,$(TOP_1250_VIEWS)/$(TOP)_$(corner).lib)

$(TOP_1250_VIEWS)/inputs.sha: $(TOP_1250_BUILD)/final/$(TOP).odb $(TILE_1250_LIBS) FORCE
	$(call top_stamp,$(TOP_1250_BUILD)/final/inputs.sha $(wildcard constraints/$(TOP_1250)/*.sdc) $(TILE_1250_LIBS) \
	$(TOP_1250_SCRIPTS) flow/$(TOP_1250)/views.tcl,$(LAYOUT_VERSION) $(FLOW_LIBS_TT))

$(TOP_1250_VIEWS)/$(TOP)_%.lib: $(TOP_1250_VIEWS)/inputs.sha
	VIEW_CORNER=$* $(LAYOUT) flow/$(TOP_1250)/views.tcl > $(TOP_1250_BUILD)/logs/views_$*.log 2>&1

$(TOP_1250_VIEWS)/$(TOP).lef $(TOP_1250_VIEWS)/$(TOP).v: $(TOP_1250_VIEWS)/$(TOP)_SS.lib ;
$(foreach corner,SS TT FF,$(TOP_1250_VIEWS)/$(TOP)_$(corner).spef): $(TOP_1250_VIEWS)/$(TOP)_%.spef: $(TOP_1250_VIEWS)/$(TOP)_%.lib ;

# Small picture of the routed top for the README
doc/figures/predecoder_1250.png: $(TOP_1250_BUILD)/final/$(TOP).def flow/$(TOP_1250)/picture.tcl
	@mkdir -p $(@D)
	PICTURE_LEFS="$(FLOW_LEFS) $(RAM_LEF) $(TILE_1250_VIEWS)/$(TILE).lef" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 \
	$(PICTURE) flow/$(TOP_1250)/picture.tcl > $(TOP_1250_BUILD)/logs/picture_readme.log 2>&1
