# Simulator: Poppy runs the top-level testbench

SIM_EXE ?= poppy

# One bench run: append the plusargs
SIM_BENCH = $(SIM_EXE) sim -f $(BENCH_DIR)/bench.f --top dla_tb --timescale 1ns/1fs

.PHONY: bench-sim

# Every run in the simulator; it exits 1 on $$error, and a run passes
# only on a last line of BENCH PASS
bench-sim: $(BENCH_DIR)/bench.f
	@mkdir -p $(BENCH_DIR)/runs
	@failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/runs/sim_$$(echo $$run | tr -d '+=').log; \
	  echo "bench: $$run"; \
	  $(SIM_BENCH) $$(echo $$run | tr ',' ' ') $(BENCH_PERIOD) > $$log 2>&1 || failed=1; \
	  last=$$(tail -1 $$log); echo "  $$last"; \
	  case "$$last" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	  grep -q '^BENCH FAIL' $$log && failed=1; \
	done; exit $$failed
