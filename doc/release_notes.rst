Release notes
=============

Release 1.4.1 of Oronoco-DLA is the deterministic-latency receive
alignment block of the lockstep server processor, built in ASAP7 as four
hardened link partitions (``dla_link``) under the top level ``dla_top``
with eight 128x64 register-file macros, at a core clock period of 941 ps.
Its layouts are release 1.4's, which mends three faults of the top's RTL
and two more found while mending them, as an ECO of release 1.3's routed
top; the partition is release 1.2's. Release 1.4.1 changes documents only:
the integration guide describes release 1.4 as the block handed off, and
the integration guide and the interface specification give the shortest
core reset. Both levels give SIGNOFF PASS under the release bars in all
three modes on one routed database, and the project's own checks pass.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - field
     - value
   * - release commit
     - ``72ee6e6`` (1.4.1), whose flow inputs are release 1.4's. Release
       1.4 is ``a09a574``, where the layouts were built and signed off;
       its first candidate, ``3ab0549``, failed the project's flat timing
       on one reset path and is withdrawn. Release 1.3 was ``8e10b99``,
       release 1.2 ``88024e1``, release 1.1 ``aee17d3``, release 1.0
       ``6acd3a2``.
   * - ``make signoff`` at ``72ee6e6`` (release 1.4.1)
     - SIGNOFF PASS on ``dla_link`` (29 checks) and on ``dla_top`` (32
       checks) under ``--release``, ``record`` 18 of 18 at each level with
       release 1.4's figures; every own check and self-test passed, flat
       timing 146 of 146 items; exit status 0
       (``runs/2026-12-22-release-1.4.1.rst``). ``make ci`` passed on a
       clean clone of ``72ee6e6``.
   * - ``make signoff`` at ``a09a574`` (release 1.4)
     - SIGNOFF PASS on ``dla_link`` (29 checks) and on ``dla_top`` (32
       checks) under ``--release``, ``lock`` 2 of 2 and ``record`` 18 of
       18 at each level; every own check and self-test passed, flat timing
       146 of 146 items (``runs/2026-12-22-eco-config-sync-tracker.rst``,
       section Release run).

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
       and synchronizers behind wrappers.
     - changed after the freeze in ``dla_regs.sv``, ``dla_sync_dist.sv``,
       ``dla_retrain_seq.sv`` and ``dla_skew_tracker.sv``, for the faults
       of the design review's section Reading of release 1.3
   * - reference model and testbench
     - ``model/dla_model.sv``, ``tb/dla_tb.sv``, the 12 runs of
       ``design.json`` and ``designs/dla_link.json``, the latency runs
       (``make latency``), the kit cell models in ``sim/kit_cells.sv``
     - every run passes on release 1.4's RTL
   * - constraints
     - ``constraints/``, for each level the flow, driver, interface and view
       constraints and one file for each mode
     - read by every sign-off run, unchanged since release 1.1
   * - flow
     - ``flow/`` (one script for each stage, settings for each level, and
       the ECO of release 1.4 in ``flow/eco.mk``), ``tools/``,
       ``Makefile``
     - builds release 1.3 from its own commit (which builds 1.2 and 1.1
       from theirs) and release 1.4 from it, from a clean checkout
   * - sign-off configuration
     - ``signoff/``: ``dla_link.toml`` and ``dla_top.toml`` (the top's with
       its ``[frozen]`` table and the 626 swept cells as exceptions,
       written by ``make frozen-except``), the locked limits, the top's
       bump points and ``pending``
     - ``pending`` is empty
   * - own checks
     - ``scripts/``: flat timing, the hand-off check, scan flush, unknown
       control outputs after reset, SLVT share, floorplan and scan targets,
       each with a self-test
     - every check and self-test passes
   * - hand-off files
     - ``make handoff`` writes them to ``build/handoff/<level>/``, with
       one SDC for each mode and corner
     - listed in ``doc/integration.rst``, section Hand-off files

Sign-off
--------

The figures come from the release runs on release 1.4's layouts at
``a09a574`` (``runs/signoff.csv``, written by the recording runs at
``2902f1a``, whose layouts ``a09a574`` builds, and given again by the
release runs within the record's 2%).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - figure
     - ``dla_link``
     - ``dla_top``
   * - verdict
     - SIGNOFF PASS, ``lock`` 2 of 2
     - SIGNOFF PASS, ``lock`` 2 of 2
   * - ``[frozen]``
     - against release 1.2: netlist, clock tree, placement, pins, outline
       and every layer kept
     - against release 1.3: 2,897 cells added, 626 swept (listed), none
       moved or resized; 5,885 nets rerouted
   * - setup slack at SS
     - +69.1 ps
     - +80.4 ps
   * - hold slack at FF
     - +11.5 ps
     - +10.7 ps
   * - static IR drop (share)
     - 0.307% (0.5%)
     - 2.03% (2.5%), estimate
   * - DRC, LVS
     - no violation
     - no violation
   * - power at TT on the workload
     - 6.79 mW
     - 120.9 mW, estimate
   * - cells
     - 11,953 synthesized
     - 18,513 synthesized, 66,285 over all levels (buffers and ties aside)
   * - cell area
     - 3,003.9 um²
     - 3,956.4 um²
   * - die area (goal)
     - 4,806.5 um² (4,950)
     - 39,050.7 um² (40,250)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - function
     - ``dla_link``
     - ``dla_top``
   * - bench runs (Verilator), on release 1.4's RTL
     - 12 of 12
     - 12 of 12
   * - gate-level runs, synthesized and final netlists
     - 24 of 24
     - 24 of 24
   * - lines and branches covered
     - 100% and 100%, one exclusion
     - 100% and 100%, two exclusions
   * - mutants caught in the default draw, all and control
     - 30 of 30 and 19 of 20
     - 27 of 30 and 20 of 20
   * - deliberate bugs caught
     - none planted
     - 19 of 19
   * - throughput at full and half rate
     - 16 and 8 words per 17 cycles
     - 16 and 8 words per 17 cycles
   * - largest zero-pad latency
     - 5 cycles
     - 5 cycles

Changes in release 1.4.1
------------------------

* The integration guide describes release 1.4 as the block handed off.
  Its opening, Views, Hand-off files, Scan, Spare cells and Open items
  still described release 1.3 (a metal-only ECO, 65,524 cells, eight
  registers on no scan chain), and its clock, drop, power and hand-off
  SPEF figures came from release 1.1's layouts. They now come from
  release 1.4's release run, and ``make latency`` made the latency table
  again on release 1.4's RTL, unchanged.
* ``core_rst_n`` must be held for at least four ``hclk`` cycles
  (integration guide, section Resets; interface specification, section
  Reset values and widths). The ``hclk`` side drops a configuration
  transfer in flight only at the second ``hclk`` edge after
  ``core_rst_n`` falls, and the core domain's request synchronizer has
  no reset, so after a shorter reset the core domain can still take the
  dropped transfer's set and train with it instead of the set that holds
  every write (``runs/2026-12-22-release-1.4.1.rst``).
* No RTL, bench, constraint, flow or sign-off file changed: the layouts
  and the hand-off files other than the manifest are release 1.4's.

Changes in release 1.4
----------------------

* A configuration write accepted while the core domain is in reset now
  reaches the first training after the reset: no transfer starts while
  the ``hclk`` side sees the core reset, and a transfer in flight when the
  reset comes is dropped (``dla_regs.sv``, design review G1).
* The sync check and the skew tracker take ``K`` when a sequencer latches
  it at a training, and the sync check judges nothing before the first
  training after a core reset (``dla_sync_dist.sv``,
  ``dla_retrain_seq.sv``, ``dla_skew_tracker.sv``, G2).
* The skew tracker lets a sync that comes ``RELEASE`` or fewer cycles
  after the one before take that one's place, counts a due sync that does
  not come, and counts up to 1,023 cycles since a sync (G3, G7).
* The simulation model of the kit's asynchronous flop acts on the level
  of set and reset, and the ``resets`` run powers up in more orders (G4).
  Two coverage exclusions of the tracker are withdrawn (G5). The interface
  specification and integration guide state the ``MARGIN`` bound of 9 and
  fifteen more cases (G6, G8).
* Seven deliberate bugs in the mended logic, each caught by the bench.
* The change is an ECO of release 1.3's routed top: the changed registers'
  cones copied from the new synthesis, the old cones swept, the new cells
  placed near their connections and repaired before routing with every
  released cell held (``runs/2026-12-22-eco-config-sync-tracker.rst``).
* The hand-off gives each mode's constraints as one file for SS and one
  for FF, each written with that corner alone loaded, since the register
  nearest the mean clock arrival differs between the corners
  (``doc/integration.rst``, section Hand-off files).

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

* The top's sign-off times the partitions' reset inputs (``core_rst_n``,
  ``rx_rst_n``) through the partition's Liberty model. Their 800 ps bound
  leaves out clock latency, but the model's recovery check counts the
  partition's clock insertion, so it read the path from ``core_rst_n``
  into ``u_link3``'s half-rate clock mux about 230 ps better than flat
  timing did. Only the project's flat timing judges these paths, and the
  ECO stages, which see the partition only as that model, cannot; the
  top's trunk of ``core_rst_n`` reaches ``u_link3`` in about 610 ps of
  the 800.
* The 62 registers that release 1.4 adds (the sync check's period and
  flag, and each link's count of cycles since a sync with its two
  flags) and the eight that release 1.2 added (``LINK_DOWN`` status and
  enable bits) are plain flops on no scan chain, so scan does not test
  them or the logic that only they observe, the twelve spares that
  release 1.3 uses included. The hand-off's ``unscanned.txt`` names every
  register on no chain (finding F5).
* The bench runs at seed 1 only. At other seeds the ``relock`` run fails
  in 9 of seeds 2 to 16, in its case "``RELEASE`` of 255", which sets
  ``MARGIN`` to 12 to 14 there, above the specification's bound of 9, and
  overflows the elastic buffer. No case holds ``MARGIN`` at 9 to 11, and
  half rate was not run above 4 (``doc/testplan.rst``, section Running the
  bench).
* The power-up case with ``rx_rst_n`` released last and the unused
  rate's clock stopped fails with an edge-only model of the asynchronous
  flop only from a random start state (27 of 48 runs). From the all-zero
  start that the bench and CI use, it passes with either model, so CI
  alone would not catch a return to the old model.
* No power-up releases ``hresetn`` before the other resets; the
  integration guide allows any order.
* Survivors that no test can tell from the design remain in every draw,
  each argued in ``doc/testplan.rst``: 0, 6 and 14 in the top's default
  draw, and 105 in the partition's. Survivor 14 (``config_valid`` raised
  before the set arrives) moves only ``CORE_READY``, which the
  specification times only after ``hresetn`` alone.
* For the frame of a sync left out at ``K`` 61 or more (a period of 1,037
  cycles or more, never counted as due), ``MESH_ARRIVAL`` reads 511 until
  the next sync's start word; the specification does not say what it
  reads for such a frame.
* The shortest core reset of four ``hclk`` cycles rests on the reading of
  the RTL in ``runs/2026-12-22-release-1.4.1.rst``. No bench case holds
  ``core_rst_n`` near that width with a configuration transfer in flight,
  and no case holds it shorter to show the failure.
* The comment above the configuration transfer in ``rtl/top/dla_regs.sv``
  says that the first set after a core reset holds every write accepted
  before the reset ended, without the shortest reset that this needs. The
  RTL is release 1.4's and was not changed for a comment.
* A transfer started inside a core reset is allowed by nothing now, but
  the hold of the start (``config_start`` waits for the core reset to
  end) is redundant beside the drop of a transfer in flight: no output
  tells them apart, so no deliberate bug tests it.
* Release 1.3's metal-only fix used two-input spares only: the router
  could not reach the pins of two ``AO22x1`` spares (``spare_8_9`` and
  ``spare_10_9``) beside their tie nets' wires on M2. The tie nets of
  clusters 2 and 25 run on V4 and above, so their 26 spares cannot be
  used without changing those masks. 339 of the top's 351 logic spares
  are unused. Release 1.4's ECO kept them all, but the hand-off's
  ``spares.txt`` is release 1.3's list, and its ``used`` lines name the
  nets of release 1.3, some of which now pass through buffers that
  release 1.4's repair added.
* The top's spare reach is 30 um, twice the partition's, because the row
  of port buffers above the partitions and the SRAM columns break the grid.
* The ECO of release 1.2 copied cones that needed 241 buffers in its
  timing ECO, for long wires from the new cells to registers across the
  strip, and that duplicate some read-address decode that the old logic
  shares.
* Release 1.4's ECO copied whole next-state cones (1,372 cells for 62
  new registers and 241 changed endpoints, 626 old cells swept), which
  duplicate logic that other registers still share, and its timing ECO
  put 1,191 hold buffers on paths of the release that already met the
  flow's 10 ps aim, as padding for coupling and variation
  (``runs/2026-12-22-eco-config-sync-tracker.rst``).
* ``make start`` builds releases 1.3, 1.2 and 1.1 from their commits, so a
  clone without the whole history cannot build release 1.4.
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
  ``func_full`` 15.8 ps (top, +64.6 against +80.4 ps) and 3.3 ps
  (partition, +65.8 against +69.1 ps) below sign-off's own parasitics, in
  release 1.4's release run.
  No run reads the top's own LEF or Liberty.
* What the sign-off command leaves out, as its notes state: its DRC deck
  runs on a sample of windows (84 of the top's 420 and 36 of the
  partition's 60 in release 1.4's release run),
  ASAP7 has no LVS deck, so the metal is traced to the cells' pins without
  device extraction, the crossing check is structural, equivalence is
  proved with ``scan_en`` at 0, glitch power is left out, and one set of
  extraction rules serves the slow and the fast corner.

Rebuilding
----------

From a clean checkout with its whole history, with the ASAP7 platform of
the OpenROAD flow scripts under ``FLOW_HOME``, run ``make signoff``. It
builds release 1.3 from its own commit in ``build/release-1.3``, which
builds releases 1.2 and 1.1 from their own commits in turn, checks the
final DEFs of each against their releases' checksums, runs the ECO of the
top to GDS with its views, writes the hand-off files of both levels, checks the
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
