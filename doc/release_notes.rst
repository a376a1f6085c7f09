Release notes
=============

Release 1.2 of Oronoco-DLA is the deterministic-latency receive alignment
block of the lockstep server processor, built in ASAP7 as four hardened link
partitions (``dla_link``) under the top level ``dla_top`` with eight 128x64
register-file macros, at a core clock period of 941 ps. It adds the
``LINK_DOWN`` interrupt and spare cells at both levels to release 1.1, as an
ECO of release 1.1's routed layouts, and both levels give SIGNOFF PASS under
the release bars in all three modes on one routed database.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - field
     - value
   * - release commit
     - ``88024e1`` (release 1.1 was ``aee17d3``, release 1.0
       ``6acd3a2``)
   * - ``make signoff`` on a fresh clone of it, build folder empty
     - SIGNOFF PASS on ``dla_link`` (28 checks) and on ``dla_top`` (31 checks) under ``--release``, record 18 of 18 at each level, and every own check and self-test passed; the final DEFs equal the recording runs'
   * - run time of that ``make signoff``
     - 115 minutes (6,873 s) with 8 layout threads and 8 sign-off jobs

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
       and synchronizers behind wrappers, frozen at release 1.1 (last
       changed in commit ``f070eaf``); release 1.2's change as
       ``eco/link_down_rtl.patch``, which make applies to a copy in
       ``build/eco/src``
     - the freeze was lifted for the ``LINK_DOWN`` change only
   * - reference model and testbench
     - ``model/dla_model.sv``, ``tb/dla_tb.sv`` and
       ``eco/link_down_bench.patch``, the 12 runs of
       ``designs/dla_top_eco.json``, the latency runs (``make latency``)
     - every run passes on release 1.2's RTL
   * - constraints
     - ``constraints/``, for each level the flow, driver, interface and view
       constraints and one file for each mode
     - read by every sign-off run
   * - flow
     - ``flow/`` (one script for each stage, settings for each level, and
       the ECO of release 1.2 in ``flow/eco.mk``), ``tools/`` (the
       implementation tools' command lines, the synthesis script and the
       hooks), ``Makefile``
     - builds release 1.1 from its own commit and release 1.2 from it, both
       levels to GDS, from a clean checkout
   * - sign-off configuration
     - ``signoff/``: each level's release 1.2 configuration
       (``<level>_eco.toml``, with its ``[frozen]`` table), release 1.1's
       configuration, the limits, the top's bump points
       (``dla_top_power.toml``) and ``pending``
     - ``pending`` is empty
   * - own checks
     - ``scripts/``: flat timing, the hand-off check, scan flush, unknown
       control outputs after reset, SLVT share, floorplan and scan targets,
       each with a self-test
     - every check and self-test passes
   * - hand-off files
     - ``make handoff`` writes them to ``build/handoff/<level>/`` with the
       spare list and a manifest
     - listed in ``doc/integration.rst``, section Hand-off files

Sign-off
--------

The figures come from the recording runs on release 1.2's layouts built at
commit ``8965dc6`` (``runs/2026-12-21-eco-link-down.rst``,
``runs/signoff.csv``), the ECO of release 1.1's layouts rebuilt from
commit ``aee17d3``. The release runs of the fresh clone rebuilt the same
layouts and gave them again within the record's 2%.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - figure
     - ``dla_link``
     - ``dla_top``
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``[frozen]`` against release 1.1
     - logic, clock tree, placement, pins and outline kept; 210 cells
       added, none moved, removed or resized
     - placement, pins and outline kept; 903 cells added, 57 removed (the old cones, listed by name), none moved or resized
   * - setup slack, worst of all modes and corners
     - +69.1 ps (SS)
     - +167.1 ps (FF), +189.2 ps at SS
   * - hold slack at FF
     - +11.5 ps
     - +11.9 ps
   * - static IR drop (share)
     - 0.307% (0.5%)
     - 2.03% (2.5%), estimate
   * - DRC, LVS
     - no violation
     - no violation
   * - power at TT on the workload
     - 6.79 mW
     - 120.4 mW, estimate
   * - cells
     - 11,953 synthesized
     - 17,906 synthesized, 65,678 over all levels (buffers and ties aside)
   * - die area (goal)
     - 4,806.5 um² (4,950)
     - 39,050.7 um² (40,250)

The project's own checks passed on the netlists and parasitics of those
runs: flat timing across the hierarchy (146 items, every mode at SS and FF,
every hold item at +11.5 ps or more), the hand-off check (276 figures
within 1 ps), the scan flush through all 30 chains, no unknown control
output after reset, an SLVT share of 2.5% over the die, and the floorplan
and scan targets of both levels, on release 1.1's placement that release
1.2 keeps and on release 1.2's routed layouts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - function
     - ``dla_link``
     - ``dla_top``
   * - bench runs (Verilator), on release 1.2's RTL
     - 12 of 12
     - 12 of 12
   * - gate-level runs, synthesized and final netlists
     - 24 of 24
     - 24 of 24
   * - lines and branches covered
     - 100% and 100%, one exclusion
     - 100% and 100%, four exclusions
   * - mutants caught, all and control
     - 30 of 30 and 19 of 20
     - 27 of 30 and 20 of 20
   * - deliberate ``LINK_DOWN`` bugs caught
     - none planted
     - 8 of 8
   * - throughput at full and half rate
     - 16 and 8 words per 17 cycles
     - 16 and 8 words per 17 cycles
   * - largest zero-pad latency
     - 5 cycles
     - 5 cycles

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

* The eight registers that release 1.2 adds (``LINK_DOWN`` status and
  enable bits) are plain flops on no scan chain, so scan does not test
  them or the logic that only they observe.
* The default mutant draw places no mutant in the new logic. Three review
  draws placed two there, both caught, but the draw of seed 4 catches 24
  of 30, under the bar of 26, with six survivors in older logic that no
  test answers yet (``runs/2026-12-21-link-down.rst``).
* The top's spare reach is 30 um, twice the partition's, because the row
  of port buffers above the partitions and the SRAM columns break the grid.
* The ECO's copied cones needed 241 buffers in the timing ECO, for long
  wires from the new cells to registers across the strip. The copied cones
  also duplicate some read-address decode that the old logic shares.
* ``make start`` builds release 1.1 from its commit, so a clone without the
  whole history cannot build release 1.2.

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
* Surviving mutants, each with its reason against the specification in
  ``runs/2026-12-20-bench.rst``: three of 30 at the top and one of 20
  control mutants in the partition.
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
builds release 1.1 from its own commit in ``build/release-1.1``, checks its
final DEFs against the release's checksums, runs the ECO of both levels to
GDS with their views and hand-off files, checks the committed bump points
against the routed top, runs the sign-off command under the release bars on the
partition and then on the top, and runs the project's own checks with
their self-tests. It runs every step and fails at the end if any failed.
Layout runs take ``THREADS`` threads (8 by default), and a rebuild repeats
the layout exactly only with the same count. Sign-off runs take
``SIGNOFF_JOBS`` jobs (8 by default). ``SIGNOFF_FLAGS=--record`` writes the
figures to ``runs/signoff.csv`` in place of the release bars.

The tools needed are the sign-off command ``signoff``, OpenROAD, OpenSTA,
Yosys, Verilator, KLayout's Python module (``PYTHON_EXE``), Python 3 and
Tcl, and the four implementation tools that ``tools/README.rst`` names with
their versions.
