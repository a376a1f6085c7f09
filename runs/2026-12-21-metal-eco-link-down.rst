Release 1.3: LINK_DOWN for unplanned drops, as a metal-only ECO
===============================================================

Release 1.3 changes what sets ``LINK_DOWN[n]`` (``IRQ_STATUS`` bits 12 to
9). A snapshot that shows link n closed after one that showed it open sets
the bit only if ``CTRL.EN`` and ``CTRL.LINK_EN[n]`` both read 1 in the
``hclk`` cycle of that snapshot (interface specification, section
Registers), so a stop that software commands sets nothing. The RTL change
is one line of ``rtl/top/dla_regs.sv``. Its bench run and deliberate bugs
are in ``2026-12-21-link-down-gating.rst``.

The change was made on the routed top of release 1.2 with its spare cells
alone: no cell was added, removed, moved or resized, and fill and decap
stayed. Every base mask and the masks from V4 to M9 are those of release
1.2, and the partition is release 1.2's, unchanged.

Start
-----

``make start`` unpacks commit ``88024e1`` (release 1.2) into
``build/release-1.2`` and builds it there with its own Makefile at 8
threads. That build unpacks release 1.1 (``aee17d3``) and builds it in
turn, then runs release 1.2's ECO on it. Each build compares its final
DEFs with its release's checksums::

  build/dla_link/final.def: OK
  build/dla_top/final.def: OK
  start: the final DEFs of both levels equal release 1.1's
  build/eco/dla_link/final.def: OK
  build/eco/dla_top/final.def: OK
  start: the final DEFs of both levels equal release 1.2's

The whole start took 24 minutes on this machine.

Fix
---

The stages are in ``flow/metal_eco.mk``, with the router's layers in
``flow/metal_eco_dla_top.tcl``.

1. Synthesis of the current RTL of the top with the partition's release
   views. This netlist is ``files.synth`` of ``signoff/dla_top.toml``.
2. ``flow/scripts/metal_fix.py`` simulates the routed netlist of release
   1.2 and the new synthesis side by side on 4,096 random states and
   finds 5 of 7,766 endpoints differing. The new logic reads five
   registers (``CTRL.EN`` and the four ``CTRL.LINK_EN`` bits), which reach
   24 endpoints. The z3 solver then proves each of them equal or gives a
   state in which it differs, and 9 do differ: the four ``LINK_DOWN``
   status bits, the four read-data bits 9 to 12 and ``irq_q``.
3. The script searches the routed netlist for nets where one gate on the
   new registers fixes the changed endpoints, proves the patched netlist,
   and searches again with each counterexample. Two attempts were refuted
   by the solver at one read-data endpoint; the third held. It prefers a
   net whose registers share the endpoints' clock, so no gate lies on the
   status snapshot's crossing from ``core_clk`` into ``hclk``.
4. Each gate is mapped onto spare two-input cells and placed, step by
   step, at the spares nearest its inputs and, for the last step, nearest
   the gated net. The rewired netlist, spare cells included, is proved
   again against the new synthesis at all 24 endpoints that the new
   registers or the gates reach, and the other endpoints agree in
   simulation. No gate drives a buffer or inverter that leads to a scan
   input, since the proofs hold ``scan_en`` at 0 and would not see a gate
   in a chain.
5. ``flow/scripts/metal_change.tcl`` makes the connections on the routed
   database and takes the wires of the 24 changed nets off.
   ``flow/scripts/metal_route.tcl`` routes those nets in a scratch
   session from the DEF, with every other net made special, on M2 to M4
   only, and the router reports 0 violations. ``flow/scripts/def_splice.py``
   puts their wiring into the changed DEF, and
   ``flow/scripts/metal_final.tcl`` writes the final database, DEF and
   netlist and times the result.

A first version gated the read-data net of the snapshot bit
``status_hold_q[41]`` directly. That put two cells on a path bounded by
the 800 ps crossing budget, and sign-off read setup +116.8 ps at SS on it
(``status_hold_q[41]`` to ``hrdata_q[9]``), 50 ps below release 1.2. The
script's clock tracing stopped at the scan clock mux, so every register
seemed to share one clock and the preference for gates on the endpoints'
own clock did nothing. With the mux traced through its functional leg,
every gate sits on a path from ``hclk`` registers, and the crossing is
untouched. A version that also used four-input cells was tried as well:
the router could not reach the pins of ``spare_8_9`` (``AO22x1``)
beside its tie net's wires on M2, as for ``spare_10_9`` before, so the fix
uses two-input cells only and leaves ``spare_10_9`` out.

The next version passed sign-off, but the project's scan flush failed on
the top's hclk chain (``FAIL scan flush dla_top chain 29: output never
repeats the input``), and the floorplan check traced 5,002 of 5,331 scan
flops. The gate of link 2 drove ``load_slew6379``, a buffer that also
carries the chain from ``link_q[107]`` to the next scan input, so the
chain shifted through the gate's NAND. The fix script now never gates a
buffer or inverter on a scan path (348 at the top), link 2's gate moved
to its ``LINK_DOWN`` strobe, and all 30 chains flush. The sign-off runs
below are those of this last version.

Spares used
-----------

Each gate holds its net at the value that sets no ``LINK_DOWN[n]``
whenever ``CTRL.EN`` or ``CTRL.LINK_EN[n]`` is 0: it computes ``x OR NOT
(EN AND LINK_EN[n])`` from the net's old value x. Three spares build it: an inverter on x (a
``NOR2x1`` with both inputs on it), a ``NOR2x1`` of the two enable
registers' inverted outputs, which is 1 when both are set, and a
``NAND2x1`` of the two, which drives the load that was on x. The
hand-off's ``spares.txt`` lists each used cell with the net that it
drives, and the cells left in its cluster. Places are the clusters'
lower left corners, rounded to the um.

.. list-table::
   :header-rows: 1
   :widths: 8 34 20 19 19

   * - gate
     - gated net and load
     - inverter, NAND
     - enable NOR
     - fixes
   * - 0
     - ``eco_net_4`` at ``eco_cell_2/B1``, the snapshot strobe into
       link 0's ``LINK_DOWN`` logic
     - ``spare_8_2``, ``spare_8_0`` (105, 37)
     - ``spare_26_2`` (153, 4)
     - ``irq_status_q[9]``, ``hrdata_q[9]``
   * - 1
     - ``_00089_`` (``link_q[56]``, link 1's last snapshot) at
       ``load_slew6373/A``
     - ``spare_10_2``, ``spare_10_0`` (185, 37)
     - ``spare_26_3`` (153, 4)
     - ``irq_status_q[10]``, ``hrdata_q[10]``
   * - 2
     - ``eco_net_4`` at ``eco_cell_26/B1``, the same strobe into link 2's
       logic
     - ``spare_8_3``, ``spare_8_1`` (105, 37)
     - ``spare_9_2`` (146, 38)
     - ``irq_status_q[11]``, ``hrdata_q[11]``, ``irq_q``
   * - 3
     - ``_00191_`` (``link_q[158]``, link 3) at ``load_slew6388/A``
     - ``spare_10_3``, ``spare_10_1`` (185, 37)
     - ``spare_9_3`` (146, 38)
     - ``irq_status_q[12]``, ``hrdata_q[12]``

Four clusters give twelve cells. Clusters 2 and 25 were left out because
their tie nets run on M5 and V4, which a freed pin would make the router
change. 26 cells there are still free, as are 313 others over the top.

Wires and masks
---------------

The router laid 555 um of wire on the 24 changed nets: 67 um on M2, 249
um on M3 and 237 um on M4. ``[frozen]`` of ``signoff/dla_top.toml`` holds
``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree``, and the layers V4 to M9. To name every mask that changed,
the same check was run with M1 to M9 listed, on a copy of the
configuration under ``build/`` (``--only frozen``,
``runs/excerpts/2026-12-21-dla_top-masks.txt``):

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - layer
     - nets changed
     - why the fix needs it
   * - M1, V1
     - 24
     - Every spare pin and every moved load pin is on M1, so each new
       connection lands a V1 via on it, and a pin taken off a net loses
       its via.
   * - M2, V2, M3
     - 24, 23, 23
     - The lowest routing layers, which the pin vias land on and which
       carry every short connection inside a cluster.
   * - V3, M4
     - 19
     - The enable registers sit 20 to 50 um from the spares, and their
       nets already run on M4. A fix held to M3 left no spare cell that
       could be reached: with V3 and M4 held as well, the script found
       no circuit for link 3.
   * - V4 to M9
     - 0
     - held by ``[frozen]`` ``layers``

Seven masks change: M1, V1, M2, V2, M3, V3 and M4. ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` are 0, and
``nets_rerouted`` is 24.

Timing in the flow
------------------

The final stage's own timing at SS and FF, before and after:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - release 1.2
     - release 1.3
   * - setup, ``core_clk`` (ps)
     - +179.8
     - +179.3
   * - setup, ``hclk`` (ps)
     - +156.1
     - +155.6
   * - hold, ``core_clk`` and ``hclk`` (ps)
     - +13.2 and +13.8
     - +13.2 and +13.9
   * - worst setup through a used spare (ps)
     - none
     - +1,564.9
   * - worst hold through a used spare (ps)
     - none
     - +169.9

The first version with a gate on the crossing read +90.2 ps for ``hclk``.

DRC draws
---------

The ``drc`` check runs the deck on 84 of the top's 420 windows of 10 um,
drawn by ``--seed``. The 24 changed nets have wire in 19 tiles of 10 um
(columns 10 to 18, rows 0 to 3). ``scripts/drc_windows.py``, given the
final DEF and the changed nets, reads the window GDS files that each run
writes and fails if a tile with a changed wire is in none of them. On the
layout of the version before the scan-path fix, seeds 2 and 3 alone left
tiles 14.1, 16.0 and 17.2 undrawn, and the script failed. Seeds 4 to 7
were started at one job each to read their windows, seeds 5 and 6 held
the three tiles, and seeds 4 and 7 were stopped before their deck runs
ended. The same seeds draw the same windows on the final layout. There the
recording run's own draw and seeds 5 and 6 draw every tile with a changed
wire (``runs/excerpts/2026-12-21-metal-dla_top-drc-windows.txt``, written
by the script), so seeds 5 and 6 were run to the end at two jobs each (72
and 74 minutes beside the recording run), and
seeds 2 and 3, started beside them, were stopped. Each of the three draws
passed, with no marker in a judged rule
(``runs/excerpts/2026-12-21-release-1.3-dla_top-signoff.txt``,
``runs/excerpts/2026-12-21-metal-dla_top-drc-seed5.txt`` and
``-seed6.txt``).

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - draw
     - markers in stock rules
     - tiles with changed wires in its windows (column.row)
   * - recording
     - 146,363
     - 11.3 12.3 13.3 14.2 14.3 15.2 15.3 16.2 16.3 17.3 18.2 18.3
   * - seed 5
     - 148,252
     - 10.3 11.3 12.3 13.3 14.1 14.3 15.0 15.1 15.2 15.3 16.2 16.3 17.2
       17.3 18.2 18.3
   * - seed 6
     - 146,879
     - 11.3 12.3 14.3 15.0 15.1 15.2 15.3 16.0 16.1 16.2 16.3 18.2 18.3

Sign-off
--------

``signoff run --record`` gave SIGNOFF PASS on the partition (28 checks,
at commit ``504e5aa``) and then on the top (31 checks, at ``9ca2c1f``),
each with ``lock`` 2 of 2 under the locked level names
(``runs/excerpts/2026-12-21-release-1.3-dla_link-signoff.txt``,
``-dla_top-signoff.txt``). The partition's run read the bench before the
scan-mode reset and training-order checks of ``0362ba0``. The top's read
the final bench, and the release runs below read it at both levels.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.2
     - ``dla_link``
     - ``dla_top``
   * - setup, worst of all modes and corners (ps)
     - +69.1, +167.1
     - +69.1 (SS)
     - +167.1 (FF)
   * - setup at SS, top (ps)
     - +189.2
     -
     - +188.5
   * - hold at FF (ps)
     - +11.5, +11.9
     - +11.5
     - +11.9
   * - ``[frozen]``
     - 
     - 24 items: netlist, base layers, clock tree, placement, pins,
       pin order, outline and all 17 layers unchanged; 0 nets rerouted
     - 16 items: base layers, placement, pins, pin order, outline, clock
       tree and V4 to M9 unchanged; 0 cells added, removed, resized or
       moved; 24 nets rerouted
   * - ``equiv``, ``rtl``
     - pass
     - pass
     - pass: the rewired top equals the new synthesis and the RTL
   * - cells synthesized, over all levels
     - 17,906, 65,678
     - 11,953
     - 17,752, 65,524
   * - wire length (um)
     - 224,020 (top)
     - 67,519
     - 224,517
   * - power at TT on the workload (mW)
     - 6.79, 120.4
     - 6.79
     - 120.4
   * - static IR drop
     - 0.307%, 2.03%
     - 0.307%
     - 2.03%
   * - DRC, LVS, router violations
     - 0
     - 0
     - 0
   * - mutants caught (all, control)
     - 30 and 19; 27 and 20
     - 30 of 30, 19 of 20
     - 27 of 30, 20 of 20
   * - deliberate ``LINK_DOWN`` bugs caught
     - 8 of 8
     -
     - 12 of 12

Setup and hold stay within 2% of the period (18.8 ps) of release 1.2 at
both levels: the top's setup at SS is 0.7 ps lower, its worst setup (FF)
and its hold are equal, and the partition's figures are equal. The top's
synthesis counts 154 fewer cells than release 1.2's because it is a fresh
synthesis of the RTL, which the fix only takes its logic from. The routed
top holds the same 25,089 placed cells.

The top's ``levels`` check found the partition's passing run on the same
GDS, which the partition's run reads from the hand-off folder.

Own checks
----------

The own checks ran with the release run on the fresh clone (section
Release run below), on the release layouts and the release runs' netlists
and parasitics, and passed, each with a self-test that fails on a bad
input (55 self-tests in all):

* Flat timing across the hierarchy, every mode at SS and FF: 146 items
  pass. Hold at FF is +11.9 ps for ``core_clk``, +11.5 ps for each
  partition's rx clock and +11.6 ps in scan shift. ``core_clk`` insertion
  is 289.1 ps with 23.4 ps of skew, rx insertion 264.5 ps with 22.1 ps,
  and the Gray pointers spread by 6.5 ps at most, all as in release 1.2.
* The hand-off check: 276 figures within 1 ps, both manifests whole.
* Scan flush through all chains (7 checks on the partition, 31 at the
  top), no unknown control output after reset (19 outputs), an SLVT share
  of 2.5% over the die, and the floorplan and scan targets of both levels
  on release 1.1's placement and on the routed layouts, where all 5,331
  scan flops of the top's 30 chains are traced.

Release run
-----------

``make signoff SIGNOFF_JOBS=11`` ran in a fresh clone of the release
commit ``a4e5ec3`` beside the lock, with an empty build folder and an
empty HOME. It rebuilt release 1.2 from its commit, which rebuilt release
1.1 from its own, and both builds' final DEFs matched their releases'
checksums. It ran the metal-only ECO, whose final DEF equals that of the
recording run (SHA-256 ``a111f685…``), wrote the hand-off files, found the
committed bump points equal to the routed top's, and gave **SIGNOFF PASS**
under ``--release`` on ``dla_link`` (29 checks, ``lock`` 2 of 2,
``record`` 18 of 18) after 57 minutes.

Its run of the top then stopped with ``SIGNOFF ERROR: ... signoff/dla_top
holds files that signoff did not write``. An earlier release run of a
superseded commit had been stopped in this session, but one of its
processes had lived on and written failure traces into the new build
folder's ``signoff/dla_top``, whose path it shared. That folder was
emptied, and the two remaining steps of ``make signoff`` were run by hand
with its own commands in the same clone: ``signoff run
signoff/dla_top.toml -j 14 --release --out build/signoff/dla_top``, which
gave SIGNOFF PASS (32 checks, ``lock`` 2 of 2, ``record`` 18 of 18) in 23 minutes, and the own checks with their self-tests (``make -k
check-own check-own-selftest check-floorplan-release``), which all passed in 14 minutes beside it and 7 more for flat timing.
The whole took 87 minutes from the clone's first build step to the last own check, 57 of them in ``make signoff`` up to the partition's verdict. The verdict lines are in
``runs/excerpts/2026-12-21-release-1.3-dla_link-release.txt`` and
``-dla_top-release.txt``.

Release 1.3 was then named at ``8e10b99``, which adds the bench case that
catches the top's default survivor 23 (record "The last REARM survivor")
and changes no design, constraint or flow file. ``make signoff`` ran in a
fresh clone of ``8e10b99`` beside the lock, with an empty build folder and
an empty HOME, at its defaults (8 layout threads, 8 sign-off jobs) and
beside a ``make ci`` run at 4 threads and 4 jobs. It rebuilt releases 1.2
and 1.1 from their commits, both final DEFs equal to their releases', and
the metal-only ECO gave the same final DEF as the recording run
(``a111f685…``). Both levels gave **SIGNOFF PASS** under ``--release``:
``dla_link`` with 29 checks and ``dla_top`` with 32, each with ``lock`` 2
of 2 and ``record`` 18 of 18. The top's default mutant draw read 28 of 30
and 20 of 20, the partition's 30 of 30 and 19 of 20, and the fault check
12 of 12. Every own check and its 55 self-tests passed, and the target
returned 0 after 107 minutes (6,423 s). The verdict lines are in
``runs/excerpts/2026-12-21-release-1.3-8e10b99-dla_link-release.txt`` and
``-dla_top-release.txt``.

Pictures
--------

The changed region, x 95 to 235 um and y 0 to 46 um, drawn by ``make
eco-picture ECO_PICTURE_AREA="95 0 235 46"``. The 24 changed nets are in
green, the twelve used spares in yellow and the other spares in cyan.
Release 1.2 shows the same nets before the fix, with its tie nets and the
short wires of the gated nets.

.. image:: 2026-12-21-metal-eco-region-1.2.png
   :alt: Release 1.2 in the changed region, with the nets that the fix
         changes in green and the spares that it uses in yellow
   :width: 100%

.. image:: 2026-12-21-metal-eco-region-1.3.png
   :alt: Release 1.3 in the same region, with the fix's wires in green
         joining the four spare clusters to the gated nets
   :width: 100%

Not run or open
---------------

* The fix script proves with the solver only the endpoints that the new
  registers or the gates reach (25). The other 7,741 endpoints agree in
  simulation on 4,096 random states and on the solver's states. Sign-off's
  ``equiv`` check is the full proof of the final netlist against the new
  synthesis.
* ``spare_10_9`` and ``spare_8_9`` (both ``AO22x1``) have pins that the
  router could not reach beside their tie nets' wires on M2, so the fix
  uses two-input cells only. Every cluster's four-input cells may share
  this, which the next fix should know before it counts on them.
* The tie nets of clusters 2 and 25 run on M5 and V4, so their 26 spares
  cannot be used without changing those masks. Cluster 2 is the nearest
  to the status logic.
* The partition's ``[frozen]`` start is release 1.2's routed database
  written again as DEF (``make build/metal/dla_link/release.def``).
  Sign-off refuses the release's own ``final.def`` as the start, since the
  hand-off copy is the same file, and its timer reads no database of the
  layout tool's schema (``incompatible database schema revision 0.139 >
  0.129``).
* The twelve used spares and the eight registers of release 1.2 are on no
  scan chain, so scan tests neither the new gates nor the registers that
  they feed (``unscanned.txt`` in the hand-off).
* The full flow on this commit (``make final-L``) lays out the current RTL
  afresh but inserts no spare cells, and it was not run or signed off for
  this release.
* The bench's twelve runs simulate in 39.3 s at the top on the final
  bench (``build/signoff/bench_fix``, six jobs on a loaded machine),
  against the 40 s that the sign-off command asks the runs to stay under.
