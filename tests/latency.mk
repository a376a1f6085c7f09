# Latency runs: eight seeds per rate mode in the simulator, and the
# measured table. Include after tests/bench.mk and tools/sim.mk.

LATENCY_SEEDS ?= 1 2 3 4 5 6 7 8
LATENCY_DIR := $(BENCH_DIR)/latency
LATENCY_LOGS = $(foreach rate,full half,$(foreach seed,$(LATENCY_SEEDS),$(LATENCY_DIR)/$(rate)_$(seed).log))

.PHONY: latency

# Every run is made afresh; the table generator marks a failed run and
# then fails
latency: $(BENCH_DIR)/bench.f
	@mkdir -p $(LATENCY_DIR)
	@for rate in full half; do for seed in $(LATENCY_SEEDS); do \
	  echo "latency run: $$rate rate, seed $$seed"; \
	  $(SIM_BENCH) +test=latency +rate=$$rate +seed=$$seed $(BENCH_PERIOD) \
	    > $(LATENCY_DIR)/$${rate}_$${seed}.log 2>&1; \
	done; done
	tclsh tests/latency_table.tcl doc/latency_table.rst $(LATENCY_LOGS)
