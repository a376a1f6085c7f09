# Latency runs: eight seeds per rate mode and the rate switches, in the
# simulator, and the measured table. Include after tests/bench.mk and
# tools/sim.mk.

LATENCY_SEEDS ?= 1 2 3 4 5 6 7 8
LATENCY_SWITCH_SEEDS ?= 1 2
LATENCY_JOBS ?= 4
LATENCY_DIR := $(BENCH_DIR)/latency
LATENCY_RUNS := $(foreach rate,full half,$(foreach seed,$(LATENCY_SEEDS),latency_$(rate)_$(seed))) \
  $(foreach rate,full half,$(foreach seed,$(LATENCY_SWITCH_SEEDS),switch_$(rate)_$(seed)))
LATENCY_LOGS := $(LATENCY_RUNS:%=$(LATENCY_DIR)/%.log)

.PHONY: latency latency-table latency-selftest

# Every run is made afresh, four at a time. The table generator marks a
# failed run and then fails.
latency: latency-selftest
	@rm -rf $(LATENCY_DIR)
	@$(MAKE) --no-print-directory -j $(LATENCY_JOBS) latency-table

latency-table: $(LATENCY_LOGS)
	tclsh tests/latency_table.tcl doc/latency_table.rst $(LATENCY_LOGS)

# A run's exit status goes beside its log, so that the recipe itself
# always succeeds and the generator judges every run
latency_test_latency := latency
latency_test_switch := latency_switch

$(LATENCY_DIR)/%.log: $(BENCH_DIR)/bench.f
	@mkdir -p $(@D)
	@set -- $(subst _, ,$*); \
	  echo "latency run: +test=$(latency_test_$(firstword $(subst _, ,$*))) +rate=$$2 +seed=$$3"; \
	  $(SIM_BENCH) +test=$(latency_test_$(firstword $(subst _, ,$*))) +rate=$$2 +seed=$$3 $(BENCH_PERIOD) \
	    > $@ 2>&1; echo $$? > $(@:.log=.status)

# The generator must fail on a failed run, a missing exit status, an
# unreadable line and a broken rule, and pass the good runs
LATENCY_CASES := tests/cases/latency_table
LATENCY_SELFTEST_DIR := build/tests/latency_table

latency-selftest:
	@rm -rf $(LATENCY_SELFTEST_DIR) && mkdir -p $(LATENCY_SELFTEST_DIR)
	@tclsh tests/latency_table.tcl -per-rate 1 $(LATENCY_SELFTEST_DIR)/good.rst $(wildcard $(LATENCY_CASES)/good/*.txt) \
	  > $(LATENCY_SELFTEST_DIR)/good.log 2>&1 \
	  || { echo "latency self-test: good runs rejected ($(LATENCY_SELFTEST_DIR)/good.log)"; exit 1; }
	@echo "latency self-test: good runs accepted"
	@for case in $(LATENCY_CASES)/bad/*.txt; do \
	  run=$$(basename $$case .txt); log=$(LATENCY_SELFTEST_DIR)/$$run.log; \
	  if tclsh tests/latency_table.tcl -per-rate 1 $(LATENCY_SELFTEST_DIR)/bad.rst $$case \
	      $(wildcard $(LATENCY_CASES)/good/*.txt) > $$log 2>&1; then \
	    echo "latency self-test: $$case passed the table generator"; exit 1; \
	  fi; \
	  if ! grep -q "^latency: .*$$run" $$log; then \
	    echo "latency self-test: $$case failed without naming its run ($$log)"; exit 1; \
	  fi; \
	  echo "latency self-test: $$(grep "^latency: .*$$run" $$log | head -1)"; \
	done
