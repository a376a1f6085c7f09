Link partition from the clock tree to GDS
=========================================

Each record gives the cause, the fix and the figures before and after. Times
are at the slow corner (SS) with 5% OCV unless a corner is named. "Flow"
figures come from the flow's own reports, "sign-off" figures from
``signoff run ... --only slack,electrical,clocks``.

L1. Link rx tree over its insertion budget with the default buffers
-------------------------------------------------------------------

The first tree on the link took the library's default clock buffers (RVT,
BUFx4 to BUFx24). Its rx tree ran 7 to 9 levels deep behind the two mux
stages and reached 370 ps at the latest register (limit 350 ps). The tree
builder's own estimate was 332 to 352 ps with 20 ps of skew and an 80 ps slew
at the worst register.

Fix: a buffer list of SLVT BUFx12f, BUFx16f and BUFx24 (flow/dla_link.tcl,
``cts_options``). A try with the same list in LVT reached 311 ps.

.. list-table::
   :header-rows: 1

   * - tree buffers
     - rx insertion min / max (ps)
     - rx skew (ps)
     - clock buffers
   * - default (RVT)
     - 285 / 370
     - 85
     - 544
   * - LVT x12f-x24
     - 246 / 311
     - 65
     - 265
   * - SLVT x12f-x24
     - 222 / 286
     - 64
     - 233

L2. Hold margin of 15 ps padded every scan shift path
-----------------------------------------------------

With a hold margin of 15 ps, repair inserted 1,967 hold buffers (+5.3%
area) at 1,862 endpoints. The hold slack histogram before repair at FF
showed most scan-in (SI) paths at 5 to 20 ps, a flop's QN straight into
the next SI: 999 endpoints in the 5-10 ps bin, 6,766 in 10-15 ps. Flat
timing loses 4 to 6 ps of hold against a block alone, so that is the
margin needed.

Fix: hold margin 6 ps. Repair then inserted 182 buffers at 73 endpoints.

L3. First sign-off of the routed link: port buffers and scan-shift output hold
------------------------------------------------------------------------------
::

    FAIL  electrical   fail port_buffers: 139 ports meet logic with no buffer or pad between
    FAIL  slack        fail output_hold/scan_shift/FF: -0.021982 ns, u_elastic_buffer.eb_data[118]$_DFF_P_/QN to eb_data[118]; 152 of 157 endpoints miss

Causes: the placement never buffered the ports; and the flow repaired only
the flow constraints, in which the core-side outputs are timed against
core_clk, never against scan_clk, whose mean arrival in scan shift (158 ps)
lay 95 ps after the core tree (64 ps).

Fix: ``buffer_ports`` with ``set_opt_config -keep_port_buffers 1`` at detailed
placement, and every stage from the tree on times the three sign-off modes
at both corners beside the flow constraints (``read_modes``, 8 scenes).

Sign-off after the fix: electrical, slack and clocks pass; setup 7.3 ps
(output eb_data[53], squeezed between its 660 ps output budget and the
scan-shift hold padding), hold 3.4 ps at FF (an SI path).

L4. Core tree delayed to meet the rx tree in scan shift
-------------------------------------------------------

In scan shift one clock runs both trees of the link. The core tree (65 ps)
reached its registers about 100 ps before the rx tree does under scan_clk,
so 157 core-side outputs and the crossings into the rx tree needed hold
padding, and the padding cost the func-mode output setup (L3).

Fix: after the tree is built, SLVT/RVT buffers go ahead of the core tree's
root, one at a time, until the core tree's mean latency is within 15 ps of
the rx tree's under scan_clk (``root_delay`` in flow/dla_link.tcl). Three
RVT BUFx4 did it. The hold margin went to 10 ps at the same time, since
sign-off read 3 ps less hold than the flow's own global-route estimate.

.. list-table::
   :header-rows: 1

   * - run
     - core mean (ps)
     - scan_clk spread (ps)
     - hold buffers (tree + grt)
     - flow WNS (ps)
   * - L3 (margin 6)
     - 64
     - 131
     - 567 + 407
     - -2.6
   * - L4 (margin 10)
     - 155
     - 46
     - 306 + 294
     - +75.5

L5. Core root delay in SLVT to track the top's tree across corners
------------------------------------------------------------------

With RVT BUFx4 at the core root, the link's core tree scaled from SS to FF
by 0.54 while the top's SLVT tree scaled by 0.66. Balanced at SS, the
top's delay-line input registers then clocked 45 ps after the link's
eb_data registers at FF, and 230 partition-to-top paths needed hold
buffers (func_half, FF: u_link2/eb_data[66] to u_delay_line2.in_data_q[66]).

Fix: ``root_delay_cell BUFx4_ASAP7_75t_SL`` (five buffers in place of three).
The link's core tree then runs 162 ps at SS and 104 ps at FF (0.64).
