Testbench against the RTL
=========================

The testbench was written from the interface specification and run against
the RTL in Verilator and in the simulator.

Ten of the eleven runs passed at first. The errors run failed in its
lost-marker case: when one lane missed its marker, the RTL delivered that
frame's start word with the received word in its place and raised
``LOCK_LOSS`` only at the lane's third miss, while the bench expected the
link to stop at once. The specification allowed both readings, since it
said both that a lane unlocks after three misses and that deskew is lost
when the four markers are not read together. It was settled for the
flywheel, as the multiplexer dissertation's sync confirmation does
(section 4.4.1): a locked lane keeps its frame position through two
misses, and deskew compares frame positions, not marker content. The case
now checks the delivered words, the start flag and the cycle of the stop
exactly.

Two other findings changed documents or models:

* With the reset window of 1 to 12, a slow drift reached ``OVERFLOW`` before
  ``WINDOW``, because the occupancy reads about three words below the fill.
  The plan now says so, and the case programs a window up to 8.
* The SRAM model stopped every gate-level run from an all-ones start, since
  its same-address check fired before reset. It now returns unknown data on
  a same-address read and write, and a scratch copy of the delay line that
  collides at pad 127 still fails ``+test=pads`` through the data.

=================== ========== ============ ========================= ===================
level               lines      branches     mutants, all (bar 26/30)  control (bar 14/20)
=================== ========== ============ ========================= ===================
``dla_top``         99.8%      99.1%        27 of 30                  20 of 20
``dla_link``        99.2%      99.2%        30 of 30                  18 of 20
=================== ========== ============ ========================= ===================

Five survivors remain. Each changes only behaviour that the specification
leaves open or that no input reaches: a reset of ``link_open_q`` lost for
one cycle in which every reader is still in reset, a reset synchronizer's
first stage on the falling edge (moves the write side's release by up to an
rx cycle), a rearm step of 31 cycles instead of 32, a path used only when
``RELEASE`` is 0 (not allowed), and a frame start not cleared on restart
(delays lock by up to one frame). They are listed here, not tested away.
