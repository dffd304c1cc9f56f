# Top of revision B of the 1.25 GHz grade: synthesis to GDS and views of
# predecoder from revision B's patched sources, with revision B's tiles

TOP_B := $(REVB_TOP)
TOP_B_BUILD := build/$(TOP_B)
TOP_B_DESIGN := designs/$(TOP_B).json
TOP_B_SCRIPTS := flow/$(TOP_B)/setup.tcl $(TOP_1250_SCRIPTS) $(wildcard flow/$(TOP_1250)/*.tcl)
TOP_B_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_B_DESIGN))

# Every stage of revision B's top reads revision B's tiles
$(TOP_B_BUILD)/%: export TILE_LEF := $(TILE_B_VIEWS)/$(TILE).lef
$(TOP_B_BUILD)/%: export TILE_LIB_SS := $(TILE_B_VIEWS)/$(TILE)_SS.lib
$(TOP_B_BUILD)/%: export TILE_LIB_TT := $(TILE_B_VIEWS)/$(TILE)_TT.lib
$(TOP_B_BUILD)/%: export TILE_LIB_FF := $(TILE_B_VIEWS)/$(TILE)_FF.lib

.PHONY: synth-top-b floorplan-top-b place-top-b clock-top-b route-top-b final-top-b views-top-b

synth-top-b: $(TOP_B_BUILD)/synth/$(TOP).v
floorplan-top-b: $(TOP_B_BUILD)/floorplan/floorplan.odb
place-top-b: $(TOP_B_BUILD)/place/place.odb $(TOP_B_BUILD)/place.png
clock-top-b: $(TOP_B_BUILD)/clock/clock.odb
route-top-b: $(TOP_B_BUILD)/route/route.odb
final-top-b: $(TOP_B_BUILD)/final/$(TOP).gds $(TOP_B_BUILD)/final.png

$(TOP_B_BUILD)/synth/inputs.sha: $(REVB_SRC)/inputs.sha FORCE
	$(call top_stamp,$(TOP_B_DESIGN) $(TOP_B_RTL) $(TOP_1250_SDC) tools/synth.tcl,$(SYNTHESIZE_VERSION) $(FLOW_LIBS_SS) $(FLOW_DONT_USE))

$(TOP_B_BUILD)/synth/$(TOP).v: $(TOP_B_BUILD)/synth/inputs.sha
	@mkdir -p $(TOP_B_BUILD)/logs
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(TOP_B_RTL)" SYNTH_LIBS="$(FLOW_LIBS_SS) $(RAM_LIB)" SYNTH_BLACKBOX=predecoder_tile \
	SYNTH_LEF="$(ASAP7_TECH_LEF)" SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_SDC=constraints/$(TOP_1250)/func.sdc \
	SYNTH_OUT=$(TOP_B_BUILD)/synth $(SYNTHESIZE) > $(TOP_B_BUILD)/logs/synth.log 2>&1

$(TOP_B_BUILD)/floorplan/inputs.sha: $(TOP_B_BUILD)/synth/$(TOP).v $(TILE_B_VIEWS)/$(TILE).lef FORCE
	$(call top_stamp,$< $(TILE_B_VIEWS)/$(TILE).lef $(TOP_B_SCRIPTS) flow/$(TOP_B)/floorplan.tcl,$(LAYOUT_VERSION))

$(TOP_B_BUILD)/floorplan/floorplan.odb: $(TOP_B_BUILD)/floorplan/inputs.sha
	$(LAYOUT) flow/$(TOP_B)/floorplan.tcl > $(TOP_B_BUILD)/logs/floorplan.log 2>&1

$(TOP_B_BUILD)/floorplan/power_sources.toml: $(TOP_B_BUILD)/floorplan/floorplan.odb ;

# Each later stage takes in the one before and the tiles' views, through its stamp
define top_b_stage
$(TOP_B_BUILD)/$(1)/inputs.sha: $(TOP_B_BUILD)/$(2) $(TILE_B_LIBS) FORCE
	$$(call top_stamp,$(TOP_B_BUILD)/$(dir $(2))inputs.sha $(TOP_1250_SDC) $(TILE_B_LIBS) $(TOP_B_SCRIPTS) flow/$(TOP_B)/$(3).tcl,$(LAYOUT_VERSION) $(FLOW_LIBS_FF))

$(TOP_B_BUILD)/$(1)/$(4).odb: private TOOL_THREADS = $(TOP_THREADS)
$(TOP_B_BUILD)/$(1)/$(4).odb: $(TOP_B_BUILD)/$(1)/inputs.sha
	$(LAYOUT) flow/$(TOP_B)/$(3).tcl > $(TOP_B_BUILD)/logs/$(3).log 2>&1
endef
$(eval $(call top_b_stage,place,floorplan/floorplan.odb,place,place))
$(eval $(call top_b_stage,clock,place/place.odb,clock,clock))
$(eval $(call top_b_stage,route,clock/clock.odb,route,route))
$(eval $(call top_b_stage,hold,route/route.odb,hold,hold))
$(eval $(call top_b_stage,final,hold/hold.odb,eco,$(TOP)))

$(TOP_B_BUILD)/place/place.def: $(TOP_B_BUILD)/place/place.odb ;
$(TOP_B_BUILD)/final/$(TOP).def $(TOP_B_BUILD)/final/$(TOP).v: $(TOP_B_BUILD)/final/$(TOP).odb ;

$(TOP_B_BUILD)/final/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt $(TILE_B_VIEWS)/$(TILE).lef
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	--lef-files $(FLOW_LEFS) $(RAM_LEF) $(TILE_B_VIEWS)/$(TILE).lef --reference-dir $(@D)

$(TOP_B_BUILD)/final/$(TOP).gds: $(TOP_B_BUILD)/final/$(TOP).def $(TOP_B_BUILD)/final/klayout.lyt $(TILE_B_VIEWS)/$(TILE).gds
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$< \
	-rd in_files="$(TOP_CELL_GDS) $(TILE_B_VIEWS)/$(TILE).gds" -rd seal_file="" -rd out_file=$@ \
	-rd tech_file=$(TOP_B_BUILD)/final/klayout.lyt -rd layer_map="" \
	-r $(FLOW_HOME)/util/def2stream.py > $(TOP_B_BUILD)/logs/gds.log 2>&1

define top_b_picture
	PICTURE_LEFS="$(FLOW_LEFS) $(RAM_LEF) $(TILE_B_VIEWS)/$(TILE).lef" PICTURE_DEF=$(1) PICTURE_PNG=$@ \
	$(PICTURE) flow/$(TOP)/picture.tcl > $(TOP_B_BUILD)/logs/picture_$(2).log 2>&1
endef

$(TOP_B_BUILD)/place.png: $(TOP_B_BUILD)/place/place.odb flow/$(TOP)/picture.tcl
	$(call top_b_picture,$(TOP_B_BUILD)/place/place.def,place)

$(TOP_B_BUILD)/final.png: $(TOP_B_BUILD)/final/$(TOP).def flow/$(TOP)/picture.tcl
	$(call top_b_picture,$<,final)

# Views of the routed top, one session a corner
TOP_B_VIEWS := $(TOP_B_BUILD)/views
views-top-b: $(foreach corner,SS TT FF,$(TOP_B_VIEWS)/$(TOP)_$(corner).lib)

$(TOP_B_VIEWS)/inputs.sha: $(TOP_B_BUILD)/final/$(TOP).odb $(TILE_B_LIBS) FORCE
	$(call top_stamp,$(TOP_B_BUILD)/final/inputs.sha $(wildcard constraints/$(TOP_1250)/*.sdc) $(TILE_B_LIBS) \
	$(TOP_B_SCRIPTS) flow/$(TOP_B)/views.tcl,$(LAYOUT_VERSION) $(FLOW_LIBS_TT))

$(TOP_B_VIEWS)/$(TOP)_%.lib: $(TOP_B_VIEWS)/inputs.sha
	VIEW_CORNER=$* $(LAYOUT) flow/$(TOP_B)/views.tcl > $(TOP_B_BUILD)/logs/views_$*.log 2>&1

$(TOP_B_VIEWS)/$(TOP).lef $(TOP_B_VIEWS)/$(TOP).v: $(TOP_B_VIEWS)/$(TOP)_SS.lib ;
$(foreach corner,SS TT FF,$(TOP_B_VIEWS)/$(TOP)_$(corner).spef): $(TOP_B_VIEWS)/$(TOP)_%.spef: $(TOP_B_VIEWS)/$(TOP)_%.lib ;
