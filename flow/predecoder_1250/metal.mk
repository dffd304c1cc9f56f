# Metal-only fix of the grade (make metal-top-1250 or metal-tile-1250 METAL_PATCH=FILE)

# The routed database of each level, with its .spef beside it, and the
# folder of the fix. The top's start must be timed with the tile views that
# it was routed with.
METAL_TOP_START ?= $(TOP_1250_BUILD)/final/$(TOP).odb
METAL_TOP_OUT ?= $(TOP_1250_BUILD)/metal
METAL_TILE_START ?= $(TILE_1250_BUILD)/final/$(TILE).odb
METAL_TILE_OUT ?= $(TILE_1250_BUILD)/metal
METAL_TILE_VIEWS ?= $(TILE_1250_VIEWS)

METAL_TOP_SCRIPTS := flow/$(TOP_1250)/metal.tcl flow/$(TOP_1250)/setup.tcl $(TOP_SCRIPTS)
METAL_TILE_SCRIPTS := flow/$(TILE_1250)/metal.tcl flow/$(TILE_1250)/setup.tcl flow/$(TOP_1250)/metal.tcl $(TILE_SCRIPTS)

.PHONY: metal-top-1250 metal-tile-1250 metal-trial-1250 signoff-metal-trial

metal-top-1250: $(METAL_TOP_OUT)/$(TOP).gds
metal-tile-1250: $(METAL_TILE_OUT)/$(TILE).gds

define metal_need_patch
	@test -f "$(METAL_PATCH)" || { echo "METAL_PATCH must name the patch file of the fix"; exit 1; }
	@mkdir -p $(@D)
endef

$(METAL_TOP_OUT)/$(TOP).odb: export TILE_LEF := $(METAL_TILE_VIEWS)/$(TILE).lef
$(METAL_TOP_OUT)/$(TOP).odb: export TILE_LIB_SS := $(METAL_TILE_VIEWS)/$(TILE)_SS.lib
$(METAL_TOP_OUT)/$(TOP).odb: export TILE_LIB_TT := $(METAL_TILE_VIEWS)/$(TILE)_TT.lib
$(METAL_TOP_OUT)/$(TOP).odb: export TILE_LIB_FF := $(METAL_TILE_VIEWS)/$(TILE)_FF.lib
$(METAL_TOP_OUT)/$(TOP).odb: private TOOL_THREADS = $(TOP_THREADS)
$(METAL_TOP_OUT)/$(TOP).odb: $(METAL_TOP_START) $(METAL_PATCH) $(METAL_TOP_SCRIPTS)
	$(metal_need_patch)
	METAL_START=$(METAL_TOP_START) METAL_PATCH=$(METAL_PATCH) METAL_OUT=$(@D) \
	$(LAYOUT) flow/$(TOP_1250)/metal.tcl > $(@D)/metal.log 2>&1

$(METAL_TILE_OUT)/$(TILE).odb: $(METAL_TILE_START) $(METAL_PATCH) $(METAL_TILE_SCRIPTS)
	$(metal_need_patch)
	METAL_START=$(METAL_TILE_START) METAL_PATCH=$(METAL_PATCH) METAL_OUT=$(@D) \
	$(LAYOUT) flow/$(TILE_1250)/metal.tcl > $(@D)/metal.log 2>&1

$(METAL_TOP_OUT)/$(TOP).def $(METAL_TOP_OUT)/$(TOP).v $(METAL_TOP_OUT)/$(TOP).spef: $(METAL_TOP_OUT)/$(TOP).odb ;
$(METAL_TILE_OUT)/$(TILE).def $(METAL_TILE_OUT)/$(TILE).v $(METAL_TILE_OUT)/$(TILE).spef: $(METAL_TILE_OUT)/$(TILE).odb ;

# The technology file finds the LEFs from the DEF's own folder, so each
# output folder gets its own
$(METAL_TOP_OUT)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	--lef-files $(FLOW_LEFS) $(RAM_LEF) $(METAL_TILE_VIEWS)/$(TILE).lef --reference-dir $(@D)

$(METAL_TILE_OUT)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	--lef-files $(FLOW_LEFS) --reference-dir $(@D)

$(METAL_TOP_OUT)/$(TOP).gds: $(METAL_TOP_OUT)/$(TOP).def $(METAL_TOP_OUT)/klayout.lyt $(METAL_TILE_VIEWS)/$(TILE).gds
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$< \
	-rd in_files="$(TOP_CELL_GDS) $(METAL_TILE_VIEWS)/$(TILE).gds" -rd seal_file="" -rd out_file=$@ \
	-rd tech_file=$(METAL_TOP_OUT)/klayout.lyt -rd layer_map="" \
	-r $(FLOW_HOME)/util/def2stream.py > $(METAL_TOP_OUT)/gds.log 2>&1

$(METAL_TILE_OUT)/$(TILE).gds: $(METAL_TILE_OUT)/$(TILE).def $(METAL_TILE_OUT)/klayout.lyt
	klayout -zz -rd design_name=$(TILE) -rd in_def=$< -rd in_files="$(TILE_CELL_GDS)" -rd seal_file="" \
	-rd out_file=$@ -rd tech_file=$(METAL_TILE_OUT)/klayout.lyt -rd layer_map="" \
	-r $(FLOW_HOME)/util/def2stream.py > $(METAL_TILE_OUT)/gds.log 2>&1

# Trial of the stage on the routed top, which is not released. The top and
# the tile views that it was routed with are copied once into a scratch
# folder, so that later runs of the flow leave the trial's start as it was.
METAL_TRIAL := build/metal

$(METAL_TRIAL)/top/$(TOP).odb:
	@mkdir -p $(@D) $(METAL_TRIAL)/tile_views
	cp $(TOP_1250_BUILD)/final/$(TOP).odb $(TOP_1250_BUILD)/final/$(TOP).def $(TOP_1250_BUILD)/final/$(TOP).spef $(@D)/
	cp $(TILE_1250_VIEWS)/$(TILE).lef $(TILE_1250_VIEWS)/$(TILE).gds $(TILE_1250_VIEWS)/$(TILE)_*.lib $(METAL_TRIAL)/tile_views/

metal-trial-1250: $(METAL_TRIAL)/top/$(TOP).odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) metal-top-1250 METAL_PATCH=flow/$(TOP_1250)/metal_trial.patch METAL_TOP_START=$< \
	    METAL_TOP_OUT=$(METAL_TRIAL)/trial METAL_TILE_VIEWS=$(METAL_TRIAL)/tile_views

signoff-metal-trial: metal-trial-1250
	signoff run signoff/$(TOP_1250)_metal.toml -j 4 --only frozen,slack --out $(METAL_TRIAL)/signoff
