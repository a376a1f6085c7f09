# Top level ECO settings

# Timing ECO
# Rounds mend hold and limits only, and every cell of the release stays
# where it is. Asking the worst setup paths for more, as the full build
# does, resized 780 cells of release 1.1 in a trial.
set eco_raise_setup 0
set eco_hold_cells 1

# Repair of the new logic before it is routed
# The copied cones are sized and buffered against estimated wires, with
# every cell of the release held; the aim leaves room for the routed
# wires.
set eco_repair_placed 1
set eco_placed_setup_margin 60

# Hold aim of the timing ECO
# The routed change holds 10.4 ps at FF in the flow's extraction, above
# the flow's 10 ps aim, on five scan-shift endpoints of the release. The
# full build's aim of 13 ps put 1,560 hold buffers on paths of the release
# to raise those five by 3.8 ps, in a trial.
set eco_hold_margin 10
