Release runs
============

Both levels were rebuilt from an empty build folder with the working ECO
stage, the partition's M5 straps at 2.7 um and every call of the layout
tool's own options moved into its hooks (commit ``fe264d6``). ``make all
THREADS=8`` took 25 minutes 50 seconds, from synthesis to the hand-off
files. The recording runs then gave SIGNOFF PASS on both levels:

* ``signoff run signoff/dla_link.toml -j 8 --record``: 27 checks passed,
  in 22 minutes.
* ``signoff run signoff/dla_top.toml -j 8 --record``: 29 checks passed,
  including ``levels`` on the partition's run above, in 28 minutes.

The verdict lines are in ``runs/excerpts/2026-12-20-dla_link-signoff.txt``
and ``runs/excerpts/2026-12-20-dla_top-signoff.txt``, and the recorded
figures in ``runs/signoff.csv``.

Figures
-------

"Before" is the whole sign-off of commit ``0c83fd7``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dla_link`` before
     - ``dla_link`` now
     - ``dla_top`` before
     - ``dla_top`` now
   * - setup, worst of all modes and corners (ps)
     - +50.7 (SS)
     - +70.0 (SS)
     - +145.2
     - +165.8 (FF); +172.9 at SS
   * - hold, worst (ps)
     - +6.9 (FF)
     - +11.4 (FF)
     - +4.1 (FF)
     - +13.9 (FF)
   * - static IR drop (limit)
     - 0.497% (0.5%)
     - 0.304% (0.5%)
     - 2.03% (2.5%)
     - 2.03% (2.5%)
   * - DRC, LVS, router violations
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - die area (goal)
     - 4,806.5 um² (4,950)
     - 4,806.5 um²
     - 39,050.7 um² (40,250)
     - 39,050.7 um²
   * - cell area
     - 2,970.1 um²
     - 2,975.8 um²
     - 3,788.7 um²
     - 3,814.4 um²
   * - synthesized cells
     - 11,953
     - 11,953
     - 17,910
     - 17,745
   * - power at TT on the workload
     - 6.78 mW
     - 6.79 mW
     - 120.8 mW
     - 120.7 mW
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

The partition's drop is 0.241% on VDD and 0.304% on VSS, both at the root
buffer ``clkbuf_0__05317_`` (``runs/2026-12-20-partition-drop.rst``). The
top's synthesis took the partition's new timing views and gave 165 fewer
cells. Its ECO stage inserted 1,799 hold buffers for the scan-shift
``SI`` pins that stood under its 13 ps aim (hold at FF +4.6 ps before the
stage), and its setup rounds took the flow's setup from +96.3 to
+167.3 ps. The partition's ECO inserted 284 hold buffers and resized 4 cells, and
took its flow hold at FF from +9.3 to +12.2 ps. Neither stage left a router violation.

DRC draws
---------

The ``drc`` check draws 84 of the top's 420 windows of 10 um. It passed
in the recording run and in two more draws on the same layout
(``--only drc --seed 2`` and ``--seed 3``, each with its own ``--out``):
no marker in any of the 258 rules that are judged, and 142,664 to 147,231
markers in the 17 rules that stock blocks break too. The windows that the
three draws covered are listed in
``runs/excerpts/2026-12-20-dla_top-drc-windows.txt``, written by
``scripts/drc_windows.py`` from the runs' window files. Together they
cover 134 of the 420 tiles. Each draw took 36 to 37 minutes at ``-j 3``,
beside the recording runs.

Own checks
----------

``make -k check-own check-own-selftest check-floorplan-dla_link
check-floorplan-dla_top check-floorplan-selftest`` ran on the netlists and
parasitics of the two recording runs and passed, with every self-test
failing on its bad input:

* Flat timing across the hierarchy, every mode at SS and FF: 146 items.
  Hold at FF is +13.9 ps for core_clk, +15.9 ps for hclk and +11.4 ps for
  each partition's rx clock in the functional modes, and +8.8 ps in scan
  shift.
* The hand-off check: 276 figures within 1 ps, both manifests whole.
* Scan flush through all 30 chains, no unknown control output after
  reset (19 outputs, RTL and netlist), and an SLVT share of 2.2% over the
  die (1.6% in the partition, 3.6% in the top's own cells).
* Floorplan and scan targets: 10 checks on the partition and 9 on the top,
  and 55 self-test inputs.

The scan-shift hold of +8.8 ps stays under the flow's 10 ps margin. It is
the first stage of ``u_link1``'s arm echo synchronizer, one of the
partition's crossings from its rx tree into its core tree, which flat
timing alone sees. In ``u_link1`` the crossings from rx to core hold 8.8
to 18.0 ps and those from core to rx 33.8 to 58.8 ps, while in the other
three copies both directions hold 17.9 to 48.4 ps. The top's tree
therefore brings ``u_link1``'s core_clk pin about 12 ps later, against its
scan_clk pin, than the others' in scan shift at FF. The clock-tree stage
levels each partition's two pins on placement estimates at the slow
corner (``partition scan`` lines of its log: ``u_link1/core_clk -1.9 ps
after scan_clk``), and nothing levels them again once the top is routed.
This item is open.

Release runs on a fresh clone
-----------------------------

Commit ``6acd3a2`` was cloned afresh, its build folder
linked to an empty folder, and ``make signoff`` run with an empty HOME. It
exited 0 after 5,712 s (95 minutes) with 8 layout threads and 8 sign-off
jobs, for the layout and hand-off files, both release runs and the own
checks with their self-tests. Both final DEFs were equal to those of the
recording runs.

* ``signoff run signoff/dla_link.toml -j 8 --release``: SIGNOFF PASS, 28
  checks, ``record`` passing on all 18 figures.
* ``signoff run signoff/dla_top.toml -j 8 --release``: SIGNOFF PASS, 30
  checks, ``record`` passing on all 18 figures and ``levels`` on the
  partition's release run.
* The own checks gave the figures above again, among them flat timing (146
  items, scan-shift hold +8.8 ps at FF) and the hand-off check (276
  figures).

Their verdict lines are in ``runs/excerpts/2026-12-20-dla_link-release.txt``
and ``runs/excerpts/2026-12-20-dla_top-release.txt``. ``make latency``
on the release commit rewrote ``doc/latency_table.rst`` unchanged.

Not run
-------

The whole sign-off and the own checks ran on the layouts above. The
partition's SPEF and timing views of the hand-off are the layout tool's
extraction, which the hand-off check times but sign-off does not read.
The mutant draw was the default one at both levels.
