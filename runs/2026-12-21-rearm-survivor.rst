The last REARM survivor
=======================

The default draw of the top's mutant check left mutant 23 without a test:
``dla_retrain_seq.sv:223`` with bit 0 of ``DisarmLastStep`` inverted, so
that link 0's REARM lasts 31 cycles instead of 32. The interface
specification says that every link takes the same cycles for each step,
and only ``LINK_STATUS.STATE`` shows the step, through a snapshot that the
core domain refreshes every 18 to 21 core cycles. The shorter REARM shows
in one snapshot only, the one taken in link 0's last REARM cycle of the
design, and no earlier case reached it except by chance.

Cause and fix
-------------

The case "links with one PHY, to the cycle" (``lockstep`` run) makes that
snapshot certain. Links 0 and 1 get one PHY, and link 2 the same PHY
0.9 ns earlier, less than a core cycle, so that link 2 passes each step in
the twins' cycle or one cycle before them. ``hclk`` is held at exactly
2.5 ns during the case, 32 ``hclk`` cycles to 85 core cycles, so the
snapshots repeat every 255 core cycles. Trainings start 15 syncs
(1,020 cycles) apart, and each moves the PHYs one core cycle later, which
moves the end of REARM one cycle against the snapshots. Each training reads
``LINK_STATUS`` of links 2, 0 and 1 at three ``hclk`` edges in a row, by
reads whose address phases overlap the data phase before. Link 2 in
RELEASE_WAIT and then link 1 in REARM can only come from the snapshot of
link 1's last REARM cycle, in which link 0 must read REARM. The case fails
if no training of two sweeps of 24 gives that snapshot.

A first version with a free-running ``hclk`` and trainings about 680
cycles apart found the snapshot after 1 to 114 trainings over seeds 1 to
24, because the snapshots drift against the core clock. With the PHYs moved
by whole core cycles it also failed at some seeds altogether, since link
2's lead then stays the same in every training, and at seeds 9 and 12 it
was 0 cycles throughout (with a lead of 0.8 ns). Holding ``hclk``,
starting the trainings 1,020 cycles apart and giving the second sweep half
a cycle more bounded it.

Two findings on the way
-----------------------

At seed 19 link 2 read LOCK_WAIT after the twins read MEASURE. Its markers
arrived 0.9 ns before theirs, on either side of the write side's release
from reset. A sweep of the marker time in 0.5 ns steps at seeds 1 to 3
showed link 2 locking a frame (67 cycles) after the twins only with the
twins' markers 5.5 to 6.0 ns after the end of the hold. The interface
specification (section "Training and the open sync") now states the
exception to the training order for markers in the first 10 ns after the
hold, and the case keeps its markers 16 to 39 ns after it.

The ``relock`` run fails at 9 of seeds 2 to 16 in its case "``RELEASE`` of
255", which sets ``MARGIN`` to 255 minus ``ARRIVAL``, 12 to 14 at those
seeds, and every link stops with ``OVERFLOW`` (``LINK_STATUS`` 00000118). A copy of the case
with other release targets at seeds 2 and 5 passed with ``MARGIN`` 1 to 10
and stopped the links with ``OVERFLOW`` at 11 to 15. The specification
(section "Latency") now bounds ``MARGIN`` at 10 at full rate. The case
itself is unchanged, and passes at seed 1 (``MARGIN`` 1), which sign-off
and CI use.

Results
-------

At seed 1 the snapshot comes in training 13 of the first sweep. Seeds 1 to
40 all pass and find it within 16 trainings, and a copy of the RTL with
link 0's REARM decode changed as the mutant does fails the case at every
one of them. ``lockstep`` now simulates 38 us (3.3 s in Verilator, against
2.9 s before), and the twelve runs take 30.7 s one after another. The
simulator passes all twelve (``make bench-sim``).

The four draws of both levels were repeated at ``8e10b99``, each
``signoff run signoff/NAME.toml --only mutants [--seed N] -j 4`` (the
partition's seeds 2 to 4 with ``-j 3``):

.. list-table::
   :header-rows: 1

   * - level, draw
     - all
     - control
     - survivors
     - time
   * - dla_top, default
     - 28 of 30
     - 20 of 20
     - 0, 6
     - 595 s
   * - dla_top, seed 2
     - 30 of 30
     - 17 of 20
     - 102, 103, 104
     - 670 s
   * - dla_top, seed 3
     - 30 of 30
     - 18 of 20
     - 95, 102
     - 585 s
   * - dla_top, seed 4
     - 29 of 30
     - 20 of 20
     - 16
     - 613 s
   * - dla_link, default
     - 30 of 30
     - 19 of 20
     - 105
     - 489 s
   * - dla_link, seed 2
     - 27 of 30
     - 20 of 20
     - 15, 19, 29
     - 866 s
   * - dla_link, seed 3
     - 29 of 30
     - 20 of 20
     - 10
     - 896 s
   * - dla_link, seed 4
     - 29 of 30
     - 19 of 20
     - 1, 100
     - 687 s

Mutant 23 fails ``lockstep`` (``mutants/runs/23.log``)::

    ERROR [37700.725 ns] training 13: links 0 and 1 have one PHY, but link 0 reads STATE 5 and link 1 then STATE 4 (LINK_STATUS of links 2, 0, 1: 00000015 00000015 00000014)

Every other survivor is one that the test plan argues, under "Mutant
survivors of the top" and "Mutant survivors of the partition". The design,
bench and coverage checks of the top pass at the same commit
(``build/signoff/s14-func``: 25 of 25 bench items, coverage with its four
exclusions). The folders are ``build/signoff/s14-mut-top-*`` and
``s14-mut-link-*``.

What was not run
----------------

The gate-level runs of the new case come with the release run of this
commit. The ``errors`` run checks that ``MARGIN`` 15 overflows, but no case
holds ``MARGIN`` at 10 or 11, and ``MARGIN`` above 4 was not run at half
rate.
