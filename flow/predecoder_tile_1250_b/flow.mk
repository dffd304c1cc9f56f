# Revision B of the 1.25 GHz grade: the patched sources of both levels, and
# the tile's synthesis to GDS and views in the grade tile's outline

REVB_TOP := predecoder_1250_b
REVB_SRC := build/$(REVB_TOP)/src

# Patched copy of the grade's sources (release 1.1's patched copy). The
# patches apply in this order, each to the copy as the one before left it.
REVB_PATCHES := eco/revision_b/rtl.patch eco/revision_b/model.patch eco/revision_b/bench.patch

.PHONY: b-src

b-src: $(REVB_SRC)/inputs.sha

$(REVB_SRC)/inputs.sha: $(ECO_SRC)/inputs.sha FORCE
	$(call top_stamp,$(ECO_SRC)/inputs.sha $(REVB_PATCHES),patches)
	@if [ ! -f $(REVB_SRC)/applied.sha ] || ! cmp -s $@ $(REVB_SRC)/applied.sha; then \
	    rm -rf $(REVB_SRC).new && mkdir -p $(REVB_SRC).new && \
	    cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(REVB_SRC).new/ && \
	    for patch in $(REVB_PATCHES); do patch -s -p1 -d $(REVB_SRC).new < $$patch || exit 1; done && \
	    for part in rtl tb tests; do rm -rf $(REVB_SRC)/$$part && mv $(REVB_SRC).new/$$part $(REVB_SRC)/; done && \
	    rm -rf $(REVB_SRC).new && cp $@ $(REVB_SRC)/applied.sha && echo "patched sources in $(REVB_SRC)"; fi

# Tile of revision B
TILE_B := predecoder_tile_1250_b
TILE_B_BUILD := build/$(TILE_B)
TILE_B_DESIGN := designs/$(TILE_B).json
TILE_B_SCRIPTS := flow/$(TILE_B)/setup.tcl $(TILE_1250_SCRIPTS) $(wildcard flow/$(TILE_1250)/*.tcl)
TILE_B_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_B_DESIGN))
# Die, rows and pins come from release 1.4's routed grade tile, which
# the configuration's frozen table compares against
TILE_B_START := $(TILE_1250_BUILD)/final/$(TILE).def

.PHONY: synth-tile-b floorplan-tile-b place-tile-b clock-tile-b route-tile-b final-tile-b views-tile-b

synth-tile-b: $(TILE_B_BUILD)/synth/$(TILE).v
floorplan-tile-b: $(TILE_B_BUILD)/floorplan/floorplan.odb
place-tile-b: $(TILE_B_BUILD)/place/place.odb $(TILE_B_BUILD)/place.png
clock-tile-b: $(TILE_B_BUILD)/clock/clock.odb
route-tile-b: $(TILE_B_BUILD)/route/route.odb
final-tile-b: $(TILE_B_BUILD)/final/$(TILE).gds $(TILE_B_BUILD)/final.png

$(TILE_B_BUILD)/synth/inputs.sha: $(REVB_SRC)/inputs.sha FORCE
	$(call content_stamp,$(TILE_B_DESIGN) $(TILE_B_RTL) $(TILE_1250_SDC) tools/synth.tcl,$(SYNTHESIZE_VERSION) $(FLOW_LIBS_SS) $(FLOW_DONT_USE))

$(TILE_B_BUILD)/synth/$(TILE).v: $(TILE_B_BUILD)/synth/inputs.sha
	@mkdir -p $(TILE_B_BUILD)/logs
	@echo "synthesis of $(TILE) of revision B, log in $(TILE_B_BUILD)/logs/synth.log"
	@SYNTH_TOP=$(TILE) SYNTH_FILES="$(TILE_B_RTL)" SYNTH_LIBS="$(FLOW_LIBS_SS)" SYNTH_LEF="$(ASAP7_TECH_LEF)" \
	SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_SDC=constraints/$(TILE_1250)/func.sdc SYNTH_RESET=rst_n \
	SYNTH_OUT=$(TILE_B_BUILD)/synth $(SYNTHESIZE) > $(TILE_B_BUILD)/logs/synth.log 2>&1

$(TILE_B_BUILD)/floorplan/start.def: $(TILE_B_START) scripts/def_floorplan.py
	@mkdir -p $(@D)
	python3 scripts/def_floorplan.py $< $@

$(TILE_B_BUILD)/floorplan/inputs.sha: $(TILE_B_BUILD)/synth/$(TILE).v $(TILE_B_BUILD)/floorplan/start.def FORCE
	$(call content_stamp,$< $(TILE_B_BUILD)/floorplan/start.def $(TILE_1250_SDC) $(TILE_B_SCRIPTS) flow/$(TILE_B)/floorplan.tcl,$(LAYOUT_VERSION))

$(TILE_B_BUILD)/floorplan/floorplan.odb: $(TILE_B_BUILD)/floorplan/inputs.sha
	$(LAYOUT) flow/$(TILE_B)/floorplan.tcl > $(TILE_B_BUILD)/logs/floorplan.log 2>&1

define tile_b_stage
$(TILE_B_BUILD)/$(1)/inputs.sha: $(TILE_B_BUILD)/$(2) FORCE
	$$(call content_stamp,$(TILE_B_BUILD)/$(dir $(2))inputs.sha $(TILE_1250_SDC) $(TILE_B_SCRIPTS) flow/$(TILE_B)/$(3).tcl,$(LAYOUT_VERSION) $(FLOW_LIBS_FF))

$(TILE_B_BUILD)/$(1)/$(4).odb: $(TILE_B_BUILD)/$(1)/inputs.sha
	$(LAYOUT) flow/$(TILE_B)/$(3).tcl > $(TILE_B_BUILD)/logs/$(3).log 2>&1
endef
$(eval $(call tile_b_stage,place,floorplan/floorplan.odb,place,place))
$(eval $(call tile_b_stage,clock,place/place.odb,clock,clock))
$(eval $(call tile_b_stage,route,clock/clock.odb,route,route))
$(eval $(call tile_b_stage,final,route/route.odb,eco,$(TILE)))

$(TILE_B_BUILD)/place/place.def $(TILE_B_BUILD)/place/place.v: $(TILE_B_BUILD)/place/place.odb ;
$(TILE_B_BUILD)/route/route.spef: $(TILE_B_BUILD)/route/route.odb ;
$(TILE_B_BUILD)/final/$(TILE).def $(TILE_B_BUILD)/final/$(TILE).v: $(TILE_B_BUILD)/final/$(TILE).odb ;

$(TILE_B_BUILD)/final/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	--lef-files $(FLOW_LEFS) --reference-dir $(@D)

$(TILE_B_BUILD)/final/$(TILE).gds: $(TILE_B_BUILD)/final/$(TILE).def $(TILE_B_BUILD)/final/klayout.lyt
	klayout -zz -rd design_name=$(TILE) -rd in_def=$< -rd in_files="$(TILE_CELL_GDS)" -rd seal_file="" \
	-rd out_file=$@ -rd tech_file=$(TILE_B_BUILD)/final/klayout.lyt -rd layer_map="" \
	-r $(FLOW_HOME)/util/def2stream.py > $(TILE_B_BUILD)/logs/gds.log 2>&1

$(TILE_B_BUILD)/final.png: $(TILE_B_BUILD)/final/$(TILE).def flow/$(TILE)/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE) flow/$(TILE)/picture.tcl > $(TILE_B_BUILD)/logs/picture_final.log 2>&1

$(TILE_B_BUILD)/place.png: $(TILE_B_BUILD)/place/place.odb flow/lib/picture.tcl
	PICTURE_DEF=$(TILE_B_BUILD)/place/place.def PICTURE_PNG=$@ $(PICTURE) flow/lib/picture.tcl > $(TILE_B_BUILD)/logs/picture.log 2>&1

# Views for revision B's top, one session a corner
TILE_B_VIEWS := $(TILE_B_BUILD)/views
TILE_B_LIBS := $(foreach corner,SS TT FF,$(TILE_B_VIEWS)/$(TILE)_$(corner).lib)
views-tile-b: $(TILE_B_LIBS) $(TILE_B_VIEWS)/$(TILE).gds

$(TILE_B_VIEWS)/inputs.sha: $(TILE_B_BUILD)/final/$(TILE).odb FORCE
	$(call content_stamp,$(TILE_B_BUILD)/final/inputs.sha $(TILE_1250_SDC) $(TILE_B_SCRIPTS) flow/$(TILE_B)/views.tcl,$(LAYOUT_VERSION))

$(TILE_B_VIEWS)/$(TILE)_%.lib: $(TILE_B_VIEWS)/inputs.sha
	VIEW_CORNER=$* $(LAYOUT) flow/$(TILE_B)/views.tcl > $(TILE_B_BUILD)/logs/views_$*.log 2>&1

$(TILE_B_VIEWS)/$(TILE).lef $(TILE_B_VIEWS)/$(TILE).v: $(TILE_B_VIEWS)/$(TILE)_SS.lib ;
$(foreach corner,SS TT FF,$(TILE_B_VIEWS)/$(TILE)_$(corner).spef): $(TILE_B_VIEWS)/$(TILE)_%.spef: $(TILE_B_VIEWS)/$(TILE)_%.lib ;

$(TILE_B_VIEWS)/$(TILE).gds: $(TILE_B_BUILD)/final/$(TILE).gds
	@mkdir -p $(@D)
	cp $< $@

.PHONY: check-floorplan-tile-b
check-floorplan-tile-b: $(TILE_B_BUILD)/place/place.odb
	CHECK_SETUP=flow/$(TILE_B)/setup.tcl CHECK_DB=$(TILE_B_BUILD)/place/place.odb \
	$(LAYOUT) scripts/check_floorplan.tcl > $(TILE_B_BUILD)/logs/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(TILE_B_BUILD)/logs/check_floorplan.log; exit $$status
