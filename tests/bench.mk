# Top-level testbench builds and runs

# Sources and runs come from the design file that the sign-off check reads
# too
BENCH_DESIGN ?= design.json
BENCH_FILES := sim/kit_cells.sv sim/fakeregfile_128x64.v \
  $(shell python3 -c "import json; d = json.load(open('$(BENCH_DESIGN)')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))")

# The first clock of design.json, added last as the sign-off check does
BENCH_PERIOD := +period_ns=0.941

BENCH_DIR := build/tb

.PHONY: bench bench-verilator

$(BENCH_DIR)/bench.f: $(BENCH_DESIGN)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_FILES) > $@

# Verilator build, as the sign-off check makes it
$(BENCH_DIR)/verilator/dla_tb: $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal --timescale 1ns/1fs -j 4 \
	  -Mdir $(BENCH_DIR)/verilator --top-module dla_tb $(BENCH_FILES) -o dla_tb \
	  > $(BENCH_DIR)/verilator/build.log 2>&1 || { tail -20 $(BENCH_DIR)/verilator/build.log; exit 1; }

# Every run in Verilator; a run passes only on a last line of BENCH PASS
bench-verilator: $(BENCH_DIR)/verilator/dla_tb
	@mkdir -p $(BENCH_DIR)/runs
	@failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/runs/verilator_$$(echo $$run | tr -d '+=').log; \
	  echo "bench: $$run"; \
	  $(BENCH_DIR)/verilator/dla_tb $$(echo $$run | tr ',' ' ') $(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); echo "  $$last"; \
	  case "$$last" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	  grep -q '^BENCH FAIL' $$log && failed=1; \
	done; exit $$failed

bench: bench-verilator bench-sim
