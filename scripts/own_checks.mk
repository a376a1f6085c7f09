# Project's own sign-off checks

include tools/own_sim.mk

OWN_DIR := build/own
OWN_SELFTEST_DIR := $(OWN_DIR)/selftest
OWN_KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_KIT_MODELS := $(OWN_DIR)/cells/kit_cells.v
OWN_SRAM_MODEL := sim/fakeregfile_128x64.v

# Final netlist of each level of the release
# The checks judge release 1.4: the partition of release 1.2 and the top
# that the ECO changed. The scan chains are release 1.1's, which every
# ECO keeps.
OWN_LEVEL_DIR_dla_link ?= $(LINK_RELEASE)
OWN_LEVEL_DIR_dla_top ?= $(ECO_DIR)/dla_top
OWN_CHAINS ?= $(FIRST_BUILD)
own_netlist = $(OWN_LEVEL_DIR_$(1))/final.v

.PHONY: check-own check-own-selftest check-flat-timing check-flat-timing-selftest check-handoff check-handoff-selftest \
  check-scan-flush check-scan-flush-dla_link check-scan-flush-dla_top check-scan-flush-selftest \
  check-reset-x check-reset-x-rtl check-reset-x-netlist check-reset-x-selftest check-vt-share check-vt-share-selftest

check-own: check-flat-timing check-scan-flush check-reset-x check-vt-share check-handoff

check-own-selftest: check-flat-timing-selftest check-scan-flush-selftest check-reset-x-selftest check-vt-share-selftest \
  check-handoff-selftest

# Run case $(1) of a self-test: command $(2) must fail and print $(3)
# Each self-test runs its check on faulty inputs under build/own/selftest.
expect_failure = mkdir -p $(OWN_SELFTEST_DIR) && \
  if ( $(2) ) > $(OWN_SELFTEST_DIR)/$(1).log 2>&1; then \
    echo "self-test $(1): FAIL, the check passed on a faulty input ($(OWN_SELFTEST_DIR)/$(1).log)"; exit 1; fi; \
  if ! grep -qF -- '$(3)' $(OWN_SELFTEST_DIR)/$(1).log; then \
    echo "self-test $(1): FAIL, the check failed without '$(3)' ($(OWN_SELFTEST_DIR)/$(1).log)"; exit 1; fi; \
  echo "self-test $(1): PASS, failed with '$(3)'"

# Case $(1) must also have printed $(2)
expect_message = if ! grep -qF -- '$(2)' $(OWN_SELFTEST_DIR)/$(1).log; then \
    echo "self-test $(1): FAIL, no '$(2)' ($(OWN_SELFTEST_DIR)/$(1).log)"; exit 1; fi; \
  echo "self-test $(1): PASS, failed with '$(2)'"

# Kit cell models of every threshold voltage, for netlist simulation
$(OWN_KIT_MODELS): scripts/kit_models.tcl
	@mkdir -p $(dir $@)
	@tclsh scripts/kit_models.tcl $(OWN_KIT_VERILOG) $@

# Flat timing
# Each level's final netlist and parasitics come from its sign-off run.
# One session for each mode and corner, three at a time.
FLAT_STA ?= sta
FLAT_JOBS ?= 3
FLAT_MODES := func_full func_half scan_shift
FLAT_CORNERS := SS FF
FLAT_DIR ?= $(OWN_DIR)/flat_timing
FLAT_LINK_SIGNOFF ?= build/signoff/dla_link
FLAT_TOP_SIGNOFF ?= build/signoff/dla_top
FLAT_LINK_NETLIST ?= $(FLAT_LINK_SIGNOFF)/layout/final.v
FLAT_LINK_SPEF_DIR ?= $(FLAT_LINK_SIGNOFF)/parasitics
FLAT_TOP_NETLIST ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF_DIR ?= $(FLAT_TOP_SIGNOFF)/parasitics

# Session of mode $(1) at corner $(2) into folder $(3), on top netlist $(4)
# and SPEF $(5), partition netlist $(6) and SPEF $(7)
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) TOP_NETLIST=$(4) TOP_SPEF=$(5) \
  LINK_NETLIST=$(6) LINK_SPEF=$(7) $(FLAT_STA) -no_init -no_splash -exit scripts/flat_timing.tcl

check-flat-timing:
	@rm -rf $(FLAT_DIR)
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing: top $(FLAT_TOP_NETLIST), partition $(FLAT_LINK_NETLIST)"
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do echo $$mode $$corner; done; done | \
	  xargs -P $(FLAT_JOBS) -n 2 sh -c '$(call flat_session,$$0,$$1,$(FLAT_DIR),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF_DIR)/$$1.spef,$(FLAT_LINK_NETLIST),$(FLAT_LINK_SPEF_DIR)/$$1.spef) \
	    > $(FLAT_DIR)/$$0_$$1.log 2>&1; tail -1 $(FLAT_DIR)/$$0_$$1.log'; \
	  tclsh scripts/flat_timing_summary.tcl $(FLAT_DIR) "$(FLAT_MODES)" "$(FLAT_CORNERS)"

# Faults: no top parasitics, a top without its fourth partition, and a
# partition whose Gray count bit and rx mux output carry 100 and 300 fF
FLAT_FAULT_DIR := $(OWN_SELFTEST_DIR)/flat_timing
FLAT_FAULT_SESSION = $(call flat_session,func_full,SS,$(FLAT_FAULT_DIR)/$(1),$(2),$(3),$(4),$(5))

check-flat-timing-selftest:
	@rm -rf $(FLAT_FAULT_DIR)
	@mkdir -p $(FLAT_FAULT_DIR)
	@$(call expect_failure,flat_timing_no_parasitics,$(call FLAT_FAULT_SESSION,no_parasitics,$(FLAT_TOP_NETLIST),$(FLAT_FAULT_DIR)/missing.spef,$(FLAT_LINK_NETLIST),$(FLAT_LINK_SPEF_DIR)/SS.spef),FAIL func_full_SS read: cannot read $(FLAT_FAULT_DIR)/missing.spef)
	@tclsh scripts/own_faults.tcl rename-instance $(FLAT_TOP_NETLIST) u_link3 u_spare3 $(FLAT_FAULT_DIR)/top_three_links.v
	@$(call expect_failure,flat_timing_missing_partition,$(call FLAT_FAULT_SESSION,missing_partition,$(FLAT_FAULT_DIR)/top_three_links.v,$(FLAT_TOP_SPEF_DIR)/SS.spef,$(FLAT_LINK_NETLIST),$(FLAT_LINK_SPEF_DIR)/SS.spef),FAIL func_full_SS read: u_link3 is not a dla_link instance)
	@tclsh scripts/own_faults.tcl load-net $(FLAT_LINK_NETLIST) $(FLAT_LINK_SPEF_DIR)/SS.spef 'u_elastic_buffer.wr_gray[2]$$_DFF_P_' QN 0.1 $(FLAT_FAULT_DIR)/gray_loaded.spef
	@tclsh scripts/own_faults.tcl load-net $(FLAT_LINK_NETLIST) $(FLAT_FAULT_DIR)/gray_loaded.spef u_rx_clock_mux.u_full_and Y 0.3 $(FLAT_FAULT_DIR)/loaded.spef
	@$(call expect_failure,flat_timing_gray_spread,$(call FLAT_FAULT_SESSION,loaded,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF_DIR)/SS.spef,$(FLAT_LINK_NETLIST),$(FLAT_FAULT_DIR)/loaded.spef),FAIL func_full_SS u_link0 wr_gray spread)
	@$(call expect_message,flat_timing_gray_spread,FAIL func_full_SS rx_full_0 insertion)

# Scan flush
# A known sequence is shifted through every chain of the stitched netlist
# and must come out after the listed number of flops, inverted at each
# stage. A chain that passes a partition takes that partition's listing.
SCAN_DIR_dla_link ?= $(OWN_DIR)/scan_flush/dla_link
SCAN_DIR_dla_top ?= $(OWN_DIR)/scan_flush/dla_top
SCAN_NETLISTS_dla_link ?= $(call own_netlist,dla_link)
SCAN_NETLISTS_dla_top ?= $(call own_netlist,dla_link) $(call own_netlist,dla_top)
SCAN_LISTINGS_dla_link ?= $(OWN_CHAINS)/dla_link/5_scan_chains.txt
SCAN_LISTINGS_dla_top ?= $(OWN_CHAINS)/dla_link/5_scan_chains.txt $(OWN_CHAINS)/dla_top/5_scan_chains.txt
SCAN_OPTIONS_dla_link :=
SCAN_OPTIONS_dla_top := $(OWN_SIM_SCAN_TOP)

check-scan-flush: check-scan-flush-dla_link check-scan-flush-dla_top

check-scan-flush-dla_link check-scan-flush-dla_top: check-scan-flush-%: $(OWN_KIT_MODELS)
	@mkdir -p $(SCAN_DIR_$*)
	@printf '%s\n' $(OWN_KIT_MODELS) $(OWN_SRAM_MODEL) $(SCAN_NETLISTS_$*) scripts/scan_flush_tb.sv > $(SCAN_DIR_$*)/files.f
	@echo "scan flush $*: shifting through $(SCAN_NETLISTS_$*)"
	@status=0; \
	  $(call own_sim_command,$(SCAN_DIR_$*)/files.f,scan_flush_tb,$(OWN_SIM_NETLIST) $(SCAN_OPTIONS_$*),$(SCAN_DIR_$*)/sim.log) || \
	    { status=1; echo "FAIL scan flush $*: the simulation failed ($(SCAN_DIR_$*)/sim.log)"; }; \
	  tclsh scripts/scan_flush.tcl $* $(SCAN_DIR_$*)/sim.log $(SCAN_LISTINGS_$*) || status=1; \
	  exit $$status

# Faults: a cut chain, an inverting chain output and a listing one flop short
SCAN_FAULT_DIR := $(OWN_SELFTEST_DIR)/scan_flush
scan_fault_run = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-scan-flush-dla_link SCAN_DIR_dla_link=$(SCAN_FAULT_DIR)/$(1) \
  SCAN_NETLISTS_dla_link=$(2) SCAN_LISTINGS_dla_link=$(3)

check-scan-flush-selftest: $(OWN_KIT_MODELS)
	@rm -rf $(SCAN_FAULT_DIR)
	@mkdir -p $(SCAN_FAULT_DIR)
	@tclsh scripts/own_faults.tcl tie-scan-input $(call own_netlist,dla_link) $(OWN_CHAINS)/dla_link/5_scan_chains.txt 2 100 $(SCAN_FAULT_DIR)/cut_chain.v
	@$(call expect_failure,scan_flush_cut_chain,$(call scan_fault_run,cut_chain,$(SCAN_FAULT_DIR)/cut_chain.v,$(OWN_CHAINS)/dla_link/5_scan_chains.txt),FAIL scan flush dla_link chain 2: output never repeats the input)
	@tclsh scripts/own_faults.tcl invert-scan-output $(call own_netlist,dla_link) 4 $(SCAN_FAULT_DIR)/inverted_output.v
	@$(call expect_failure,scan_flush_inverted_output,$(call scan_fault_run,inverted_output,$(SCAN_FAULT_DIR)/inverted_output.v,$(OWN_CHAINS)/dla_link/5_scan_chains.txt),FAIL scan flush dla_link chain 4: shift)
	@tclsh scripts/own_faults.tcl drop-listed-flop $(OWN_CHAINS)/dla_link/5_scan_chains.txt 5 $(SCAN_FAULT_DIR)/short_listing.txt
	@$(call expect_failure,scan_flush_short_listing,$(call scan_fault_run,short_listing,$(call own_netlist,dla_link),$(SCAN_FAULT_DIR)/short_listing.txt),FAIL scan flush dla_link chain 5: shift)

# Control outputs after reset
# Every reset is held low from time zero, with every register unknown,
# then released. The harness counts unknown samples of each control
# output from four hclk cycles before the release to the end.
RESET_X_DIR ?= $(OWN_DIR)/reset_x
RESET_X_RTL_FILES ?= sim/kit_cells.sv $(OWN_SRAM_MODEL) \
  $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RESET_X_NETLISTS ?= $(call own_netlist,dla_link) $(call own_netlist,dla_top)

check-reset-x: check-reset-x-rtl check-reset-x-netlist

# Run of kind $(1) on files $(2) with options $(3)
reset_x_run = mkdir -p $(RESET_X_DIR) && \
  printf '%s\n' $(2) scripts/reset_x_tb.sv > $(RESET_X_DIR)/$(1).f && \
  echo "reset x check $(1): $(RESET_X_DIR)/$(1).log" && \
  status=0; $(call own_sim_command,$(RESET_X_DIR)/$(1).f,reset_x_tb,$(3),$(RESET_X_DIR)/$(1).log) || status=1; \
  grep -E '^(PASS|FAIL) |^reset x check' $(RESET_X_DIR)/$(1).log; \
  grep -q '^reset x check: PASS' $(RESET_X_DIR)/$(1).log || status=1; \
  if [ $$status -ne 0 ]; then echo "reset x check $(1): FAIL ($(RESET_X_DIR)/$(1).log)"; fi; \
  exit $$status

check-reset-x-rtl:
	@$(call reset_x_run,rtl,$(RESET_X_RTL_FILES),)

check-reset-x-netlist: $(OWN_KIT_MODELS)
	@$(call reset_x_run,netlist,$(OWN_KIT_MODELS) $(OWN_SRAM_MODEL) $(RESET_X_NETLISTS),$(OWN_SIM_NETLIST))

# Fault: the mesh valid register loses its reset
RESET_X_FAULT_DIR := $(OWN_SELFTEST_DIR)/reset_x

check-reset-x-selftest:
	@rm -rf $(RESET_X_FAULT_DIR)
	@tclsh scripts/own_faults.tcl drop-line rtl/top/dla_delay_line.sv "mesh_valid_q <= 1'b0;" $(RESET_X_FAULT_DIR)/dla_delay_line.sv
	@$(call expect_failure,reset_x_valid_without_reset,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-reset-x-rtl RESET_X_DIR=$(RESET_X_FAULT_DIR) \
	  RESET_X_RTL_FILES="$(subst rtl/top/dla_delay_line.sv,$(RESET_X_FAULT_DIR)/dla_delay_line.sv,$(RESET_X_RTL_FILES))",FAIL reset x mesh_valid_0: unknown)

# SLVT share of each level's final netlist
VT_NETLIST_dla_link ?= $(call own_netlist,dla_link)
VT_NETLIST_dla_top ?= $(call own_netlist,dla_top)

check-vt-share:
	@tclsh scripts/vt_share.tcl dla_link $(VT_NETLIST_dla_link) dla_top $(VT_NETLIST_dla_top)

# Faults: every RVT cell of the partition made SLVT, and no netlist
VT_FAULT_DIR := $(OWN_SELFTEST_DIR)/vt_share

check-vt-share-selftest:
	@rm -rf $(VT_FAULT_DIR)
	@tclsh scripts/own_faults.tcl rename-cells $(call own_netlist,dla_link) R SL $(VT_FAULT_DIR)/all_slvt.v
	@$(call expect_failure,vt_share_all_slvt,tclsh scripts/vt_share.tcl dla_link $(VT_FAULT_DIR)/all_slvt.v dla_top $(call own_netlist,dla_top),FAIL slvt share dla_link)
	@$(call expect_failure,vt_share_missing,tclsh scripts/vt_share.tcl dla_link $(VT_FAULT_DIR)/missing.v dla_top $(call own_netlist,dla_top),FAIL slvt share dla_link: cannot read $(VT_FAULT_DIR)/missing.v)

# Hand-off set
# Each level's delivered files are held to their manifest, then timed in
# fresh sessions, each mode and corner once with its hand-off SDC and once
# with the source constraints, on the delivered netlist, parasitics and
# partition views. Three sessions run at a time.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)
HANDOFF_CHECK_OUT ?= $(OWN_DIR)/handoff
HANDOFF_CHECK_LEVELS ?= dla_link dla_top
HANDOFF_CHECK_MODES ?= $(HANDOFF_SDCS)
HANDOFF_CHECK_CORNERS ?= SS FF
HANDOFF_CHECK_JOBS ?= 3
HANDOFF_CHECK_TIMEOUT ?= 1800
HANDOFF_TOLERANCE := 1.0
HANDOFF_CHECK_LIBS_SS = $(LIBS_ss)
HANDOFF_CHECK_LIBS_FF = $(LIBS_ff)
HANDOFF_CHECK_MACRO_LIBS_dla_link_SS :=
HANDOFF_CHECK_MACRO_LIBS_dla_link_FF :=
HANDOFF_CHECK_MACRO_LIBS_dla_top_SS = $(SRAM_LIB) $(HANDOFF_CHECK_DIR)/dla_link/dla_link_ss.lib
HANDOFF_CHECK_MACRO_LIBS_dla_top_FF = $(SRAM_LIB) $(HANDOFF_CHECK_DIR)/dla_link/dla_link_ff.lib
HANDOFF_CHECK_LEFS_dla_link = $(TECH_LEF) $(CELL_LEFS)
HANDOFF_CHECK_LEFS_dla_top = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(HANDOFF_CHECK_DIR)/dla_link/dla_link.lef
HANDOFF_CHECK_TABLES = $(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach mode,$(HANDOFF_CHECK_MODES), \
  $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(foreach kind,source handoff, \
  $(HANDOFF_CHECK_OUT)/$(level).$(mode).$(corner).$(kind).tsv))))

# Session of one table, named LEVEL.MODE.CORNER.KIND.tsv
# The source session reads the level's constraints from constraints/, the
# hand-off session the delivered file of the same mode and corner.
handoff_part = $(word $(1),$(subst ., ,$(2)))
lowercase = $(subst S,s,$(subst F,f,$(subst T,t,$(1))))

$(HANDOFF_CHECK_OUT)/%.tsv: FORCE
	@level=$(call handoff_part,1,$*); mode=$(call handoff_part,2,$*); kind=$(call handoff_part,4,$*); \
	  sdc=$(HANDOFF_CHECK_DIR)/$$level/$${level}_$${mode}_$(call lowercase,$(call handoff_part,3,$*)).sdc; \
	  if [ $$kind = source ]; then sdc=constraints/$${level}_$$mode.sdc; fi; \
	  CHECK_LEVEL=$$level CHECK_MODE=$$mode CHECK_CORNER=$(call handoff_part,3,$*) CHECK_KIND=$$kind CHECK_SDC=$$sdc \
	  CHECK_NETLIST=$(HANDOFF_CHECK_DIR)/$$level/final.v CHECK_SPEF=$(HANDOFF_CHECK_DIR)/$$level/$$level.spef \
	  CHECK_LIBS="$(HANDOFF_CHECK_LIBS_$(call handoff_part,3,$*))" \
	  CHECK_MACRO_LIBS="$(HANDOFF_CHECK_MACRO_LIBS_$(call handoff_part,1,$*)_$(call handoff_part,3,$*))" \
	  CHECK_LEFS="$(HANDOFF_CHECK_LEFS_$(call handoff_part,1,$*))" CHECK_TABLE=$@ \
	  timeout $(HANDOFF_CHECK_TIMEOUT) $(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 scripts/handoff_timing.tcl \
	  > $(basename $@).log 2>&1; \
	  grep -E '^(handoff check|FAIL) ' $(basename $@).log || echo "FAIL $* ended without output ($(basename $@).log)"

check-handoff:
	@rm -rf $(HANDOFF_CHECK_OUT)
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@echo "handoff check: $(HANDOFF_CHECK_DIR), levels $(HANDOFF_CHECK_LEVELS)"
	@status=0; \
	  $(foreach level,$(HANDOFF_CHECK_LEVELS),tclsh scripts/handoff_files.tcl $(HANDOFF_CHECK_DIR)/$(level) $(level) \
	    $(call handoff_files,$(level)) || status=1;) \
	  exit $$status
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(HANDOFF_CHECK_JOBS) \
	  HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_CHECK_OUT=$(HANDOFF_CHECK_OUT) $(HANDOFF_CHECK_TABLES) || true
	@tclsh scripts/handoff_compare.tcl $(HANDOFF_CHECK_OUT) "$(HANDOFF_CHECK_LEVELS)" "$(HANDOFF_CHECK_MODES)" \
	  "$(HANDOFF_CHECK_CORNERS)" $(HANDOFF_TOLERANCE)

# Faults: a missing timing view, a netlist changed after the manifest, and
# a func_full SDC that names a port that does not exist, that sources the
# sign-off helper, or whose port budgets lost their reference registers
# Each fault folder links to the partition's hand-off set and holds its
# own copy of every file that it changes.
HANDOFF_FAULT_DIR := $(OWN_SELFTEST_DIR)/handoff
HANDOFF_FAULT_SDC := dla_link/dla_link_func_full_ss.sdc

handoff_fault_copy = rm -rf $(HANDOFF_FAULT_DIR)/$(1) && mkdir -p $(HANDOFF_FAULT_DIR)/$(1) && \
  cp -rs $(abspath $(HANDOFF_DIR))/dla_link $(HANDOFF_FAULT_DIR)/$(1)/ && \
  rm $(HANDOFF_FAULT_DIR)/$(1)/dla_link/manifest.txt && \
  cp $(HANDOFF_DIR)/dla_link/manifest.txt $(HANDOFF_FAULT_DIR)/$(1)/dla_link/

handoff_fault_sdc = $(call handoff_fault_copy,$(1)) && rm $(HANDOFF_FAULT_DIR)/$(1)/$(HANDOFF_FAULT_SDC) && \
  sed -e $(2) $(HANDOFF_DIR)/$(HANDOFF_FAULT_SDC) > $(HANDOFF_FAULT_DIR)/$(1)/$(HANDOFF_FAULT_SDC) && \
  $(call write_manifest,$(HANDOFF_FAULT_DIR)/$(1)/dla_link)

handoff_fault_check = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-handoff \
  HANDOFF_CHECK_DIR=$(HANDOFF_FAULT_DIR)/$(1) HANDOFF_CHECK_OUT=$(HANDOFF_FAULT_DIR)/$(1)/out \
  HANDOFF_CHECK_LEVELS=dla_link HANDOFF_CHECK_MODES=func_full HANDOFF_CHECK_CORNERS=SS

check-handoff-selftest:
	@rm -rf $(HANDOFF_FAULT_DIR)
	@$(call handoff_fault_copy,missing_view) && rm $(HANDOFF_FAULT_DIR)/missing_view/dla_link/dla_link_ss.lib && \
	  $(call write_manifest,$(HANDOFF_FAULT_DIR)/missing_view/dla_link)
	@$(call expect_failure,handoff_missing_view,$(call handoff_fault_check,missing_view),FAIL dla_link files: dla_link_ss.lib missing)
	@$(call handoff_fault_copy,changed_netlist) && rm $(HANDOFF_FAULT_DIR)/changed_netlist/dla_link/final.v && \
	  { cat $(HANDOFF_DIR)/dla_link/final.v; echo "// changed"; } > $(HANDOFF_FAULT_DIR)/changed_netlist/dla_link/final.v
	@$(call expect_failure,handoff_changed_netlist,$(call handoff_fault_check,changed_netlist),FAIL dla_link files: final.v differs from the manifest)
	@$(call handoff_fault_sdc,unknown_port,'s/{ctl_arm}/{ctl_armed}/')
	@$(call expect_failure,handoff_unknown_port,$(call handoff_fault_check,unknown_port),FAIL dla_link func_full SS hand-off: read_sdc)
	@$(call handoff_fault_sdc,helper,'1i source /opt/signoff/sdc.tcl')
	@$(call expect_failure,handoff_helper,$(call handoff_fault_check,helper),sources /opt/signoff/sdc.tcl)
	@$(call handoff_fault_sdc,unresolved,'s/ -reference_pin \[get_pins {[^}]*}\]//')
	@$(call expect_failure,handoff_unresolved,$(call handoff_fault_check,unresolved),FAIL dla_link func_full SS hold)
