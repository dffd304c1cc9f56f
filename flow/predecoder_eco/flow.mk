# Release 1.1: the overflow counts, as an ECO on the routed 1.0 top

ECO := predecoder_eco
ECO_BUILD := build/$(ECO)
ECO_DESIGN := designs/$(ECO).json

# Patched copy of the frozen sources. The patches apply in this order, each
# to the copy as the one before left it.
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch eco/scan.patch
ECO_SRC := $(ECO_BUILD)/src
ECO_SOURCES := $(shell find rtl tb tests/scan tests/xcheck -type f)

.PHONY: eco-src synth-eco

eco-src: $(ECO_SRC)/inputs.sha

$(ECO_SRC)/inputs.sha: FORCE
	$(call top_stamp,$(ECO_SOURCES) $(ECO_PATCHES),patches)
	@if [ ! -f $(ECO_SRC)/applied.sha ] || ! cmp -s $@ $(ECO_SRC)/applied.sha; then \
	    rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new/tests && \
	    cp -r rtl tb $(ECO_SRC).new/ && cp -r tests/scan tests/xcheck $(ECO_SRC).new/tests/ && \
	    for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).new < $$patch || exit 1; done && \
	    for part in rtl tb tests; do rm -rf $(ECO_SRC)/$$part && mv $(ECO_SRC).new/$$part $(ECO_SRC)/; done && \
	    rm -rf $(ECO_SRC).new && cp $@ $(ECO_SRC)/applied.sha && echo "patched sources in $(ECO_SRC)"; fi

# Synthesis of the patched RTL, with the settings of the 1.0 top
ECO_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

synth-eco: $(ECO_BUILD)/synth/$(TOP).v

# Only the patched RTL counts, so a change of the benches leaves it
$(ECO_BUILD)/synth/inputs.sha: $(ECO_SRC)/inputs.sha FORCE
	$(call top_stamp,$(ECO_DESIGN) $(ECO_RTL) $(TOP_SDC) tools/synth.tcl,$(SYNTHESIZE_VERSION) $(FLOW_LIBS_SS) $(FLOW_DONT_USE))

$(ECO_BUILD)/synth/$(TOP).v: $(ECO_BUILD)/synth/inputs.sha
	@mkdir -p $(ECO_BUILD)/logs
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(ECO_RTL)" SYNTH_LIBS="$(FLOW_LIBS_SS) $(RAM_LIB)" SYNTH_BLACKBOX=predecoder_tile \
	SYNTH_LEF="$(ASAP7_TECH_LEF)" SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_SDC=constraints/$(TOP)/func.sdc \
	SYNTH_OUT=$(ECO_BUILD)/synth $(SYNTHESIZE) > $(ECO_BUILD)/logs/synth.log 2>&1

# The ECO on the routed 1.0 top: the cone list, then one session that edits,
# places, repairs and routes, saving the edited database before routing
.PHONY: eco-top

eco-top: $(ECO_BUILD)/final/$(TOP).gds

$(ECO_BUILD)/eco/edits.tsv: $(ECO_BUILD)/synth/$(TOP).v $(TOP_BUILD)/synth/$(TOP).v $(TOP_BUILD)/final/$(TOP).odb scripts/eco_cones.py scripts/netlist.py
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --start-synth $(TOP_BUILD)/synth/$(TOP).v --new-synth $(ECO_BUILD)/synth/$(TOP).v \
	    --start-final $(TOP_BUILD)/final/$(TOP).v --out $@ --report $(ECO_BUILD)/eco/cones.txt

$(ECO_BUILD)/final/inputs.sha: $(ECO_BUILD)/eco/edits.tsv FORCE
	$(call top_stamp,$(ECO_BUILD)/eco/edits.tsv $(TOP_BUILD)/final/inputs.sha $(TOP_SCRIPTS) flow/$(ECO)/eco.tcl,$(LAYOUT_VERSION))

$(ECO_BUILD)/final/$(TOP).odb: private TOOL_THREADS = $(TOP_THREADS)
$(ECO_BUILD)/final/$(TOP).odb: $(ECO_BUILD)/final/inputs.sha
	@mkdir -p $(ECO_BUILD)/logs
	$(LAYOUT) flow/$(ECO)/eco.tcl > $(ECO_BUILD)/logs/eco.log 2>&1

$(ECO_BUILD)/final/$(TOP).def $(ECO_BUILD)/final/$(TOP).v $(ECO_BUILD)/final/$(TOP).spef: $(ECO_BUILD)/final/$(TOP).odb ;

$(ECO_BUILD)/final/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt $(TILE_LEF)
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	--lef-files $(FLOW_LEFS) $(RAM_LEF) $(TILE_LEF) --reference-dir $(@D)

$(ECO_BUILD)/final/$(TOP).gds: $(ECO_BUILD)/final/$(TOP).def $(ECO_BUILD)/final/klayout.lyt $(TILE_GDS)
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$< \
	-rd in_files="$(TOP_CELL_GDS) $(TILE_GDS)" -rd seal_file="" -rd out_file=$@ \
	-rd tech_file=$(ECO_BUILD)/final/klayout.lyt -rd layer_map="" \
	-r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/logs/gds.log 2>&1

# Views of the ECO'd top, one session a corner as for 1.0
ECO_VIEWS := $(ECO_BUILD)/views
.PHONY: views-eco

views-eco: $(foreach corner,SS TT FF,$(ECO_VIEWS)/$(TOP)_$(corner).lib) $(foreach mode,func shift,$(ECO_VIEWS)/$(TOP)_$(mode).sdc)

$(ECO_VIEWS)/inputs.sha: $(ECO_BUILD)/final/$(TOP).odb $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF) FORCE
	$(call top_stamp,$(ECO_BUILD)/final/inputs.sha $(wildcard constraints/$(TOP)/*.sdc) $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF) \
	$(TOP_SCRIPTS) flow/$(TOP)/views.tcl flow/$(ECO)/views.tcl,$(LAYOUT_VERSION) $(FLOW_LIBS_TT))

$(ECO_VIEWS)/$(TOP)_%.lib: $(ECO_VIEWS)/inputs.sha
	@mkdir -p $(ECO_BUILD)/logs
	VIEW_CORNER=$* $(LAYOUT) flow/$(ECO)/views.tcl > $(ECO_BUILD)/logs/views_$*.log 2>&1

$(ECO_VIEWS)/$(TOP).lef $(ECO_VIEWS)/$(TOP).v: $(ECO_VIEWS)/$(TOP)_SS.lib ;
$(foreach corner,SS TT FF,$(ECO_VIEWS)/$(TOP)_$(corner).spef): $(ECO_VIEWS)/$(TOP)_%.spef: $(ECO_VIEWS)/$(TOP)_%.lib ;

$(ECO_VIEWS)/modes.sha: $(ECO_VIEWS)/$(TOP)_SS.lib FORCE
	$(call top_stamp,$(ECO_VIEWS)/inputs.sha $(ECO_VIEWS)/$(TOP)_SS.spef flow/$(TOP)/modes.tcl flow/$(ECO)/modes.tcl,$(LAYOUT_VERSION))

$(ECO_VIEWS)/$(TOP)_%.sdc: $(ECO_VIEWS)/modes.sha
	VIEW_MODE=$* $(LAYOUT) flow/$(ECO)/modes.tcl > $(ECO_BUILD)/logs/modes_$*.log 2>&1

# Frozen table of the ECO's sign-off: the 1.0 routed top as the start, and
# as exceptions the ECO's own cells and the gates that its sweep removes
signoff/$(ECO)_frozen.toml: $(ECO_BUILD)/final/$(TOP).odb
	{ echo "# Generated by 'make $@' from the lists that flow/$(ECO)/eco.tcl writes; do not edit."; \
	  echo "[frozen]"; \
	  echo 'start = "$(TOP_BUILD)/final/$(TOP).def"'; \
	  echo 'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]'; \
	  echo 'reason = """The count flops are new sinks of the clock tree, on eight leaf buffers of their own \'; \
	  echo '(eco_clock_buffer_*). The sweep removes the gates of the 1.0 read data mux, bits 15 to 0, \'; \
	  echo 'which drive nothing once those registers take their new cones. No other 1.0 cell moves."""'; \
	  echo 'except = ["u_regs.overflow_count*", "eco_clock_buffer_*",'; \
	  sed 's/.*/  "&",/' $(ECO_BUILD)/eco/removed.txt; echo "]"; } > $@

# Small picture of the ECO'd top for the README
doc/figures/predecoder_eco.png: $(ECO_BUILD)/final/$(TOP).def flow/$(TOP)/picture.tcl
	@mkdir -p $(@D) $(ECO_BUILD)/logs
	PICTURE_LEFS="$(FLOW_LEFS) $(RAM_LEF) $(TILE_LEF)" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.6 \
	$(PICTURE) flow/$(TOP)/picture.tcl > $(ECO_BUILD)/logs/picture_readme.log 2>&1

# Where the ECO's own cells stand (red, drawn larger than they are), over
# the blocks and the 1.0 cells (grey); fill and taps are left out
doc/figures/eco_cells.png: $(ECO_BUILD)/final/$(TOP).def scripts/eco_picture.py
	@mkdir -p $(@D)
	$${PYTHON_EXE:-python3} scripts/eco_picture.py --def $< $(addprefix --lef ,$(FLOW_LEFS) $(RAM_LEF) $(TILE_LEF)) \
	    --added $(ECO_BUILD)/eco/added.txt --png $@
