# Simulator command lines of the project's own checks

OWN_SIM_EXE ?= poppy

# Four-state run of file list $(1) with top module $(2) and options $(3),
# logged to $(4). The simulator exits 1 on $$error.
own_sim_command = $(OWN_SIM_EXE) sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps \
  --threads 4 $(3) > $(4) 2>&1

# Netlists run with zero delay and no timing checks
OWN_SIM_NETLIST := -nospecify

# The scan harness instantiates the top instead of the partition
OWN_SIM_SCAN_TOP := +define+SCAN_TOP
