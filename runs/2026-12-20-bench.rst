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

The table above is from the first run of the testbench.

Mutant survivors
----------------

The mutant check left five survivors, three in the top's draw and two in
the partition's. Each was read again against the interface specification
and against the RTL's comments where they state behaviour, and each mutant
was simulated beside the RTL in the testbench runs. One is now caught, two
change behaviour that the specification now states is left open, and two
cannot be seen at any port.

=========== =================================================== ==========================================
mutant      change                                              outcome
=========== =================================================== ==========================================
top 0       ``link_open_q`` of link 0 without its reset         not observable, one cycle in reset
top 6       link 2's rx reset synchronizer, first stage on the  not observable, release unchanged
            falling edge
top 23      REARM of 31 cycles instead of 32                    open in the specification, now stated
link 105    release at the sync itself never taken              open in the specification, now stated
            (``RELEASE`` = 0)
link 109    lane 1's frame start kept when tracking starts      caught by ``+test=relock``
=========== =================================================== ==========================================

Partition mutant 109 changes what the specification fixes. A lane locks on
the fifth marker in a row, the first sighting counting as one. The frame
start flag has no reset, so a write-side reset that stops the rx clock two
words before a frame start leaves it set. The mutant does not clear it when
the lane finds its next marker, so the lane drops that first sighting and
locks one frame late. The specification now also says that deskew locks on
the frame after the one that locks the last lane, so link lock after a
restart falls on a known frame. The new run ``+test=relock`` trains at
``K`` = 40 (640 ns frames, longer than the 320 ns that a core register's
snapshot may lag) and stops the write sides with ``rx_rst_n`` at twelve
word positions of lane 1 around its marker. ``LINK_STATUS.LOCK`` must read
0 just before the markers of the sixth frame after the reset and 1 from
420 ns after them. The RTL passes, and the mutant fails at the position two
words after the marker::

    ERROR [22218.176 ns] link 3 no LOCK 420 ns after the markers of the sixth frame after rx_rst_n
    BENCH FAIL 1 errors in relock

Top mutant 23 ends REARM after 31 cycles instead of 32. The comment in
``dla_retrain_seq`` gives the 32 cycles as a design choice, and the
interface specification gives no length for any training step. A cycle
less moves the re-arm, which shows only when it lands in the one cycle
before a start word is written, and then only as a release one sync
earlier, which matters only against the open sync. The specification now
says that the length of each step is left to the implementation and, apart
from ``LINK_STATUS.STATE``, shows only in whether the link is ready at its
open sync.

Partition mutant 105 never takes the release at the sync cycle itself,
which only a ``RELEASE`` of 0 uses. ``RELEASE`` is ``ARRIVAL + MARGIN``
with ``MARGIN`` at least 1, and the sequencer loads the offset before it
enables the release, so the partition never sees an offset of 0 in use. The
specification now says that ``RELEASE`` is never 0 and that the read side's
behaviour for a ``ctl_release_offset`` of 0 is not specified.

Top mutant 0 drops the reset of link 0's ``link_open_q``. Once the
synchronized core reset is low, the register of a running link keeps 1 for
one more cycle, until the sequencer's own registers have reset. Its readers
(the delay line, the skew tracker and the core register snapshot) take
their resets from synchronizers of the same design on the same clock and
pin, so they are in reset at the edge that reads the stale value whenever
``core_rst_n`` is held for two cycles or more. The specification asks for
at least four.

Top mutant 6 clocks the first stage of link 2's rx reset synchronizer on
the falling edge. The earlier reading of this survivor said that it moves
the write side's release by up to an rx cycle, which is not so. The rx clock
mux stops the clock whenever the synchronizer is in reset and restarts it
with a rising edge, so the first stage releases half an rx cycle later and
the second stage still releases on the second rising edge. A copy of the
testbench that printed both stages in ``+test=resets`` at both rates,
``+test=rate_switch`` and ``+test=registers`` gave the second stage's
changes at the same times with and without the mutant, and every other
line of those runs was the same. Mutants 0 and 23 also left every line of
``+test=resets`` and ``+test=registers`` unchanged.

The mutant check's notes after the new run list the four that remain::

    note: survivor 0 (all): rtl/top/dla_retrain_seq.sv:398: u_link_reset_sync0.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_retrain_seq0.link_open_q
    note: survivor 6 (all): rtl/common/dla_reset_sync.sv:15: u_link2.u_elastic_buffer.gen_entry[0].u_gate.clk inverted at pin CLK of u_link2.u_rx_reset_sync.u_first
    note: survivor 23 (all): rtl/top/dla_retrain_seq.sv:223: bit 0 of a constant inverted in 'step_q == DisarmLastStep', in the logic of u_retrain_seq0.state_next (Yosys's $eq, pin B, bit 0 of 5)
    note: survivor 105 (control): rtl/link/dla_link_ctrl.sv:109: u_link_ctrl.release_at_sync stuck at 0

Mutant figures
^^^^^^^^^^^^^^

Each figure is from ``signoff run CONFIG --only mutants``, before the new
run at commit ``6df7d05`` with three jobs and after it at ``e8d90ba`` with
four. The draw is the same in both.

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - all, after
     - control, before
     - control, after
   * - ``dla_top`` (bars 26 of 30, 14 of 20)
     - 27 of 30
     - 27 of 30
     - 20 of 20
     - 20 of 20
   * - ``dla_link`` (bars 26 of 30, 14 of 20)
     - 30 of 30
     - 30 of 30
     - 18 of 20
     - 19 of 20

The runs took 11 minutes each before, and 11 minutes (top) and 6 minutes
(partition) after. The bench check passed on both levels with the twelve
runs, in 23.3 s of simulation at the top, against 22.6 s for the eleven
runs in the last whole sign-off. The gate-level check (``--only gatesim``)
passed with all twelve runs on the partition's signed-off netlists (24 of
24 items, 14 minutes) and at the top (24 of 24, 6 minutes), with copies of
the netlists and partition views that the last whole sign-off judged.
Coverage was not run again, since a run was added and the RTL is unchanged.
The new run and the latency runs also pass in Verilator from random and
all-ones start states (``--x-initial unique``, seeds 1 to 3) and in the
simulator.

Latency runs
------------

``make latency`` now makes 16 latency runs (seeds 1 to 8 at each rate) and
4 rate-switch runs (seeds 1 and 2 from each rate) in the simulator, four
at a time, in 15 s. All 20 passed. Every flit of every link arrived exactly
``TARGET`` cycles after its sync, timed by its content, and every start
word after a switch reached the mesh port at ``S + 100`` again. The largest
zero-pad latency was 5 cycles. ``doc/latency_table.rst`` holds the table,
and the generator's self-test rejected each of its nine faulty logs.
