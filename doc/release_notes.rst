Release notes
=============

Release 1.3 of Oronoco-DLA is the deterministic-latency receive alignment
block of the lockstep server processor, built in ASAP7 as four hardened link
partitions (``dla_link``) under the top level ``dla_top`` with eight 128x64
register-file macros, at a core clock period of 941 ps. ``LINK_DOWN`` now
reports only the stops that software did not command. The change is a
metal-only ECO of release 1.2's routed top on its spare cells, the
partition is release 1.2's, and both levels give SIGNOFF PASS under the
release bars in all three modes on one routed database.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - field
     - value
   * - release commit
     - ``8e10b99`` (release 1.2 was ``88024e1``, release 1.1 ``aee17d3``,
       release 1.0 ``6acd3a2``); later commits change only run records and
       documents. Release 1.3 was first named at ``a4e5ec3``, which builds
       the same layouts with a bench that did not yet catch the top's
       default survivor 23.
   * - ``make signoff`` on a fresh clone of it, build folder empty, beside
       the lock
     - SIGNOFF PASS on ``dla_link`` (29 checks) and on ``dla_top``
       (32 checks) under ``--release``, ``lock`` 2 of 2 and ``record`` 18
       of 18 at each level, and every own check and self-test passed; the
       final DEFs equal the recording runs'
       (``runs/2026-12-21-metal-eco-link-down.rst``, section Release run).
   * - run time of that ``make signoff``
     - 107 minutes (6,423 s) with 8 layout threads and 8 sign-off jobs, beside a
       ``make ci`` run at 4 threads and 4 jobs

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - part
     - where
     - state
   * - RTL
     - ``rtl/``, one module a file, with the SRAM, clock gates, clock muxes
       and synchronizers behind wrappers. It holds release 1.3's function,
       with release 1.2's change folded in.
     - changed after the freeze for the ``LINK_DOWN`` rule only, one line
       of ``rtl/top/dla_regs.sv``
   * - reference model and testbench
     - ``model/dla_model.sv``, ``tb/dla_tb.sv``, the 12 runs of
       ``design.json`` and ``designs/dla_link.json``, the latency runs
       (``make latency``)
     - every run passes on release 1.3's RTL
   * - constraints
     - ``constraints/``, for each level the flow, driver, interface and view
       constraints and one file for each mode
     - read by every sign-off run, unchanged since release 1.1
   * - flow
     - ``flow/`` (one script for each stage, settings for each level, and
       the metal-only ECO of release 1.3 in ``flow/metal_eco.mk``),
       ``tools/`` (the implementation tools' command lines, the synthesis
       script and the hooks), ``Makefile``
     - builds release 1.2 from its own commit (which builds release 1.1
       from its own) and release 1.3 from it, from a clean checkout
   * - sign-off configuration
     - ``signoff/``: ``dla_link.toml`` and ``dla_top.toml`` for release
       1.3 (the top's with its ``[frozen]`` table), the locked limits, the
       top's bump points (``dla_top_power.toml``) and ``pending``
     - ``pending`` is empty
   * - own checks
     - ``scripts/``: flat timing, the hand-off check, scan flush, unknown
       control outputs after reset, SLVT share, floorplan and scan targets,
       each with a self-test, and the list of DRC windows
     - every check and self-test passes
   * - hand-off files
     - ``make handoff`` writes them to ``build/handoff/<level>/`` with the
       spare list, the registers on no scan chain and a manifest
     - listed in ``doc/integration.rst``, section Hand-off files

Sign-off
--------

The figures come from the recording runs on release 1.3's layouts
(``runs/2026-12-21-metal-eco-link-down.rst``, ``runs/signoff.csv``). The
release runs of the fresh clone rebuilt the same layouts and gave them
again within the record's 2%.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - figure
     - ``dla_link``
     - ``dla_top``
   * - verdict
     - SIGNOFF PASS, ``lock`` 2 of 2
     - SIGNOFF PASS, ``lock`` 2 of 2
   * - ``[frozen]`` against release 1.2
     - netlist, clock tree, placement, pins, outline and every layer kept;
       no net rerouted
     - base layers, placement, pins, pin order, outline, clock tree and
       V4 to M9 kept; no cell added, removed, resized or moved; 24 nets
       rerouted on M2 to M4
   * - setup slack, worst of all modes and corners
     - +69.1 ps (SS)
     - +167.1 ps (FF), +188.5 ps at SS
   * - hold slack at FF
     - +11.5 ps
     - +11.9 ps
   * - static IR drop (share)
     - 0.307% (0.5%)
     - 2.03% (2.5%), estimate
   * - DRC, LVS
     - no violation
     - no violation, in the recording draw and four more
   * - power at TT on the workload
     - 6.79 mW
     - 120.4 mW, estimate
   * - cells
     - 11,953 synthesized
     - 17,752 synthesized, 65,524 over all levels (buffers and ties aside)
   * - die area (goal)
     - 4,806.5 um² (4,950)
     - 39,050.7 um² (40,250)

The project's own checks passed on the release layouts in the release
run: flat timing across the hierarchy (146 items, every mode at SS and
FF, every hold item at +11.5 ps or more), the hand-off check (276 figures
within 1 ps), the scan flush through all 30 chains, no unknown control
output after reset, an SLVT share of 2.5% over the die, and the floorplan
and scan targets of both levels, each with its self-test.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - function
     - ``dla_link``
     - ``dla_top``
   * - bench runs (Verilator), on release 1.3's RTL
     - 12 of 12
     - 12 of 12
   * - gate-level runs, synthesized and final netlists
     - 24 of 24
     - 24 of 24
   * - lines and branches covered
     - 100% and 100%, one exclusion
     - 100% and 100%, four exclusions
   * - mutants caught in the default draw, all and control
     - 30 of 30 and 19 of 20
     - 28 of 30 and 20 of 20
   * - deliberate ``LINK_DOWN`` bugs caught
     - none planted
     - 12 of 12
   * - throughput at full and half rate
     - 16 and 8 words per 17 cycles
     - 16 and 8 words per 17 cycles
   * - largest zero-pad latency
     - 5 cycles
     - 5 cycles

Changes in release 1.3
----------------------

* ``LINK_DOWN[n]`` reports only the stops that software did not command.
  It is set when a snapshot shows link n not open after one that showed it
  open, and ``CTRL.EN`` and ``CTRL.LINK_EN[n]`` both read 1 in the
  ``hclk`` cycle of that snapshot, so clearing either enable sets nothing.
  A flag, a retrain request, a rate switch, ``rx_rst_n`` and a core reset
  still set it. The interface specification states the edge cases: an
  enable cleared and set again before the snapshot, an enable written in
  the cycle of the snapshot, and a stop while ``hresetn`` is low (section
  Where requests meet). The reference model, the bench and four more
  deliberate bugs follow it (``runs/2026-12-21-link-down-gating.rst``).
* The change is a metal-only ECO of release 1.2's routed top on twelve
  of its spare cells. No cell was added, removed, moved or resized, fill
  and decap stayed, and the masks from V4 to M9 are unchanged. Seven masks
  change: M1, V1, M2, V2, M3, V3 and M4
  (``runs/2026-12-21-metal-eco-link-down.rst``). The partition is release
  1.2's, unchanged.
* Both levels sign off under the locked level names, ``dla_link`` and
  ``dla_top`` (finding F1 of the reading of release 1.2,
  ``doc/design_review.rst``). ``rtl/``, ``model/`` and ``tb/`` hold the
  current release's sources, with release 1.2's patches folded in (F2).
* The bench holds new checks against mutant survivors of both levels,
  and the testplan argues each survivor that no test can tell from the
  design (F3, ``runs/2026-12-21-mutant-survivors.rst``,
  ``runs/2026-12-21-partition-mutants.rst``).
* The hand-off lists every register on no scan chain (``unscanned.txt``)
  and marks in ``spares.txt`` each spare that the fix used (F5).
* The ``lockstep`` run gains the case "links with one PHY, to the cycle",
  which reads twin links in the snapshot of their last REARM cycle and
  catches the top's default survivor 23, the last of F3
  (``runs/2026-12-21-rearm-survivor.rst``). On the way the interface
  specification gained two statements that it lacked: the exception to the
  training order for markers that arrive just before the write side leaves
  reset (section Training and the open sync), and the bound of 10 on
  ``MARGIN`` at full rate (section Latency).

Changes in release 1.2
----------------------

* ``IRQ_STATUS`` and ``IRQ_ENABLE`` gain ``LINK_DOWN`` in bits 12 to 9,
  set when a link's status snapshot shows it open and a later one shows it
  not open, for any cause (interface specification, section Registers).
  The change lies in the top's register logic in the ``hclk`` domain, with
  no port, partition or core-domain change. It was made as an ECO of
  release 1.1's routed layouts: the changed registers' cones were copied
  from the new synthesis into the routed top, the old cones swept, the new
  cells placed in free sites with every released cell locked, the changed
  nets routed again and the timing ECO run with every released cell held
  (``runs/2026-12-21-eco-link-down.rst``).
* Spare cell clusters at both levels, 15 in each partition and 27 at the
  top, each of thirteen logic cells and a tie cell, within 15 um and
  30 um of every logic cell (design plan, section Spare cells). The
  hand-off lists each spare with its place (``spares.txt``).
* The testbench checks ``LINK_DOWN`` and ``irq`` for every way out of RUN
  at both rates, and eight deliberate bugs in the new logic are caught by
  sign-off's fault check (``runs/2026-12-21-link-down.rst``).
* The repository carries no tags. Releases are named by their commits.

Changes in release 1.1
----------------------

* Each crossing's first stage in the partition has a third buffer ahead
  of it (``crossing_pad`` in ``flow/dla_link.tcl``, commit ``4bbeb24``).
  In scan shift at FF, flat timing across the hierarchy read +8.8 ps of
  hold on the crossings from rx to core inside ``u_link1`` in release
  1.0, under the flow's 10 ps margin; it now reads +11.6 ps
  (``runs/2026-12-21-release.rst``). The change adds 14 cells to each
  partition and 24 ps to each Gray pointer bit (199.4 ps of the 800 ps
  limit). The partition's setup at SS is 0.9 ps lower (+69.1 ps), and the
  top's hold at FF is +11.9 ps against +13.9 ps in release 1.0, both above
  the flow's margins. Nothing else in the RTL, constraints or flow changed.

Changes in release 1.0 since the first signed-off layouts
----------------------------------------------------------

* The ECO stage lays the fillers before its hold repair, so that its rounds
  are kept (``runs/2026-12-20-eco-stage.rst``). Hold at FF rose from +6.9
  to +11.4 ps in the partition and from +4.1 to +13.9 ps at the top.
* The partition's M5 straps stand 2.7 um apart, which took its drop from
  0.497% to 0.304% (``runs/2026-12-20-partition-drop.rst``).
* The hand-off SDC of each mode is written by the timer with every port
  budget resolved, so it reads without the sign-off installation, and
  ``make check-handoff`` times it against the source constraints
  (``runs/2026-12-20-handoff-check.rst``).
* The bench gained the relock run, the latency runs time every flit by its
  content, and ``make latency`` adds four rate switches under traffic
  (``runs/2026-12-20-bench.rst``).
* The specification's limits set the partition's cell ceiling at 24,000
  and die-area goals of 4,950 and 40,250 um², which both levels meet.

Open items and known weaknesses
-------------------------------

* The eight registers that release 1.2 added (``LINK_DOWN`` status and
  enable bits) are plain flops on no scan chain, so scan does not test
  them or the logic that only they observe, the twelve spares that
  release 1.3 uses included. A metal-only fix cannot stitch them. The
  hand-off's ``unscanned.txt`` names every register on no chain (finding
  F5).
* The bench runs at seed 1 only. At other seeds the ``relock`` run fails
  in 9 of seeds 2 to 16, in its case "``RELEASE`` of 255", which sets
  ``MARGIN`` to 12 to 14 there and overflows the elastic buffer. The bound
  of 10 that the specification now gives rests on scratch runs at two
  seeds; no case holds ``MARGIN`` at 10 or 11, and half rate was not run
  above 4 (``doc/testplan.rst``, section Running the bench).
* Survivors that no test can tell from the design remain in every draw,
  each argued in ``doc/testplan.rst``: 0 and 6 in the top's default draw,
  and 105 in the partition's.
* The bench's twelve runs take 30.7 s one after another on an idle
  machine and 35 to 41 s under load, near the 40 s that the sign-off
  command asks them to stay under, so gatesim and the mutant draws run
  long.
* The fix used two-input spares only: the router could not reach the pins
  of two ``AO22x1`` spares (``spare_8_9`` and ``spare_10_9``) beside their
  tie nets' wires on M2. The tie nets of clusters 2 and 25 run on M5 and
  V4, so their 26 spares cannot be used without changing those masks.
  339 of the top's 351 logic spares are unused.
* The top's spare reach is 30 um, twice the partition's, because the row
  of port buffers above the partitions and the SRAM columns break the grid.
* The ECO of release 1.2 copied cones that needed 241 buffers in its
  timing ECO, for long wires from the new cells to registers across the
  strip, and that duplicate some read-address decode that the old logic
  shares.
* ``make start`` builds releases 1.2 and 1.1 from their commits, so a
  clone without the whole history cannot build release 1.3.
* The full flow on the tree (``make final-L``) lays out the current RTL
  afresh for an all-layer spin. It inserts no spare cells, and it was not
  run to the end or signed off for this release.
* The partition's ``[frozen]`` start is release 1.2's routed database
  written again as DEF, because the sign-off command refuses the hand-off
  copy's own source file as the start and reads no database of the layout
  tool's schema.

* The top's tree stage levels the partitions' scan_clk and core_clk pins
  on placement estimates, and nothing levels them on the routed top. The
  crossings inside the partitions hold that spread with the third buffer
  (flat scan-shift hold at FF +11.6 ps); a later top whose trees spread
  the two pins further would need them levelled after routing.
* The SRAM has a typical timing view only and no layout in the kit. Its
  timing is derated by 10%, its power is counted as its Liberty power plus
  the specification's 4 mW (about 9.9 mW each), and its GDS cell is empty,
  so the top's timing through it, its power and its IR drop are estimates.
* The die holds about 66,000 cells, not the 109,000 of the first
  estimate, because the partition synthesizes to about 12,000 cells against
  the 23,000 planned (``runs/2026-12-20-first-synthesis.rst``). The plan
  gives the corrected size.
* The four per-link blocks of ``rtl/top/dla_top.sv`` are written out by
  hand, about 100 lines each.
* No run builds the aliasing case of review finding R9 or the early start
  word of S2. Each is covered through its flag (``doc/design_review.rst``).
* The hand-off SPEF is the layout tool's extraction. With it, the
  hand-off check's timing of the source constraints reads setup at SS in
  ``func_full`` 7.7 ps (top, +185.1 against +192.8 ps) and 3.1 ps
  (partition, +66.0 against +69.1 ps) below sign-off's own parasitics
  (``runs/2026-12-21-release.rst``).
  No run reads the top's own LEF or Liberty.
* What the sign-off command leaves out, as its notes state: its DRC deck
  runs on a sample of windows (the top's three draws covered 138 of 420),
  ASAP7 has no LVS deck, so the metal is traced to the cells' pins without
  device extraction, the crossing check is structural, equivalence is
  proved with ``scan_en`` at 0, glitch power is left out, and one set of
  extraction rules serves the slow and the fast corner.

Rebuilding
----------

From a clean checkout with its whole history, with the ASAP7 platform of
the OpenROAD flow scripts under ``FLOW_HOME``, run ``make signoff``. It
builds release 1.2 from its own commit in ``build/release-1.2``, which
builds release 1.1 from its own commit in turn, checks the final DEFs of
both against their releases' checksums, runs the metal-only ECO of the top
to GDS with its views, writes the hand-off files of both levels, checks the
committed bump points against the routed top, runs the sign-off command
under the release bars on the partition and then on the top, and runs the
project's own checks with their self-tests. It runs every step and fails
at the end if any failed. Layout runs take ``THREADS`` threads (8 by
default), and a rebuild repeats the layout exactly only with the same
count. Sign-off runs take ``SIGNOFF_JOBS`` jobs (8 by default).
``SIGNOFF_FLAGS=--record`` writes the figures to ``runs/signoff.csv`` in
place of the release bars.

The tools needed are the sign-off command ``signoff``, OpenROAD, OpenSTA,
Yosys, Verilator, KLayout's Python module (``PYTHON_EXE``), Python 3, Tcl
and the z3 solver, and the four implementation tools that
``tools/README.rst`` names with their versions.
