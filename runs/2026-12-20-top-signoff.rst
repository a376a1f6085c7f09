Whole sign-off of the top
=========================

First run
---------

``signoff run signoff/dla_top.toml -j 6 --record`` ran on the top routed by
commit ``a6df412`` (the layout of ``238cb93``, rebuilt after the constraint
split) and gave SIGNOFF FAIL: 26 checks pass, and ``ir``, ``drc`` and ``lvs``
fail. Slack passes in every mode at SS, TT and FF (setup +112.3 ps, hold
+2.9 ps at FF), and so do gatesim (22 of 22), coverage, mutants (27 of 30
and 20 of 20), crossings, clocks, electrical, equivalence and rtl.
::

    FAIL  lvs    fail gds/cells: 1 cells differ between the GDS and the database: dla_link is not drawn as in its library
    FAIL  ir     fail drop/VDD: 3.1426 % (at most 2.5), 22 mV at u_delay_line2.u_sram_high.u_macro (269.316, 18.048)
                 fail drop/VSS: 3.8589 % (at most 2.5), 27 mV at u_delay_line2.u_sram_low.u_macro (244.996, 17.664)
    FAIL  drc    fail rule/M4.AUX.3: 238 of 'M4 may not bend' at (233.74, 43.30) in dla_top ...
                 fail rule/M4.S.1: 276 ...   fail rule/M4.W.3: 1090 ...
                 fail rule/V6.S.1-2-3: 25452 of 'Min. spacing between V6 : 45nm' at (131.88, 23.76) in dla_top ...

Causes and fixes:

- ``lvs`` and the M4 rules: the GDS merge reused the top's via cell
  ``VIA_VIA45_1_2_58_58`` for the partition's cell of the same name, which
  is drawn differently, so every such via inside the partitions took the
  top's shape (0.384 instead of 0.184 um of M4). The merge now keeps a
  partition's own cells (commit ``7216547``).
- V6 spacing: the core grid's stacked vias from the M2 rails to the M7
  straps used pdngen's own cut pitch. They now take the 0.078 um cut pitch
  that the partition and SRAM grids already had.
- IR drop: the worst points are the SRAMs, which sign-off counts at about
  9.9 mW each (105.9 mW of macro power, of which 27.1 mW are the four
  partitions' own). The flow's own drop analysis on the routed top, with
  the grid rebuilt for each trial, compared the changes below. It read
  3.56% and 4.09% on this grid at 9.85 mW per SRAM, a little above
  sign-off's 3.14% and 3.86%.

  .. list-table::
     :header-rows: 1

     * - grid (flow analysis)
       - VDD, 4 mW per SRAM
       - VSS, 4 mW per SRAM
       - VDD, 9.85 mW
       - VSS, 9.85 mW
     * - as routed (M8/M9 mesh 20 um, M5 over SRAMs 2.7 um, M6 5.4 um)
       - 1.47%
       - 1.72%
       - 3.56%
       - 4.09%
     * - M6 over SRAMs at 2.7 um
       - 1.37%
       - 1.56%
       -
       -
     * - M5 over SRAMs at 1.35 um
       - 1.25%
       - 1.46%
       -
       -
     * - M7 landing straps at 2.7 um
       - 1.12%
       - 1.16%
       -
       -
     * - M8/M9 mesh at 10 um
       - 0.90%
       - 0.86%
       -
       -
     * - mesh at 10 um, M5 over SRAMs at 1.35 um (taken)
       - 0.73%
       - 0.68%
       - 1.74%
       - 1.65%

  The last is taken: M8 and M9 carry only power, and few signals cross the
  SRAMs on M5, so neither change costs routing, where denser M7 straps
  would take tracks from the mesh buses.

The Makefile also failed to rebuild the floorplan when only the power
grid script changed, and detailed routing when only the bump script
changed; both are now among the stamped inputs of their stages.

Second run
----------

The top of commit ``f7f0ad9`` (mesh at 10 um, the core stack's cut pitch,
rows 3 um clear of the macros, a 20 um SRAM channel, V4 kept off the SRAM
pin columns, the partitions' scan_clk pins delayed to their core_clk pins)
gave 28 passed checks and one failure, ``levels``:
::

    PASS  lvs    7 of 7 items passed
    PASS  drc    3 of 3 items passed
    PASS  ir     2 of 2 items passed            (2.01% at most, 14.1 mV)
    PASS  slack  63 of 63 items passed          (setup +159.7 ps SS, hold +2.0 ps FF)
    FAIL  levels fail dla_link: no run of its own has judged this GDS

``levels`` failed because the partition had been streamed again (same DEF
and netlist, new GDS header) after its passing run. Own flat timing on this
layout passes every item but one: scan_shift hold at FF, -0.2 ps on two
``rd_gray`` first stages in ``u_link0`` (core tree into rx tree), while the
``arm_echo`` first stages (rx tree into core tree) hold +5.3 ps. Delaying
the partitions' scan_clk pins had moved the miss from one direction to the
other: the two directions share a window of about 5 ps, set by the skew
between the partition's own rx and core sinks.

Fix: the partition puts one buffer ahead of each of its 14 crossing first
stages (``crossing_pad``), which widens that window by about 10 ps in both
directions. The crossings are asynchronous in function and bounded by a
maximum delay of 800 ps, so the buffer costs nothing there. The
partition's flow hold in scan shift went from +4.9 to +9.7 ps.

Third run
---------

On the partition with its crossing pads (commit ``15d2663``) and the top
rebuilt on its views, the partition's own run gave SIGNOFF PASS first, and
then the top's gave SIGNOFF PASS with 29 checks passed, ``levels``
included. The verdict lines are in ``excerpts/2026-12-20-dla_top-signoff.txt``.

=================== ======================= ======================= =======================
figure              first run               second run              third run
=================== ======================= ======================= =======================
verdict             FAIL (ir, drc, lvs)     FAIL (levels)           PASS
setup slack (SS)    +112.3 ps               +159.7 ps               +46.8 ps (func_half)
hold slack (FF)     +2.9 ps                 +2.0 ps                 +4.1 ps
IR drop             3.86%                   2.01%                   2.03%
DRC                 27,056 markers          0                       0
power               120.0 mW                93.0 mW                 120.2 mW
placed cells        23,877                  23,781                  23,795
=================== ======================= ======================= =======================

The power figure follows the workload's activity at the SRAMs, which only
their typical view and the specification's 4 mW describe, so it is an
estimate; the drop was computed at the same power.

Own flat timing on this layout passes every item but one, scan-shift hold
at FF: -2.9 ps on the five ``rd_gray`` first stages of ``u_link0``. The
worst path shows the cause:
::

    capture: scan_clk ... clkbuf_leaf_4_scan_clk (132.4 ps) -> u_link0 scan mux -> rx tree -> meta CLK 260.4 ps
    launch:  scan_clk ... core mux -> clkbuf_leaf_0__06449_ (110.5 ps) -> u_link0 core tree -> rd_gray CLK 213.7 ps
    data:    rd_gray QN 253.3 ps, pad buffer 271.5 ps; required 274.5 ps; slack -2.9 ps

The top's scan tree reaches the partitions' scan_clk pins about 22 ps after
its core tree reaches their core_clk pins, which only the core-to-rx
direction pays for; the rx-to-core first stages hold +18.3 ps. This stays
in ``signoff/pending``.

Trial: a second pad on the core-to-rx first stages
--------------------------------------------------

A second buffer ahead of the six core-to-rx first stages of the partition
(``rd_gray`` and ``arm``), with both levels rebuilt from it and timed flat
on the parasitics of ``signoff run ... --only parasitics``, moved the miss
instead of removing it:
::

    FAIL scan_shift_FF hold scan_clk: WNS -3.8 ps, TNS -3.8 ps, 1 violating endpoints
    u_link1/u_elastic_buffer.u_arm_echo_sync.meta$_DFF_P_/D   -3.8 (rx tree into core tree)

In that rebuild the top's clock tree step placed the partitions' scan_clk
pins differently against their core_clk pins (its slow-corner estimates
read between -24 and +6 ps per partition), so a one-sided pad cannot hold
the window. The trial was not committed. The next change is a pad of two
buffers in both directions, which widens the window to about 50 ps, and a
balance at the top that aims at the middle of it at the fast corner,
where flat timing fails, rather than at the slow corner.

Fourth run
----------

With two buffers ahead of every crossing first stage in the partition
(commit ``0c83fd7``), both levels were rebuilt. The partition's own run gave
SIGNOFF PASS (26 checks), then the top's gave SIGNOFF PASS with 29 checks:
setup +145.2 ps (SS), hold +4.1 ps (FF), IR drop 2.03%, DRC and LVS clean,
120.8 mW, 65,682 cells over all levels. Own flat timing on these two runs'
netlists and parasitics passes all 146 items; scan-shift hold at FF is
+4.1 ps on the top's own scan flops, and the partitions' crossing first
stages are no longer among the worst. This run's excerpt replaces the
third's in ``excerpts/2026-12-20-dla_top-signoff.txt``, and its figures are
in ``signoff.csv``. ``signoff/pending`` is empty.
