# Release 1.3: metal-only ECO of release 1.2
#
# The start is the routed layout of release 1.2, built by that commit's own
# Makefile from its own files in build/release-1.2 and checked against the
# checksums of the release's final DEFs. Release 1.2 builds release 1.1
# from its commit in turn, so both builds read this clone's history.

RELEASE_START := 88024e1
START_DIR := build/release-1.2
START_BUILD := $(START_DIR)/build
START_LAYOUTS := $(START_BUILD)/eco
START_SUMS := eco/release-1.2.sha256
START_THREADS := 8

ECO_DIR := build/metal

# Release 1.1's build inside it, whose placement and scan chains both ECOs keep
FIRST_BUILD := $(START_BUILD)/release-1.1/build

# The partition of release 1.2, which release 1.3 keeps
LINK_RELEASE := $(START_LAYOUTS)/dla_link
LINK_RELEASE_VIEWS := $(LINK_RELEASE)/7_views
TOP_RELEASE := $(START_LAYOUTS)/dla_top

ECO_MACRO_LIBS := $(SRAM_LIB) $(LINK_RELEASE_VIEWS)/dla_link_ss.lib
ECO_MACRO_FAST_LIBS := $(SRAM_LIB) $(LINK_RELEASE_VIEWS)/dla_link_ff.lib
ECO_MACRO_LEFS := $(SRAM_LEF) $(LINK_RELEASE_VIEWS)/dla_link.lef
ECO_MACRO_GDS := $(LINK_RELEASE)/final.gds
ECO_VIEW_MACRO_LIBS_ss := $(SRAM_LIB) $(LINK_RELEASE_VIEWS)/dla_link_ss.lib
ECO_VIEW_MACRO_LIBS_tt := $(SRAM_LIB) $(LINK_RELEASE_VIEWS)/dla_link_tt.lib
ECO_VIEW_MACRO_LIBS_ff := $(SRAM_LIB) $(LINK_RELEASE_VIEWS)/dla_link_ff.lib

.PHONY: start

# Start: release 1.2's own files and build
# The tree comes from the commit itself, so a later change of the flow on
# this branch cannot reach the start. Git finds the history through
# GIT_DIR, since the unpacked tree has none of its own.
$(START_DIR)/Makefile:
	@if ! git cat-file -e $(RELEASE_START)^{commit} 2>/dev/null; then \
	  echo "start: commit $(RELEASE_START) of release 1.2 is not in this clone; clone the whole history"; exit 1; fi
	@rm -rf $(START_DIR).tmp && mkdir -p $(START_DIR).tmp
	@git archive $(RELEASE_START) | tar -x -C $(START_DIR).tmp
	@mkdir -p $(START_DIR) && cp -a $(START_DIR).tmp/. $(START_DIR)/ && rm -rf $(START_DIR).tmp
	@echo "start: release 1.2 files of commit $(RELEASE_START) in $(START_DIR)"

# Build the release's layouts there and compare them with the release
start: $(START_DIR)/Makefile
	@echo "start: building release 1.2 in $(START_DIR) with its own Makefile, $(START_THREADS) threads"
	@GIT_DIR=$$(git rev-parse --absolute-git-dir) $(MAKE) --no-print-directory -C $(START_DIR) \
	  THREADS=$(START_THREADS) eco-dla_link eco-dla_top
	@grep -v '^#' $(START_SUMS) | (cd $(START_DIR) && sha256sum --check --strict -) \
	  || { echo "start: FAIL, the rebuilt layouts differ from release 1.2"; exit 1; }
	@echo "start: the final DEFs of both levels equal release 1.2's"

$(TOP_RELEASE)/10_final.odb $(TOP_RELEASE)/final.def $(TOP_RELEASE)/final.v $(TOP_RELEASE)/spares.txt \
  $(LINK_RELEASE)/10_final.odb $(LINK_RELEASE)/final.def $(LINK_RELEASE)/final.gds $(LINK_RELEASE)/final.v $(LINK_RELEASE)/spares.txt \
  $(foreach corner,ss tt ff,$(LINK_RELEASE_VIEWS)/dla_link_$(corner).lib) \
  $(LINK_RELEASE_VIEWS)/dla_link.lef $(LINK_RELEASE_VIEWS)/dla_link.spef: start ;

# Release 1.2's partition database written again as DEF. The frozen check
# of the partition compares the hand-off DEF with it: sign-off's timer
# reads no database of this schema, and refuses the release's own DEF as a
# start, since the hand-off copy is that very file.
$(ECO_DIR)/dla_link/release.def: $(LINK_RELEASE)/10_final.odb flow/scripts/write_def.tcl
	@mkdir -p $(@D)
	@DEF_FROM_ODB=$< DEF_OUT=$@ flow/scripts/run_stage.sh release_def $(ECO_DIR)/dla_link/logs \
	  $(LAYOUT_EXE) -exit -no_init -no_splash -threads 1 flow/scripts/write_def.tcl

# Synthesis of the current RTL of the top, with the partition's release views
$(ECO_DIR)/dla_top/stamps/synth: $(LINK_RELEASE_VIEWS)/dla_link_ss.lib FORCE
	@STAMP_SETTINGS="$(BLACKBOXES_dla_top) $(DONT_USE)" flow/scripts/stamp.sh $@ \
	  $(RTL_dla_top) $(SDC_FILES_dla_top) $(ECO_MACRO_LIBS) tools/synth.tcl flow/config.mk tools/flow.mk

$(ECO_DIR)/dla_top/1_synth.v: $(ECO_DIR)/dla_top/stamps/synth
	@$(call eco_synth_command,dla_top)

# The fix: gates of spare cells on the nets that the new synthesis calls for
METAL_FIX_LIBS := $(SS_LIBS) $(ECO_MACRO_LIBS)
# The router reaches no pin of spare_10_9 beside its tie net's pins on M2
# (end-of-line spacing at 185.37 37.87 um in three calls), so that cell
# is left out.
METAL_FIX_AVOID := spare_10_9
# Masks that the fix keeps: no net wired on them is rewired, and no spare
# whose tie net runs on them is used
METAL_FIX_HELD_LAYERS := V4 M5 V5 M6 V6 M7 V7 M8 V8 M9

$(ECO_DIR)/dla_top/stamps/fix: $(ECO_DIR)/dla_top/1_synth.v $(TOP_RELEASE)/final.v FORCE
	@STAMP_SETTINGS="$(METAL_FIX_AVOID) $(METAL_FIX_HELD_LAYERS)" flow/scripts/stamp.sh $@ $< $(TOP_RELEASE)/final.v \
	  $(TOP_RELEASE)/final.def $(TOP_RELEASE)/spares.txt flow/scripts/metal_fix.py $(ECO_MACRO_LIBS) $(TECH_LEF)

$(ECO_DIR)/dla_top/metal_fix.tcl: $(ECO_DIR)/dla_top/stamps/fix
	@mkdir -p $(ECO_DIR)/dla_top/reports
	@flow/scripts/run_stage.sh metal_fix $(ECO_DIR)/dla_top/logs \
	  $(PYTHON_EXE) flow/scripts/metal_fix.py --top dla_top \
	  --old $(TOP_RELEASE)/final.v --new $(ECO_DIR)/dla_top/1_synth.v --liberty $(METAL_FIX_LIBS) \
	  --def $(TOP_RELEASE)/final.def --spares $(TOP_RELEASE)/spares.txt \
	  --hold scan_en=0 --ignore-pins 'scan_in.*' 'scan_out.*' --avoid $(METAL_FIX_AVOID) \
	  --held-layers $(METAL_FIX_HELD_LAYERS) --tech-lef $(TECH_LEF) \
	  --out $@ --report $(ECO_DIR)/dla_top/reports/metal_fix.txt --spare-report $(ECO_DIR)/dla_top/spares_used.txt

$(ECO_DIR)/dla_top/spares_used.txt: $(ECO_DIR)/dla_top/metal_fix.tcl ;

# Start database of the top, copied when its content changes
$(ECO_DIR)/dla_top/stamps/start: $(TOP_RELEASE)/10_final.odb FORCE
	@flow/scripts/stamp.sh $@ $<

$(ECO_DIR)/dla_top/0_start.odb: $(ECO_DIR)/dla_top/stamps/start
	@mkdir -p $(@D)
	cp $(TOP_RELEASE)/10_final.odb $@

METAL_COMMON := flow/scripts/common.tcl $(LAYOUT_HOOKS) flow/dla_top.tcl flow/metal_eco_dla_top.tcl flow/config.mk \
  tools/flow.mk flow/metal_eco.mk $(SDC_FILES_dla_top) $(ECO_MACRO_LEFS) $(ECO_MACRO_LIBS) $(ECO_MACRO_FAST_LIBS)

# Rewire the spares, then route the changed nets with the rest held
$(ECO_DIR)/dla_top/stamps/change: $(ECO_DIR)/dla_top/0_start.odb $(ECO_DIR)/dla_top/metal_fix.tcl FORCE
	@flow/scripts/stamp.sh $@ $(ECO_DIR)/dla_top/0_start.odb $(ECO_DIR)/dla_top/metal_fix.tcl \
	  flow/scripts/metal_change.tcl $(METAL_COMMON)

$(ECO_DIR)/dla_top/1_change.odb: $(ECO_DIR)/dla_top/stamps/change
	@METAL_EDITS=$(ECO_DIR)/dla_top/metal_fix.tcl $(call eco_layout_command,dla_top,metal_change,1_change)

$(ECO_DIR)/dla_top/stamps/route: $(ECO_DIR)/dla_top/1_change.odb FORCE
	@flow/scripts/stamp.sh $@ $(ECO_DIR)/dla_top/1_change.def $(ECO_DIR)/dla_top/metal_nets.txt \
	  flow/scripts/metal_route.tcl flow/scripts/def_splice.py $(METAL_COMMON)

$(ECO_DIR)/dla_top/2_route.def: $(ECO_DIR)/dla_top/stamps/route
	@$(call eco_layout_command,dla_top,metal_route,2_route)
	@flow/scripts/run_stage.sh def_splice $(ECO_DIR)/dla_top/logs \
	  $(PYTHON_EXE) flow/scripts/def_splice.py --base $(ECO_DIR)/dla_top/1_change.def \
	  --routed $(ECO_DIR)/dla_top/2_route_scratch.def --nets $(ECO_DIR)/dla_top/metal_nets.txt --out $@

# Final database, DEF and netlist, with timing on extracted wires
$(ECO_DIR)/dla_top/stamps/final: $(ECO_DIR)/dla_top/2_route.def FORCE
	@flow/scripts/stamp.sh $@ $< $(ECO_DIR)/dla_top/spares_used.txt flow/scripts/metal_final.tcl $(METAL_COMMON)

$(ECO_DIR)/dla_top/10_final.odb: $(ECO_DIR)/dla_top/stamps/final
	@METAL_SPARES=$(ECO_DIR)/dla_top/spares_used.txt $(call eco_layout_command,dla_top,metal_final,10_final)

$(ECO_DIR)/dla_top/final.def $(ECO_DIR)/dla_top/final.v: $(ECO_DIR)/dla_top/10_final.odb ;

# GDS, timing views, abstract, parasitics and picture of the changed top
$(ECO_DIR)/dla_top/stamps/gds: $(ECO_DIR)/dla_top/10_final.odb $(ECO_MACRO_GDS) FORCE
	@flow/scripts/stamp.sh $@ $(ECO_DIR)/dla_top/final.def flow/scripts/gds_merge.py $(ECO_MACRO_GDS) \
	  $(ECO_MACRO_LEFS) flow/config.mk tools/flow.mk

$(ECO_DIR)/dla_top/final.gds: $(ECO_DIR)/dla_top/stamps/gds
	@$(call eco_gds_command,dla_top)

$(ECO_DIR)/dla_top/stamps/views_%: $(ECO_DIR)/dla_top/10_final.odb FORCE
	@STAMP_SETTINGS="$(LIBS_$*)" flow/scripts/stamp.sh $@ $< $(ECO_VIEW_MACRO_LIBS_$*) \
	  flow/scripts/views.tcl flow/scripts/common.tcl $(LAYOUT_HOOKS) flow/dla_top.tcl flow/config.mk tools/flow.mk \
	  $(SDC_FILES_dla_top)

$(ECO_DIR)/dla_top/7_views/dla_top_%.lib: $(ECO_DIR)/dla_top/stamps/views_%
	@VIEW_SDC_FILE=$(VIEW_SDC_dla_top) VIEW_CORNER=$* LIB_FILES="$(LIBS_$*)" \
	  VIEW_MACRO_LIB_FILES="$(ECO_VIEW_MACRO_LIBS_$*)" \
	  $(call eco_layout_command,dla_top,views,7_views_$*)

$(ECO_DIR)/dla_top/7_views/dla_top.lef $(ECO_DIR)/dla_top/7_views/dla_top.spef: $(ECO_DIR)/dla_top/7_views/dla_top_ss.lib ;

$(ECO_DIR)/dla_top/stamps/final_image: $(ECO_DIR)/dla_top/10_final.odb FORCE
	@flow/scripts/stamp.sh $@ $(ECO_DIR)/dla_top/final.def flow/scripts/image.tcl tools/flow.mk

$(ECO_DIR)/dla_top/final.png: $(ECO_DIR)/dla_top/stamps/final_image
	@$(call eco_image_command,dla_top,final)

# Spare list of the hand-off: release 1.2's, with the cells that the fix uses
$(ECO_DIR)/dla_top/spares.txt: $(TOP_RELEASE)/spares.txt $(ECO_DIR)/dla_top/spares_used.txt
	@{ cat $(ECO_DIR)/dla_top/spares_used.txt; echo "# Spare cells of release 1.2 (all, used or not)"; \
	  grep -v '^#' $(TOP_RELEASE)/spares.txt; } > $@

.PHONY: eco-dla_top
eco-dla_top: $(ECO_DIR)/dla_top/final.gds $(ECO_DIR)/dla_top/final.png $(ECO_DIR)/dla_top/spares.txt \
  $(foreach corner,ss tt ff,$(ECO_DIR)/dla_top/7_views/dla_top_$(corner).lib)
