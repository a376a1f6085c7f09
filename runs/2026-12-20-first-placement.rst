First placement of both levels
==============================

Both levels were placed with scan flops swapped in and chains stitched, and
timed at SS with 5% OCV, the specification's uncertainty and ideal clocks.

=========== ========== ========== ========== ===========
level       clock      WNS (ps)   TNS (ps)   failing
=========== ========== ========== ========== ===========
dla_link    core_clk   +26.5      0          0
dla_link    rx_full    +24.8      0          0
dla_link    rx_half    +94.8      0          0
dla_top     core_clk   -504.3     -19,381    210
dla_top     hclk       -92.7      -317       7
=========== ========== ========== ========== ===========

The partition places at 58.0% on a core of 90.1 x 49.7 um and meets every
clock. On an earlier RTL its core clock missed by 47 ps, on the path from the
elastic buffer's occupancy through the window check to the read enable, which
selects the 16:1 read multiplexer of 129 bits.

The top misses by far, and every failing path has an RTL cause:

* ``u_delay_line3.mesh_start_q`` to ``mesh_start_3`` (-504 ps). The skew
  tracker also reads the mesh output register, so the placer pulls it west,
  away from its pin.
* One core reset synchronizer at the west end resets all four delay lines and
  sequencers across 400 um (-201 ps, 128 endpoints).
* ``u_regs_core.config_q`` to the sequencers (-143 ps).
* ``u_ahb_slave`` to ``hrdata`` (-92.7 ps on hclk): the read data leaves the
  block through logic, not from a register.

The fix is in the RTL: mesh ports with registers of their own, a reset
synchronizer for each link, a register stage for the configuration of each
link, and registered AHB outputs.

The scan chains also came out longer than planned: 1,260 flops on each of the
partition's four rx chains and 1,125 on each of the top's four core chains.
The chain counts were raised to five rx chains a partition and five core
chains at the top.

After the RTL changes the top placed with every clock met.

=========== ========== ================ ================
level       clock      WNS before (ps)  WNS after (ps)
=========== ========== ================ ================
dla_top     core_clk   -504.3           +10.5
dla_top     hclk       -92.7            +76.2
dla_link    core_clk   +26.5            +39.5
=========== ========== ================ ================

The worst top path left is the sequencer's own next-state logic
(``u_retrain_seq3.state_q`` to ``step_q``). Placement results moved by 50 to
100 ps from run to run while the flow itself changed, so the figures are
indicative rather than a controlled comparison.
