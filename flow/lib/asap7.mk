# ASAP7 views shared by both levels

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_NLDM := $(ASAP7_DIR)/lib/NLDM
ASAP7_VTS := RVT LVT SLVT

ASAP7_TECH_LEF := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
ASAP7_CELL_LEFS := $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Liberty of one corner (SS, TT or FF) in every threshold flavour
asap7_libs = $(foreach vt,$(ASAP7_VTS),\
	$(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# Cells kept out of synthesis and repair. DFFHQx4, the falling-edge flops and
# the set-reset flop have no scan twin, and the scan flops come in only with
# the swap after the floorplan. The smallest gates crowd the pins of a row.
ASAP7_DONT_USE := DFFHQx4* DFFLQ* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*

export FLOW_PLATFORM_DIR := $(ASAP7_DIR)
export FLOW_LEFS := $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS)
export FLOW_LIBS_SS := $(strip $(call asap7_libs,SS))
export FLOW_LIBS_TT := $(strip $(call asap7_libs,TT))
export FLOW_LIBS_FF := $(strip $(call asap7_libs,FF))
export FLOW_DONT_USE := $(ASAP7_DONT_USE)
