Partition mutant survivors
==========================

The partition's mutant check (``signoff/dla_link.toml``) was run for the
default draw and for seeds 2, 3 and 4, each with
``signoff run signoff/dla_link.toml --only mutants [--seed N] -j 4``, first
with the testbench of ``a1baaa7`` and then with the testbench of
``5d71f76``. The RTL is the same in both, so each seed draws the same
mutants. Seed 2 was below the bar of 26 of 30, with 24, and the four draws
left 20 survivors, all in the elastic buffer, the link controller, the lane
aligner and two of the common cells.

Most survivors came from checks that were looser than the specification.
Nothing held the occupancy at a release check to more than the window, no
training used a window that the occupancy misses by one word, the
off-period sync was checked for ``START_MISS`` but not for the absence of
other flags, no off-period sync fell in slot 0 of the read pattern, where
only the start tag can stop a link, and ``rx_rst_n`` was never held long
enough to read ``LOCK`` while it was low. The bench now checks each of
these (``doc/testplan.rst``, "Cases"): the occupancy against ``MARGIN`` in
every check of a running link, windows one word off in ``pads``, the flags
and occupancy of three off-period checks in ``errors``, and ``LOCK`` during
a 420 ns ``rx_rst_n`` in ``resets``.

At both commits, five runs of the testbench fail in their ``LINK_DOWN``
checks (``lockstep``, ``rate_switch``, ``resets`` at both rates and
``registers``), because ``a1baaa7`` changed the ``LINK_DOWN`` rule and the
checks have not yet followed it. The mutant check needs every run to pass
without a mutant, so each draw was run on a copy of the tree in which the
two ``LINK_DOWN`` comparisons that fail (in ``check_link_down`` and
``link_down_enable``) print a note instead. Nothing else differs from the
commit. A mutant that only those comparisons would catch is therefore
counted as a survivor here.

Up to the section "Draws on the merged bench", every figure and survivor in
this record comes from the older base ``a1baaa7`` with the two
``LINK_DOWN`` comparisons held off. That base
lacks the gated ``LINK_DOWN`` checks of the record "LINK_DOWN gated by the
link enables". The checks described here were merged onto that bench in
``4119238``, together with those of the record "Mutant survivors of the
top", and there every run passes with every ``LINK_DOWN`` comparison in
force (section "On the merged bench"). The four draws were repeated on the
merged bench, and the checks that answer their survivors followed (section
"Draws on the merged bench").

Figures
-------

Each cell gives the mutants caught, before and after, with the bar in the
heading.

.. list-table::
   :header-rows: 1

   * - draw
     - all, before (26 of 30)
     - all, after
     - control, before (14 of 20)
     - control, after
     - time after
   * - default
     - 30 of 30
     - 30 of 30
     - 19 of 20
     - 19 of 20
     - 374 s
   * - seed 2
     - 24 of 30, below the bar
     - 26 of 30
     - 18 of 20
     - 19 of 20
     - 724 s
   * - seed 3
     - 27 of 30
     - 29 of 30
     - 19 of 20
     - 20 of 20
     - 567 s
   * - seed 4
     - 26 of 30
     - 27 of 30
     - 17 of 20
     - 18 of 20
     - 402 s

The twelve runs took 25.8 s of simulation before and 28.9 s after, against
the limit of 40 s. The after runs wrote
``build/signoff/mut_link_s0_final`` and ``mut_link_s2_final`` to
``mut_link_s4_final``; the before runs wrote ``mut_link_s0`` to
``mut_link_s4``.

Survivors
---------

A caught mutant gives the run that fails first and its first error, from
repeating the run that ``mutants/runs/NUMBER.log.cmd`` names. The
arguments and the reasons for the open ones are in ``doc/testplan.rst``,
"Mutant survivors of the partition".

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - mutant
     - change
     - answer
   * - default 105
     - ``release_at_sync`` stuck at 0
     - argued in the testplan
   * - seed 2, 13
     - ``fresh`` set by its reset
     - ``resets``: ``link 0 LINK_STATUS 00001018, LOCK while rx_rst_n is low``
   * - seed 2, 14
     - ``occupancy_step < win_lo`` stuck at 1
     - ``errors``: ``off-period sync, OCCUPANCY 3: link 0 LINK_STATUS 00000c18, expected FAIL with flags 08``
   * - seed 2, 15
     - bit 2 of ``wr_count_seen`` left out of ``clean``
     - argued in the testplan (not reachable through ``dla_top``)
   * - seed 2, 19
     - hold path of ``sts_arrival[5]`` inverted
     - open, seen only at the partition's pin
   * - seed 2, 22
     - one marker compare bit of lane 2 stuck
     - open, needs a near-marker at offset 21
   * - seed 2, 29
     - ``sts_lock`` without its reset
     - argued in the testplan
   * - seed 2, 93
     - ``head_start`` stuck at 1
     - ``errors``: ``link 0 still delivering at edge 42490`` (off-period sync in slot 0)
   * - seed 2, 104
     - ``scan_mode`` stuck at 0 in the rx reset's core synchronizer
     - argued in the testplan (scan mode only)
   * - seed 3, 10
     - ``candidate`` loaded while not tracking
     - argued in the testplan
   * - seed 3, 20
     - ``occupancy_step < win_lo`` stuck at 0
     - ``errors``: ``off-period sync below WIN_LO, OCCUPANCY 3: link 0 LINK_STATUS 00000818, expected FAIL with flags 0c``
   * - seed 3, 28
     - ``occupancy[0]`` stuck at 1
     - ``workload``: ``link 0 OCCUPANCY 5, expected 3 to 4 for MARGIN 3``
   * - seed 3, 97
     - ``head_start`` stuck at 1
     - ``errors``: ``link 0 still delivering at edge 42490`` (off-period sync in slot 0)
   * - seed 4, 1
     - ``full_on`` stuck at 0 in the half leg's request
     - argued in the testplan
   * - seed 4, 10
     - ``occupancy_step > win_hi`` stuck at 0
     - open, needs a drift across ``WIN_HI`` between two checks
   * - seed 4, 19
     - ``rd_en`` inverted in the choice of ``rd_gray``
     - open, needs the buffer to fill in the idle slot
   * - seed 4, 29
     - bit 1 of ``occupancy_step`` inverted in ``< win_lo``
     - ``errors``: ``off-period sync, OCCUPANCY 3: link 0 LINK_STATUS 00000c18, expected FAIL with flags 08``
   * - seed 4, 92
     - ``occupancy_step < win_lo`` inverted
     - ``errors``: ``off-period sync, OCCUPANCY 3: link 0 LINK_STATUS 00000c18, expected FAIL with flags 08``
   * - seed 4, 100
     - ``found`` inverted where it clears ``frame_end``
     - argued in the testplan
   * - seed 4, 102
     - ``sts_running`` stuck at 1
     - open, shows only in ``LINK_STATUS.STATE``

The notes of the after runs list the survivors that remain::

    default: survivor 105 (control): rtl/link/dla_link_ctrl.sv:109: u_link_ctrl.release_at_sync stuck at 0
    seed 2: survivor 15 (all): rtl/link/dla_link_ctrl.sv:93: u_elastic_buffer.wr_count_seen[2] stuck at 0 in 'wr_count_seen == 5'd0', in the logic of u_link_ctrl.clean (Yosys's $logic_not, pin A, bit 2 of 5)
    seed 2: survivor 19 (all): rtl/link/dla_link_ctrl.sv:137: u_link_ctrl.sts_arrival[5] inverted in 'sts_arrival <= since_sync;', in the logic of u_link_ctrl.sts_arrival (Yosys's $mux, pin A, bit 5 of 8)
    seed 2: survivor 22 (all): rtl/link/dla_lane_align.sv:58: gen_lane[2].u_lane_align.search_window[44] stuck at 0 in 'search_window[offset +: 32] == MARKER', in the logic of gen_lane[2].u_lane_align.match_now (Yosys's $eq, pin A, bit 23 of 32)
    seed 2: survivor 29 (all): rtl/link/dla_link_ctrl.sv:193: u_elastic_buffer.core_rst_n stuck at 1 in 'if (!core_rst_n) begin', in the logic of u_link_ctrl.sts_lock
    seed 2: survivor 104 (control): rtl/common/dla_reset_sync.sv:28: u_core_reset_sync.scan_mode stuck at 0 in '~second_reset | scan_mode', in the logic of u_rx_reset_core_sync.rst_n
    seed 3: survivor 10 (all): rtl/link/dla_lane_align.sv:128: gen_lane[2].u_lane_align.found stuck at 1 as the condition of 'if (found) begin', in the logic of gen_lane[2].u_lane_align.candidate
    seed 4: survivor 1 (all): rtl/common/dla_clock_mux.sv:50: u_rx_clock_mux.full_on stuck at 0 at pin B of u_rx_clock_mux.u_half_want
    seed 4: survivor 10 (all): rtl/link/dla_elastic_buffer.sv:176: 'occupancy_step > win_hi' stuck at 0, in the logic of u_elastic_buffer.outside_step
    seed 4: survivor 19 (all): rtl/link/dla_elastic_buffer.sv:188: u_elastic_buffer.rd_en inverted as the condition of 'rd_en ? (rd_count_step ^ (rd_count_step >> 1)) : (rd_count_hold ^ (rd_count_hold >> 1))', in the logic of u_elastic_buffer.rd_gray
    seed 4: survivor 100 (control): rtl/link/dla_lane_align.sv:128: gen_lane[0].u_lane_align.found inverted as the condition of 'if (found) begin', in the logic of gen_lane[0].u_lane_align.frame_end
    seed 4: survivor 102 (control): rtl/link/dla_link_ctrl.sv:192: u_link_ctrl.sts_running stuck at 1

Two survivors of the top's seed 4 lie in the links: occupancy bit 0 of
link 0's elastic buffer inverted, and ``WIN_HI`` bit 2 of link 0 stuck at 1.
Each was tried as a patch to a copy of the RTL, the first on all four
links and the second on link 0 alone. The first fails ``workload`` at link
0's first check with ``link 0 OCCUPANCY 5, expected 3 to 4 for MARGIN 3``, and
the second fails ``pads`` with
``training outside its limits: link 0 LINK_STATUS 00000037, expected FAIL with flag bit 10``.

Not run
-------

The top's mutant draws were not run, so the survivors of its seeds 2 and 3
inside the links are not listed one by one, and its default draw, which
has none there, was not repeated. Coverage, the gate-level runs and the
simulator were not run with the new checks. The bench check on the commit
itself (``signoff run signoff/dla_link.toml --only bench -j 4``) still
fails the five runs named above, and all 17 of their errors are
``LINK_DOWN`` comparisons (``build/signoff/bench_link``). The other seven
runs pass, and all twelve pass on the copy used for the draws.

On the merged bench
-------------------

At ``4119238`` nothing is held off. The partition's bench check passes 18
of 18 items (``build/signoff/bench_link``, 34.3 s of simulation), and its
coverage check reaches 272 of 272 lines and 137 of 137 branches with its
one written exclusion (``build/signoff/coverage_link``). The top's figures
on the same tree, with the simulation time against the limit of 40 s, are
in the record "Mutant survivors of the top".

Draws on the merged bench
-------------------------

The four draws were run on ``c1e3d6e``, the merged bench with every
``LINK_DOWN`` comparison in force, with
``signoff run signoff/dla_link.toml --only mutants [--seed N] -j J``. The
before runs of the default draw and seed 2 ran from the tree at that
commit, and those of seeds 3 and 4 from an export of it, because the bench
was being changed in the tree by then. The RTL and the draw did not change,
so each seed drew the same mutants as before. The merged bench already
catches every survivor that the record above answers by a run, and it left
twelve: the seven that the testplan argued and the five that it listed as
open (seed 2 mutants 19 and 22, seed 4 mutants 10, 19 and 102).

The open ones came from gaps of the same kind. No near-marker ever stood in
place of a marker, no training let the buffer fill before the release, no
off-period check saw an occupancy above ``WIN_HI`` after a read, and no
check read ``LINK_STATUS.STATE`` between REARM and the open. The bench now
has a case for each (``doc/testplan.rst``, "Cases"): near-markers after
seven of the offset trainings in ``lockstep``, ``MARGIN`` = 15 and an
off-period sync after a left-out sync with two links 4% fast in ``errors``,
and a bring-up at ``K`` = 40 that polls ``LINK_STATUS`` in ``relock``.
Seed 2 mutant 19 shows only at the partition's own ``sts_arrival`` pin and
is argued in the testplan, which now gives the reason at the ports of
``dla_top``.

Each new check was confirmed before the draws were repeated. The mutant's
change was applied to a copy of the RTL outside the repository (for seed 2
mutant 22 on lane 2 of every link, as the draw mutates the module), the
bench was built in Verilator and run with ``+verilator+noassert``, because
the mutant check reads the RTL without its assertions, and the named run
failed:

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - mutant
     - run
     - first error
   * - seed 2, 22
     - ``lockstep``
     - ``link 0 still delivering at edge 15332`` (round 3 of the offsets, lane 2 of link 0 at offset 21)
   * - seed 4, 10
     - ``errors``
     - ``off-period sync after a left-out sync, OCCUPANCY 7: link 0 LINK_STATUS 00000818, expected FAIL with flags 0c``
   * - seed 4, 19
     - ``errors``
     - ``MARGIN 15 at full rate: link 0 LINK_STATUS 00000818, expected FAIL with flags 01``
   * - seed 4, 102
     - ``relock``
     - ``link 3 LINK_STATUS 00000016, read before RELEASE_WAIT was seen``

Figures on the merged bench
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each cell gives the mutants caught, with the bar in the heading.

.. list-table::
   :header-rows: 1

   * - draw
     - all, before (26 of 30)
     - all, after
     - control, before (14 of 20)
     - control, after
     - time before, after
   * - default
     - 30 of 30
     - 30 of 30
     - 19 of 20
     - 19 of 20
     - 797 s, 537 s
   * - seed 2
     - 26 of 30
     - 27 of 30
     - 19 of 20
     - 19 of 20
     - 1538 s, 863 s
   * - seed 3
     - 29 of 30
     - 29 of 30
     - 20 of 20
     - 20 of 20
     - 1523 s, 1303 s
   * - seed 4
     - 27 of 30
     - 29 of 30
     - 18 of 20
     - 19 of 20
     - 2259 s, 1215 s

Seed 2, which stood at its bar, is now one above it, and every draw keeps
its control bar. The after runs failed the same runs as the copies, with the
same first errors (``mutants/runs/NUMBER.log``), except seed 4 mutant 10:
the log of its ``errors`` run in the draw stops at 30.5 us of 46, before
the new case and without a verdict line, so the check took it as a hang,
which counts as caught. Repeating that run from
``mutants/runs/10.log.cmd`` reaches the case and fails with the error given
in the table below. It took 26.6 s alone, against 13.0 s for the same run
without a mutant in that draw, on a loaded machine.

The times depend on the jobs (``-j 2`` for the before runs of the default
draw and seeds 2 and 3, ``-j 1`` for that of seed 4, ``-j 3`` for the after
runs of the default draw and seed 2, ``-j 2`` for those of seeds 3 and 4)
and on what else the machine ran. The before runs wrote
``build/signoff/h13e_mut_s0_before`` and ``h13e_mut_s2_before`` to
``h13e_mut_s4_before``, and the after runs ``h13e_mut_s0_after`` and
``h13e_mut_s2_after`` to ``h13e_mut_s4_after``.

Survivors on the merged bench
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - mutant
     - change
     - answer
   * - default 105
     - ``release_at_sync`` stuck at 0
     - argued in the testplan
   * - seed 2, 15
     - bit 2 of ``wr_count_seen`` left out of ``clean``
     - argued in the testplan
   * - seed 2, 19
     - hold path of ``sts_arrival[5]`` inverted
     - argued in the testplan
   * - seed 2, 22
     - one marker compare bit of lane 2 stuck
     - ``lockstep``: ``link 0 still delivering at edge 15332``
   * - seed 2, 29
     - ``sts_lock`` without its reset
     - argued in the testplan
   * - seed 2, 104
     - ``scan_mode`` stuck at 0 in the rx reset's core synchronizer
     - ``relock``, ``rx_rst_n`` in scan mode: ``link 0 LINK_STATUS 00001008 after rx_rst_n in scan mode, expected FAIL with LOCK and LOCK_LOSS alone``
   * - seed 3, 10
     - ``candidate`` loaded while not tracking
     - argued in the testplan
   * - seed 4, 1
     - ``full_on`` stuck at 0 in the half leg's request
     - argued in the testplan
   * - seed 4, 10
     - ``occupancy_step > win_hi`` stuck at 0
     - ``errors``: ``off-period sync after a left-out sync, OCCUPANCY 7: link 0 LINK_STATUS 00000818, expected FAIL with flags 0c`` (see above)
   * - seed 4, 19
     - ``rd_en`` inverted in the choice of ``rd_gray``
     - ``errors``: ``MARGIN 15 at full rate: link 0 LINK_STATUS 00000818, expected FAIL with flags 01``
   * - seed 4, 100
     - ``found`` inverted where it clears ``frame_end``
     - argued in the testplan
   * - seed 4, 102
     - ``sts_running`` stuck at 1
     - ``relock``: ``link 3 LINK_STATUS 00000016, read before RELEASE_WAIT was seen``

Seed 2 mutant 104 was left open on this bench. Its argument in the testplan showed that it
changes nothing while ``scan_mode`` is 0, but ``scan_mode`` is a port of
``dla_top``, so an input sequence exists that shows it: a capture with
``scan_mode`` at 1 and ``rx_rst_n`` low, in which the mutant asserts the
link's core-side rx reset that the design holds inactive. No run of this
bench drove ``scan_mode`` or ``scan_clk`` then. The section "Seed 2 mutant
104 in scan mode" gives the case that now catches it.

Simulation time and other checks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With the new checks the bench passes at both levels: the partition's bench
check passes 18 of 18 items (``build/signoff/h13e_bench_link``) and the
top's passes 25 of 25 with 33.8 s of simulation
(``build/signoff/h13e_bench_top``). For the simulation time against the
limit of 40 s, the partition's bench check was then run back to back on the
merged bench and with the new checks, each with ``-j 4`` while other jobs
loaded the machine:

.. list-table::
   :header-rows: 1

   * - run
     - merged bench (``h13e_bench_link_before``)
     - new checks (``h13e_bench_link_after``)
   * - ``errors``
     - 43 us, 4.9 s
     - 46 us, 6.2 s
   * - ``lockstep``
     - 18 us, 2.3 s
     - 21 us, 2.9 s
   * - ``relock``
     - 28 us, 1.5 s
     - 28 us, 1.8 s
   * - all twelve (``rtl_simulation_s``)
     - 31.5 s
     - 35.7 s

The three changed runs grew by 2.2 s together. The nine unchanged runs
grew by 2.1 s, most of it in ``resets +rate=half`` (3.6 s and 5.5 s with
the same simulated time), so about half of the difference is the load of
the machine. The first bench check with the new checks
(``h13e_bench_link``) read 34.3 s, as did the merged bench in the section
"On the merged bench". The margin to the limit is about 4 s.

Coverage passes at both levels with every line and branch reached (272 of
272 lines and 137 of 137 branches in the partition,
``build/signoff/h13e_coverage_link``, and 995 of 995 and 422 of 422 at the
top, ``build/signoff/h13e_coverage_top``). The gate-level runs, the
simulator and the top's mutant draws were not run with the new checks.

Seed 2 mutant 104 in scan mode
------------------------------

``scan_mode`` acts in two places: the clock muxes put ``scan_clk`` on the
core, ``hclk`` and rx trees, and every reset synchronizer output is held
inactive. ``rx_rst_n`` still clears the rate mux legs and presets the first
stage of both rx reset synchronizers, so with ``scan_clk`` toggling the
mutant's core-side synchronizer asserts the link's rx reset in the core
domain, which the design holds inactive. That reset clears ``fresh``, and
``fresh`` returns only after the lane lock has read low, so a locked link
shows it in ``LINK_STATUS.LOCK``.

The ``relock`` run now has the case "``rx_rst_n`` in scan mode" after its
rx resets, where every link is failed and locked at ``K`` = 40. Twenty
cycles after a sync, ``scan_mode`` rises and ``rx_rst_n`` falls. ``rx_rst_n``
rises after the first of four ``scan_clk`` cycles of 10 ns, and scan mode
ends after 684 ``core_clk`` edges, which puts one sync inside it and leaves
the core tree with exactly one sync period between the syncs that it
counts, so no ``OFF_PERIOD`` is raised. 420 ns later every link must read
FAIL with ``LOCK`` and ``LOCK_LOSS`` alone. ``scan_clk`` is now toggled by a
run, so both design files give its 10 ns period.

The change was applied to a copy of the RTL outside the repository, limited
to ``u_rx_reset_core_sync`` (``~second_reset | 1'b0``), and ``relock``
failed in Verilator with four errors, the first::

    ERROR [29255.782 ns] link 0 LINK_STATUS 00001008 after rx_rst_n in scan mode, expected FAIL with LOCK and LOCK_LOSS alone

The design passes the same run, with ``LINK_STATUS`` 00001018 on every
link.

The seed 2 draw, run from an export of ``a30c078`` with ``-j 2``
(``build/signoff/g_link_mut_s2``, 1280 s), catches 27 of 30 and 20 of 20
(27 of 30 and 19 of 20 before). Mutant 104 fails ``relock`` with the error
above, and 15, 19 and 29 survive as argued in the test plan. The
partition's bench check passes 18 of 18 items in 38.2 s
(``build/signoff/g_link``). The other three draws were not run again.
