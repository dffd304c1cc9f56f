# Revision C of the 1.06 GHz top: the mended sources, and a new run of the
# 1.0 top's stages on them, with the 1.06 GHz tile

TOP_C := predecoder_c
TOP_C_BUILD := build/$(TOP_C)
TOP_C_DESIGN := designs/$(TOP_C).json
REVC_SRC := $(TOP_C_BUILD)/src

# Patched copy of release 1.1's patched sources. The patches apply in this
# order, each to the copy as the one before left it. The last gives this
# bench the comma lists of tests that the grade's bench of revision B has,
# so that its runs fit the sign-off command's twelve.
REVC_PATCHES := eco/revision_c/rtl.patch eco/revision_c/model.patch eco/revision_c/bench.patch eco/revision_c/bench_106.patch

.PHONY: c-src

c-src: $(REVC_SRC)/inputs.sha

# The own checks run release 1.1's rules in makes of their own, where
# ECO_SRC names this copy and release 1.1's rule for it is taken as done
ifneq ($(ECO_SRC),$(REVC_SRC))
$(REVC_SRC)/inputs.sha: $(ECO_SRC)/inputs.sha FORCE
	$(call top_stamp,$(ECO_SRC)/inputs.sha $(REVC_PATCHES),patches)
	@if [ ! -f $(REVC_SRC)/applied.sha ] || ! cmp -s $@ $(REVC_SRC)/applied.sha; then \
	    rm -rf $(REVC_SRC).new && mkdir -p $(REVC_SRC).new && \
	    cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(REVC_SRC).new/ && \
	    for patch in $(REVC_PATCHES); do patch -s -p1 -d $(REVC_SRC).new < $$patch || exit 1; done && \
	    for part in rtl tb tests; do rm -rf $(REVC_SRC)/$$part && mv $(REVC_SRC).new/$$part $(REVC_SRC)/; done && \
	    rm -rf $(REVC_SRC).new && cp $@ $(REVC_SRC)/applied.sha && echo "patched sources in $(REVC_SRC)"; fi
endif

# The 1.0 top's stage scripts, which the wrappers run, and the tile's views
TOP_C_SCRIPTS := flow/$(TOP_C)/setup.tcl $(TOP_SCRIPTS) $(wildcard flow/$(TOP)/*.tcl)
TOP_C_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_C_DESIGN))
TOP_C_TILE_LIBS := $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF)

.PHONY: synth-top-c floorplan-top-c place-top-c clock-top-c route-top-c final-top-c views-top-c ir-top-c

synth-top-c: $(TOP_C_BUILD)/synth/$(TOP).v
floorplan-top-c: $(TOP_C_BUILD)/floorplan/floorplan.odb $(TOP_C_BUILD)/floorplan.png
place-top-c: $(TOP_C_BUILD)/place/place.odb $(TOP_C_BUILD)/place.png
clock-top-c: $(TOP_C_BUILD)/clock/clock.odb
route-top-c: $(TOP_C_BUILD)/route/route.odb
final-top-c: $(TOP_C_BUILD)/final/$(TOP).gds $(TOP_C_BUILD)/final.png

# Synthesis of the mended RTL with the settings of the 1.0 top. Only the
# RTL counts, so a change of the benches leaves it.
$(TOP_C_BUILD)/synth/inputs.sha: $(REVC_SRC)/inputs.sha FORCE
	$(call top_stamp,$(TOP_C_DESIGN) $(TOP_C_RTL) $(TOP_SDC) tools/synth.tcl,$(SYNTHESIZE_VERSION) $(FLOW_LIBS_SS) $(FLOW_DONT_USE))

$(TOP_C_BUILD)/synth/$(TOP).v: $(TOP_C_BUILD)/synth/inputs.sha
	@mkdir -p $(TOP_C_BUILD)/logs
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(TOP_C_RTL)" SYNTH_LIBS="$(FLOW_LIBS_SS) $(RAM_LIB)" SYNTH_BLACKBOX=predecoder_tile \
	SYNTH_LEF="$(ASAP7_TECH_LEF)" SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_SDC=constraints/$(TOP)/func.sdc \
	SYNTH_OUT=$(TOP_C_BUILD)/synth $(SYNTHESIZE) > $(TOP_C_BUILD)/logs/synth.log 2>&1

$(TOP_C_BUILD)/floorplan/inputs.sha: $(TOP_C_BUILD)/synth/$(TOP).v $(TILE_LEF) FORCE
	$(call top_stamp,$< $(TILE_LEF) $(TOP_C_SCRIPTS) flow/$(TOP_C)/floorplan.tcl,$(LAYOUT_VERSION))

$(TOP_C_BUILD)/floorplan/floorplan.odb: $(TOP_C_BUILD)/floorplan/inputs.sha
	$(LAYOUT) flow/$(TOP_C)/floorplan.tcl > $(TOP_C_BUILD)/logs/floorplan.log 2>&1

$(TOP_C_BUILD)/floorplan/floorplan.def $(TOP_C_BUILD)/floorplan/power_sources.toml: $(TOP_C_BUILD)/floorplan/floorplan.odb ;
$(TOP_C_BUILD)/floorplan/bumps_VDD.vsrc $(TOP_C_BUILD)/floorplan/bumps_VSS.vsrc: $(TOP_C_BUILD)/floorplan/floorplan.odb ;

# Each later stage takes in the one before, the constraints and the tile's
# views through its stamp, and runs on the threads of its 1.0 stage. The
# command is expanded when the stage runs, since the threads are the
# stage's own.
define top_c_stage
$(TOP_C_BUILD)/$(1)/inputs.sha: $(TOP_C_BUILD)/$(2) $(TOP_C_TILE_LIBS) FORCE
	$$(call top_stamp,$(TOP_C_BUILD)/$(dir $(2))inputs.sha $(TOP_SDC) $(TOP_C_TILE_LIBS) $(TOP_C_SCRIPTS) flow/$(TOP_C)/$(3).tcl,$(LAYOUT_VERSION) $(FLOW_LIBS_FF))

$(TOP_C_BUILD)/$(1)/$(4).odb: private TOOL_THREADS = $(5)
$(TOP_C_BUILD)/$(1)/$(4).odb: $(TOP_C_BUILD)/$(1)/inputs.sha
	$$(LAYOUT) flow/$(TOP_C)/$(3).tcl > $(TOP_C_BUILD)/logs/$(3).log 2>&1
endef
$(eval $(call top_c_stage,place,floorplan/floorplan.odb,place,place,$(TOOL_THREADS)))
$(eval $(call top_c_stage,clock,place/place.odb,clock,clock,$(TOP_THREADS)))
$(eval $(call top_c_stage,route,clock/clock.odb,route,route,$(TOP_THREADS)))
$(eval $(call top_c_stage,final,route/route.odb,eco,$(TOP),$(TOP_THREADS)))

# Each stage also writes its DEF and netlist
$(TOP_C_BUILD)/place/place.def $(TOP_C_BUILD)/place/place.v: $(TOP_C_BUILD)/place/place.odb ;
$(TOP_C_BUILD)/clock/clock.def $(TOP_C_BUILD)/clock/clock.v: $(TOP_C_BUILD)/clock/clock.odb ;
$(TOP_C_BUILD)/route/route.def $(TOP_C_BUILD)/route/route.v $(TOP_C_BUILD)/route/route.spef: $(TOP_C_BUILD)/route/route.odb ;
$(TOP_C_BUILD)/final/$(TOP).def $(TOP_C_BUILD)/final/$(TOP).v $(TOP_C_BUILD)/final/$(TOP).spef: $(TOP_C_BUILD)/final/$(TOP).odb ;

# Layout stream: the final DEF merged with the kit's cells and the tile's GDS
$(TOP_C_BUILD)/final/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt $(TILE_LEF)
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	--lef-files $(FLOW_LEFS) $(RAM_LEF) $(TILE_LEF) --reference-dir $(@D)

$(TOP_C_BUILD)/final/$(TOP).gds: $(TOP_C_BUILD)/final/$(TOP).def $(TOP_C_BUILD)/final/klayout.lyt $(TILE_GDS)
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$< \
	-rd in_files="$(TOP_CELL_GDS) $(TILE_GDS)" -rd seal_file="" -rd out_file=$@ \
	-rd tech_file=$(TOP_C_BUILD)/final/klayout.lyt -rd layer_map="" \
	-r $(FLOW_HOME)/util/def2stream.py > $(TOP_C_BUILD)/logs/gds.log 2>&1

# Static drop at planned power on the placed top
ir-top-c: $(TOP_C_BUILD)/place/ir.summary

$(TOP_C_BUILD)/place/ir.summary: $(TOP_C_BUILD)/place/place.odb flow/$(TOP_C)/ir.tcl flow/$(TOP)/ir.tcl
	$(LAYOUT) flow/$(TOP_C)/ir.tcl > $(TOP_C_BUILD)/logs/ir.log 2>&1

# Pictures, without the supply mesh above M7
define top_c_picture
	PICTURE_LEFS="$(FLOW_LEFS) $(RAM_LEF) $(TILE_LEF)" PICTURE_DEF=$(1) PICTURE_PNG=$@ $(3) \
	$(PICTURE) flow/$(TOP)/picture.tcl > $(TOP_C_BUILD)/logs/picture_$(2).log 2>&1
endef

$(TOP_C_BUILD)/floorplan.png: $(TOP_C_BUILD)/floorplan/floorplan.odb flow/$(TOP)/picture.tcl
	$(call top_c_picture,$(TOP_C_BUILD)/floorplan/floorplan.def,floorplan)

$(TOP_C_BUILD)/place.png: $(TOP_C_BUILD)/place/place.odb flow/$(TOP)/picture.tcl
	$(call top_c_picture,$(TOP_C_BUILD)/place/place.def,place)

$(TOP_C_BUILD)/final.png: $(TOP_C_BUILD)/final/$(TOP).def flow/$(TOP)/picture.tcl
	$(call top_c_picture,$<,final)

# Small picture of revision C's top for the README
doc/figures/$(TOP_C).png: $(TOP_C_BUILD)/final/$(TOP).def flow/$(TOP)/picture.tcl
	@mkdir -p $(@D) $(TOP_C_BUILD)/logs
	$(call top_c_picture,$<,readme,PICTURE_RESOLUTION=0.6)

# Views of the routed top, one session a corner, each linking the tiles by
# their view of the same corner, and the constraints of each mode
TOP_C_VIEWS := $(TOP_C_BUILD)/views
TOP_C_MODE_SDC := $(foreach mode,func shift,$(TOP_C_VIEWS)/$(TOP)_$(mode).sdc)

views-top-c: $(foreach corner,SS TT FF,$(TOP_C_VIEWS)/$(TOP)_$(corner).lib) $(TOP_C_MODE_SDC)

$(TOP_C_VIEWS)/inputs.sha: $(TOP_C_BUILD)/final/$(TOP).odb $(TOP_C_TILE_LIBS) FORCE
	$(call top_stamp,$(TOP_C_BUILD)/final/inputs.sha $(wildcard constraints/$(TOP)/*.sdc) $(TOP_C_TILE_LIBS) \
	$(TOP_C_SCRIPTS) flow/$(TOP_C)/views.tcl,$(LAYOUT_VERSION) $(FLOW_LIBS_TT))

$(TOP_C_VIEWS)/$(TOP)_%.lib: $(TOP_C_VIEWS)/inputs.sha
	VIEW_CORNER=$* $(LAYOUT) flow/$(TOP_C)/views.tcl > $(TOP_C_BUILD)/logs/views_$*.log 2>&1

$(TOP_C_VIEWS)/$(TOP).lef $(TOP_C_VIEWS)/$(TOP).v: $(TOP_C_VIEWS)/$(TOP)_SS.lib ;
$(foreach corner,SS TT FF,$(TOP_C_VIEWS)/$(TOP)_$(corner).spef): $(TOP_C_VIEWS)/$(TOP)_%.spef: $(TOP_C_VIEWS)/$(TOP)_%.lib ;

$(TOP_C_VIEWS)/modes.sha: $(TOP_C_VIEWS)/$(TOP)_SS.lib FORCE
	$(call top_stamp,$(TOP_C_VIEWS)/inputs.sha $(TOP_C_VIEWS)/$(TOP)_SS.spef $(wildcard constraints/$(TOP)/*.sdc) \
	$(TOP_C_SCRIPTS) flow/$(TOP_C)/modes.tcl,$(LAYOUT_VERSION))

$(TOP_C_MODE_SDC): $(TOP_C_VIEWS)/$(TOP)_%.sdc: $(TOP_C_VIEWS)/modes.sha
	VIEW_MODE=$* $(LAYOUT) flow/$(TOP_C)/modes.tcl > $(TOP_C_BUILD)/logs/modes_$*.log 2>&1
