# Tool command lines

SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= laypnr
EQUIV_EXE ?= eqcheck

# Threads for one run; give THREADS=4 when two runs go side by side
THREADS ?= 8

# Synthesis of level $(1)
synth_command = DESIGN=$(1) RESULTS_DIR=build/$(1) \
  MACRO_LIB_FILES="$(MACRO_LIBS_$(1))" RTL_FILES="$(RTL_$(1))" \
  SDC_FILE=$(SDC_$(1)) SYNTH_PARAMETERS="$(PARAMETERS_$(1))" \
  SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" SYNTH_THREADS=$(THREADS) \
  SDC_READ_DIRS="constraints /opt/signoff" \
  flow/scripts/run_stage.sh 1_synth build/$(1)/logs \
  $(SYNTH_EXE) tools/synth.tcl && \
  if grep -q 'SDC-002' build/$(1)/logs/1_synth.log; then \
    grep 'SDC-002' build/$(1)/logs/1_synth.log; \
    echo "synthesis: constraint lines failed"; exit 1; fi

# The layout tool's own commands and options, which every layout stage
# calls through these procedures
LAYOUT_HOOKS := tools/layout_hooks.tcl

# Layout script $(2) of level $(1), logged as stage $(3)
layout_command = LEVEL=$(1) RESULTS_DIR=build/$(1) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  MACRO_LIB_FILES="$(MACRO_LIBS_$(1))" MACRO_FAST_LIB_FILES="$(MACRO_FAST_LIBS_$(1))" \
  MACRO_LEFS="$(MACRO_LEFS_$(1))" SDC_FILE=$(SDC_$(1)) MODE_SDC_FILES="$(MODE_SDC_$(1))" \
  flow/scripts/run_stage.sh $(3) build/$(1)/logs \
  $(LAYOUT_EXE) -exit -no_init -no_splash -threads $(THREADS) flow/scripts/$(2).tcl

# Open tools: the picture, the congestion map and the GDS merge
OPENROAD_EXE ?= openroad
PYTHON_EXE ?= python3

# Picture of checkpoint $(2) of level $(1), from its DEF
image_command = QT_QPA_PLATFORM=offscreen LEVEL=$(1) RESULTS_DIR=build/$(1) \
  IMAGE_STAGE=$(2) MACRO_LEFS="$(MACRO_LEFS_$(1))" \
  flow/scripts/run_stage.sh image_$(2) build/$(1)/logs \
  $(OPENROAD_EXE) -exit -no_init -no_splash -threads 2 flow/scripts/image.tcl

# Congestion map of the global routes of level $(1)
congestion_command = flow/scripts/run_stage.sh 8_grt_congestion build/$(1)/logs \
  $(PYTHON_EXE) flow/scripts/congestion_map.py $(TECH_LEF) build/$(1)/8_grt.def \
  build/$(1)/8_grt.segments build/$(1)/8_grt_congestion.png \
  build/$(1)/reports/8_grt_congestion.txt

# GDS of level $(1), with the kit's cells and the blocks' own layouts
# The SRAM macro has no layout in the kit, so its cell stays empty.
gds_command = flow/scripts/run_stage.sh 10_gds build/$(1)/logs \
  $(PYTHON_EXE) flow/scripts/gds_merge.py --top $(1) --def build/$(1)/final.def \
  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$(1)) \
  --gds $(CELL_GDS) $(if $(MACRO_GDS_$(1)),--block-gds $(MACRO_GDS_$(1))) \
  --allow-empty '$(SRAM_NAME)' --out build/$(1)/final.gds

# Equivalence of the placed link netlist with the RTL
# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
equiv-dla_link: build/dla_link/eqcheck/passed

build/dla_link/eqcheck/passed: build/dla_link/stamps/eqcheck
	@rm -rf build/dla_link/eqcheck/in build/dla_link/eqcheck/passed
	@mkdir -p build/dla_link/eqcheck/in
	@job_dir=$$(realpath build/dla_link/eqcheck) && \
	  cd $$job_dir && \
	  $(CURDIR)/flow/scripts/run_stage.sh eqcheck_ref logs \
	    $(SYNTH_EXE) ref --top dla_link --threads $(THREADS) \
	    $(foreach lib,$(LIB_FILES) $(MACRO_LIBS_dla_link),--lib $(lib)) \
	    $(foreach parameter,$(PARAMETERS_dla_link),-G $(parameter)) \
	    --remove-port scan_out --findings in/findings.txt \
	    -o in/reference.v $(addprefix $(CURDIR)/,$(RTL_dla_link)) && \
	  cd $(CURDIR) && \
	  MACRO_LIB_FILES="$(MACRO_LIBS_dla_link)" EQUIV_THREADS=$(THREADS) \
	    tclsh tools/eqcheck_job.tcl dla_link build/dla_link $$job_dir && \
	  cd $$job_dir && \
	  $(CURDIR)/flow/scripts/run_stage.sh eqcheck logs \
	    $(EQUIV_EXE) --config job.yaml
	@touch $@

build/dla_link/stamps/eqcheck: build/dla_link/6_dpl.odb FORCE
	@STAMP_SETTINGS="$(PARAMETERS_dla_link)" flow/scripts/stamp.sh $@ \
	  build/dla_link/6_dpl.v $(RTL_dla_link) tools/eqcheck_job.tcl tools/flow.mk

.PHONY: equiv-dla_link

# Placement gate of level $(1): the script's own checks, then the layout
# tool's warnings on constraints that match nothing and on check_setup
gate_command = $(call layout_command,$(1),placement_gate,gate) && \
  if grep -E 'STA-0(363|366|367|368|369|471)|There (is|are) [0-9]+ ' build/$(1)/logs/gate.log; then \
    echo "gate: FAIL constraints or endpoints (build/$(1)/logs/gate.log)"; exit 1; fi

# ECO of the released top (flow/eco.mk)
# Synthesis of the current top, with the partition's release views
eco_synth_command = DESIGN=$(1) RESULTS_DIR=$(ECO_DIR)/$(1) \
  MACRO_LIB_FILES="$(ECO_MACRO_LIBS)" RTL_FILES="$(RTL_$(1))" \
  SDC_FILE=$(SDC_$(1)) SYNTH_PARAMETERS="$(PARAMETERS_$(1))" \
  SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" SYNTH_THREADS=$(THREADS) \
  SDC_READ_DIRS="constraints /opt/signoff" \
  flow/scripts/run_stage.sh 1_synth $(ECO_DIR)/$(1)/logs \
  $(SYNTH_EXE) tools/synth.tcl && \
  if grep -q 'SDC-002' $(ECO_DIR)/$(1)/logs/1_synth.log; then \
    grep 'SDC-002' $(ECO_DIR)/$(1)/logs/1_synth.log; \
    echo "synthesis: constraint lines failed"; exit 1; fi

# ECO layout script $(2) of level $(1), logged as stage $(3)
eco_layout_command = LEVEL=$(1) RESULTS_DIR=$(ECO_DIR)/$(1) LAYOUT_HOOKS=$(LAYOUT_HOOKS) ECO_SETTINGS=$(ECO_SETTINGS_$(1)) \
  MACRO_LIB_FILES="$(ECO_MACRO_LIBS)" MACRO_FAST_LIB_FILES="$(ECO_MACRO_FAST_LIBS)" \
  MACRO_LEFS="$(ECO_MACRO_LEFS)" SDC_FILE=$(SDC_$(1)) MODE_SDC_FILES="$(MODE_SDC_$(1))" \
  flow/scripts/run_stage.sh $(3) $(ECO_DIR)/$(1)/logs \
  $(LAYOUT_EXE) -exit -no_init -no_splash -threads $(THREADS) flow/scripts/$(2).tcl

# GDS and picture of the ECO'd level $(1)
eco_gds_command = flow/scripts/run_stage.sh 10_gds $(ECO_DIR)/$(1)/logs \
  $(PYTHON_EXE) flow/scripts/gds_merge.py --top $(1) --def $(ECO_DIR)/$(1)/final.def \
  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(ECO_MACRO_LEFS) \
  --gds $(CELL_GDS) --block-gds $(ECO_MACRO_GDS) \
  --allow-empty '$(SRAM_NAME)' --out $(ECO_DIR)/$(1)/final.gds

eco_image_command = QT_QPA_PLATFORM=offscreen LEVEL=$(1) RESULTS_DIR=$(ECO_DIR)/$(1) \
  IMAGE_STAGE=$(2) MACRO_LEFS="$(ECO_MACRO_LEFS)" \
  flow/scripts/run_stage.sh image_$(2) $(ECO_DIR)/$(1)/logs \
  $(OPENROAD_EXE) -exit -no_init -no_splash -threads 2 flow/scripts/image.tcl
