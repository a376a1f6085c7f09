Third pad on the partition's crossings (trial)
==============================================

On the layouts of release 1.0, flat timing across the hierarchy gives
+8.8 ps of hold in scan shift at FF on the crossings from rx to core inside
``u_link1``, under the flow's 10 ps margin (``runs/2026-12-20-release.rst``).
The partition alone holds these paths at 31 to 37 ps, because two buffers
stand ahead of each crossing's first stage (``crossing_pad``), and the
top's trees take up to about 23 ps of that, since they reach a partition's
scan_clk and core_clk pins along different branches.

The trial gave each first stage a third buffer (``crossing_pad`` count 3
in ``flow/dla_link.tcl``) and rebuilt both levels from an empty build
folder in a scratch clone with ``THREADS=6``. Slack was then checked with
``signoff run --only slack`` on each level and with the project's flat
timing on those runs' netlists and parasitics. No whole sign-off was run
on the trial layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - trial
   * - partition setup, sign-off (ps)
     - +70.0
     - +69.1
   * - partition hold at FF, sign-off (ps)
     - +11.4
     - +11.5
   * - top setup, sign-off (ps)
     - +165.8
     - +167.1
   * - top hold at FF, sign-off (ps)
     - +13.9
     - +11.9
   * - flat hold at FF, scan shift (ps)
     - +8.8
     - +11.6
   * - flat hold at FF, core_clk and rx clocks (ps)
     - +13.9, +11.4
     - +11.9, +11.5
   * - Gray pointer delay at SS, flat (ps, limit 800)
     - 175.2
     - 199.4
   * - flat timing items
     - 146 pass
     - 146 pass
   * - partition ECO, top ECO (logic cells added)
     - 284, 1,801
     - 267, 121
   * - router violations
     - 0
     - 0

The third buffer adds 14 cells to each partition and 24 ps to each Gray
pointer bit, and brings every flat hold item to at least 11.5 ps. The top
rebuilt on the trial's partition views came out of routing with a
different hold profile, so its ECO added 121 cells where the release's
added 1,801. The change is not in the flow yet. It needs the whole
sign-off of both levels at ``THREADS=8`` and the release bars again.

The flow took the change at commit ``4bbeb24``. The rebuild at
``THREADS=8`` and its whole sign-off runs gave the trial's slack figures
again (``runs/2026-12-21-release.rst``).
