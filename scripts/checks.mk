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
	@LEVEL=$* DEF_FILE=$(CHECK_DEF_$*) MACRO_LEFS="$(CHECK_MACRO_LEFS_$*)" \
	  openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl \
	  > $(CHECK_DIR)/floorplan_$*.log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(CHECK_DIR)/floorplan_$*.log; exit $$status

# Run the check on faulty DEFs derived from good ones
check-floorplan-selftest:
	@rm -rf $(CHECK_DIR)/selftest
	@SRAM_LEF=$(CHECK_SRAM_LEF) LINK_VIEW_LEF=$(CHECK_LINK_LEF) PLACED_LEVELS="$(CHECK_PLACED_LEVELS)" \
	  tclsh scripts/check_floorplan_selftest.tcl $(CHECK_DIR)/selftest
