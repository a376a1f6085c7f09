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
