# Oronoco-DLA implementation flow

SHELL := /bin/bash
LEVELS := dla_link dla_top

include flow/config.mk
include tools/flow.mk
include flow/eco.mk

export FLOW_DIR := $(CURDIR)/flow
export PLATFORM_DIR TECH_LEF
export LIB_FILES := $(SS_LIBS)
export FAST_LIB_FILES := $(LIBS_ff)
export CELL_LEFS
export DONT_USE
export LAYOUT_DONT_USE := $(filter-out SDF* ICG* DFFASRHQN*,$(DONT_USE)) DFFHQN* DFFLQN*

# Partition views read by the top
LINK_VIEWS := build/dla_link/7_views
MACRO_LIBS_dla_link :=
MACRO_LEFS_dla_link :=
MACRO_LIBS_dla_top := $(SRAM_LIB) $(LINK_VIEWS)/dla_link_ss.lib
MACRO_FAST_LIBS_dla_link :=
MACRO_FAST_LIBS_dla_top := $(SRAM_LIB) $(LINK_VIEWS)/dla_link_ff.lib
MACRO_GDS_dla_link :=
MACRO_GDS_dla_top := build/dla_link/final.gds
MACRO_LEFS_dla_top := $(SRAM_LEF) $(LINK_VIEWS)/dla_link.lef
BLACKBOXES_dla_top := dla_link
PARAMETERS_dla_link :=

# Scripts, settings and views that every layout stage of level $* reads
LAYOUT_COMMON = flow/scripts/common.tcl $(LAYOUT_HOOKS) flow/$*.tcl flow/config.mk tools/flow.mk \
  $(SDC_FILES_$*) $(MACRO_LEFS_$*) $(MACRO_LIBS_$*)
# Stages from the clock tree on also read the fast corner
ROUTE_COMMON = $(LAYOUT_COMMON) $(MACRO_FAST_LIBS_$*)

.PHONY: all clean FORCE
.SECONDARY:
.DELETE_ON_ERROR:

# Release 1.4, the ECO of release 1.3's top (flow/eco.mk), and its
# hand-off. The flow's own stages (synth-L to final-L) build a fresh
# layout of the current RTL in build/dla_link and build/dla_top, as an
# all-layer spin would start from; no release is built that way.
all: eco-dla_top handoff $(LINK_RELEASE_DEF)

# Stage targets
# Each builds a level up to that stage. A stage runs again only when the
# checksum of its inputs changes, never for a new date alone.
synth-%: build/%/1_synth.v ;
floorplan-%: build/%/2_floorplan.odb ;
scan-%: build/%/3_scan.odb ;
gpl-%: build/%/4_gpl.odb ;
stitch-%: build/%/5_stitch.odb ;
place-%: build/%/6_dpl.odb ;
cts-%: build/%/7_cts.odb ;
grt-%: build/%/8_grt.odb build/%/8_grt_congestion.png ;
route-%: build/%/9_drt.odb build/%/8_grt_congestion.png ;
eco-%: build/%/9_eco.odb ;
final-%: build/%/final.gds build/%/final.png ;
views-dla_link: $(foreach corner,ss tt ff,build/dla_link/7_views/dla_link_$(corner).lib) ;
views-dla_top: $(foreach corner,ss tt ff,build/dla_top/7_views/dla_top_$(corner).lib) ;
image-%: build/%/6_dpl.png ;

# Synthesis
build/%/stamps/synth: FORCE
	@STAMP_SETTINGS="$(PARAMETERS_$*) $(BLACKBOXES_$*) $(DONT_USE)" flow/scripts/stamp.sh $@ \
	  $(RTL_$*) $(SDC_FILES_$*) $(MACRO_LIBS_$*) tools/synth.tcl flow/config.mk tools/flow.mk

build/dla_top/stamps/synth: $(LINK_VIEWS)/dla_link_ss.lib

# The top's layout stages read the partition's abstract and its slow view,
# and from the clock tree on its fast view too
$(addprefix build/dla_top/stamps/,floorplan scan gpl stitch dpl): $(LINK_VIEWS)/dla_link.lef $(LINK_VIEWS)/dla_link_ss.lib
$(addprefix build/dla_top/stamps/,cts grt drt eco final): $(LINK_VIEWS)/dla_link_ff.lib

build/%/1_synth.v: build/%/stamps/synth
	@$(call synth_command,$*)

# Floorplan, scan swap, global placement, scan stitch, detailed placement
build/%/stamps/floorplan: build/%/1_synth.v FORCE
	@flow/scripts/stamp.sh $@ $< flow/scripts/floorplan.tcl flow/scripts/power_grid_$*.tcl $(LAYOUT_COMMON)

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

# Clock tree, global route, detailed route, timing ECO, fill and final files
build/%/stamps/cts: build/%/6_dpl.odb FORCE
	@flow/scripts/stamp.sh $@ $< flow/scripts/cts.tcl $(ROUTE_COMMON)

build/%/7_cts.odb: build/%/stamps/cts
	@$(call layout_command,$*,cts,7_cts)

build/%/stamps/grt: build/%/7_cts.odb FORCE
	@flow/scripts/stamp.sh $@ $< flow/scripts/global_route.tcl $(ROUTE_COMMON)

build/%/8_grt.odb: build/%/stamps/grt
	@$(call layout_command,$*,global_route,8_grt)

build/%/8_grt_congestion.png: build/%/8_grt.odb flow/scripts/congestion_map.py
	@$(call congestion_command,$*)

build/%/stamps/drt: build/%/8_grt.odb FORCE
	@flow/scripts/stamp.sh $@ $< flow/scripts/detail_route.tcl flow/scripts/bumps.tcl $(ROUTE_COMMON)

build/%/9_drt.odb: build/%/stamps/drt
	@$(call layout_command,$*,detail_route,9_drt)

build/%/stamps/eco: build/%/9_drt.odb FORCE
	@flow/scripts/stamp.sh $@ $< flow/scripts/eco.tcl $(ROUTE_COMMON)

build/%/9_eco.odb: build/%/stamps/eco
	@$(call layout_command,$*,eco,9_eco)

build/%/stamps/final: build/%/9_eco.odb FORCE
	@flow/scripts/stamp.sh $@ $< flow/scripts/final.tcl $(ROUTE_COMMON)

build/%/10_final.odb: build/%/stamps/final
	@$(call layout_command,$*,final,10_final)

build/%/final.def build/%/final.v: build/%/10_final.odb ;

# Stream the routed design with the cells' and blocks' own layouts
build/%/stamps/gds: build/%/10_final.odb FORCE
	@flow/scripts/stamp.sh $@ build/$*/final.def flow/scripts/gds_merge.py $(MACRO_GDS_$*) \
	  $(MACRO_LEFS_$*) flow/config.mk tools/flow.mk

build/%/final.gds: build/%/stamps/gds
	@$(call gds_command,$*)

# Views of each level: the partition's for the top, both for hand-off
# Each corner's timing view comes from a session of its own, since with
# several corners loaded the fast view takes the slow clock-to-output. The
# slow corner's session also writes the abstract and the parasitics.
VIEW_SDC_dla_top := constraints/dla_top_view.sdc
VIEW_MACRO_LIBS_dla_link_ss :=
VIEW_MACRO_LIBS_dla_link_tt :=
VIEW_MACRO_LIBS_dla_link_ff :=
VIEW_MACRO_LIBS_dla_top_ss := $(SRAM_LIB) $(LINK_VIEWS)/dla_link_ss.lib
VIEW_MACRO_LIBS_dla_top_tt := $(SRAM_LIB) $(LINK_VIEWS)/dla_link_tt.lib
VIEW_MACRO_LIBS_dla_top_ff := $(SRAM_LIB) $(LINK_VIEWS)/dla_link_ff.lib

define view_rules
build/$(1)/stamps/views_%: build/$(1)/10_final.odb FORCE
	@STAMP_SETTINGS="$$(LIBS_$$*)" flow/scripts/stamp.sh $$@ $$< $$(VIEW_MACRO_LIBS_$(1)_$$*) \
	  flow/scripts/views.tcl flow/scripts/common.tcl $$(LAYOUT_HOOKS) flow/$(1).tcl flow/config.mk tools/flow.mk $$(SDC_FILES_$(1))

build/$(1)/7_views/$(1)_%.lib: build/$(1)/stamps/views_%
	@VIEW_SDC_FILE=$$(VIEW_SDC_$(1)) VIEW_CORNER=$$* LIB_FILES="$$(LIBS_$$*)" \
	  VIEW_MACRO_LIB_FILES="$$(VIEW_MACRO_LIBS_$(1)_$$*)" \
	  $$(call layout_command,$(1),views,7_views_$$*)

build/$(1)/7_views/$(1).lef build/$(1)/7_views/$(1).spef: build/$(1)/7_views/$(1)_ss.lib ;
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

build/dla_top/stamps/views_%: $(LINK_VIEWS)/dla_link_%.lib

# Hand-off of each level of release 1.4
# The partition is release 1.2's, the top the ECO's. The GDS,
# DEF, netlist, abstract, timing views, parasitics, the spare list and the
# registers on no scan chain are copied from each level's build. The
# constraints of each mode, and those that the views were written from,
# are written by the timer on the routed netlist, one file for each of the
# slow and fast corners, so that they read without the sign-off helper
# that the source files use.
HANDOFF_DIR := build/handoff
HANDOFF_SDC_DIR := build/handoff_sdc
HANDOFF_SDCS := $(MODES) view
HANDOFF_SDC_CORNERS := ss ff
HANDOFF_SDC_FILES = $(foreach sdc,$(HANDOFF_SDCS),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(1)_$(sdc)_$(corner).sdc))
HANDOFF_COMMIT := $(shell git describe --always --dirty 2>/dev/null || echo unknown)
HANDOFF_FROM_dla_link := $(LINK_RELEASE)
HANDOFF_FROM_dla_top := $(ECO_DIR)/dla_top
HANDOFF_SPARES_dla_link := $(LINK_RELEASE)/spares.txt
HANDOFF_SPARES_dla_top := $(ECO_DIR)/dla_top/spares.txt
HANDOFF_LIBS_dla_link_ss :=
HANDOFF_LIBS_dla_link_ff :=
HANDOFF_LIBS_dla_top_ss := $(ECO_VIEW_MACRO_LIBS_ss)
HANDOFF_LIBS_dla_top_ff := $(ECO_VIEW_MACRO_LIBS_ff)
HANDOFF_LEFS_dla_link :=
HANDOFF_LEFS_dla_top := $(ECO_MACRO_LEFS)
handoff_files = final.gds final.def final.v spares.txt unscanned.txt $(1).lef $(1).spef \
  $(foreach corner,ss tt ff,$(1)_$(corner).lib) $(call HANDOFF_SDC_FILES,$(1))

# Manifest of folder $(1): every file with its size, SHA-256 and commit
write_manifest = (cd $(1) && { \
  echo "\# Hand-off files: name, bytes, SHA-256 and the commit of the checkout that wrote them"; \
  for file in $$(ls | grep -vx manifest.txt); do \
    echo "$$file $$(stat -L -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $(HANDOFF_COMMIT)"; \
  done; } > manifest.txt)

# Stand-alone SDC of source constraints $(2) at level $(1) and corner $(4)
# (ss or ff) into $(3). One session for each file, with its corner alone
# loaded, as sign-off times each corner.
handoff_sdc_command = LEVEL=$(1) HANDOFF_SOURCE_SDC=$(2) HANDOFF_OUTPUT=$(3) HANDOFF_COMMIT=$(HANDOFF_COMMIT) \
  HANDOFF_CORNER=$(4) \
  HANDOFF_NETLIST=$(HANDOFF_FROM_$(1))/final.v HANDOFF_SPEF=$(HANDOFF_FROM_$(1))/7_views/$(1).spef \
  LIB_FILES="$(LIBS_$(4))" MACRO_LIB_FILES="$(HANDOFF_LIBS_$(1)_$(4))" \
  MACRO_LEFS="$(HANDOFF_LEFS_$(1))" \
  flow/scripts/run_stage.sh handoff_$(notdir $(basename $(3))) $(HANDOFF_SDC_DIR)/$(1)/logs \
  $(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 flow/scripts/handoff_sdc.tcl

# Registers of level $(1) on no scan chain, for the test engineer
unscanned_command = $(PYTHON_EXE) flow/scripts/unscanned.py --level $(1) --netlist $(HANDOFF_FROM_$(1))/final.v \
  --chains $(FIRST_BUILD)/$(1)/5_scan_chains.txt --spares $(HANDOFF_SPARES_$(1)) --out $(2)

define handoff_rules
$(HANDOFF_SDC_DIR)/$(1)/stamps/handoff_sdc: $(HANDOFF_FROM_$(1))/final.v $(HANDOFF_FROM_$(1))/7_views/$(1)_ss.lib \
  $(HANDOFF_LIBS_$(1)_ss) $(HANDOFF_LIBS_$(1)_ff) FORCE
	@STAMP_SETTINGS="$(HANDOFF_COMMIT) $(LIBS_ss) $(LIBS_ff)" flow/scripts/stamp.sh $$@ \
	  $(HANDOFF_FROM_$(1))/final.v $(HANDOFF_FROM_$(1))/7_views/$(1).spef $(HANDOFF_LIBS_$(1)_ss) \
	  $(HANDOFF_LIBS_$(1)_ff) $(HANDOFF_LEFS_$(1)) $(SDC_FILES_$(1)) flow/scripts/handoff_sdc.tcl

$(foreach sdc,$(HANDOFF_SDCS),$(foreach corner,$(HANDOFF_SDC_CORNERS),
$(HANDOFF_SDC_DIR)/$(1)/$(1)_$(sdc)_$(corner).sdc: $(HANDOFF_SDC_DIR)/$(1)/stamps/handoff_sdc
	@mkdir -p $(HANDOFF_SDC_DIR)/$(1)
	@$$(call handoff_sdc_command,$(1),constraints/$(1)_$(sdc).sdc,$$@,$(corner))
))

$(HANDOFF_SDC_DIR)/$(1)/unscanned.txt: $(HANDOFF_FROM_$(1))/final.v $(FIRST_BUILD)/$(1)/5_scan_chains.txt \
  $(HANDOFF_SPARES_$(1)) flow/scripts/unscanned.py
	@mkdir -p $(HANDOFF_SDC_DIR)/$(1)
	@$$(call unscanned_command,$(1),$$@)

handoff-$(1): $(HANDOFF_FROM_$(1))/final.gds $(foreach corner,ss tt ff,$(HANDOFF_FROM_$(1))/7_views/$(1)_$(corner).lib) \
  $(HANDOFF_FROM_$(1))/7_views/$(1).lef $(HANDOFF_FROM_$(1))/7_views/$(1).spef $(HANDOFF_SPARES_$(1)) \
  $(HANDOFF_SDC_DIR)/$(1)/unscanned.txt $(addprefix $(HANDOFF_SDC_DIR)/$(1)/,$(call HANDOFF_SDC_FILES,$(1)))
	@rm -rf $(HANDOFF_DIR)/$(1)
	@mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(HANDOFF_FROM_$(1))/final.gds $(HANDOFF_FROM_$(1))/final.v $(HANDOFF_FROM_$(1))/final.def $(HANDOFF_DIR)/$(1)/
	cp $(HANDOFF_SPARES_$(1)) $(HANDOFF_DIR)/$(1)/spares.txt
	cp $(HANDOFF_SDC_DIR)/$(1)/unscanned.txt $(HANDOFF_DIR)/$(1)/
	cp $(HANDOFF_FROM_$(1))/7_views/$(1).lef $(HANDOFF_FROM_$(1))/7_views/$(1).spef \
	  $(foreach corner,ss tt ff,$(HANDOFF_FROM_$(1))/7_views/$(1)_$(corner).lib) $(HANDOFF_DIR)/$(1)/
	cp $(addprefix $(HANDOFF_SDC_DIR)/$(1)/,$(call HANDOFF_SDC_FILES,$(1))) $(HANDOFF_DIR)/$(1)/
	@$$(call write_manifest,$(HANDOFF_DIR)/$(1))
	@echo "handoff: $(1) in $(HANDOFF_DIR)/$(1), $$$$(grep -vc '^#' $(HANDOFF_DIR)/$(1)/manifest.txt) files at $(HANDOFF_COMMIT)"
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: handoff $(addprefix handoff-,$(LEVELS))
handoff: $(addprefix handoff-,$(LEVELS))

# Pictures of the placed and the routed layout
build/%/stamps/image: build/%/6_dpl.odb FORCE
	@flow/scripts/stamp.sh $@ build/$*/6_dpl.def flow/scripts/image.tcl tools/flow.mk

build/%/6_dpl.png: build/%/stamps/image
	@$(call image_command,$*,6_dpl)

build/%/stamps/final_image: build/%/10_final.odb FORCE
	@flow/scripts/stamp.sh $@ build/$*/final.def flow/scripts/image.tcl tools/flow.mk

build/%/final.png: build/%/stamps/final_image
	@$(call image_command,$*,final)

clean:
	rm -rf $(addprefix build/,$(LEVELS))

# Testbench, latency runs, own checks and integration
include tests/bench.mk
include tools/sim.mk
include tests/latency.mk
include scripts/checks.mk
include scripts/own_checks.mk
include ci.mk

# Sign-off of every level, then the project's own checks
# One whole sign-off runs at a time, the partition first, since the top's
# levels check reads the partition's verdict. Every step runs, and the
# target fails at the end if any did. The release bars apply by default;
# give SIGNOFF_FLAGS=--record to write the figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?= --release

.PHONY: signoff
signoff: all
	@status=0; \
	$(MAKE) --no-print-directory check-power-sources || status=1; \
	$(MAKE) --no-print-directory check-frozen-except check-frozen-except-selftest || status=1; \
	signoff run signoff/dla_link.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/dla_link || status=1; \
	signoff run signoff/dla_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/dla_top || status=1; \
	$(MAKE) --no-print-directory -k check-own check-own-selftest check-floorplan-release || status=1; \
	exit $$status

# Bump points of the top for sign-off's drop analysis (a generated file,
# committed). Detailed routing writes them from the M9 straps; sign-off
# reads the committed copy, which check-power-sources holds to the layout.
# Every ECO keeps the grid of release 1.1, whose routing wrote them.
POWER_SOURCES := signoff/dla_top_power.toml
POWER_SOURCES_BUILT := $(FIRST_BUILD)/dla_top/reports/power_sources.toml

.PHONY: power-sources check-power-sources
build/power_sources.toml: $(TOP_RELEASE)/10_final.odb
	@{ echo "# Bump points on the top's M9 straps, written by flow/scripts/bumps.tcl"; \
	  echo "# at detailed routing and copied here by make power-sources"; \
	  cat $(POWER_SOURCES_BUILT); } > $@

power-sources: build/power_sources.toml
	cp $< $(POWER_SOURCES)

check-power-sources: build/power_sources.toml
	@if cmp -s $< $(POWER_SOURCES); then \
	  echo "power sources: $(POWER_SOURCES) matches the routed top"; \
	else \
	  echo "power sources: FAIL $(POWER_SOURCES) differs from the routed top; run make power-sources"; exit 1; \
	fi

# Cells that the ECO swept, as the top's [frozen] except list (generated
# lines of signoff/dla_top.toml): make frozen-except writes them from the
# ECO stage's report, and check-frozen-except holds the file to it. The
# self-test drops one name from a copy and must see the check fail.
FROZEN_CONFIG := signoff/dla_top.toml
FROZEN_SWEPT := $(ECO_DIR)/dla_top/reports/eco_swept.txt

.PHONY: frozen-except check-frozen-except check-frozen-except-selftest
frozen-except: $(ECO_DIR)/dla_top/9_drt.odb
	$(PYTHON_EXE) flow/scripts/frozen_except.py --swept $(FROZEN_SWEPT) --config $(FROZEN_CONFIG)

check-frozen-except: $(ECO_DIR)/dla_top/9_drt.odb
	@$(PYTHON_EXE) flow/scripts/frozen_except.py --swept $(FROZEN_SWEPT) --config $(FROZEN_CONFIG) --check

check-frozen-except-selftest: $(ECO_DIR)/dla_top/9_drt.odb
	@mkdir -p build/own/selftest
	@tail -n +2 $(FROZEN_SWEPT) > build/own/selftest/eco_swept_short.txt
	@if $(PYTHON_EXE) flow/scripts/frozen_except.py --swept build/own/selftest/eco_swept_short.txt \
	    --config $(FROZEN_CONFIG) --check > build/own/selftest/frozen_except.log 2>&1; then \
	  echo "self-test frozen-except: FAIL, the check passed with a name left out"; exit 1; fi
	@grep -q 'differs from' build/own/selftest/frozen_except.log \
	  && echo "self-test frozen-except: PASS, failed with 'differs from'" \
	  || { echo "self-test frozen-except: FAIL, no 'differs from' (build/own/selftest/frozen_except.log)"; exit 1; }

# Pictures of the routed levels for the documents (generated files,
# committed): make layout-picture writes doc/layout.png,
# doc/layout_column.png and doc/layout_dla_link.png from the release's
# final DEFs. The top's pictures leave out the wires, so that its blocks
# and cells show.
PICTURE_TOP_DEF ?= $(ECO_DIR)/dla_top/final.def
PICTURE_LINK_DEF ?= $(LINK_RELEASE)/final.def
PICTURE_LINK_LEF ?= $(LINK_RELEASE_VIEWS)/dla_link.lef
PICTURE_WITHOUT_WIRES := {Nets/* false}

# Label the partitions and SRAM pairs at their centres, and the channels
TOP_PICTURE_LABELS := {{^u_link[0-9]+$$} & {} 44} \
  {{^u_delay_line([0-9]+)[.]u_sram_[a-z]+[.]u_macro$$} {delay line \1 SRAMs}}
TOP_PICTURE_CHANNELS := {^u_link[0-9]+$$} channel yellow

# Label the second partition's column where its modules' cells sit
COLUMN_PICTURE_LABELS := {{^u_link1$$} & {} 28} \
  {{^u_delay_line1[.]u_sram_[a-z]+[.]u_macro$$} {delay line 1 SRAMs}} \
  {{^u_regs(_core)?[.]} registers} \
  {{^u_skew_tracker[.]} {skew tracker}} \
  {{^u_retrain_seq1[.]} {retrain sequencer 1}}

# Stop on a missing input among files $(1)
check_picture_inputs = for file in $(1); do \
  test -f $$file || { echo "picture: $$file is missing"; exit 1; }; done

PICTURE_INPUTS := $(PICTURE_TOP_DEF) $(PICTURE_LINK_DEF) $(PICTURE_LINK_LEF)

.PHONY: layout-picture
layout-picture: MACRO_LEFS_dla_top = $(SRAM_LEF) $(PICTURE_LINK_LEF)
layout-picture:
	@$(call check_picture_inputs,$(PICTURE_INPUTS))
	@IMAGE_DEF=$(PICTURE_TOP_DEF) IMAGE_FILE=doc/layout.png IMAGE_WIDTH=2400 \
	  IMAGE_LABEL_SIZE=34 IMAGE_LABEL_GROUPS='$(TOP_PICTURE_LABELS)' IMAGE_CHANNELS='$(TOP_PICTURE_CHANNELS)' \
	  IMAGE_DISPLAY='$(PICTURE_WITHOUT_WIRES)' $(call image_command,dla_top,final)
	@IMAGE_DEF=$(PICTURE_TOP_DEF) IMAGE_FILE=doc/layout_column.png IMAGE_WIDTH=1200 \
	  IMAGE_COLUMN=u_link1 IMAGE_LABEL_SIZE=20 IMAGE_LABEL_GROUPS='$(COLUMN_PICTURE_LABELS)' \
	  IMAGE_DISPLAY='$(PICTURE_WITHOUT_WIRES)' $(call image_command,dla_top,final)
	@IMAGE_DEF=$(PICTURE_LINK_DEF) IMAGE_FILE=doc/layout_dla_link.png IMAGE_WIDTH=600 \
	  $(call image_command,dla_link,final)

# ECO region of the top from the released and from the changed layout
# Both are drawn in one window, ECO_PICTURE_AREA (x0 y0 x1 y1 in um, the
# whole die when empty), into build/pictures, with the cells and
# registers that the change adds in yellow and the spare cells in cyan.
# The changed layout's log, the last one written, gives the box around
# each set, to choose the window from.
ECO_PICTURE_AREA ?=
ECO_PICTURE_CELLS ?= $(ECO_PREFIX)_cell_* u_sync_dist.period_check_q* u_sync_dist.check_armed_q* \
  u_skew_tracker.since_q* u_skew_tracker.near_q* u_skew_tracker.due_q*
ECO_PICTURE_SPARES ?= spare_*
ECO_PICTURE_NETS ?=
ECO_PICTURE_RELEASED ?= $(TOP_RELEASE)/final.def
ECO_PICTURE_CHANGED ?= $(ECO_DIR)/dla_top/final.def
ECO_PICTURE_LINK_LEF ?= $(LINK_RELEASE_VIEWS)/dla_link.lef

# Picture of DEF $(1) in the ECO window as build/pictures/eco_$(2).png
eco_picture_command = IMAGE_DEF=$(1) IMAGE_FILE=build/pictures/eco_$(2).png IMAGE_WIDTH=1600 \
  IMAGE_AREA='$(ECO_PICTURE_AREA)' IMAGE_HIGHLIGHT='$(ECO_PICTURE_CELLS)' \
  IMAGE_SPARES='$(ECO_PICTURE_SPARES)' IMAGE_NETS='$(ECO_PICTURE_NETS)' \
  IMAGE_DISPLAY='{Nets/Signal false} {Nets/Clock false}' $(call image_command,dla_top,final)

.PHONY: eco-picture
eco-picture: MACRO_LEFS_dla_top = $(SRAM_LEF) $(ECO_PICTURE_LINK_LEF)
eco-picture:
	@$(call check_picture_inputs,$(ECO_PICTURE_RELEASED) $(ECO_PICTURE_CHANGED) $(ECO_PICTURE_LINK_LEF))
	@$(call eco_picture_command,$(ECO_PICTURE_RELEASED),released)
	@$(call eco_picture_command,$(ECO_PICTURE_CHANGED),changed)
