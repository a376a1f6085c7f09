# Floorplan and scan checks

CHECK_DIR := build/checks
CHECK_SRAM_LEF = $(or $(SRAM_LEF),$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef)
CHECK_LINK_LEF = $(or $(LINK_VIEWS),build/dla_link/7_views)/dla_link.lef
CHECK_MACRO_LEFS_dla_link :=
CHECK_MACRO_LEFS_dla_top = $(CHECK_SRAM_LEF) $(CHECK_LINK_LEF)
CHECK_PLACED_LEVELS ?= dla_link dla_top
CHECK_DEF_dla_link ?= build/dla_link/6_dpl.def
CHECK_DEF_dla_top ?= build/dla_top/6_dpl.def

.PHONY: check-floorplan-dla_link check-floorplan-dla_top check-floorplan-selftest

# Check the placed DEF of one level
# The reader's own messages go to the log only.
check-floorplan-dla_link check-floorplan-dla_top: check-floorplan-%:
	@mkdir -p $(CHECK_DIR)
	@LEVEL=$* DEF_FILE=$(CHECK_DEF_$*) MACRO_LEFS="$(CHECK_MACRO_LEFS_$*)" ROUTED=$(CHECK_ROUTED) \
	  openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl \
	  > $(CHECK_DIR)/floorplan_$*$(CHECK_TAG).log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(CHECK_DIR)/floorplan_$*$(CHECK_TAG).log; exit $$status

# Release 1.4: the placed layouts of release 1.1, which every ECO keeps,
# and the routed layouts of the release, whose utilization carries the
# tree, the repairs and the spares and is not judged
CHECK_ROUTED ?= 0
CHECK_TAG ?=

.PHONY: check-floorplan-release
check-floorplan-release:
	@$(MAKE) --no-print-directory check-floorplan-dla_link check-floorplan-dla_top \
	  CHECK_DEF_dla_link=$(FIRST_BUILD)/dla_link/6_dpl.def CHECK_DEF_dla_top=$(FIRST_BUILD)/dla_top/6_dpl.def \
	  LINK_VIEWS=$(FIRST_BUILD)/dla_link/7_views CHECK_TAG=_placed
	@$(MAKE) --no-print-directory check-floorplan-dla_link check-floorplan-dla_top \
	  CHECK_DEF_dla_link=$(LINK_RELEASE)/final.def CHECK_DEF_dla_top=$(ECO_DIR)/dla_top/final.def \
	  LINK_VIEWS=$(LINK_RELEASE_VIEWS) CHECK_ROUTED=1 CHECK_TAG=_routed
	@$(MAKE) --no-print-directory check-floorplan-selftest PLACED_DIR=$(FIRST_BUILD) \
	  LINK_VIEWS=$(FIRST_BUILD)/dla_link/7_views

# Run the check on faulty DEFs derived from good ones
check-floorplan-selftest:
	@rm -rf $(CHECK_DIR)/selftest
	@SRAM_LEF=$(CHECK_SRAM_LEF) LINK_VIEW_LEF=$(CHECK_LINK_LEF) PLACED_LEVELS="$(CHECK_PLACED_LEVELS)" \
	  PLACED_DIR=$(or $(PLACED_DIR),build) \
	  tclsh scripts/check_floorplan_selftest.tcl $(CHECK_DIR)/selftest
