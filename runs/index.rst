Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Times are in ps, at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV, and come from the flow's own reports unless the row names the sign-off
command. Hold, overflow and DRC are empty until the stage that gives them is
reached.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 10 10 10 8 8 8 10

   * - run
     - commit
     - stage reached
     - level
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um²)
   * - `2026-12-20 first synthesis <2026-12-20-first-synthesis.rst>`_
     - 31178c1
     - synthesis
     - dla_link
     -
     -
     -
     -
     -
     - 10,559 cells
   * - `2026-12-20 testbench <2026-12-20-bench.rst>`_
     - 841de75
     - RTL simulation
     - both
     -
     -
     -
     -
     -
     -
   * - `2026-12-20 first placement <2026-12-20-first-placement.rst>`_
     - 5a6f8ea
     - detailed placement
     - dla_link
     - +24.8 (rx_full)
     - 0
     -
     -
     -
     - 2,597
   * - `2026-12-20 first placement <2026-12-20-first-placement.rst>`_
     - 5a6f8ea
     - detailed placement
     - dla_top
     - -504.3 (core_clk)
     - -19,381
     -
     -
     -
     - 2,762 and 21,384 of macros
   * - `2026-12-20 top pipelining <2026-12-20-first-placement.rst>`_
     - 9f5758a
     - detailed placement
     - dla_top
     - +10.5 (core_clk)
     - 0
     -
     -
     -
     -
   * - `2026-12-20 link clock tree and route <2026-12-20-link-tree-and-route.rst>`_
     - 8a92ced
     - GDS, sign-off
     - dla_link
     - +77.9 (sign-off)
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 2,804
   * - `2026-12-20 top clock tree and route <2026-12-20-top-tree-and-route.rst>`_
     - 8a92ced
     - GDS
     - dla_top
     - +25.6 (core_clk, flow)
     - 0
     - +7.6 (FF, flow)
     -
     - 0 (router)
     - 25,354 with macros
   * - `2026-12-20 link sign-off <2026-12-20-link-signoff.rst>`_
     - 8a92ced
     - sign-off
     - dla_link
     - +77.9
     - 0
     - +9.8
     - 0
     - 0
     - 2,804
   * - `2026-12-20 random start states <2026-12-20-random-start.rst>`_
     - f070eaf
     - RTL and gate simulation
     - both
     -
     -
     -
     -
     -
     -
   * - `2026-12-20 partition rebuild <2026-12-20-top-sram-crossing.rst>`_
     - f070eaf
     - GDS
     - dla_link
     - +55.2 (core_clk, flow)
     - 0
     - +4.9 (FF, flow)
     - 0
     - 0 (router)
     - 2,957
   * - `2026-12-20 top SRAM crossing <2026-12-20-top-sram-crossing.rst>`_
     - e22f1eb
     - detailed route
     - dla_top
     - +115.3 (core_clk, grt)
     - 0
     - +2.3 (FF, grt)
     - 0
     - 154 (router)
     -
   * - `2026-12-20 top SRAM crossing <2026-12-20-top-sram-crossing.rst>`_
     - 238cb93
     - GDS
     - dla_top
     - +100.9 (core_clk, flow)
     - 0
     - +4.0 (FF, flow)
     - 0
     - 0 (router)
     -
   * - `2026-12-20 link sign-off, second run <2026-12-20-link-signoff.rst>`_
     - f070eaf
     - sign-off, PASS
     - dla_link
     - +66.2 (sign-off)
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 2,957
   * - `2026-12-20 top sign-off, first run <2026-12-20-top-signoff.rst>`_
     - a6df412
     - sign-off, FAIL (ir, drc, lvs)
     - dla_top
     - +112.3 (sign-off)
     - 0
     - +2.9 (FF)
     - 0
     - 27,056
     - 3,660
   * - `2026-12-20 top sign-off, second run <2026-12-20-top-signoff.rst>`_
     - f7f0ad9
     - sign-off, FAIL (levels)
     - dla_top
     - +159.7 (sign-off)
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 3,637
   * - `2026-12-20 link sign-off, third run <2026-12-20-link-signoff.rst>`_
     - 15d2663
     - sign-off, PASS
     - dla_link
     - +69.4 (sign-off)
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 2,960
   * - `2026-12-20 top sign-off, third run <2026-12-20-top-signoff.rst>`_
     - 15d2663
     - sign-off, PASS; flat hold -2.9 (scan shift, FF)
     - dla_top
     - +46.8 (sign-off)
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 3,650
   * - `2026-12-20 link sign-off, fourth run <2026-12-20-link-signoff.rst>`_
     - 0c83fd7
     - sign-off, PASS
     - dla_link
     - +50.7 (sign-off)
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 2,970
   * - `2026-12-20 top sign-off, fourth run <2026-12-20-top-signoff.rst>`_
     - 0c83fd7
     - sign-off, PASS; own checks PASS
     - dla_top
     - +145.2 (sign-off)
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 3,789
   * - `2026-12-20 hand-off check <2026-12-20-handoff-check.rst>`_
     - cd036d9
     - hand-off, own check PASS
     - both
     - +42.6 (dla_link, hand-off SPEF)
     - 0
     - +3.4 (dla_top FF, hand-off SPEF)
     -
     -
     -
   * - `2026-12-20 testbench, mutant survivors <2026-12-20-bench.rst>`_
     - e8d90ba
     - RTL simulation, mutants
     - both
     -
     -
     -
     -
     -
     -
   * - `2026-12-20 partition IR drop <2026-12-20-partition-drop.rst>`_
     - 7b4f490
     - GDS; sign-off ir, slack, grid, routing, power, lvs
     - dla_link
     - +70.0 (sign-off)
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 2,974 (flow)
   * - `2026-12-20 partition IR drop <2026-12-20-partition-drop.rst>`_
     - 7b4f490
     - GDS; sign-off ir, slack
     - dla_top
     - +165.8 (sign-off)
     - 0
     - +0.3 (FF)
     - 0
     - 0
     - 25,348 (flow, with the partitions)
   * - `2026-12-20 ECO stage <2026-12-20-eco-stage.rst>`_
     - 5888044
     - ECO, GDS; slack and electrical PASS
     - dla_link
     - +50.7 (sign-off)
     - 0
     - +12.5 (FF)
     - 0
     - 0 (router)
     -
   * - `2026-12-20 ECO stage <2026-12-20-eco-stage.rst>`_
     - 5888044
     - ECO, GDS; slack and electrical PASS
     - dla_top
     - +161.2 (sign-off)
     - 0
     - +11.7 (FF)
     - 0
     - 0 (router)
     -
   * - `2026-12-20 release, recording runs <2026-12-20-release.rst>`_
     - fe264d6
     - sign-off, PASS; own checks PASS
     - dla_link
     - +70.0 (sign-off)
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 2,975.8
   * - `2026-12-20 release, recording runs <2026-12-20-release.rst>`_
     - fe264d6
     - sign-off, PASS; own checks PASS
     - dla_top
     - +165.8 (sign-off)
     - 0
     - +13.9 (FF); +8.8 flat
     - 0
     - 0
     - 3,814.4
   * - `2026-12-20 third crossing pad, trial <2026-12-20-third-crossing-pad.rst>`_
     - a38d77e + trial
     - sign-off slack; flat timing PASS
     - both
     - +69.1, +167.1 (sign-off)
     - 0
     - +11.5, +11.9 (FF); +11.6 flat
     - 0
     - 0 (router)
     -
   * - `2026-12-21 release 1.1, recording runs <2026-12-21-release.rst>`_
     - 4bbeb24
     - sign-off, PASS; own checks PASS
     - dla_link
     - +69.1 (sign-off)
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 2,976.4
   * - `2026-12-21 release 1.1, recording runs <2026-12-21-release.rst>`_
     - 4bbeb24
     - sign-off, PASS; own checks PASS
     - dla_top
     - +167.1 (sign-off)
     - 0
     - +11.9 (FF); +11.5 flat (+11.6 scan shift)
     - 0
     - 0
     - 3,675.3
   * - `2026-12-21 LINK_DOWN interrupt <2026-12-21-link-down.rst>`_
     - release 1.2 sources
     - RTL simulation; faults caught
     - dla_top
     -
     -
     -
     -
     -
     -
   * - `2026-12-21 release 1.2, ECO of release 1.1 <2026-12-21-eco-link-down.rst>`_
     - ``8965dc6``
     - sign-off, PASS; own checks PASS
     - dla_link
     - +69.1 (sign-off)
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 3,003.9
   * - `2026-12-21 release 1.2, ECO of release 1.1 <2026-12-21-eco-link-down.rst>`_
     - ``8965dc6``
     - sign-off, PASS; own checks PASS
     - dla_top
     - +167.1 (sign-off)
     - 0
     - +11.9 (FF); +11.5 flat (+11.6 scan shift)
     - 0
     - 0
     - 3,762.2
   * - `2026-12-21 LINK_DOWN gated by the link enables <2026-12-21-link-down-gating.rst>`_
     - ``2995f69``
     - RTL simulation; faults caught
     - dla_top
     -
     -
     -
     -
     -
     -
   * - `2026-12-21 mutant survivors of the top <2026-12-21-mutant-survivors.rst>`_
     - ``98ad4b4``
     - RTL simulation, mutants
     - dla_top
     -
     -
     -
     -
     -
     -
   * - `2026-12-21 mutant survivors of the top, four draws on the merged bench <2026-12-21-mutant-survivors.rst>`_
     - ``e884765``
     - RTL simulation; mutants, 4 draws
     - dla_top
     -
     -
     -
     -
     -
     -
   * - `2026-12-21 partition mutant survivors <2026-12-21-partition-mutants.rst>`_
     - ``5d71f76``
     - RTL simulation; mutants, 4 draws
     - dla_link
     -
     -
     -
     -
     -
     -
   * - `2026-12-21 release 1.3, metal-only ECO on the spares <2026-12-21-metal-eco-link-down.rst>`_
     - ``504e5aa``, ``9ca2c1f``
     - sign-off (record)
     - both
     - +69.1 (link), +188.5 (top)
     - 0
     - +11.5 (link), +11.9 (top), FF
     - 0
     - 0
     - 3,003.9 (link), 3,762.2 (top)
   * - `2026-12-21 the last REARM survivor <2026-12-21-rearm-survivor.rst>`_
     - ``8e10b99``
     - RTL simulation; mutants, 4 draws at each level
     - both
     -
     -
     -
     -
     -
     -
   * - `2026-12-21 release 1.3, release run at 8e10b99 <2026-12-21-metal-eco-link-down.rst>`_
     - ``8e10b99``
     - sign-off (release)
     - both
     - +69.1 (link), +188.5 (top)
     - 0
     - +11.5 (link), +11.9 (top), FF
     - 0
     - 0
     - 3,003.9 (link), 3,762.2 (top)
   * - `2026-12-22 sync check and core-ready survivors <2026-12-22-sync-check-survivor.rst>`_
     - ``d72107b``
     - RTL simulation; mutants, default draw
     - dla_top
     -
     -
     -
     -
     -
     -
   * - `2026-12-22 release 1.4, ECO of the top (recording runs) <2026-12-22-eco-config-sync-tracker.rst>`_
     - ``7944898``
     - sign-off (record)
     - both
     - +69.1 (link), +72.2 (top)
     - 0
     - +11.5 (link), +12.5 (top), FF
     - 0
     - 0
     - 3,003.9 (link), 3,958.1 (top)
   * - `2026-12-22 release 1.4, release run from an empty build <2026-12-22-eco-config-sync-tracker.rst>`_
     - ``7944898``
     - sign-off (release); own checks, flat timing 1 of 146 failed
     - both
     - +69.1 (link), +72.2 (top); flat -0.0
     - 0
     - +11.5 (link), +12.5 (top), FF
     - 0
     - 0
     - 3,003.9 (link), 3,958.1 (top)
   * - `2026-12-22 release 1.4, first candidate again on a replaced machine <2026-12-22-eco-config-sync-tracker.rst>`_
     - ``2eed088``
     - sign-off (release); own checks, flat timing 1 of 146 failed
     - both
     - +69.1 (link), +72.2 (top); flat -0.0
     - 0
     - +11.5 (link), +12.5 (top), FF
     - 0
     - 0
     - 3,003.9 (link), 3,958.1 (top)
   * - `2026-12-22 release 1.4, ECO with the start nets held (recording runs) <2026-12-22-eco-config-sync-tracker.rst>`_
     - ``2902f1a``
     - sign-off (record); own checks, flat timing 146 of 146
     - both
     - +69.1 (link), +80.4 (top); flat +65.8
     - 0
     - +11.5 (link), +10.7 (top), FF; flat +10.7
     - 0
     - 0
     - 3,003.9 (link), 3,956.4 (top)
   * - `2026-12-22 release 1.4, release run <2026-12-22-eco-config-sync-tracker.rst>`_
     - ``a09a574``
     - sign-off (release); own checks, flat timing 146 of 146
     - both
     - +69.1 (link), +80.4 (top); flat +65.8
     - 0
     - +11.5 (link), +10.7 (top), FF; flat +10.7
     - 0
     - 0
     - 3,003.9 (link), 3,956.4 (top)
   * - `2026-12-22 release 1.4.1, release run <2026-12-22-release-1.4.1.rst>`_
     - ``72ee6e6``
     - sign-off (release); own checks, flat timing 146 of 146
     - both
     - +69.1 (link), +80.4 (top); flat +65.8
     - 0
     - +11.5 (link), +10.7 (top), FF; flat +10.7
     - 0
     - 0
     - 3,003.9 (link), 3,956.4 (top)
