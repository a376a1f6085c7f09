# Release 1.4: ECO of release 1.3's routed top
#
# The start is the routed layout of release 1.3, built by that commit's own
# Makefile from its own files in build/release-1.3 and checked against the
# checksums of the release's final DEFs. Release 1.3 builds release 1.2
# from its commit, which builds release 1.1 in turn, so all three builds
# read this clone's history. The cones of the registers that the change
# alters are copied from the synthesis of the current RTL into the routed
# top; the partition is release 1.2's, unchanged.

RELEASE_START := 8e10b99
START_DIR := build/release-1.3
START_BUILD := $(START_DIR)/build
START_SUMS := eco/release-1.3.sha256
START_THREADS := 8

ECO_DIR := build/eco

# Release 1.3's top, the partition of release 1.2 that it keeps, and
# release 1.1's build, whose placement and scan chains every ECO keeps
TOP_RELEASE := $(START_BUILD)/metal/dla_top
LINK_RELEASE := $(START_BUILD)/release-1.2/build/eco/dla_link
LINK_RELEASE_VIEWS := $(LINK_RELEASE)/7_views
LINK_RELEASE_DEF := $(START_BUILD)/metal/dla_link/release.def
FIRST_BUILD := $(START_BUILD)/release-1.2/build/release-1.1/build

ECO_MACRO_LIBS := $(SRAM_LIB) $(LINK_RELEASE_VIEWS)/dla_link_ss.lib
ECO_MACRO_FAST_LIBS := $(SRAM_LIB) $(LINK_RELEASE_VIEWS)/dla_link_ff.lib
ECO_MACRO_LEFS := $(SRAM_LEF) $(LINK_RELEASE_VIEWS)/dla_link.lef
ECO_MACRO_GDS := $(LINK_RELEASE)/final.gds
ECO_VIEW_MACRO_LIBS_ss := $(SRAM_LIB) $(LINK_RELEASE_VIEWS)/dla_link_ss.lib
ECO_VIEW_MACRO_LIBS_tt := $(SRAM_LIB) $(LINK_RELEASE_VIEWS)/dla_link_tt.lib
ECO_VIEW_MACRO_LIBS_ff := $(SRAM_LIB) $(LINK_RELEASE_VIEWS)/dla_link_ff.lib
ECO_SETTINGS_dla_top := flow/eco_dla_top.tcl

# Registers whose next state the change alters
ECO_REGISTERS := eco/config_sync_tracker_registers.txt
ECO_SIBLINGS := eco/config_sync_tracker_siblings.txt
# Names of the copied cells and nets; release 1.2's ECO took eco_cell_*
ECO_PREFIX := eco14

.PHONY: start

# Start: release 1.3's own files and build
# The tree comes from the commit itself, so a later change of the flow on
# this branch cannot reach the start. Git finds the history through
# GIT_DIR, since the unpacked tree has none of its own.
$(START_DIR)/Makefile:
	@if ! git cat-file -e $(RELEASE_START)^{commit} 2>/dev/null; then \
	  echo "start: commit $(RELEASE_START) of release 1.3 is not in this clone; clone the whole history"; exit 1; fi
	@rm -rf $(START_DIR).tmp && mkdir -p $(START_DIR).tmp
	@git archive $(RELEASE_START) | tar -x -C $(START_DIR).tmp
	@mkdir -p $(START_DIR) && cp -a $(START_DIR).tmp/. $(START_DIR)/ && rm -rf $(START_DIR).tmp
	@echo "start: release 1.3 files of commit $(RELEASE_START) in $(START_DIR)"

# Build the release's layouts there and compare them with the release
start: $(START_DIR)/Makefile
	@echo "start: building release 1.3 in $(START_DIR) with its own Makefile, $(START_THREADS) threads"
	@GIT_DIR=$$(git rev-parse --absolute-git-dir) $(MAKE) --no-print-directory -C $(START_DIR) \
	  THREADS=$(START_THREADS) eco-dla_top build/metal/dla_link/release.def
	@grep -v '^#' $(START_SUMS) | (cd $(START_DIR) && sha256sum --check --strict -) \
	  || { echo "start: FAIL, the rebuilt layouts differ from release 1.3"; exit 1; }
	@echo "start: the final DEFs of both levels equal release 1.3's"

$(TOP_RELEASE)/10_final.odb $(TOP_RELEASE)/final.def $(TOP_RELEASE)/final.v $(TOP_RELEASE)/1_synth.v \
  $(TOP_RELEASE)/spares.txt $(LINK_RELEASE_DEF) \
  $(LINK_RELEASE)/10_final.odb $(LINK_RELEASE)/final.def $(LINK_RELEASE)/final.gds $(LINK_RELEASE)/final.v $(LINK_RELEASE)/spares.txt \
  $(foreach corner,ss tt ff,$(LINK_RELEASE_VIEWS)/dla_link_$(corner).lib) \
  $(LINK_RELEASE_VIEWS)/dla_link.lef $(LINK_RELEASE_VIEWS)/dla_link.spef: start ;

# Synthesis of the current RTL of the top, with the partition's release views
$(ECO_DIR)/dla_top/stamps/synth: $(LINK_RELEASE_VIEWS)/dla_link_ss.lib FORCE
	@STAMP_SETTINGS="$(BLACKBOXES_dla_top) $(DONT_USE)" flow/scripts/stamp.sh $@ \
	  $(RTL_dla_top) $(SDC_FILES_dla_top) $(ECO_MACRO_LIBS) tools/synth.tcl flow/config.mk tools/flow.mk

$(ECO_DIR)/dla_top/1_synth.v: $(ECO_DIR)/dla_top/stamps/synth
	@$(call eco_synth_command,dla_top)

# Cones of the changed registers, as edits of the routed top
# The old netlist is the synthesis that release 1.3's top was made from,
# whose register names the routed top carries.
ECO_CONE_LIBS := $(SS_LIBS) $(ECO_MACRO_LIBS)

$(ECO_DIR)/dla_top/stamps/cones: $(ECO_DIR)/dla_top/1_synth.v $(TOP_RELEASE)/1_synth.v FORCE
	@STAMP_SETTINGS="$(ECO_PREFIX)" flow/scripts/stamp.sh $@ $< $(TOP_RELEASE)/1_synth.v $(ECO_REGISTERS) \
	  $(ECO_SIBLINGS) flow/scripts/eco_cones.py

$(ECO_DIR)/dla_top/eco_cones.tcl: $(ECO_DIR)/dla_top/stamps/cones
	@mkdir -p $(ECO_DIR)/dla_top/reports
	@flow/scripts/run_stage.sh eco_cones $(ECO_DIR)/dla_top/logs \
	  $(PYTHON_EXE) flow/scripts/eco_cones.py --top dla_top \
	  --old $(TOP_RELEASE)/1_synth.v --new $(ECO_DIR)/dla_top/1_synth.v \
	  --endpoints $(ECO_REGISTERS) --siblings $(ECO_SIBLINGS) --prefix $(ECO_PREFIX) --liberty $(ECO_CONE_LIBS) \
	  --out $@ --report $(ECO_DIR)/dla_top/reports/eco_cones.txt

# Start database of the top, copied when its content changes
$(ECO_DIR)/dla_top/stamps/start: $(TOP_RELEASE)/10_final.odb FORCE
	@flow/scripts/stamp.sh $@ $<

$(ECO_DIR)/dla_top/0_start.odb: $(ECO_DIR)/dla_top/stamps/start
	@mkdir -p $(@D)
	cp $(TOP_RELEASE)/10_final.odb $@

ECO_COMMON := flow/scripts/common.tcl $(LAYOUT_HOOKS) flow/dla_top.tcl $(ECO_SETTINGS_dla_top) flow/config.mk \
  tools/flow.mk flow/eco.mk $(SDC_FILES_dla_top) $(ECO_MACRO_LEFS) $(ECO_MACRO_LIBS) $(ECO_MACRO_FAST_LIBS)

# Change and its routes; then the project's timing ECO and fill
$(ECO_DIR)/dla_top/stamps/change: $(ECO_DIR)/dla_top/0_start.odb $(ECO_DIR)/dla_top/eco_cones.tcl FORCE
	@flow/scripts/stamp.sh $@ $(ECO_DIR)/dla_top/0_start.odb $(ECO_DIR)/dla_top/eco_cones.tcl \
	  flow/scripts/eco_change.tcl flow/scripts/eco_edits.tcl $(ECO_COMMON)

$(ECO_DIR)/dla_top/9_drt.odb: $(ECO_DIR)/dla_top/stamps/change
	@ECO_EDITS=$(ECO_DIR)/dla_top/eco_cones.tcl $(call eco_layout_command,dla_top,eco_change,9_drt)

$(ECO_DIR)/dla_top/stamps/eco: $(ECO_DIR)/dla_top/9_drt.odb FORCE
	@flow/scripts/stamp.sh $@ $< flow/scripts/eco.tcl $(ECO_COMMON)

$(ECO_DIR)/dla_top/9_eco.odb: $(ECO_DIR)/dla_top/stamps/eco
	@$(call eco_layout_command,dla_top,eco,9_eco)

$(ECO_DIR)/dla_top/stamps/final: $(ECO_DIR)/dla_top/9_eco.odb FORCE
	@flow/scripts/stamp.sh $@ $< flow/scripts/final.tcl $(ECO_COMMON)

$(ECO_DIR)/dla_top/10_final.odb: $(ECO_DIR)/dla_top/stamps/final
	@$(call eco_layout_command,dla_top,final,10_final)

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

# Spare list of the hand-off: release 1.3's, whose cells the change keeps
$(ECO_DIR)/dla_top/spares.txt: $(TOP_RELEASE)/spares.txt
	@mkdir -p $(@D)
	cp $< $@

.PHONY: eco-dla_top
eco-dla_top: $(ECO_DIR)/dla_top/final.gds $(ECO_DIR)/dla_top/final.png $(ECO_DIR)/dla_top/spares.txt \
  $(foreach corner,ss tt ff,$(ECO_DIR)/dla_top/7_views/dla_top_$(corner).lib)
