Top: signals across the SRAM pairs
==================================

After the reset change of commit ``f070eaf`` both levels were rebuilt from
a clean build folder. The partition routed with 0 violations and the ECO
left core_clk at +55.2 ps and hold at +4.9 ps (scan_clk, FF). The top's
detailed routing, however, stopped with 154 violations:
::

    [WARNING DRT-9910] 156 violations are left after 9 rounds; this layout does not close.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0. Cure: fewer wires over blocks
      (most over u_delay_line1.u_sram_low.u_macro) ...

    54 Metal Spacing, 42 Short, 38 end-of-line, 20 Cut Spacing, 2 Corner Spacing
    78 on M4, 56 on M6, 20 on V5 and V6, 2 on M5

Two groups: end-of-line spacing between M4 wires and the SRAM's
obstruction at the east-facing pin columns of all four low SRAMs, and a
cluster over the east half of link 1's low SRAM (x = 139 to 143 um, y = 14
to 31 um) on M5, M6 and their vias. The congestion map of global routing
showed the hottest cells over link 1's SRAM pair.

Diagnosis
---------

Counted at detailed placement, the channel between link 1's SRAMs held
logic at 55% of its area, against about 25% in the other three channels.
The extra cells are the register file, the core-side registers, the skew
tracker and the sync distribution, which the placer put at x = 115 to
210 um, over link 1's SRAM pair, because they talk to all four links and
to the AHB pins on the west edge. Their wires cross the SRAMs east to
west, where M6 is the only horizontal layer free of the SRAM's
obstruction, and the SRAM grid's M6 straps (0.288 um pairs every 2.7 um)
took about a quarter of its tracks.

Trials
------

- A region for the shared modules between the second and third SRAM
  pairs. Only 1,033 of their cells carry the modules' names in the
  synthesized netlist, so the rest of their logic stayed where it was, the
  channels of both pairs filled further, hclk missed by 381 ps at placement,
  and 856 cells spilled into the 10 um channel between partitions 1 and 2.
  Global routing failed there (GRT-0232, horizontal capacity 0 at
  y = 55 to 59 um, since the partitions own M1 to M6). Not kept.
- The rows in the channels between and beside the partitions removed.
  Kept: no cell stands where its wires cannot leave sideways below M7.
- The M6 straps over the SRAMs at 5.4 um instead of 2.7 um. Kept: the M5
  straps still meet every SRAM supply pin, and the top's drop is judged by
  the sign-off run at the bump points.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - global route overflow
     - detailed route violations
     - core_clk setup after ECO (ps)
     - hold after ECO (ps)
   * - rebuild, commit ``e22f1eb``
     - 0
     - 154
     -
     -
   * - region trial
     - failed (GRT-0232)
     -
     -
     -
   * - rows out of channels, M6 straps at 5.4 um, commit ``238cb93``
     - 0
     - 0 (124 s)
     - +100.9
     - +4.0 (core_clk and scan_clk, FF)

The figures are the flow's own (SS setup, FF hold, 5% OCV). The sign-off
figures of this layout are in the top's sign-off record.
