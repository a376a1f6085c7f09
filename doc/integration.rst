Integration notes
=================

This document is for the chip integrator who places ``dla_top`` in the
processor. The ports, registers and reset behaviour are specified in
``interface.rst``. The block's size, clocks and floorplan are derived in
``plan.rst``.

Hand-off views
--------------

``make handoff`` builds both levels to GDS, writes each level's views, and
collects them under ``build/handoff/dla_top/`` and ``build/handoff/dla_link/``.

============== ========================================= ===================================
view           file in ``build/handoff/<level>/``        source
============== ========================================= ===================================
GDS            ``final.gds``                             the routed level, partitions merged
DEF            ``final.def``                             the routed level
netlist        ``final.v``                               the routed level, without fill,
                                                         taps and decap
LEF            ``<level>.lef``                           abstract of the routed level
Liberty        ``<level>_ss.lib``, ``_tt.lib``,          one timing model per corner, each
               ``_ff.lib``                               written in a session of its own
SPEF           ``<level>.spef``                          extraction of the routed level
constraints    ``<level>*.sdc``                          the flow constraints, the view
                                                         constraints and the three modes
============== ========================================= ===================================

The timing models are written from ``<level>_view.sdc``, which has every
clock and the interface budgets but no drivers or derates, so that the level
above applies its own. One set of extraction rules serves every corner, so
one SPEF serves them all.

The SRAM macro ``fakeregfile_128x64`` has no layout in the kit, so its cell in
the GDS is empty, and its timing view is typical only. Timing through it is
derated by 10% and is an estimate.

Clocks
------

``core_clk`` enters at the middle of the south edge and runs at 941 ps. It is
17 times the 62.5 MHz board reference, and the tester relies on that ratio:
the sync period is 17*K core cycles, and the link frames are 16*K (full rate)
or 8*K (half rate) words of the same reference. The block's own tree reaches
its registers, and those of the four partitions, about 320 ps after the pin
at the slow corner. Balance the chip's core tree to the pin, not to the
registers.

The PHY clocks ``rx_full_clk_<n>`` and ``rx_half_clk_<n>`` enter on the north
edge above their partition. Only one of each pair needs to run. Stop the
unused one, or leave it running, as you like: the glitch-free mux in the
partition selects the rate that ``CTRL.RATE`` asks for while the write side
is held in reset.

``hclk`` (400 MHz) and ``scan_clk`` (100 MHz) enter on the west edge.

Inputs and outputs
------------------

Every input expects a driver no stronger than ``BUFx2_ASAP7_75t_R`` and every
output drives 4 fF. The budgets are those of the specification.

================================= ======================================================
ports                             budget
================================= ======================================================
``phy_data_<n>``                  valid 400 ps (full rate) or 800 ps (half rate) after
                                  the rising edge of the PHY clock at the pin, held
                                  200 ps after it
``mesh_data_<n>``, ``_valid``,    valid 425 ps before the next ``core_clk`` edge
``_start``
``sync_in``                       valid 470 ps before the capturing ``core_clk`` edge
AHB inputs and outputs            1.25 ns of ``hclk``
================================= ======================================================

The lane inputs meet only the partitions' pins, 2 um below the north edge, so
they are buffered inside the partition.

Power
-----

The supplies are ``VDD`` and ``VSS``. The top's grid is a mesh on M8 and M9,
fed at the bump points that ``signoff/dla_top.toml`` lists under
``[power]``: the chip's bumps must sit over those points, at a pitch of 40 um
per rail or finer, with a ``VDD`` and ``VSS`` pair over each link's SRAM
pair. The static drop is budgeted at 0.5% inside each partition and 2.5% at
the top.

Resets and start-up
-------------------

Release ``core_rst_n``, ``rx_rst_n`` and ``hresetn`` in any order. Then
program ``FRAME``, ``LATENCY``, ``WINDOW`` and ``OPEN``, and set ``CTRL.EN``.
Every enabled link trains and opens at the sync that ``OPEN.SYNCS`` names, so
the first delivered frame is the same in every run. Wait for
``IRQ_STATUS.LINK_UP`` of every link, or poll ``LINK_STATUS``.

Choose ``TARGET`` at least 8 cycles above the largest ``RELEASE`` that the
links measure, and ``K`` so that a frame of 17*K cycles exceeds the largest
``ARRIVAL`` by 16 cycles. ``doc/latency_table.rst`` gives the values that the
latency runs measured.

Scan
----

In ``scan_mode`` every tree carries ``scan_clk`` and every reset
synchronizer is held inactive. There are 30 chains of at most 1,009 flops.
Chains 6n to 6n+5 belong to link n, 24 to 28 to the top's core clock and 29
to its ``hclk``. ASAP7's scan flops have only an inverted output, so a chain
inverts its data when it holds an odd number of flops; the chain lengths are
in ``build/<level>/5_scan_chains.txt``.
