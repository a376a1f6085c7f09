# Top level ECO settings

# Timing ECO
# Rounds mend hold and limits only, and every cell of the release stays
# where it is. Asking the worst setup paths for more, as the full build
# does, resized 780 cells of release 1.1 in a trial.
set eco_raise_setup 0
set eco_hold_cells 1

# Placement of the new cells
# Each new cell goes to the centroid of the cells that it connects to, and
# then all of them go again eight times, so that chains of new cells draw
# together. In trials on this change, eight rounds took the routed setup
# slack from +52 to +100 ps and the timing ECO's result from +4 to +60 ps;
# twenty rounds gave +16 ps after the timing ECO.
set eco_refine_rounds 8

# Repair of the new logic before it is routed
# The copied cones are sized and buffered against estimated wires, with
# every cell of the release held; the aim leaves room for the routed
# wires.
set eco_repair_placed 1
set eco_placed_setup_margin 60

# Hold aim of the timing ECO
# The routed change holds 10.4 ps at FF in the flow's extraction, on scan
# paths of the release, which meets the flow's 10 ps aim. The repair also
# pads endpoints that meet hold narrowly, for coupling and variation: at
# this aim it added 1,240 hold buffers, against 1,560 at the full build's
# 13 ps and 630 at 0 ps in trials. A trial that left the padding out kept
# 19 pins over their slew or capacitance limits after four rounds.
set eco_hold_margin 10
