# Release 1.2: the LINK_DOWN change and spare cells as an ECO of release 1.1
#
# The start is the routed layout of release 1.1, built by that commit's own
# Makefile from its own files in build/release-1.1, and checked against
# the checksums of the release's final DEFs. The changed RTL and bench
# come from the frozen sources and the patches in eco/, in build/eco/src.

RELEASE_START := aee17d3
START_DIR := build/release-1.1
START_BUILD := $(START_DIR)/build
START_SUMS := eco/release-1.1.sha256
START_THREADS := 8

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/link_down_rtl.patch eco/link_down_bench.patch
ECO_SOURCE_DIRS := rtl tb model sim

ECO_LINK_VIEWS := $(ECO_DIR)/dla_link/7_views
ECO_MACRO_LIBS_dla_link :=
ECO_MACRO_FAST_LIBS_dla_link :=
ECO_MACRO_LEFS_dla_link :=
ECO_MACRO_GDS_dla_link :=
ECO_MACRO_LIBS_dla_top := $(SRAM_LIB) $(ECO_LINK_VIEWS)/dla_link_ss.lib
ECO_MACRO_FAST_LIBS_dla_top := $(SRAM_LIB) $(ECO_LINK_VIEWS)/dla_link_ff.lib
ECO_MACRO_LEFS_dla_top := $(SRAM_LEF) $(ECO_LINK_VIEWS)/dla_link.lef
ECO_MACRO_GDS_dla_top := $(ECO_DIR)/dla_link/final.gds
ECO_VIEW_MACRO_LIBS_dla_link_ss :=
ECO_VIEW_MACRO_LIBS_dla_link_tt :=
ECO_VIEW_MACRO_LIBS_dla_link_ff :=
ECO_VIEW_MACRO_LIBS_dla_top_ss := $(SRAM_LIB) $(ECO_LINK_VIEWS)/dla_link_ss.lib
ECO_VIEW_MACRO_LIBS_dla_top_tt := $(SRAM_LIB) $(ECO_LINK_VIEWS)/dla_link_tt.lib
ECO_VIEW_MACRO_LIBS_dla_top_ff := $(SRAM_LIB) $(ECO_LINK_VIEWS)/dla_link_ff.lib

# The changed top's RTL, in the order that the frozen one is read
ECO_RTL_dla_top := $(addprefix $(ECO_SRC)/,$(RTL_dla_top))

# Scripts, settings and views that every ECO stage of level $(1) reads
eco_common = flow/scripts/common.tcl $(LAYOUT_HOOKS) flow/$(1).tcl flow/eco_$(1).tcl flow/config.mk tools/flow.mk \
  flow/eco.mk $(SDC_FILES_$(1)) $(ECO_MACRO_LEFS_$(1)) $(ECO_MACRO_LIBS_$(1)) $(ECO_MACRO_FAST_LIBS_$(1))

.PHONY: start eco-src $(addprefix eco-,dla_link dla_top) eco-handoff

# Start: release 1.1's own files and build
# The tree comes from the commit itself, so a later change of the flow on
# this branch cannot reach the start.
$(START_DIR)/Makefile:
	@if ! git cat-file -e $(RELEASE_START)^{commit} 2>/dev/null; then \
	  echo "start: commit $(RELEASE_START) of release 1.1 is not in this clone; clone the whole history"; exit 1; fi
	@rm -rf $(START_DIR).tmp && mkdir -p $(START_DIR).tmp
	@git archive $(RELEASE_START) | tar -x -C $(START_DIR).tmp
	@mkdir -p $(START_DIR) && cp -a $(START_DIR).tmp/. $(START_DIR)/ && rm -rf $(START_DIR).tmp
	@echo "start: release 1.1 files of commit $(RELEASE_START) in $(START_DIR)"

# Build the release's layouts there and compare them with the release
start: $(START_DIR)/Makefile
	@echo "start: building release 1.1 in $(START_DIR) with its own Makefile, $(START_THREADS) threads"
	@$(MAKE) --no-print-directory -C $(START_DIR) THREADS=$(START_THREADS) \
	  final-dla_link views-dla_link final-dla_top
	@grep -v '^#' $(START_SUMS) | (cd $(START_DIR) && sha256sum --check --strict -) \
	  || { echo "start: FAIL, the rebuilt layouts differ from release 1.1"; exit 1; }
	@echo "start: the final DEFs of both levels equal release 1.1's"

$(START_BUILD)/dla_link/10_final.odb $(START_BUILD)/dla_top/10_final.odb $(START_BUILD)/dla_top/1_synth.v \
  $(START_BUILD)/dla_link/7_views/dla_link_ss.lib: start ;

# Changed sources: the frozen ones with the patches applied
$(ECO_DIR)/stamps/src: FORCE
	@flow/scripts/stamp.sh $@ $(ECO_PATCHES) $(shell find $(ECO_SOURCE_DIRS) -type f | sort)

$(ECO_SRC)/.applied: $(ECO_DIR)/stamps/src
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -a $(ECO_SOURCE_DIRS) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --fuzz=0 --quiet < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "eco: sources with $(ECO_PATCHES) in $(ECO_SRC)"

eco-src: $(ECO_SRC)/.applied

# Start database of a level, copied when its content changes
$(ECO_DIR)/%/stamps/start: $(START_BUILD)/%/10_final.odb FORCE
	@flow/scripts/stamp.sh $@ $<

$(ECO_DIR)/%/0_start.odb: $(ECO_DIR)/%/stamps/start
	@mkdir -p $(@D)
	cp $(START_BUILD)/$*/10_final.odb $@

# Synthesis of the changed top, with the partition's release views
$(ECO_DIR)/dla_top/stamps/synth: $(ECO_SRC)/.applied FORCE
	@STAMP_SETTINGS="$(BLACKBOXES_dla_top) $(DONT_USE)" flow/scripts/stamp.sh $@ \
	  $(ECO_RTL_dla_top) $(SDC_FILES_dla_top) $(SRAM_LIB) $(START_BUILD)/dla_link/7_views/dla_link_ss.lib \
	  tools/synth.tcl flow/config.mk tools/flow.mk

$(ECO_DIR)/dla_top/1_synth.v: $(ECO_DIR)/dla_top/stamps/synth
	@$(call eco_synth_command,dla_top)

# Cones of the changed registers, as edits of the routed top
ECO_CONE_LIBS := $(SS_LIBS) $(SRAM_LIB) $(START_BUILD)/dla_link/7_views/dla_link_ss.lib

$(ECO_DIR)/dla_top/stamps/cones: $(ECO_DIR)/dla_top/1_synth.v FORCE
	@flow/scripts/stamp.sh $@ $< $(START_BUILD)/dla_top/1_synth.v eco/link_down_registers.txt \
	  flow/scripts/eco_cones.py

$(ECO_DIR)/dla_top/eco_cones.tcl: $(ECO_DIR)/dla_top/stamps/cones
	@flow/scripts/run_stage.sh eco_cones $(ECO_DIR)/dla_top/logs \
	  $(PYTHON_EXE) flow/scripts/eco_cones.py --top dla_top \
	  --old $(START_BUILD)/dla_top/1_synth.v --new $(ECO_DIR)/dla_top/1_synth.v \
	  --endpoints eco/link_down_registers.txt --liberty $(ECO_CONE_LIBS) \
	  --out $@ --report $(ECO_DIR)/dla_top/reports/eco_cones.txt

ECO_EDITS_dla_link :=
ECO_EDITS_dla_top := $(ECO_DIR)/dla_top/eco_cones.tcl

# Change, spares and their routes; then the project's timing ECO and fill
define eco_level_rules
$(ECO_DIR)/$(1)/stamps/change: $(ECO_DIR)/$(1)/0_start.odb $(ECO_EDITS_$(1)) FORCE
	@flow/scripts/stamp.sh $$@ $$< $(ECO_EDITS_$(1)) flow/scripts/eco_change.tcl flow/scripts/eco_edits.tcl \
	  flow/scripts/eco_spares.tcl $(call eco_common,$(1))

$(ECO_DIR)/$(1)/9_drt.odb: $(ECO_DIR)/$(1)/stamps/change
	@ECO_EDITS="$(ECO_EDITS_$(1))" $$(call eco_layout_command,$(1),eco_change,9_drt)

$(ECO_DIR)/$(1)/stamps/eco: $(ECO_DIR)/$(1)/9_drt.odb FORCE
	@flow/scripts/stamp.sh $$@ $$< flow/scripts/eco.tcl $(call eco_common,$(1))

$(ECO_DIR)/$(1)/9_eco.odb: $(ECO_DIR)/$(1)/stamps/eco
	@$$(call eco_layout_command,$(1),eco,9_eco)

$(ECO_DIR)/$(1)/stamps/final: $(ECO_DIR)/$(1)/9_eco.odb FORCE
	@flow/scripts/stamp.sh $$@ $$< flow/scripts/final.tcl $(call eco_common,$(1))

$(ECO_DIR)/$(1)/10_final.odb: $(ECO_DIR)/$(1)/stamps/final
	@$$(call eco_layout_command,$(1),final,10_final)

$(ECO_DIR)/$(1)/final.def $(ECO_DIR)/$(1)/final.v: $(ECO_DIR)/$(1)/10_final.odb ;

$(ECO_DIR)/$(1)/stamps/gds: $(ECO_DIR)/$(1)/10_final.odb FORCE
	@flow/scripts/stamp.sh $$@ $(ECO_DIR)/$(1)/final.def flow/scripts/gds_merge.py $(ECO_MACRO_GDS_$(1)) \
	  $(ECO_MACRO_LEFS_$(1)) flow/config.mk tools/flow.mk

$(ECO_DIR)/$(1)/final.gds: $(ECO_DIR)/$(1)/stamps/gds
	@$$(call eco_gds_command,$(1))

$(ECO_DIR)/$(1)/stamps/views_%: $(ECO_DIR)/$(1)/10_final.odb FORCE
	@STAMP_SETTINGS="$$(LIBS_$$*)" flow/scripts/stamp.sh $$@ $$< $$(ECO_VIEW_MACRO_LIBS_$(1)_$$*) \
	  flow/scripts/views.tcl flow/scripts/common.tcl $$(LAYOUT_HOOKS) flow/$(1).tcl flow/config.mk tools/flow.mk $$(SDC_FILES_$(1))

$(ECO_DIR)/$(1)/7_views/$(1)_%.lib: $(ECO_DIR)/$(1)/stamps/views_%
	@VIEW_SDC_FILE=$$(VIEW_SDC_$(1)) VIEW_CORNER=$$* LIB_FILES="$$(LIBS_$$*)" \
	  VIEW_MACRO_LIB_FILES="$$(ECO_VIEW_MACRO_LIBS_$(1)_$$*)" \
	  $$(call eco_layout_command,$(1),views,7_views_$$*)

$(ECO_DIR)/$(1)/7_views/$(1).lef $(ECO_DIR)/$(1)/7_views/$(1).spef: $(ECO_DIR)/$(1)/7_views/$(1)_ss.lib ;

$(ECO_DIR)/$(1)/stamps/final_image: $(ECO_DIR)/$(1)/10_final.odb FORCE
	@flow/scripts/stamp.sh $$@ $(ECO_DIR)/$(1)/final.def flow/scripts/image.tcl tools/flow.mk

$(ECO_DIR)/$(1)/final.png: $(ECO_DIR)/$(1)/stamps/final_image
	@$$(call eco_image_command,$(1),final)

eco-$(1): $(ECO_DIR)/$(1)/final.gds $(ECO_DIR)/$(1)/final.png \
  $(foreach corner,ss tt ff,$(ECO_DIR)/$(1)/7_views/$(1)_$(corner).lib)
endef
$(foreach level,$(LEVELS),$(eval $(call eco_level_rules,$(level))))

# The top's layout stages read the ECO'd partition's views
$(addprefix $(ECO_DIR)/dla_top/stamps/,change eco final): $(ECO_LINK_VIEWS)/dla_link.lef \
  $(ECO_LINK_VIEWS)/dla_link_ss.lib $(ECO_LINK_VIEWS)/dla_link_ff.lib
$(ECO_DIR)/dla_top/stamps/gds: $(ECO_DIR)/dla_link/final.gds
$(ECO_DIR)/dla_top/stamps/views_%: $(ECO_LINK_VIEWS)/dla_link_%.lib
