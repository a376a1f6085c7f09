Top level from the clock tree to GDS
====================================

Each record gives the cause, the fix and the figures before and after. Times
are at the slow corner (SS) with 5% OCV unless a corner is named. "Flow"
figures come from the flow's own reports, "sign-off" figures from
``signoff run ... --only slack,electrical,clocks``.

T1. Top: SRAM clock pins on the register tree
---------------------------------------------

With the SRAM clock pins held off the tree and then put on the leaf net of
the nearest register of their delay line, the top's tree step inserted
1,567 hold buffers at 693 endpoints; 658 of them sat in front of SRAM
inputs (wdata_in 573, raddr_in 70, waddr_in 15), whose Liberty asks 50 ps
of hold (55 ps with the 10% derate of the typical-only view), and 405 in
front of u_regs D pins (core to hclk in scan shift).

A first try hung the SRAM pins straight on a net two levels above the
leaf. Their 25 fF pins then slowed that trunk: core_clk skew went from 58
to 214 ps and hold buffers to 3,389. Taken back.

Fix: each SRAM gets a BUFx12f SLVT clock buffer of its own, fed three
levels above the leaf of its nearest register (``sram_clock_lead_levels``).
The SRAM then clocks about 40 ps before its registers at SS.

.. list-table::
   :header-rows: 1

   * - run
     - hold before repair (ps)
     - endpoints
     - hold buffers
     - core_clk skew (ps)
   * - leaf net
     - -27.3
     - 693
     - 1,609
     - 78
   * - trunk net, no buffer
     - -128.9
     - 771
     - 3,431
     - 214
   * - own buffer, 3 levels up
     - -6.3
     - 131
     - 270
     - 58

T2. Top: port buffers of pass-through lanes stood in the strip
--------------------------------------------------------------

At global route the lane inputs failed by up to 175 ps (rx_full_2). The
phy_data ports meet only the partitions' lane_data pins 2 um below, but
buffer_ports had given each a buffer, and no rows lie between the north
edge and the partitions, so the buffer stood in the strip, 60 to 90 um
south, with the net going down and back up:
::

    phy_data_1[28] (in)     26.16 fF   52.82   452.82
    rebuffer12825/Y                    105.49  558.31
    ... four load_slew buffers ...
    u_link1/lane_data[28]              26.53   724.39   slack -118.52

Fix: detailed placement takes the buffer off every port that meets only
a hardened block (561 ports: lanes and the pass-through scan pins); the
block buffers its own pins.

.. list-table::
   :header-rows: 1

   * - run
     - rx_full WNS at grt (ps)
     - rx_half WNS (ps)
     - core_clk WNS (ps)
   * - buffered lanes
     - -175.2
     - -106.2
     - +13.0
   * - direct lanes
     - +175.5
     - +245.0
     - +32.8

T3. Top: SRAM pins off the M4 tracks
------------------------------------

Detailed routing stopped at once: 1,680 SRAM pins had no
access point. The floorplan put the SRAMs at the core's lower edge,
y = 1.080 um; their M4 pins have centres at 0.060 + 0.096 k um, and the
M4 tracks run at 0.012 + 0.048 k um, so every pin lay half a track off.

Fix: the floorplan lifts each SRAM to the next y that puts its pins on
the M4 tracks (1.104 um).

T4. Top: SRAM pins on the M5 track grid
---------------------------------------

With the SRAMs lifted onto the M4 tracks, detailed routing ended with
1,416 violations (738 M4 spacing, 312 M4 shorts, 218 M4 end-of-line
keep-outs), all within 0.1 um of the west-facing SRAMs' pin columns
(x = 59.5, 162, 265, 368 um) and none at the mirrored SRAMs' east-facing
pins:
::

    Metal Spacing net:_06006_ net:VSS 59.5550 1.9680 59.5680 2.0160 M4
    Metal Spacing net:_06006_ inst:u_delay_line0.u_sram_high.u_macro ...

The west-facing columns lay right under M5 tracks (x snapped to 0.048),
so the router entered them by V4 from above, and the via landings came
within spacing of the SRAM's own M4 supply rails, which start 24 nm
inside the pins. The mirrored columns lie between M5 tracks and are
entered along M4.

Fix: the west-facing SRAM takes the mirrored one's phase on the M3 and
M5 grids (0.144 um). Detailed routing then ended with 0 violations.

T5. Top: scan shift between the core and hclk trees
---------------------------------------------------

In scan shift one clock runs the core tree (which also feeds the
partitions, about 266 ps at SS) and the hclk tree (about 147 ps). The scan
tree reached the hclk root mux late to make up for it, by 78 ps too much
at FF after global routing, and the core-to-hclk status bundle (and the
delay lines' scan paths) took 920 and ~1,000 hold buffers at global route:
::

    u_regs_core.status_hold_q[1] CLK   253.06   (scan_shift, FF)
    u_regs.irq_status_q[0]       CLK   331.69

Fix, in two parts (flow/dla_top.tcl):

1. Six SLVT BUFx4 go behind the hclk root mux before the trees are built,
   so that the hclk tree (263 ps) matches the core tree (266 ps) and the
   scan tree is balanced against both.
2. The scan tree then still left the hclk registers 39 ps early under
   scan_clk at SS; two SLVT BUFx4 ahead of the hclk mux's scan input
   closed that to 2 ps (``scan_balance``).

A try that rebuilt the scan tree alone after the delays
(``clock_tree_synthesis -clk_nets scan_clk``) rebuilt through the muxes,
8,454 um of wire and 245 ps of skew, and was taken back.

.. list-table::
   :header-rows: 1

   * - run
     - hold before repair at tree (ps)
     - hold buffers at tree
     - scan_clk spread SS (ps)
   * - no hclk delay
     - -6.3 (131 ends)
     - 286
     - 94
   * - hclk delay, no scan trim
     - -27.6 (65 ends)
     - 223
     - 103
   * - hclk delay and scan trim
     - -2.4 (2 ends)
     - 67
     - 70

T6. Top: hold repair on global routes over-pads
-----------------------------------------------

Even with the trees balanced, the global-route step padded 108 failing
ends (and every end within the 6 ps margin) with 1,843 hold buffers. On
the global routes the top's core tree read 281 ps mean and 51 ps skew at
FF; once routed and extracted the same tree read 248 ps and 38.5 ps. The
global-route estimate of the long top clock nets is pessimistic.

Fix: at global route the top repairs hold only where it fails (margin 0,
``grt_hold_margin``); the ECO stage on extracted wires pads to its margin.

T7. Top sign-off: port buffers at the lanes, rows above the partitions
----------------------------------------------------------------------

First sign-off of the routed top (slack, electrical, clocks):
::

    FAIL  electrical   fail port_buffers: 516 ports meet logic with no buffer or pad between: phy_data_0[0], ...
    PASS  slack        63 of 63 items passed

Sign-off counts a partition's pin as logic, so the lanes need a buffer at
the top's port too (T2 had taken them off, because no row lay within
50 um of those pins). At the same time the mesh outputs' buffers stood in
the channels and end spaces near the north edge, and the mesh buses ran
along the north gap on M4 instead of north over the partitions on M7
(one other net, 53 um, used M7 over a partition; no mesh net did).

Fix: the floorplan takes rows up into the 2 um gap above the partitions
(six rows, 0.2 um short of the die edge), so that every north port's
buffer stands next to its pin; buffer_ports moved from detailed to global
placement, so that the placer sees the buffers; the take-off of T2 is
gone. Placed timing (flow constraints, SS): core_clk +14.1 ps (was -8.7).

Follow-ups found on the way:

- The rows above the partitions were cut by the tap cells' macro halo
  (1.08 um in y), so the lane buffers still stood in the channels and end
  spaces (input88 at x = 3.3 um) and the lanes failed by up to 74 ps at
  global route. The halo now applies in x only (``macro_halo_y 0``), for
  the taps and for the SRAMs' grid, whose pins face sideways. Placed
  timing then: core_clk +13.4 ps, rx_full +183 ps, scan_clk +62 ps.
- With buffer_ports before global placement, the scan inputs (stitched
  after it) had no buffer, and the link's sign-off failed port_buffers on
  scan_in[0..4]. Detailed placement now buffers each scan input that meets
  logic directly.

The fix of T7 is in commit ``8a92ced``; its two follow-ups are not committed
yet. The routed top in the README's figures was built before T7, and no
whole sign-off run has checked the top since.
