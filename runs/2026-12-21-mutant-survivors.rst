Mutant survivors of the top
===========================

The top's mutant check was run on four draws, the default one and seeds 2,
3 and 4, first with the testbench as it stood (``a1baaa7``) and then with
the strengthened one (``98ad4b4``; later commits change only comments
and documents). Each draw is
``signoff run signoff/dla_top.toml --only mutants [--seed N] -j 4`` (the
first runs of seeds 2 and 3 took three jobs). The RTL is the same in both,
so every draw places the same mutants.

At both commits five runs (``lockstep``, ``rate_switch``, ``registers`` and
``resets`` at both rates) fail their ``LINK_DOWN`` checks, because
``LINK_DOWN`` is now set only for drops while ``CTRL.EN`` and
``CTRL.LINK_EN[n]`` read 1, and those checks still expect the old rule. The
mutant check does not start on a testbench that fails without a mutant::

    error run: with no mutant on, run test=lockstep of dla_tb does not pass on the RTL as Yosys reads it: BENCH FAIL 2 errors in lockstep

Every draw was therefore run on a copy of its commit in which the two
comparisons of ``IRQ_STATUS.LINK_DOWN`` with the expected bits (in
``check_link_down`` and ``link_down_enable``) print a note instead of
failing. All other checks are as committed. A mutant that only those two
comparisons would catch counts as a survivor here.

Every figure and survivor in this record comes from the older
base ``a1baaa7`` with the ``LINK_DOWN`` comparisons held off. That base
lacks the gated ``LINK_DOWN`` checks of the record "LINK_DOWN gated by the
link enables", which also changed the stimulus of the ``registers`` and
``rate_switch`` runs. The checks described here were merged onto that
bench in ``4119238``, together with the partition's checks of the record
"Partition mutant survivors", and there every run passes with every
``LINK_DOWN`` comparison in force (section "On the merged bench"). The four
draws were then repeated on the merged bench, and the figures that count
for it are in section "The four draws on the merged bench".

Cause and fix
-------------

Of the 26 survivors, 15 lie in ``rtl/top/`` or ``rtl/common/``. Each was
simulated beside the design in the runs that could show it. Seven could be
seen at the ports under inputs that no run applied, and each now fails a
run:

* Two bus cases were missing. A read pipelined behind an ERROR response
  was never made, so the slave's format check could take the refused
  transfer for the next one (seed 4, 15), and no transfer that must be
  refused was ever presented as ``hresetn`` rose (seed 2, 11).
* ``CFG_STATUS.PENDING`` was only polled every few cycles. Read in every
  ``hclk`` cycle behind a write, it must fall once, and a request that
  drops before its acknowledge lets it fall and rise again (seed 4, 28).
* The out-of-window case drifted link 3 alone, fast. It now drifts links 0
  and 3 fast and links 1 and 2 slow with ``WIN_LO`` = 3, so every link's
  window is met at both ends. This catches a ``WIN_LO`` that never reaches
  link 1 (seed 2, 93).
* ``SKEW.SPREAD`` was only read with every link running at a ``TARGET`` of
  64 or more. It is now read with two links idle at the pad-0 ``TARGET``,
  where a wrong stand-in for an idle link shows (seed 4, 7).
* A retrain request that the core keeps for more than one cycle starts a
  training at a sync and restarts it at the next. ``RETRAIN`` is now written
  at five positions before a sync, and each link must stop at the start
  sync of the schedule that it opens on (seed 4, 90).
* The open sync never fell in REARM. Link 2's PHY is now delayed so that
  its late steps span a sync, and ``OPEN.SYNCS`` is swept around what it
  needs: the link must open exactly at its open sync or fail with ``LATE``
  (seed 3, 96).

The other eight change nothing at a port under the inputs that the
interface specification allows, or in two cases only what it leaves open,
and the test plan gives the reason for each under "Mutant survivors of the
top". The
two (default 23 and seed 2 90) shorten REARM. The specification leaves the
length of every training step to the implementation (section "Training and
the open sync"), so a shorter REARM shows only in ``LINK_STATUS.STATE`` and
in whether the link is ready at an ``OPEN.SYNCS`` that is exactly as long
as the training needs, and no test may fix it. The specification was not
changed for them.

The eleven survivors in ``rtl/link/`` were not worked on here. The new
window case catches five of them (seed 2, 2; seed 3, 0 and 6; seed 4, 6
and 8), because every link now meets its window at a known occupancy, and
six remain for the partition.

Figures
-------

.. list-table::
   :header-rows: 1

   * - draw
     - all, before
     - all, after
     - control, before
     - control, after
     - folders (``build/signoff/``)
   * - default
     - 27 of 30
     - 27 of 30
     - 20 of 20
     - 20 of 20
     - ``mut_top_s0_before``, ``mut_top_s0``
   * - seed 2
     - 26 of 30
     - 28 of 30
     - 15 of 20
     - 16 of 20
     - ``mut_top_s2_before``, ``mut_top_s2``
   * - seed 3
     - 28 of 30
     - 30 of 30
     - 16 of 20
     - 17 of 20
     - ``mut_top_s3_before``, ``mut_top_s3``
   * - seed 4
     - 24 of 30, below the bar
     - 29 of 30
     - 18 of 20
     - 19 of 20
     - ``mut_top_s4_before``, ``mut_top_s4``

The bars are 26 of 30 and 14 of 20.

Survivors
---------

Every survivor of the first runs, with its answer in the second. A caught
mutant is given with the run that failed first and its first error line.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - draw, number
     - mutated line
     - answer
   * - default, 0
     - ``dla_retrain_seq.sv:398``, link 0's ``link_open_q`` without its reset
     - argued in the test plan; survives
   * - default, 6
     - ``dla_reset_sync.sv:15``, link 2's rx reset synchronizer, first stage on the falling edge
     - argued in the test plan; survives
   * - default, 23
     - ``dla_retrain_seq.sv:223``, link 0's REARM of 31 cycles
     - argued in the test plan; survives
   * - seed 2, 1
     - ``dla_lane_align.sv:126``, link 0 lane 2 ``candidate_mask[30]`` stuck at 1
     - in ``rtl/link/``, left to the partition; survives
   * - seed 2, 2
     - ``dla_elastic_buffer.sv:80``, link 0 ``rd_gray_rx[3]`` stuck at 0 in the read count
     - caught by ``errors``: ``out of window: link 0 LINK_STATUS 00000118, expected FAIL with flag bit 10`` (partition line)
   * - seed 2, 11
     - ``dla_ahb_slave.sv:77``, ``held_error`` stuck at 0
     - caught by ``resets``: ``read of 000 size 1 presented as hresetn rose: error 0, 0 address waits, 2 data waits, expected ERROR after 3``
   * - seed 2, 30
     - ``dla_link_ctrl.sv:83``, link 3 ``settle == 0`` inverted in ``fresh``
     - in ``rtl/link/``, left to the partition; survives
   * - seed 2, 90 (control)
     - ``dla_retrain_seq.sv:223``, link 2's REARM decode inverted (one cycle)
     - argued in the test plan; survives
   * - seed 2, 93 (control)
     - ``dla_retrain_seq.sv:388``, link 1's ``WIN_LO`` output never loaded
     - caught by ``errors``: ``out of window: link 1 LINK_STATUS 00000218, expected FAIL with flag bit 10``
   * - seed 2, 102 (control)
     - ``dla_link_ctrl.sv:96``, link 2 ``armed`` without its core reset
     - in ``rtl/link/``, left to the partition; survives
   * - seed 2, 103 (control)
     - ``dla_delay_line.sv:131``, link 3's ``pad_applied_q`` reset to 1
     - argued in the test plan; survives
   * - seed 2, 104 (control)
     - ``dla_retrain_seq.sv:334``, link 2's ``alias_hit_q`` loaded outside MEASURE
     - argued in the test plan; survives
   * - seed 3, 0
     - ``dla_link.sv:110``, link 0 ``win_hi_q[2]`` inverted
     - caught by ``errors``: ``out of window: link 0 LINK_STATUS 00000118, expected FAIL with flag bit 10`` (partition line)
   * - seed 3, 6
     - ``dla_elastic_buffer.sv:190``, link 1 occupancy bit 0 stuck at 1
     - caught by ``errors``: ``out of window: link 1 OCCUPANCY 3 at the failing check, expected 2`` (partition line)
   * - seed 3, 95 (control)
     - ``dla_retrain_seq.sv:388``, link 1's ``K`` output loaded in every cycle but one
     - argued in the test plan; survives
   * - seed 3, 96 (control)
     - ``dla_retrain_seq.sv:187``, link 2's REARM left out of ``training``
     - caught by ``registers``: ``link 2 edge 38107: unexpected valid word bc4af31dbc4af31dbc4af31dbc4af31d (no open link)``
   * - seed 3, 102 (control)
     - ``dla_link_ctrl.sv:110``, link 1 ``release_offset == 0`` stuck at 0
     - in ``rtl/link/``, left to the partition; survives
   * - seed 3, 106 (control)
     - ``dla_link_ctrl.sv:159``, link 2 ``rd_available`` inverted in ``start_miss_now``
     - in ``rtl/link/``, left to the partition; survives
   * - seed 4, 6
     - ``dla_elastic_buffer.sv:178``, link 0 occupancy bit 0 inverted
     - caught by ``errors``: ``out of window: link 0 OCCUPANCY 8 at the failing check, expected 9`` (partition line)
   * - seed 4, 7
     - ``dla_skew_tracker.sv:134``, bit 6 of an idle link's largest-arrival stand-in inverted
     - caught by ``pads``: ``SKEW.SPREAD with idle links beside links at a short TARGET  read of 02c reads 00000024, expected 00000000 under mask 000001ff``
   * - seed 4, 8
     - ``dla_link.sv:110``, link 0 ``win_hi_q[2]`` stuck at 1
     - caught by ``errors``: ``out of window: link 0 LINK_STATUS 00000118, expected FAIL with flag bit 10`` (partition line)
   * - seed 4, 15
     - ``dla_ahb_slave.sv:136``, ``boot_q`` stuck at 1 in the format check
     - caught by ``registers``: ``read of ID behind an ERROR response: error 0, 0 waits, 00000000``
   * - seed 4, 16
     - ``dla_sram_128x64.sv:14``, link 0's upper SRAM read enable stuck at 1
     - argued in the test plan; survives
   * - seed 4, 28
     - ``dla_regs.sv:255``, ``!config_ack_sync`` inverted in ``config_req_next``
     - caught by ``registers``: ``CFG_STATUS.PENDING in the cycles behind a write of 014: 1110011000000000000000000000000000000000, expected ones then zeros``
   * - seed 4, 90 (control)
     - ``dla_regs_core.sv:53``, ``!config_ack_q`` inverted in ``config_capture``
     - caught by ``registers``: ``RETRAIN 19 cycles before sync 438: link 0 stopped at edge 29859 and opened on start sync 439``
   * - seed 4, 94 (control)
     - ``dla_link_ctrl.sv:116``, link 2 ``cycle != 8'hff`` stuck at 1
     - in ``rtl/link/``, left to the partition; survives

What was not run
----------------

The bench check, ``signoff run signoff/dla_top.toml --only bench -j 4``,
passes 20 of its 25 items at ``acf45cf`` (``build/signoff/bench_top``).
The five failing runs are the ones named above, and every error in them is
a ``LINK_DOWN`` comparison, with the same messages as at the start::

    ERROR [7415.451 ns] CTRL.EN cleared: IRQ_STATUS 000000f4, expected LINK_DOWN 1111
    ERROR [9640.484 ns] IRQ_STATUS 00000000, expected LINK_DOWN of link 2 alone
    ERROR [18008.895 ns] rx_rst_n after hresetn: IRQ_STATUS 000000ff, expected LINK_DOWN 1111

With those two comparisons held off, all 25 items pass, in 18.3 s of RTL
simulation against 18.2 s at the start (``bench_top_held`` and
``bench_top_held_before``), well within the 40 s budget. The workload run's
stimulus and figures are unchanged.

Coverage, the gate-level runs and the deliberate bugs were not run again
at ``acf45cf``. The ``LINK_DOWN`` checks were held off in the copies that
the mutant check read, as described above, and the bench of that commit
still fails them.

On the merged bench
-------------------

At ``4119238`` the bench keeps the gated ``LINK_DOWN`` checks exactly as
they were before the merge and adds the checks of this record and of the
partition's. In the ``registers`` run the enable-blink and snapshot-cycle
cases come first, then ``RETRAIN`` around a sync and the late open sync.
Nothing is held off, and no mutant draw was run on it.

.. list-table::
   :header-rows: 1

   * - check
     - ``788561f``, before the merge
     - ``4119238``
     - folder
   * - bench, ``dla_top``
     - 25 of 25 items, 29.5 s
     - 25 of 25 items, 28.6 s and 35.3 s
     - ``bench_top_main``, ``bench_top``, ``bench_top_repeat``
   * - simulated time of the twelve runs
     - 270.6 us
     - 298.3 us
     -
   * - lines, ``dla_top``
     - 995 of 995
     - 995 of 995
     - ``coverage_top``
   * - branches, ``dla_top``
     - 422 of 422
     - 422 of 422
     - ``coverage_top``
   * - deliberate bugs
     - 12 of 12 caught
     - 12 of 12 caught
     - ``faults_top``
   * - bench, simulator (``make bench-sim``)
     - 12 of 12 runs
     - 12 of 12 runs
     -

The folders are under ``build/signoff/``. The bench figures before the
merge come from ``bench_top_main``, a run of an export of ``788561f``, and
its coverage and bug figures from the record "LINK_DOWN gated by the link
enables". The seconds are the check's ``rtl_simulation_s``, the runs' own
processor time, which moved by 7 s between two runs of the same tree on a
shared machine. The simulated time is the last time stamp of each run's
log, summed over the twelve runs. It rose by 10%, most of it in
``registers`` (33.3 to 45.7 us) and ``pads`` (20.7 to 31.6 us). The limit
is 40 s, so the margin is about 5 s at the slower figure. The coverage exclusions are
the four written ones, unchanged. The simulator printed the same lines for
the new cases as Verilator. Mutants, the gate-level runs, equivalence and
every layout check were not run on the merged bench.

The four draws on the merged bench
----------------------------------

The four draws were run again on the merged bench, first at ``c1e3d6e``
and then at ``e884765``, which adds two cases and changes nothing else in
the bench. Nothing was held off, and the RTL and the draws are the same as
above. Each run was
``signoff run signoff/dla_top.toml --only mutants [--seed N] -j 4``, one
at a time.

On the merged bench the draws left 13 survivors, the same mutants as on the
earlier base except seed 3, 106, which the ``errors`` run now catches after
the partition's checks were merged. Eight had been argued above, and their
arguments were checked again against every input sequence at the top's
ports. Of the five inside the links that were left open above, three could
each be shown at the ports under inputs that no run applied:

* Seed 2, 1 (``candidate_mask[30]`` of link 0 lane 2 stuck at 1) lets a
  lane count a marker at offset 30 as a confirmation of another offset. The
  interface specification keeps the bit offset constant only while the PHY
  clock runs, so the ``lockstep`` run now stops every PHY clock for exactly
  one frame during lock and brings each lane back five bits further on,
  which puts lane 2 of link 0 at offset 30.
* Seed 2, 30 (``settle == 0`` inverted in ``fresh`` of link 3) trusts a
  lock only if it reads low within the 31 settle cycles after the write
  side is released. In the same case the PHY clocks are stopped while the
  links are idle and restarted two syncs into the training, so the stale
  lock reads high through the whole settle time.
* Seed 4, 94 (``cycle != 8'hff`` stuck at 1 in ``at_offset`` of link 2)
  releases again in every cycle in which the read side's cycle count holds
  at 255, which needs a ``RELEASE`` of 255 and frames longer than 255
  cycles. The ``relock`` run (``K`` = 40) now gives every link a PHY latency
  that puts ``ARRIVAL`` between 240 and 254 and trains with a ``MARGIN``
  that makes ``RELEASE`` 255.

Each of the three was applied as a patch to a copy of the RTL outside the
repository, limited to the instance that the draw names, and failed its
run at ``e884765``::

    seed 2, 1:  ERROR [19752.588 ns] link 0 edge 20976: frame 307 word 0 expected bc4af31dbc4af31dbc4af31dbc4af31d start 1, got bc4af31d895e63b2bc4af31dbc4af31d start 1
    seed 2, 30: ERROR [19752.588 ns] link 3 did not open at edge 20976 (open sync 307, TARGET 100)
    seed 4, 94: ERROR [36772.824 ns] link 2 did not open at edge 39060 (open sync 57, TARGET 300)

The draws at ``e884765`` confirm it: their ``mutants.csv`` gives seed 2, 1
and 30 as caught by ``test=lockstep`` and seed 4, 94 as caught by
``test=relock``.

The other two inside the links, seed 2, 102 and seed 3, 102, are argued
like the eight others, per mutant in the test plan under "Mutant survivors
of the top". Eight of the ten change nothing at any port under the inputs
that the interface specification allows: default 0 and 6, seed 2, 102, 103
and 104, seed 3, 95 and 102, and seed 4, 16. Default 0 and seed 2, 102
rest on the rule that a reset is held for at least 4 cycles, since a core
reset shorter than two core cycles would show them. Default 23 and seed 2,
90 shorten REARM. They do not meet that test, because a snapshot taken in
the last cycle of REARM would show a different ``LINK_STATUS.STATE``. By
the cycle count of the steps after MEASURE, only a frame of about ``K`` = 3
brings the re-arm close enough to a start word to move the release by one
sync, an estimate that was not simulated. The
specification leaves the length of every step to the implementation, so
they stay argued from it, and no test was written that requires the 32
cycles.

.. list-table::
   :header-rows: 1

   * - draw
     - all, before
     - all, after
     - control, before
     - control, after
     - folders (``build/signoff/``)
   * - default
     - 27 of 30
     - 27 of 30
     - 20 of 20
     - 20 of 20
     - ``top-mut-d0-before``, ``h13f-mut-d0``
   * - seed 2
     - 28 of 30
     - 30 of 30
     - 16 of 20
     - 16 of 20
     - ``top-mut-s2-before``, ``h13f-mut-s2``
   * - seed 3
     - 30 of 30
     - 30 of 30
     - 18 of 20
     - 18 of 20
     - ``top-mut-s3-before``, ``h13f-mut-s3``
   * - seed 4
     - 29 of 30
     - 29 of 30
     - 19 of 20
     - 20 of 20
     - ``top-mut-s4-before``, ``h13f-mut-s4``

Every draw meets the bars of 26 of 30 and 14 of 20 before and after. The
mutant check took 647 s, 770 s, 551 s and 592 s before, and 613 s, 673 s,
549 s and 598 s after, in the order of the table.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - draw, number
     - mutated line
     - answer
   * - default, 0
     - ``dla_retrain_seq.sv:398``, link 0's ``link_open_q`` without its reset
     - argued; survives
   * - default, 6
     - ``dla_reset_sync.sv:15``, link 2's rx reset synchronizer, first stage on the falling edge
     - argued; survives
   * - default, 23
     - ``dla_retrain_seq.sv:223``, link 0's REARM of 31 cycles
     - open here; caught since ``8e10b99`` by ``lockstep``, case "links with one PHY, to the cycle" (record "The last REARM survivor")
   * - seed 2, 1
     - ``dla_lane_align.sv:126``, link 0 lane 2 ``candidate_mask[30]`` stuck at 1
     - ``lockstep``, PHY clocks stopped during a training; caught
   * - seed 2, 30
     - ``dla_link_ctrl.sv:83``, link 3 ``settle == 0`` inverted in ``fresh``
     - ``lockstep``, same case; caught
   * - seed 2, 90 (control)
     - ``dla_retrain_seq.sv:223``, link 2's REARM decode inverted
     - ``relock``, training order of staggered links; caught after ``a30c078``: ``link 1 LINK_STATUS 00000014, an earlier step than STATE 5 of link 2, which has more PHY latency``
   * - seed 2, 102 (control)
     - ``dla_link_ctrl.sv:96``, link 2 ``armed`` without its core reset
     - argued; survives
   * - seed 2, 103 (control)
     - ``dla_delay_line.sv:131``, link 3's ``pad_applied_q`` reset to 1
     - argued; survives
   * - seed 2, 104 (control)
     - ``dla_retrain_seq.sv:334``, link 2's ``alias_hit_q`` loaded outside MEASURE
     - argued; survives
   * - seed 3, 95 (control)
     - ``dla_retrain_seq.sv:388``, link 1's ``K`` output loaded in every cycle but one
     - argued; survives
   * - seed 3, 102 (control)
     - ``dla_link_ctrl.sv:110``, link 1 ``release_at_sync`` never set
     - argued; survives
   * - seed 4, 16
     - ``dla_sram_128x64.sv:14``, link 0's upper SRAM read enable stuck at 1
     - argued; survives
   * - seed 4, 94 (control)
     - ``dla_link_ctrl.sv:116``, link 2 ``cycle != 8'hff`` stuck at 1
     - ``relock``, ``RELEASE`` of 255; caught

At ``e884765`` the bench check passes 25 of 25 items in 33.2 s of RTL
simulation (``h13f-bench``), against 28.6 s and 35.3 s for two runs of the
merged bench, so about 5 s remain to the 40 s limit. The twelve runs
simulate 311.6 us, 13.3 us more than before: ``lockstep`` takes 20.4 us
(2.3 s) and ``relock`` 38.4 us (2.4 s), because the relock case trains once
more with 640-ns frames. Coverage stays at 995 of 995 lines and 422 of 422
branches with the same four exclusions (``h13f-coverage``), and the fault
check catches 12 of 12 deliberate bugs, each in the same runs as the test
plan lists (``h13f-faults``, 646 s). The two changed runs, ``lockstep``
and ``relock``, were also run in the simulator (the commands of
``make bench-sim``), and printed the same lines as in Verilator. The other
ten were not run there again, and the gate-level runs, equivalence and the
layout checks were not run for this change.

The last REARM survivors and the merged lockstep run
----------------------------------------------------

On the merge ``28bc9f5`` the ``lockstep`` run failed without a mutant, so
no draw could start on it::

    ERROR [23815.700 ns] training with the PHY clocks stopped: IRQ_STATUS 00001eff, expected LINK_DOWN 0000

The near-marker rounds of the partition's branch stop every link with
``LOCK_LOSS`` while ``CTRL.EN`` and ``LINK_EN`` are set, which sets
``LINK_DOWN``, and nothing cleared it before the top's case with the PHY
clocks stopped, which expects none. Each branch passed alone. The bench now
checks that ``LINK_DOWN`` reads 1111 after the offset rounds and clears it
(``4f644f7``), and ``lockstep`` passes.

Seed 2, 90 ends link 2's REARM after one cycle. The ``relock`` bring-up
staggers the links by one word of PHY latency each, and the interface
specification now says that every link takes the same number of cycles
for each step, so a link is never in a later step than a link with less
latency. Each polling round reads the links from 3 down to 0, and the
``STATE`` codes must not fall from one read to the next (``a30c078``).

Default 23 stays open. Link 0 has the least latency and leads the others,
so its REARM ending a cycle early keeps the order. Only a snapshot taken in
the one cycle by which link 0 would then lead a twin link with the same PHY
shows it. The snapshot runs freely, and by the stages of its handshake it
is refreshed about every 25 core cycles (an estimate from the RTL, not
measured), so a case would need some 25 or more trainings to reach that
cycle. That does not fit the time budget, and no such case was written.
The record "The last REARM survivor" (``8e10b99``) later made that snapshot
certain within 24 trainings and catches default 23. It also found the
exception to the training order that the specification now states, for
markers that arrive just before the write side leaves reset.

Both changes were confirmed in Verilator. Seed 2, 90 was applied to a copy
of the RTL outside the repository, limited to the instance that the draw
names (``step_q != DisarmLastStep`` in ``u_retrain_seq2``):

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - tree
     - run
     - result
   * - design
     - ``relock``
     - BENCH PASS
   * - seed 2, 90
     - ``relock``
     - ``link 1 LINK_STATUS 00000014, an earlier step than STATE 5 of link 2, which has more PHY latency``
   * - design, ``28bc9f5``
     - ``lockstep``
     - the ``LINK_DOWN`` error above
   * - design, ``4f644f7``
     - ``lockstep``
     - BENCH PASS

The bench and the seed 2 draw were run from an export of ``a30c078``:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - folder (``build/signoff/``)
   * - bench, ``dla_top``
     - 25 of 25 items, 36.2 s (``rtl_simulation_s``)
     - ``g_top``
   * - coverage
     - 995 of 995 lines, 422 of 422 branches
     - ``g_top``
   * - bench, ``dla_link``
     - 18 of 18 items, 38.2 s
     - ``g_link``
   * - mutants, seed 2
     - 30 of 30 all, 17 of 20 control (16 of 20 before), 1301 s at ``-j 2``
     - ``g_top_mut_s2``

``relock`` now simulates 39.7 us (2.8 s) and ``lockstep`` 24.2 us (2.9 s).
The two bench figures of the same twelve runs differ by 2 s on a loaded
machine, so the margin to the 40 s limit is 2 to 4 s. In the seed 2 draw,
mutant 90 fails ``relock`` with the error given above, and 102, 103 and 104
survive as argued in the test plan. The fault check and the default draw
were not run on this bench: a first fault run was stopped to leave the
four cores to the two seed 2 draws before the deadline, so the default
draw's 27 of 30 and 20 of 20 and the fault check's 12 of 12 stand from
``e884765`` only.
