Release 1.2: LINK_DOWN and spare cells as an ECO
================================================

Release 1.2 adds the ``LINK_DOWN`` interrupt (``IRQ_STATUS`` and
``IRQ_ENABLE`` bits 12 to 9, interface specification, section Registers)
and spare cells at both levels, as an ECO of the routed layouts of release
1.1. The RTL freeze of release 1.1 was lifted for this one change, which
chip integration asked for: a link that leaves RUN without a flag went out
of service without an interrupt. The change stays in the top's register
logic in the ``hclk`` domain. The frozen sources stay as they are, and the
RTL and testbench change is carried as ``eco/link_down_rtl.patch`` and
``eco/link_down_bench.patch``, which make applies to a copy in
``build/eco/src``. The function checks of the change are in
``2026-12-21-link-down.rst``.

Start
-----

``make start`` unpacks commit ``aee17d3`` (release 1.1) into
``build/release-1.1`` with ``git archive`` and builds both levels there
with that commit's own Makefile at 8 threads, the count that the release
was built with. It fails if the clone lacks the commit, and it compares the
final DEFs with the checksums of the release's recording runs
(``eco/release-1.1.sha256``). Both matched::

  build/dla_link/final.def: OK
  build/dla_top/final.def: OK
  start: the final DEFs of both levels equal release 1.1's

No database is committed. The ECO stages copy each level's
``10_final.odb`` from there as their start.

ECO stages
----------

The stages are in ``flow/eco.mk``, with settings in
``flow/eco_dla_top.tcl`` and ``flow/eco_dla_link.tcl``.

1. Synthesis of the changed top with the frozen synthesis script and the
   partition's release views (17,918 cells, 8 registers more than release
   1.1's netlist).
2. ``flow/scripts/eco_cones.py`` takes the registers that the change alters
   (``eco/link_down_registers.txt``: the eight new status and enable bits,
   ``irq_q`` and the read data register bits 9 to 12), copies each one's
   fan-in cone from the new netlist down to registers, ports and blocks,
   and writes the copy as database edits. Its report: 8 new registers, 13
   changed endpoints, 262 cells copied, 145 leaves found by name in the
   routed top. The list of registers follows from the RTL change. A register
   left out would fail sign-off's ``equiv`` check, which proves the final
   netlist equal to the new synthesis register by register. Comparing the
   two netlists' cones by structure was tried first and named 2,633
   endpoints, since synthesis of the changed RTL restructured logic that
   computes the same functions.
3. ``flow/scripts/eco_change.tcl`` on the routed start: every start cell is
   locked and the filler cells come out (decap cells stay). The edits go
   in, and 57 cells that fed only the old cones are swept. The new cells
   are placed near the cells they connect to and legalized into free sites.
   The spare clusters go in next, in the same way. The wires of every net
   whose pins changed are taken off, the nets are routed again globally
   and in detail, and the router reports 0 violations.
4. The project's timing ECO (``flow/scripts/eco.tcl``) on that database,
   with every start cell held in place (``eco_hold_cells``) and without the
   setup levelling of the full build (``eco_raise_setup`` 0).
5. Fill, extraction and the final files (``flow/scripts/final.tcl``), GDS,
   the three timing views and the hand-off files, as in the full flow.

.. list-table::
   :header-rows: 1

   * - stage (log)
     - ``dla_link``
     - ``dla_top``
   * - change and route (``9_drt``)
     - 0 cells added by the change, 210 spare cells (15 clusters), every
       logic cell within 12.6 um of a cluster, 15 nets routed again, 0
       violations, 3 s
     - 270 cells added (262 copied and 8 registers), 57 swept, 378 spare
       cells (27 clusters), every logic cell within 29.9 um of a cluster,
       502 nets routed again, 0 violations, 75 s
   * - timing ECO (``9_eco``)
     - no change, hold aim 12 ps met
     - 241 buffers on 175 nets (10 slew repairs and 68 long wires of the
       copied cones) and 4 hold buffers in the first round, 10 more
       repeaters in later rounds, no released cell resized, 0 violations,
       87 s
   * - fill and final files (``10_final``)
     - 55 s
     - 53 s

Three trials came first. In the first, the spare flops with asynchronous
set and reset took a tie-high net each, and the router left a loop of wire
on three of those nets, which the final stage's wiring check stops on; its
timing ECO also kept the full build's setup levelling, which resized 780
released cells. The spare mix now holds only flops without asynchronous
pins, with one tie-low net a cluster, and the top's timing ECO levels
nothing. In the second, the timing ECO's legalization moved 29 released
cells, which ``[frozen]`` placement rejects, and the filler removal had
taken out every decap cell. The timing ECO now holds every released cell,
and only filler cells come out. The third passed sign-off, but its timing
ECO had given 221 tied SRAM pins new tie cells, since it could not move
the held ones to them, and left the released tie cells without a load.
Removing those broke ``[frozen]`` placement, so the held tie cells are now
dont_touch through the rounds, and none is replaced.

Frozen
------

Sign-off's ``[frozen]`` check compares each level's final layout with the
release 1.1 DEF rebuilt in ``build/release-1.1``. The partition keeps
logic, clock tree, placement, pins and outline, with the spares as its only
exception. The top keeps placement, pins and outline, with the 57 swept
cells listed by name. Added cells are not changes to placement, and fill
is not judged.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dla_link``
     - ``dla_top``
   * - ``cells_added``
     - 210
     - 903
   * - ``cells_removed``
     - 0
     - 57
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 33
     - 1,351

The change stage routed 502 nets again at the top: the 262 nets of the
copied cones, the 27 spare tie nets, and 213 existing nets, which are the
145 leaves that gained a load, the old inputs of the 13 changed registers,
the inputs of the swept cells and the clock nets of the new registers'
siblings. Sign-off's ``nets_rerouted`` counts more, because it also counts
nets whose wires the router moved to make room, and those that the timing
ECO buffered. Most of the change lies in the strip between the SRAM pairs
of links 0 and 1 and under link 1 (x 90 to 140 um, y 20 to 35 um), near
the register file. The copied cones reach out to the status snapshot and
address registers across the strip, which the 241 buffers of the timing
ECO serve.

.. figure:: 2026-12-21-eco-region-1.1.png
   :alt: release 1.1, window x 85 to 165 um, y 12 to 40 um

   Release 1.1, window x 85 to 165 um and y 12 to 40 um of the top, with
   the old ``IRQ_STATUS`` flops in yellow (``make eco-picture``).

.. figure:: 2026-12-21-eco-region-1.2.png
   :alt: release 1.2, the same window

   Release 1.2 in the same window, with the copied cones and the new
   registers in yellow and the spare cells in cyan.

Sign-off
--------

``signoff run --record`` then gave SIGNOFF PASS on the partition (28 checks)
and on the top (31 checks, with ``frozen``, ``faults`` and
``levels``). ``equiv`` proves the top's final netlist equal to the new
synthesis (``files.synth``), and ``rtl`` matches it with the new RTL. The
verdict lines are in ``runs/excerpts/2026-12-21-dla_link_eco-signoff.txt``
and ``runs/excerpts/2026-12-21-dla_top_eco-signoff.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dla_link`` 1.1
     - ``dla_link`` 1.2
     - ``dla_top`` 1.1
     - ``dla_top`` 1.2
   * - setup, worst of all modes and corners (ps)
     - +69.1 (SS)
     - +69.1 (SS)
     - +167.1 (FF); +192.8 at SS
     - +167.1 (FF); +189.2 at SS
   * - hold, worst (ps)
     - +11.5 (FF)
     - +11.5 (FF)
     - +11.9 (FF)
     - +11.9 (FF)
   * - static IR drop (limit)
     - 0.307% (0.5%)
     - 0.307% (0.5%)
     - 2.03% (2.5%)
     - 2.03% (2.5%)
   * - power at TT (mW)
     - 6.79
     - 6.79
     - 120.4
     - 120.4
   * - cell area (um²)
     - 2,976.4
     - 3,003.9
     - 3,675.3
     - 3,762.2
   * - DRC, LVS, router violations
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - die area (goal, um²)
     - 4,806.5 (4,950)
     - 4,806.5 (4,950)
     - 39,050.7 (40,250)
     - 39,050.7 (40,250)

The partition's figures equal release 1.1's but for its wire, 0.3% longer
with the tie nets, and for its setup slack, 0.002 ps lower. The top's setup
at FF is unchanged and its setup at SS is 3.6 ps lower (+189.2 against +192.8 ps), 0.4% of the period, under the 2% of the
period that the record allows; hold at FF is unchanged.

The final DEFs of the recorded layouts have these SHA-256 sums, which a
rebuild at 8 threads gives again:

================ ================================================================
level            ``final.def``
================ ================================================================
``dla_link``     ``7c1f8263c2d29eb86a0626ca19ce6b16cf9cb95b14ec224fb3889cb0c3b3f59d``
``dla_top``      ``560989e58320272cd60b6cd514a12f30b003bd39e8b94b5dca7a4611dfb842a3``
================ ================================================================

Own checks
----------

``make check-power-sources check-own check-own-selftest
check-floorplan-release`` passed on these runs and layouts, every
self-test failing as it should:

.. list-table::
   :header-rows: 1

   * - check
     - result on release 1.2
   * - flat timing across the hierarchy
     - 146 items pass; worst hold +11.5 ps (``rx_full`` at FF), +11.6 ps
       in scan shift at FF; ``core_clk`` insertion 289.1 ps and skew
       23.4 ps, rx insertion 264.5 ps and skew 22.1 ps, Gray pointer
       delay 199.4 ps and spread 6.5 ps, lane-input hold +447.4 ps at SS,
       as in release 1.1
   * - hand-off check
     - 276 figures within 1 ps, both levels, the spare lists in the
       manifests
   * - scan flush
     - all 30 chains of release 1.1 shift through release 1.2's final
       netlists
   * - unknown control outputs after reset
     - none, on the new RTL and on both final netlists (19 outputs)
   * - SLVT share
     - 1.6% in the partition, 5.0% at the top, 2.5% over the die
   * - floorplan and scan targets
     - pass on release 1.1's placed DEFs (utilization 59.3%), and on
       release 1.2's final DEFs, where utilization reads 66.8% in the
       partition with the tree, repairs, decap and spares and is not
       judged; the 15 and 27 spare scan flops are counted apart from the
       chains
   * - bump points
     - ``signoff/dla_top_power.toml`` matches release 1.1's routed top,
       whose grid the ECO keeps

``make latency`` on release 1.2's sources passed all 20 runs and left
``doc/latency_table.rst`` unchanged.

Release run on a fresh clone
----------------------------

Commit ``88024e1``, which holds the recorded figures, was cloned afresh,
its build folder empty, and ``make signoff`` ran with an empty HOME. It
rebuilt release 1.1 from commit ``aee17d3`` (both final DEFs equal to the
release's), ran the ECO of both levels (both final DEFs equal to the
recording runs', sums above), and gave SIGNOFF PASS under ``--release`` on
``dla_link`` (28 checks, record 18 of 18) and on ``dla_top`` (31 checks,
record 18 of 18, ``frozen``, ``faults`` and ``levels`` passing). Every own
check and self-test passed, and the make ended with exit 0 after 6,873 s
(115 minutes). The verdict lines are in
``runs/excerpts/2026-12-21-dla_link_eco-release.txt`` and
``runs/excerpts/2026-12-21-dla_top_eco-release.txt``.

Not checked
-----------

The eight new registers are on no scan chain, so the scan flush does not
shift through them, and scan does not test them. The default mutant draw
places no mutant in the new logic, and the fault check's eight bugs stand
in for it. The DRC check samples windows, and the top's draw in this run
is the default one. The spare cells are not simulated, since no fix uses
them yet.
