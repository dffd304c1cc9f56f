# Metal revision 1 of the grade's top: the count clear on write bit 0 and
# the REVISION register, made on the routed top of release 1.4 with its
# spare cells

M1 := predecoder_1250_m1
M1_BUILD := build/$(M1)
M1_DESIGN := designs/$(M1).json

# Patched copy of the grade's sources (release 1.1's patched copy). The
# patches apply in this order, each to the copy as the one before left it.
M1_PATCHES := eco/m1/rtl.patch eco/m1/model.patch eco/m1/bench.patch
M1_SRC := $(M1_BUILD)/src

.PHONY: m1-src synth-m1

m1-src: $(M1_SRC)/inputs.sha

$(M1_SRC)/inputs.sha: $(ECO_SRC)/inputs.sha FORCE
	$(call top_stamp,$(ECO_SRC)/inputs.sha $(M1_PATCHES),patches)
	@if [ ! -f $(M1_SRC)/applied.sha ] || ! cmp -s $@ $(M1_SRC)/applied.sha; then \
	    rm -rf $(M1_SRC).new && mkdir -p $(M1_SRC).new && \
	    cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(M1_SRC).new/ && \
	    for patch in $(M1_PATCHES); do patch -s -p1 -d $(M1_SRC).new < $$patch || exit 1; done && \
	    for part in rtl tb tests; do rm -rf $(M1_SRC)/$$part && mv $(M1_SRC).new/$$part $(M1_SRC)/; done && \
	    rm -rf $(M1_SRC).new && cp $@ $(M1_SRC)/applied.sha && echo "patched sources in $(M1_SRC)"; fi

# Synthesis of the patched RTL with the grade top's settings. It is the
# reference of the equivalence proof and the source of the spare patch.
M1_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(M1_DESIGN))

synth-m1: $(M1_BUILD)/synth/$(TOP).v

$(M1_BUILD)/synth/inputs.sha: $(M1_SRC)/inputs.sha FORCE
	$(call top_stamp,$(M1_DESIGN) $(M1_RTL) $(TOP_1250_SDC) tools/synth.tcl,$(SYNTHESIZE_VERSION) $(FLOW_LIBS_SS) $(FLOW_DONT_USE))

$(M1_BUILD)/synth/$(TOP).v: $(M1_BUILD)/synth/inputs.sha
	@mkdir -p $(M1_BUILD)/logs
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(M1_RTL)" SYNTH_LIBS="$(FLOW_LIBS_SS) $(RAM_LIB)" SYNTH_BLACKBOX=predecoder_tile \
	SYNTH_LEF="$(ASAP7_TECH_LEF)" SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_SDC=constraints/$(TOP_1250)/func.sdc \
	SYNTH_OUT=$(M1_BUILD)/synth $(SYNTHESIZE) > $(M1_BUILD)/logs/synth.log 2>&1

# The metal stage on release 1.4's routed top, with the tile views that it
# was routed with. Make rebuilds that top first from release 1.4's sources.
M1_START := $(TOP_1250_BUILD)/final
M1_FINAL := $(M1_BUILD)/final
M1_PATCH := flow/$(M1)/metal.patch

.PHONY: final-m1 views-m1

final-m1: $(M1_FINAL)/$(TOP).gds

$(M1_BUILD)/%: export TILE_LEF := $(TILE_1250_VIEWS)/$(TILE).lef
$(M1_BUILD)/%: export TILE_LIB_SS := $(TILE_1250_VIEWS)/$(TILE)_SS.lib
$(M1_BUILD)/%: export TILE_LIB_TT := $(TILE_1250_VIEWS)/$(TILE)_TT.lib
$(M1_BUILD)/%: export TILE_LIB_FF := $(TILE_1250_VIEWS)/$(TILE)_FF.lib

$(M1_FINAL)/inputs.sha: $(M1_START)/$(TOP).odb FORCE
	$(call top_stamp,$(M1_START)/inputs.sha $(M1_PATCH) $(METAL_TOP_SCRIPTS) $(TILE_1250_LIBS),$(LAYOUT_VERSION))

$(M1_FINAL)/$(TOP).odb: private TOOL_THREADS = $(TOP_THREADS)
$(M1_FINAL)/$(TOP).odb: $(M1_FINAL)/inputs.sha
	@mkdir -p $(M1_BUILD)/logs
	METAL_START=$(M1_START)/$(TOP).odb METAL_PATCH=$(M1_PATCH) METAL_OUT=$(@D) \
	$(LAYOUT) flow/$(TOP_1250)/metal.tcl > $(M1_BUILD)/logs/metal.log 2>&1

$(M1_FINAL)/$(TOP).def $(M1_FINAL)/$(TOP).v $(M1_FINAL)/$(TOP).spef: $(M1_FINAL)/$(TOP).odb ;

$(M1_FINAL)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt $(TILE_1250_VIEWS)/$(TILE).lef
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	--lef-files $(FLOW_LEFS) $(RAM_LEF) $(TILE_1250_VIEWS)/$(TILE).lef --reference-dir $(@D)

$(M1_FINAL)/$(TOP).gds: $(M1_FINAL)/$(TOP).def $(M1_FINAL)/klayout.lyt $(TILE_1250_VIEWS)/$(TILE).gds
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$< \
	-rd in_files="$(TOP_CELL_GDS) $(TILE_1250_VIEWS)/$(TILE).gds" -rd seal_file="" -rd out_file=$@ \
	-rd tech_file=$(M1_FINAL)/klayout.lyt -rd layer_map="" \
	-r $(FLOW_HOME)/util/def2stream.py > $(M1_BUILD)/logs/gds.log 2>&1

# The patch against the syntheses: the registers that its moved pins reach
# in release 1.4's routed netlist are exactly those whose logic the RTL
# change alters. Without its last three lines (the revision's read data)
# the patch misses read_data[0], and the check must say so.
M1_CONES := $(M1_BUILD)/cones
metal_cones_check = python3 scripts/metal_cones.py check --before $(TOP_1250_BUILD)/synth/$(TOP).v \
	--after $(M1_BUILD)/synth/$(TOP).v --start $(M1_START)/$(TOP).v --patch $(1) --liberty $(FLOW_LIBS_SS)

.PHONY: check-metal-cones test-metal-cones-bad

check-metal-cones: $(M1_BUILD)/synth/$(TOP).v
	@$(call grade_need,$(TOP_1250_BUILD)/synth/$(TOP).v $(M1_START)/$(TOP).v)
	@mkdir -p $(M1_CONES)
	@set -o pipefail; $(call metal_cones_check,$(M1_PATCH)) | cut -c1-400 | tee $(M1_CONES)/check.log

test-metal-cones-bad: $(M1_BUILD)/synth/$(TOP).v
	@$(call grade_need,$(TOP_1250_BUILD)/synth/$(TOP).v $(M1_START)/$(TOP).v)
	@mkdir -p $(M1_CONES)
	@head -n -3 $(M1_PATCH) > $(M1_CONES)/without_revision.patch
	@if $(call metal_cones_check,$(M1_CONES)/without_revision.patch) > $(M1_CONES)/bad.log 2>&1; then \
	    echo "the cone check passed a patch without the revision's read data"; exit 1; fi
	@grep '^changed but not reached by the patch: u_reg_port.read_data\[0\]$$' $(M1_CONES)/bad.log
	@grep -q '^metal_cones: FAIL' $(M1_CONES)/bad.log
	@echo "the cone check failed the patch without the revision's read data, as it must"

# Views of the revised top, one session a corner, and its modes
M1_VIEWS := $(M1_BUILD)/views
M1_SCRIPTS := flow/$(M1)/setup.tcl $(TOP_1250_SCRIPTS)
M1_MODE_SDC := $(foreach mode,func shift,$(M1_VIEWS)/$(TOP)_$(mode).sdc)

views-m1: $(foreach corner,SS TT FF,$(M1_VIEWS)/$(TOP)_$(corner).lib) $(M1_MODE_SDC)

$(M1_VIEWS)/inputs.sha: $(M1_FINAL)/$(TOP).odb $(TILE_1250_LIBS) FORCE
	$(call top_stamp,$(M1_FINAL)/inputs.sha $(wildcard constraints/$(TOP_1250)/*.sdc) $(TILE_1250_LIBS) \
	$(M1_SCRIPTS) flow/$(M1)/views.tcl,$(LAYOUT_VERSION) $(FLOW_LIBS_TT))

$(M1_VIEWS)/$(TOP)_%.lib: $(M1_VIEWS)/inputs.sha
	VIEW_CORNER=$* $(LAYOUT) flow/$(M1)/views.tcl > $(M1_BUILD)/logs/views_$*.log 2>&1

$(M1_VIEWS)/$(TOP).lef $(M1_VIEWS)/$(TOP).v: $(M1_VIEWS)/$(TOP)_SS.lib ;
$(foreach corner,SS TT FF,$(M1_VIEWS)/$(TOP)_$(corner).spef): $(M1_VIEWS)/$(TOP)_%.spef: $(M1_VIEWS)/$(TOP)_%.lib ;

$(M1_VIEWS)/modes.sha: $(M1_VIEWS)/$(TOP)_SS.lib FORCE
	$(call top_stamp,$(M1_VIEWS)/inputs.sha $(M1_VIEWS)/$(TOP)_SS.spef $(wildcard constraints/$(TOP_1250)/*.sdc) \
	$(M1_SCRIPTS) flow/$(M1)/modes.tcl,$(LAYOUT_VERSION))

$(M1_MODE_SDC): $(M1_VIEWS)/$(TOP)_%.sdc: $(M1_VIEWS)/modes.sha
	VIEW_MODE=$* $(LAYOUT) flow/$(M1)/modes.tcl > $(M1_BUILD)/logs/modes_$*.log 2>&1
