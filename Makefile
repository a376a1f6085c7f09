# Oronoco-DLA implementation flow

SHELL := /bin/bash
LEVELS := dla_link dla_top

include flow/config.mk
include tools/flow.mk

export FLOW_DIR := $(CURDIR)/flow
export PLATFORM_DIR TECH_LEF
export LIB_FILES := $(SS_LIBS)
export CELL_LEFS
export DONT_USE
export LAYOUT_DONT_USE := $(filter-out SDF* ICG* DFFASRHQN*,$(DONT_USE)) DFFHQN* DFFLQN*

# Partition views read by the top
LINK_VIEWS := build/dla_link/7_views
MACRO_LIBS_dla_link :=
MACRO_LEFS_dla_link :=
MACRO_LIBS_dla_top := $(SRAM_LIB) $(LINK_VIEWS)/dla_link_ss.lib
MACRO_LEFS_dla_top := $(SRAM_LEF) $(LINK_VIEWS)/dla_link.lef
BLACKBOXES_dla_top := dla_link
PARAMETERS_dla_link :=

# Scripts, settings and views that every layout stage of level $* reads
LAYOUT_COMMON = flow/scripts/common.tcl flow/$*.tcl flow/config.mk tools/flow.mk \
  $(SDC_FILES_$*) $(MACRO_LEFS_$*) $(MACRO_LIBS_$*)

.PHONY: all clean FORCE
.SECONDARY:
.DELETE_ON_ERROR:

all: place-dla_link equiv-dla_link views-dla_link place-dla_top

# Stage targets
# Each builds a level up to that stage. A stage runs again only when the
# checksum of its inputs changes, never for a new date alone.
synth-%: build/%/1_synth.v ;
floorplan-%: build/%/2_floorplan.odb ;
scan-%: build/%/3_scan.odb ;
gpl-%: build/%/4_gpl.odb ;
stitch-%: build/%/5_stitch.odb ;
place-%: build/%/6_dpl.odb ;
views-dla_link: $(foreach corner,ss tt ff,$(LINK_VIEWS)/dla_link_$(corner).lib) ;
image-%: build/%/6_dpl.png ;

# Synthesis
build/%/stamps/synth: FORCE
	@STAMP_SETTINGS="$(PARAMETERS_$*) $(BLACKBOXES_$*) $(DONT_USE)" flow/scripts/stamp.sh $@ \
	  $(RTL_$*) $(SDC_FILES_$*) $(MACRO_LIBS_$*) tools/synth.tcl flow/config.mk tools/flow.mk

build/dla_top/stamps/synth: $(LINK_VIEWS)/dla_link_ss.lib

build/%/1_synth.v: build/%/stamps/synth
	@$(call synth_command,$*)

# Floorplan, scan swap, global placement, scan stitch, detailed placement
build/%/stamps/floorplan: build/%/1_synth.v FORCE
	@flow/scripts/stamp.sh $@ $< flow/scripts/floorplan.tcl $(LAYOUT_COMMON)

build/%/2_floorplan.odb: build/%/stamps/floorplan
	@$(call layout_command,$*,floorplan,2_floorplan)

build/%/stamps/scan: build/%/2_floorplan.odb FORCE
	@flow/scripts/stamp.sh $@ $< flow/scripts/scan_swap.tcl $(LAYOUT_COMMON)

build/%/3_scan.odb: build/%/stamps/scan
	@$(call layout_command,$*,scan_swap,3_scan)

build/%/stamps/gpl: build/%/3_scan.odb FORCE
	@flow/scripts/stamp.sh $@ $< flow/scripts/global_place.tcl $(LAYOUT_COMMON)

build/%/4_gpl.odb: build/%/stamps/gpl
	@$(call layout_command,$*,global_place,4_gpl)

build/%/stamps/stitch: build/%/4_gpl.odb FORCE
	@flow/scripts/stamp.sh $@ $< flow/scripts/scan_stitch.tcl $(LAYOUT_COMMON)

build/%/5_stitch.odb: build/%/stamps/stitch
	@$(call layout_command,$*,scan_stitch,5_stitch)

build/%/stamps/dpl: build/%/5_stitch.odb FORCE
	@flow/scripts/stamp.sh $@ $< flow/scripts/detail_place.tcl $(LAYOUT_COMMON)

build/%/6_dpl.odb: build/%/stamps/dpl
	@$(call layout_command,$*,detail_place,6_dpl)

# Partition views for the top
# Each corner's timing view comes from a session of its own, since with
# several corners loaded the fast view takes the slow clock-to-output.
build/dla_link/stamps/views_%: build/dla_link/6_dpl.odb FORCE
	@STAMP_SETTINGS="$(LIBS_$*)" flow/scripts/stamp.sh $@ $< flow/scripts/views.tcl \
	  flow/scripts/common.tcl flow/dla_link.tcl flow/config.mk tools/flow.mk $(SDC_FILES_dla_link)

$(LINK_VIEWS)/dla_link_%.lib: build/dla_link/stamps/views_%
	@VIEW_SDC_FILE=$(VIEW_SDC_dla_link) VIEW_CORNER=$* LIB_FILES="$(LIBS_$*)" \
	  $(call layout_command,dla_link,views,7_views_$*)

$(LINK_VIEWS)/dla_link.lef: $(LINK_VIEWS)/dla_link_ss.lib ;

# Picture of the placed layout
build/%/stamps/image: build/%/6_dpl.odb FORCE
	@flow/scripts/stamp.sh $@ build/$*/6_dpl.def flow/scripts/image.tcl

build/%/6_dpl.png: build/%/stamps/image
	QT_QPA_PLATFORM=offscreen LEVEL=$* RESULTS_DIR=build/$* MACRO_LEFS="$(MACRO_LEFS_$*)" \
	  openroad -exit -no_init -no_splash -threads 2 flow/scripts/image.tcl > build/$*/logs/image.log 2>&1

clean:
	rm -rf $(addprefix build/,$(LEVELS))
