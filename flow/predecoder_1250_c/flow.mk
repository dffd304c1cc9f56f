# Top of revision C of the 1.25 GHz grade: the mended sources, and
# synthesis to GDS and views of predecoder with revision B's tiles

REVC_1250_TOP := predecoder_1250_c
REVC_1250_SRC := build/$(REVC_1250_TOP)/src

# Patched copy of revision B's patched sources. The patches apply in this
# order, each to the copy as the one before left it. The last three are
# the grade's own: the bands' gap comparisons registered, REVISION
# 0x00000200 in the RTL and the model, and a last phase of gap_lower that
# reads the bands' status while they are still idle after G is lowered.
REVC_1250_PATCHES := eco/revision_c/rtl.patch eco/revision_c/model.patch eco/revision_c/bench.patch eco/revision_c/bench_1250.patch \
	eco/revision_c/rtl_1250.patch eco/revision_c/model_1250.patch eco/revision_c/bench_1250_gap.patch

.PHONY: c1250-src

c1250-src: $(REVC_1250_SRC)/inputs.sha

$(REVC_1250_SRC)/inputs.sha: $(REVB_SRC)/inputs.sha FORCE
	$(call top_stamp,$(REVB_SRC)/inputs.sha $(REVC_1250_PATCHES),patches)
	@if [ ! -f $(REVC_1250_SRC)/applied.sha ] || ! cmp -s $@ $(REVC_1250_SRC)/applied.sha; then \
	    rm -rf $(REVC_1250_SRC).new && mkdir -p $(REVC_1250_SRC).new && \
	    cp -r $(REVB_SRC)/rtl $(REVB_SRC)/tb $(REVB_SRC)/tests $(REVC_1250_SRC).new/ && \
	    for patch in $(REVC_1250_PATCHES); do patch -s -p1 -d $(REVC_1250_SRC).new < $$patch || exit 1; done && \
	    for part in rtl tb tests; do rm -rf $(REVC_1250_SRC)/$$part && mv $(REVC_1250_SRC).new/$$part $(REVC_1250_SRC)/; done && \
	    rm -rf $(REVC_1250_SRC).new && cp $@ $(REVC_1250_SRC)/applied.sha && echo "patched sources in $(REVC_1250_SRC)"; fi

# Top of revision C, laid out anew with revision B's settings and spare plan
TOP_1250C := $(REVC_1250_TOP)
TOP_1250C_BUILD := build/$(TOP_1250C)
TOP_1250C_DESIGN := designs/$(TOP_1250C).json
TOP_1250C_SCRIPTS := flow/$(TOP_1250C)/setup.tcl constraints/$(TOP_1250C)/flow.sdc $(TOP_B_SCRIPTS)
TOP_1250C_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_1250C_DESIGN))

# Every stage of revision C's top reads revision B's tiles
$(TOP_1250C_BUILD)/%: export TILE_LEF := $(TILE_B_VIEWS)/$(TILE).lef
$(TOP_1250C_BUILD)/%: export TILE_LIB_SS := $(TILE_B_VIEWS)/$(TILE)_SS.lib
$(TOP_1250C_BUILD)/%: export TILE_LIB_TT := $(TILE_B_VIEWS)/$(TILE)_TT.lib
$(TOP_1250C_BUILD)/%: export TILE_LIB_FF := $(TILE_B_VIEWS)/$(TILE)_FF.lib

.PHONY: synth-top-1250-c floorplan-top-1250-c place-top-1250-c clock-top-1250-c route-top-1250-c final-top-1250-c views-top-1250-c

synth-top-1250-c: $(TOP_1250C_BUILD)/synth/$(TOP).v
floorplan-top-1250-c: $(TOP_1250C_BUILD)/floorplan/floorplan.odb
place-top-1250-c: $(TOP_1250C_BUILD)/place/place.odb $(TOP_1250C_BUILD)/place.png
clock-top-1250-c: $(TOP_1250C_BUILD)/clock/clock.odb
route-top-1250-c: $(TOP_1250C_BUILD)/route/route.odb
final-top-1250-c: $(TOP_1250C_BUILD)/final/$(TOP).gds $(TOP_1250C_BUILD)/final.png

$(TOP_1250C_BUILD)/synth/inputs.sha: $(REVC_1250_SRC)/inputs.sha FORCE
	$(call top_stamp,$(TOP_1250C_DESIGN) $(TOP_1250C_RTL) $(TOP_1250_SDC) tools/synth.tcl,$(SYNTHESIZE_VERSION) $(FLOW_LIBS_SS) $(FLOW_DONT_USE))

$(TOP_1250C_BUILD)/synth/$(TOP).v: $(TOP_1250C_BUILD)/synth/inputs.sha
	@mkdir -p $(TOP_1250C_BUILD)/logs
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(TOP_1250C_RTL)" SYNTH_LIBS="$(FLOW_LIBS_SS) $(RAM_LIB)" SYNTH_BLACKBOX=predecoder_tile \
	SYNTH_LEF="$(ASAP7_TECH_LEF)" SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_SDC=constraints/$(TOP_1250)/func.sdc \
	SYNTH_OUT=$(TOP_1250C_BUILD)/synth $(SYNTHESIZE) > $(TOP_1250C_BUILD)/logs/synth.log 2>&1

$(TOP_1250C_BUILD)/floorplan/inputs.sha: $(TOP_1250C_BUILD)/synth/$(TOP).v $(TILE_B_VIEWS)/$(TILE).lef FORCE
	$(call top_stamp,$< $(TILE_B_VIEWS)/$(TILE).lef $(TOP_1250C_SCRIPTS) flow/$(TOP_1250C)/floorplan.tcl,$(LAYOUT_VERSION))

$(TOP_1250C_BUILD)/floorplan/floorplan.odb: $(TOP_1250C_BUILD)/floorplan/inputs.sha
	$(LAYOUT) flow/$(TOP_1250C)/floorplan.tcl > $(TOP_1250C_BUILD)/logs/floorplan.log 2>&1

$(TOP_1250C_BUILD)/floorplan/power_sources.toml: $(TOP_1250C_BUILD)/floorplan/floorplan.odb ;

# Each later stage takes in the one before and the tiles' views, through its stamp
define top_1250c_stage
$(TOP_1250C_BUILD)/$(1)/inputs.sha: $(TOP_1250C_BUILD)/$(2) $(TILE_B_LIBS) FORCE
	$$(call top_stamp,$(TOP_1250C_BUILD)/$(dir $(2))inputs.sha $(TOP_1250_SDC) $(TILE_B_LIBS) $(TOP_1250C_SCRIPTS) flow/$(TOP_1250C)/$(3).tcl,$(LAYOUT_VERSION) $(FLOW_LIBS_FF))

$(TOP_1250C_BUILD)/$(1)/$(4).odb: private TOOL_THREADS = $(TOP_THREADS)
$(TOP_1250C_BUILD)/$(1)/$(4).odb: $(TOP_1250C_BUILD)/$(1)/inputs.sha
	$(LAYOUT) flow/$(TOP_1250C)/$(3).tcl > $(TOP_1250C_BUILD)/logs/$(3).log 2>&1
endef
# After routing: the row groups' clock lead trimmed (lead), hold at FF
# (hold), the tile inputs held to revision B's tile budgets (budget), and
# the last ECO round (final)
$(eval $(call top_1250c_stage,place,floorplan/floorplan.odb,place,place))
$(eval $(call top_1250c_stage,clock,place/place.odb,clock,clock))
$(eval $(call top_1250c_stage,route,clock/clock.odb,route,route))
$(eval $(call top_1250c_stage,lead,route/route.odb,lead,lead))
$(eval $(call top_1250c_stage,hold,lead/lead.odb,hold,hold))
$(eval $(call top_1250c_stage,budget,hold/hold.odb,budget,budget))
$(eval $(call top_1250c_stage,final,budget/budget.odb,eco,$(TOP)))

$(TOP_1250C_BUILD)/place/place.def: $(TOP_1250C_BUILD)/place/place.odb ;
$(TOP_1250C_BUILD)/final/$(TOP).def $(TOP_1250C_BUILD)/final/$(TOP).v: $(TOP_1250C_BUILD)/final/$(TOP).odb ;

$(TOP_1250C_BUILD)/final/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt $(TILE_B_VIEWS)/$(TILE).lef
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	--lef-files $(FLOW_LEFS) $(RAM_LEF) $(TILE_B_VIEWS)/$(TILE).lef --reference-dir $(@D)

$(TOP_1250C_BUILD)/final/$(TOP).gds: $(TOP_1250C_BUILD)/final/$(TOP).def $(TOP_1250C_BUILD)/final/klayout.lyt $(TILE_B_VIEWS)/$(TILE).gds
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$< \
	-rd in_files="$(TOP_CELL_GDS) $(TILE_B_VIEWS)/$(TILE).gds" -rd seal_file="" -rd out_file=$@ \
	-rd tech_file=$(TOP_1250C_BUILD)/final/klayout.lyt -rd layer_map="" \
	-r $(FLOW_HOME)/util/def2stream.py > $(TOP_1250C_BUILD)/logs/gds.log 2>&1

define top_1250c_picture
	PICTURE_LEFS="$(FLOW_LEFS) $(RAM_LEF) $(TILE_B_VIEWS)/$(TILE).lef" PICTURE_DEF=$(1) PICTURE_PNG=$@ \
	$(PICTURE) flow/$(TOP)/picture.tcl > $(TOP_1250C_BUILD)/logs/picture_$(2).log 2>&1
endef

$(TOP_1250C_BUILD)/place.png: $(TOP_1250C_BUILD)/place/place.odb flow/$(TOP)/picture.tcl
	$(call top_1250c_picture,$(TOP_1250C_BUILD)/place/place.def,place)

$(TOP_1250C_BUILD)/final.png: $(TOP_1250C_BUILD)/final/$(TOP).def flow/$(TOP)/picture.tcl
	$(call top_1250c_picture,$<,final)

# Views of the routed top, one session a corner
TOP_1250C_VIEWS := $(TOP_1250C_BUILD)/views
views-top-1250-c: $(foreach corner,SS TT FF,$(TOP_1250C_VIEWS)/$(TOP)_$(corner).lib)

$(TOP_1250C_VIEWS)/inputs.sha: $(TOP_1250C_BUILD)/final/$(TOP).odb $(TILE_B_LIBS) FORCE
	$(call top_stamp,$(TOP_1250C_BUILD)/final/inputs.sha $(wildcard constraints/$(TOP_1250)/*.sdc) $(TILE_B_LIBS) \
	$(TOP_1250C_SCRIPTS) flow/$(TOP_1250C)/views.tcl,$(LAYOUT_VERSION) $(FLOW_LIBS_TT))

$(TOP_1250C_VIEWS)/$(TOP)_%.lib: $(TOP_1250C_VIEWS)/inputs.sha
	VIEW_CORNER=$* $(LAYOUT) flow/$(TOP_1250C)/views.tcl > $(TOP_1250C_BUILD)/logs/views_$*.log 2>&1

$(TOP_1250C_VIEWS)/$(TOP).lef $(TOP_1250C_VIEWS)/$(TOP).v: $(TOP_1250C_VIEWS)/$(TOP)_SS.lib ;
$(foreach corner,SS TT FF,$(TOP_1250C_VIEWS)/$(TOP)_$(corner).spef): $(TOP_1250C_VIEWS)/$(TOP)_%.spef: $(TOP_1250C_VIEWS)/$(TOP)_%.lib ;
