# Tile of the 1.25 GHz grade: synthesis to GDS and views of predecoder_tile at
# 0.800 ns, in the outline of the 1.06 GHz tile

TILE_1250 := predecoder_tile_1250
TILE_1250_BUILD := build/$(TILE_1250)
TILE_1250_SDC := $(wildcard constraints/$(TILE_1250)/*.sdc)
TILE_1250_SCRIPTS := flow/$(TILE_1250)/setup.tcl $(TILE_SCRIPTS) $(wildcard flow/$(TILE)/*.tcl) \
	flow/predecoder_1250/spares.tcl scripts/spare_sites.py
# The floorplan, rows and pins come from the routed 1.06 GHz tile
TILE_1250_START := $(TILE_BUILD)/final/$(TILE).def

.PHONY: synth-tile-1250 floorplan-tile-1250 place-tile-1250 clock-tile-1250 route-tile-1250 final-tile-1250 views-tile-1250

synth-tile-1250: $(TILE_1250_BUILD)/synth/$(TILE).v
floorplan-tile-1250: $(TILE_1250_BUILD)/floorplan/floorplan.odb
place-tile-1250: $(TILE_1250_BUILD)/place/place.odb $(TILE_1250_BUILD)/place.png
clock-tile-1250: $(TILE_1250_BUILD)/clock/clock.odb
route-tile-1250: $(TILE_1250_BUILD)/route/route.odb
final-tile-1250: $(TILE_1250_BUILD)/final/$(TILE).gds $(TILE_1250_BUILD)/final.png

# The tile's RTL of release 1.1, unchanged, synthesized against the grade's clock
$(TILE_1250_BUILD)/synth/inputs.sha: $(TILE_DESIGN) FORCE
	$(call content_stamp,$(TILE_DESIGN) $(TILE_RTL) $(TILE_1250_SDC) tools/synth.tcl,$(SYNTHESIZE_VERSION) $(FLOW_LIBS_SS) $(FLOW_DONT_USE))

$(TILE_1250_BUILD)/synth/$(TILE).v: $(TILE_1250_BUILD)/synth/inputs.sha
	@mkdir -p $(TILE_1250_BUILD)/logs
	@echo "synthesis of $(TILE) at 0.800 ns, log in $(TILE_1250_BUILD)/logs/synth.log"
	@SYNTH_TOP=$(TILE) SYNTH_FILES="$(TILE_RTL)" SYNTH_LIBS="$(FLOW_LIBS_SS)" SYNTH_LEF="$(ASAP7_TECH_LEF)" \
	SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_SDC=constraints/$(TILE_1250)/func.sdc SYNTH_RESET=rst_n \
	SYNTH_OUT=$(TILE_1250_BUILD)/synth $(SYNTHESIZE) > $(TILE_1250_BUILD)/logs/synth.log 2>&1

$(TILE_1250_BUILD)/floorplan/start.def: $(TILE_1250_START) scripts/def_floorplan.py
	@mkdir -p $(@D)
	python3 scripts/def_floorplan.py $< $@

$(TILE_1250_BUILD)/floorplan/inputs.sha: $(TILE_1250_BUILD)/synth/$(TILE).v $(TILE_1250_BUILD)/floorplan/start.def FORCE
	$(call content_stamp,$< $(TILE_1250_BUILD)/floorplan/start.def $(TILE_1250_SDC) $(TILE_1250_SCRIPTS) flow/$(TILE_1250)/floorplan.tcl,$(LAYOUT_VERSION))

$(TILE_1250_BUILD)/floorplan/floorplan.odb: $(TILE_1250_BUILD)/floorplan/inputs.sha
	$(LAYOUT) flow/$(TILE_1250)/floorplan.tcl > $(TILE_1250_BUILD)/logs/floorplan.log 2>&1

# Each later stage takes in the one before, through its stamp
define tile_1250_stage
$(TILE_1250_BUILD)/$(1)/inputs.sha: $(TILE_1250_BUILD)/$(2) FORCE
	$$(call content_stamp,$(TILE_1250_BUILD)/$(dir $(2))inputs.sha $(TILE_1250_SDC) $(TILE_1250_SCRIPTS) flow/$(TILE_1250)/$(3).tcl,$(LAYOUT_VERSION) $(FLOW_LIBS_FF))

$(TILE_1250_BUILD)/$(1)/$(4).odb: $(TILE_1250_BUILD)/$(1)/inputs.sha
	$(LAYOUT) flow/$(TILE_1250)/$(3).tcl > $(TILE_1250_BUILD)/logs/$(3).log 2>&1
endef
$(eval $(call tile_1250_stage,place,floorplan/floorplan.odb,place,place))
$(eval $(call tile_1250_stage,clock,place/place.odb,clock,clock))
$(eval $(call tile_1250_stage,route,clock/clock.odb,route,route))
$(eval $(call tile_1250_stage,final,route/route.odb,eco,$(TILE)))

$(TILE_1250_BUILD)/place/place.def $(TILE_1250_BUILD)/place/place.v: $(TILE_1250_BUILD)/place/place.odb ;
$(TILE_1250_BUILD)/route/route.spef: $(TILE_1250_BUILD)/route/route.odb ;
$(TILE_1250_BUILD)/final/$(TILE).def $(TILE_1250_BUILD)/final/$(TILE).v: $(TILE_1250_BUILD)/final/$(TILE).odb ;

$(TILE_1250_BUILD)/final/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	--lef-files $(FLOW_LEFS) --reference-dir $(@D)

$(TILE_1250_BUILD)/final/$(TILE).gds: $(TILE_1250_BUILD)/final/$(TILE).def $(TILE_1250_BUILD)/final/klayout.lyt
	klayout -zz -rd design_name=$(TILE) -rd in_def=$< -rd in_files="$(TILE_CELL_GDS)" -rd seal_file="" \
	-rd out_file=$@ -rd tech_file=$(TILE_1250_BUILD)/final/klayout.lyt -rd layer_map="" \
	-r $(FLOW_HOME)/util/def2stream.py > $(TILE_1250_BUILD)/logs/gds.log 2>&1

$(TILE_1250_BUILD)/final.png: $(TILE_1250_BUILD)/final/$(TILE).def flow/$(TILE)/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE) flow/$(TILE)/picture.tcl > $(TILE_1250_BUILD)/logs/picture_final.log 2>&1

$(TILE_1250_BUILD)/place.png: $(TILE_1250_BUILD)/place/place.odb flow/lib/picture.tcl
	PICTURE_DEF=$(TILE_1250_BUILD)/place/place.def PICTURE_PNG=$@ $(PICTURE) flow/lib/picture.tcl > $(TILE_1250_BUILD)/logs/picture.log 2>&1

# Views for the grade's top, one session a corner
TILE_1250_VIEWS := $(TILE_1250_BUILD)/views
views-tile-1250: $(foreach corner,SS TT FF,$(TILE_1250_VIEWS)/$(TILE)_$(corner).lib) $(TILE_1250_VIEWS)/$(TILE).gds

$(TILE_1250_VIEWS)/inputs.sha: $(TILE_1250_BUILD)/final/$(TILE).odb FORCE
	$(call content_stamp,$(TILE_1250_BUILD)/final/inputs.sha $(TILE_1250_SDC) $(TILE_1250_SCRIPTS) flow/$(TILE_1250)/views.tcl,$(LAYOUT_VERSION))

$(TILE_1250_VIEWS)/$(TILE)_%.lib: $(TILE_1250_VIEWS)/inputs.sha
	VIEW_CORNER=$* $(LAYOUT) flow/$(TILE_1250)/views.tcl > $(TILE_1250_BUILD)/logs/views_$*.log 2>&1

$(TILE_1250_VIEWS)/$(TILE).lef $(TILE_1250_VIEWS)/$(TILE).v: $(TILE_1250_VIEWS)/$(TILE)_SS.lib ;
$(foreach corner,SS TT FF,$(TILE_1250_VIEWS)/$(TILE)_$(corner).spef): $(TILE_1250_VIEWS)/$(TILE)_%.spef: $(TILE_1250_VIEWS)/$(TILE)_%.lib ;

$(TILE_1250_VIEWS)/$(TILE).gds: $(TILE_1250_BUILD)/final/$(TILE).gds
	@mkdir -p $(@D)
	cp $< $@

# Floorplan and scan targets of the placed tile
.PHONY: check-floorplan-tile-1250
check-floorplan-tile-1250: $(TILE_1250_BUILD)/place/place.odb
	CHECK_SETUP=flow/$(TILE_1250)/setup.tcl CHECK_DB=$(TILE_1250_BUILD)/place/place.odb \
	$(LAYOUT) scripts/check_floorplan.tcl > $(TILE_1250_BUILD)/logs/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(TILE_1250_BUILD)/logs/check_floorplan.log; exit $$status

# The same picture, kept with the documents
doc/figures/$(TILE_1250).png: $(TILE_1250_BUILD)/final/$(TILE).def flow/predecoder_1250/picture.tcl
	@mkdir -p $(@D)
	PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=560 \
	$(PICTURE) flow/predecoder_1250/picture.tcl > $(TILE_1250_BUILD)/logs/picture_readme.log 2>&1
