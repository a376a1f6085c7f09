Release 1.1 runs
================

Release 1.0 left one item open: flat timing across the hierarchy gave
+8.8 ps of scan-shift hold at FF on the crossings from rx to core inside
``u_link1``, under the flow's 10 ps margin (``runs/2026-12-20-release.rst``).
Commit ``4bbeb24`` puts a third buffer ahead of each crossing's first stage
in the partition (``crossing_pad`` in ``flow/dla_link.tcl``), the change
that the trial in ``runs/2026-12-20-third-crossing-pad.rst`` judged.
Nothing else in the flow, the constraints or the RTL changed.

Both levels were rebuilt from an empty build folder with ``make all
THREADS=8``. Its stages took 1,345 s (22 minutes) in all, from synthesis to
the hand-off files. The committed bump points still matched the routed top
(``make check-power-sources``). The recording runs then gave SIGNOFF PASS
on both levels:

* ``signoff run signoff/dla_link.toml -j 8 --record``: 27 checks passed,
  in 20 minutes.
* ``signoff run signoff/dla_top.toml -j 8 --record``: 29 checks passed,
  including ``levels`` on the partition's run above, in about 28 minutes.

The verdict lines are in ``runs/excerpts/2026-12-21-dla_link-signoff.txt``
and ``runs/excerpts/2026-12-21-dla_top-signoff.txt``, and the recorded
figures in ``runs/signoff.csv`` (commit ``aee17d3``).

Figures
-------

"1.0" is the recording run of release 1.0 (layouts of commit ``fe264d6``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``dla_link`` 1.0
     - ``dla_link`` 1.1
     - ``dla_top`` 1.0
     - ``dla_top`` 1.1
   * - setup, worst of all modes and corners (ps)
     - +70.0 (SS)
     - +69.1 (SS)
     - +165.8 (FF); +172.9 at SS
     - +167.1 (FF); +192.8 at SS
   * - hold, worst (ps)
     - +11.4 (FF)
     - +11.5 (FF)
     - +13.9 (FF)
     - +11.9 (FF)
   * - static IR drop (limit)
     - 0.304% (0.5%)
     - 0.307% (0.5%)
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
     - 2,975.8 um²
     - 2,976.4 um²
     - 3,814.4 um²
     - 3,675.3 um²
   * - synthesized cells
     - 11,953
     - 11,953
     - 17,745
     - 17,911
   * - power at TT on the workload
     - 6.79 mW
     - 6.79 mW
     - 120.7 mW
     - 120.4 mW

The partition's setup gives 0.9 ps back and stays above the +50.7 ps
of the first signed-off layouts (commit ``0c83fd7``), the margin to keep; its worst path (``eb_data[81]`` to its
port, at SS) holds no crossing. The third buffers add 14 cells to each
partition, one for each crossing's first stage (``7_cts`` log:
``crossing pad: 14 first stages, 3 buffers each``). The partition's drop is 0.307% on
VDD and 0.303% on VSS, both at the root buffer ``clkbuf_0__05317_``.
The top's synthesis read the partition's new timing views and gave 166
more cells than in 1.0. The top's hold at FF is 2.0 ps lower than in 1.0
and above the flow's 10 ps margin; its worst path is set by the top's own
hold repair, which aims at 13 ps in the flow's extraction.

ECO stage
---------

The ECO stage repaired hold on the routed database of both levels with
no router violation left. The slacks are the flow's, from its log
(``build/<level>/logs/9_eco.log``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``dla_link``
     - ``dla_top``
   * - hold at FF, routed, before the stage (ps)
     - +9.6
     - -0.3
   * - hold at FF after the stage (ps)
     - +12.0
     - +13.1
   * - setup before and after (ps)
     - +58.4, +58.4
     - +113.1, +167.1
   * - cells added
     - 267 hold buffers, 6 resized
     - 112 hold buffers, 9 buffers for setup, 216 resized (210 of them
       Vt swaps)
   * - logic cells
     - 15,488 to 15,755
     - 24,134 to 24,255
   * - signal wire (um)
     - 67,302.0 to 67,487.9
     - 213,089.4 to 213,195.3

In release 1.0 the top's stage added 1,801 cells, mostly hold buffers on
scan ``SI`` pins; on these layouts the routed top stood nearer its aim
and the stage added 121.

DRC draws
---------

The ``drc`` check draws 84 of the top's 420 windows of 10 um. It passed in
the recording run and in two more draws on the same layout (``--only drc
--seed 2`` and ``--seed 3``, each with its own ``--out``, at ``-j 3``
beside the recording runs, 33 minutes each): no marker in any of the
judged rules, and 143,123 and 145,057 markers in the 17 rules that stock
blocks break too (``runs/excerpts/2026-12-21-dla_top-drc-seed2.txt``,
``-seed3.txt``). ``scripts/drc_windows.py`` listed the windows that the
three draws covered in ``runs/excerpts/2026-12-21-dla_top-drc-windows.txt``:
138 of the 420 tiles.

Own checks
----------

``make -k check-own check-own-selftest check-floorplan-dla_link
check-floorplan-dla_top check-floorplan-selftest`` ran on the netlists and
parasitics of the two recording runs and exited 0 in 1,376 s, with every
self-test failing on its bad input:

* Flat timing across the hierarchy, every mode at SS and FF: 146 items
  pass. Hold at FF is +11.9 ps for core_clk, +12.5 ps for hclk, +11.5 ps
  for each partition's rx clock in the functional modes, and **+11.6 ps
  in scan shift** (+8.8 ps in 1.0). Gray pointer delay 199.4 ps (limit
  800; 175.2 ps in 1.0) and spread 6.5 ps at SS; core_clk insertion
  289.1 ps and skew 23.4 ps, rx insertion 264.5 ps and skew 22.1 ps at SS;
  lane-input hold +447.4 ps (full rate) and +954.2 ps (half rate) at SS,
  +540.5 ps at FF.
* The hand-off check: 276 figures within 1 ps, both manifests whole.
* Scan flush through all chains (7 checks on the partition, 31 at the top),
  no unknown control output after reset (19 outputs), and an SLVT share of
  2.6% over the die (1.6% in the partition, 5.1% in the top's own cells,
  where the ECO stage's Vt swaps added some).
* Floorplan and scan targets: 10 checks on the partition (utilization
  59.3%) and 9 on the top (widest channel 10.1 um), and 55 self-test
  inputs.

The scan-shift item that stood open in 1.0 now holds +11.6 ps, above the
flow's 10 ps margin. The cause stays as ``runs/2026-12-20-release.rst``
describes it: the top's tree levels each partition's scan_clk and core_clk
pins on placement estimates, and the routed top reaches ``u_link1``'s
core_clk pin later against its scan_clk pin than the other copies'. The
third buffer gives the crossings the room for that spread; no stage
levels the two pins again after routing.

Release runs on a fresh clone
-----------------------------

Commit ``aee17d3``, which holds the recorded figures, was
cloned afresh, its build folder linked to an empty folder, and ``make
signoff`` run with an empty HOME. It exited 0 after 5,300 s (88 minutes)
with 8 layout threads and 8 sign-off jobs, for the layout and hand-off
files, the bump-point check, both release runs and the own checks with
their self-tests. Both final DEFs were equal to those of the recording
runs, and the flat timing summary was equal line for line.

* ``signoff run signoff/dla_link.toml -j 8 --release``: SIGNOFF PASS, 28
  checks, ``record`` passing on all 18 figures.
* ``signoff run signoff/dla_top.toml -j 8 --release``: SIGNOFF PASS, 30
  checks, ``record`` passing on all 18 figures and ``levels`` on the
  partition's release run.
* The own checks gave the figures above again, among them flat timing (146
  items, scan-shift hold +11.6 ps at FF) and the hand-off check (276
  figures).

Their verdict lines are in ``runs/excerpts/2026-12-21-dla_link-release.txt``
and ``runs/excerpts/2026-12-21-dla_top-release.txt``.

Not run
-------

The whole sign-off and the own checks ran on the layouts above. The
partition's SPEF and timing views of the hand-off are the layout tool's
extraction, which the hand-off check times but sign-off does not read. The
mutant draw was the default one at both levels. ``make latency`` was not
run again: the RTL and the bench are those of release 1.0, whose table it
wrote.
