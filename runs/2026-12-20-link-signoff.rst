First whole sign-off of the link partition
==========================================

``signoff run signoff/dla_link.toml -j 4`` ran on the routed partition of
commit ``8a92ced`` and gave SIGNOFF FAIL: 25 checks pass, ``gatesim`` and
``record`` fail. The verdict lines are in
``excerpts/2026-12-20-dla_link-signoff.txt``.

=================== =====================================================
figure              value
=================== =====================================================
setup slack         +77.9 ps (output ``sts_arrival[6]``, func_full, SS)
hold slack          +9.8 ps (scan_shift, FF)
clock latency       221 ps (rx tree mean, SS), skew 48.6 ps
static IR drop      0.41% (limit 0.5%)
power               6.77 mW at TT on the workload
DRC, router         0 violations
cells               11,945 synthesized, 13,461 placed
=================== =====================================================

``gatesim`` fails every run from the random starts seed 2 and seed 3, while
the all-ones start and seed 1 pass::

    fail synth/test=workload: fails from seed2, seed3: %Error: dla_retrain_seq.sv:430:
      Assertion failed in dla_tb.dut.u_retrain_seq3.open_needs_release

The netlists are not at fault. The immediate assertions in the RTL are
enabled by the synchronized resets, whose second stage keeps its random
start value until the first clock edge, so they check a state that reset
has not yet reached. At the top the same happens in ``dla_link_ctrl``
(``slot_range``) and ``dla_elastic_buffer`` (``rd_gray_code``). The fix is to
hold each assertion off until its reset has been seen low; it was tried on
scratch copies of the RTL, where all 33 random-start runs then passed, and
is not yet in the RTL, because it restarts both layouts.

``record`` fails because ``runs/signoff.csv`` has no row yet. The next whole
run is made with ``--record``.

Second whole run
----------------

After the random-start fix (``2026-12-20-random-start.rst``) the partition
was rebuilt from a clean build folder at commit ``f070eaf`` and
``signoff run signoff/dla_link.toml -j 6 --record`` gave SIGNOFF PASS with
26 checks passed. A rebuild from a clean clone of commit ``2ef4b06`` gave
the same final DEF and netlist. The verdict lines are in
``excerpts/2026-12-20-dla_link-signoff.txt``.

=================== =============================== ===============================
figure              first run (``8a92ced``)         second run (``f070eaf``)
=================== =============================== ===============================
verdict             FAIL (gatesim, record)          PASS
setup slack         +77.9 ps                        +66.2 ps (func_full, SS)
hold slack          +9.8 ps                         +5.3 ps (scan_shift, FF)
rx clock latency    221 ps, skew 48.6 ps            235 ps (SS), skew 46.2 ps
static IR drop      0.41%                           0.498% (limit 0.5%)
power               6.77 mW                         6.77 mW at TT on the workload
gatesim             0 of 22 from random starts      22 of 22
coverage            lines and branches 99%          100% with 1 exclusion (2 points)
mutants             30 of 30, 18 of 20              30 of 30, 18 of 20
cells               11,945 synthesized              11,953 synthesized, 15,510 placed
=================== =============================== ===============================

Two figures are close to their limits and are watched at the top: the IR
drop leaves 0.002 percentage points, and hold in scan shift at FF leaves
5.3 ps, where flat timing across the hierarchy reads a block's hold 4 to
6 ps worse than the block alone.

The two mutant survivors are those listed in ``2026-12-20-bench.rst``: a
release path used only when ``RELEASE`` is 0, and a frame start not cleared
on restart.

Third whole run
---------------

With one buffer ahead of each crossing first stage (commit ``15d2663``,
``2026-12-20-top-signoff.rst``), the rebuilt partition again gave SIGNOFF
PASS with 26 checks passed: setup +69.4 ps (func_full, SS), hold +8.7 ps
(scan_shift, FF, was +5.3), IR drop 0.498%, 6.77 mW, rx clock latency
234 ps with 46.3 ps of skew, 15,542 placed cells.

Fourth whole run
----------------

With two buffers ahead of each crossing first stage (commit ``0c83fd7``)
the rebuilt partition gave SIGNOFF PASS with 26 checks passed: setup
+50.7 ps (SS), hold +6.9 ps (FF), IR drop 0.497%, 6.78 mW, rx clock latency
232 ps with 46.6 ps of skew, 15,662 placed cells. This run's excerpt
replaces the third's in ``excerpts/2026-12-20-dla_link-signoff.txt``, and
its figures are in ``signoff.csv``.
