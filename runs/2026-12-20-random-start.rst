Gate-level runs from random start states
========================================

The sign-off command's gatesim check runs every testbench run on the
synthesized and the final netlist, from three random start states and from
all ones. At commit ``8a92ced`` both levels failed it: 0 of 22 runs passed
from random starts, and every run passed from all ones.

Assertions before reset
-----------------------

The first failures were the RTL's own assertions, which fire in the first
clock cycles, before any synchronized reset has acted (``open_needs_release``
in the sequencer, ``slot_range`` in link control, ``rd_gray_code`` in the
elastic buffer). The Verilator testbench with random start states shows
the same at once:
::

    [10000000] %Error: dla_link_ctrl.sv:212: Assertion failed in dla_tb.dut.u_link0.u_link_ctrl.slot_range: 'assert' failed.

The reset synchronizer's second stage holds its random start value until
the first clock edge, so a synchronized reset can read inactive over state
that no reset has set. Each module with assertions now enables them only
once its reset has been seen low, by a register that starts at 0 and that
synthesis removes, because only assertions read it (sequencer, delay
line, elastic buffer on both sides, link control).

A link whose write side was never reset
---------------------------------------

With the assertions quiet, the Verilator testbench built with
``--x-initial unique`` and run with ``+verilator+rand+reset+2`` failed the
workload from one of eight seeds:
::

    ERROR [2024.588 ns] link 1 did not open at edge 2140 (open sync 30, TARGET 100)
    ERROR [2255.372 ns] link 1 LINK_STATUS 00008008, expected RUN, locked, open, no flags

Link 1 waited in LOCK_WAIT until its open sync and failed with LATE,
because lane 3 never locked. A trace showed that the link's rx side had
never been reset: its aligner started with ``tracking`` set and a random
frame position, and ``rx_reset_n`` stayed high from time zero.

The write side's reset net is the AND of ``rx_rst_n``, ``core_rst_n`` and
the partition's ``wr_run_q``. The kit cell's asynchronous set and reset
act on the falling edge in simulation. That net was low from time zero,
because ``wr_run_q`` started at 0, and it never fell afterwards: ``wr_run_q``
reset to 0 and stayed there until training. So the rx synchronizer's first
stage and the clock mux enables kept their start values. In silicon the
set is level-sensitive, and the same start state is reset.

Fixes:

- ``wr_run_q`` resets to 1. The sequencer holds the write side one cycle
  after a core reset, so the net falls once after every core reset. The rx
  side stays in reset in the three cycles between, because its clock mux
  and reset synchronizer need four rx edges to start the clock and release
  it (doc/interface.rst, partition pins).
- The testbench drives each reset high for 1 ns before asserting it, so
  that the ports' own synchronizers see a falling edge.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - Verilator, 11 runs, 4 random starts and all ones
     - sign-off gatesim, dla_link
   * - commit ``8a92ced``
     - assertion failures in every random start
     - 0 of 22 random-start runs
   * - commit ``f070eaf``
     - 55 of 55 pass
     - 22 of 22 (whole run on the routed partition)

The top's gatesim result is in the top's sign-off record.
