# Kit and design settings

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Cell libraries of one corner, every threshold voltage
VT_TAGS := LVT RVT SLVT
corner_libs = $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SS_LIBS := $(call corner_libs,SS)
LIBS_ss := $(SS_LIBS)
LIBS_tt := $(call corner_libs,TT)
LIBS_ff := $(call corner_libs,FF)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

SRAM_NAME := fakeregfile_128x64
SRAM_LIB := $(LIB_DIR)/$(SRAM_NAME).lib
SRAM_LEF := $(LEF_DIR)/$(SRAM_NAME).lef

# Cells barred from mapping
# Flops with a Q output have no scan twin, the scan flops come in at the
# scan swap, and clock gates and asynchronous flops are only instantiated.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DFFASRHQN*

# Design sources by level
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_LINK := $(sort $(wildcard rtl/link/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
RTL_dla_link := $(filter %_pkg.sv,$(RTL_COMMON) $(RTL_LINK)) \
  $(filter-out %_pkg.sv,$(RTL_COMMON) $(RTL_LINK))
RTL_dla_top := $(filter %_pkg.sv,$(RTL_COMMON) $(RTL_LINK) $(RTL_TOP)) \
  $(filter-out %_pkg.sv,$(RTL_COMMON) $(RTL_LINK) $(RTL_TOP))

# Constraints with every clock
# The partition's views are timed without drivers and derates, which the
# top applies itself.
SDC_dla_link := constraints/dla_link.sdc
SDC_dla_top := constraints/dla_top.sdc
VIEW_SDC_dla_link := constraints/dla_link_view.sdc
# Sign-off modes, timed together with the flow constraints from the clock
# tree on
MODES := func_full func_half scan_shift
MODE_SDC_dla_link := $(foreach mode,$(MODES),constraints/dla_link_$(mode).sdc)
MODE_SDC_dla_top := $(foreach mode,$(MODES),constraints/dla_top_$(mode).sdc)
SDC_FILES_dla_link := $(sort $(wildcard constraints/dla_link*.sdc))
SDC_FILES_dla_top := $(sort $(wildcard constraints/dla_top*.sdc))
