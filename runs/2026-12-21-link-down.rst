LINK_DOWN interrupt runs
========================

The RTL patch of release 1.2 (``eco/link_down_rtl.patch``) adds
``LINK_DOWN`` to ``IRQ_STATUS`` and ``IRQ_ENABLE`` (bits 12 to 9) in
``dla_regs``. The interface specification, the reference model and the
testbench (``eco/link_down_bench.patch``) were then brought to it, and the
top's function checks were run on the changed RTL, first with the testbench
of release 1.1 and then with the new one:

* ``signoff run --only lock,design,bench,coverage,mutants -j 6`` on the top;
* ``signoff run --only faults -j 6`` on the eight deliberate bugs of
  ``tests/cases/faults/``;
* ``make bench-sim`` and ``make latency`` in the simulator;
* three review draws of mutants, ``--only mutants --seed N`` for N = 2 to 4.

Figures
-------

.. list-table::
   :header-rows: 1

   * - check
     - old testbench
     - new testbench
   * - bench, Verilator
     - 12 of 12 runs, 23.6 s of simulation
     - 12 of 12 runs, 29.8 s of simulation
   * - bench, simulator
     - 12 of 12 runs
     - 12 of 12 runs
   * - lines
     - 994 of 994
     - 994 of 994
   * - branches
     - 422 of 422
     - 422 of 422
   * - mutants, all (bar 26 of 30)
     - 27 of 30
     - 27 of 30
   * - mutants, control (bar 14 of 20)
     - 20 of 20
     - 20 of 20
   * - deliberate bugs
     -
     - 8 of 8 caught

The default draw is the same in both runs and places no mutant in the new
lines. Its two mutants in ``dla_regs`` (``ctrl_link_en_q[3]`` stuck at 1 and
``config_start`` stuck at 0) are caught, and its three survivors (0, 6 and
23) are the ones that the record "Testbench against the RTL" explains
under "Mutant survivors". The coverage
exclusions are unchanged, and no new one was needed.

Deliberate bugs
---------------

Each bug is a patch to the changed RTL (``build/eco/src/rtl/top/dla_regs.sv``,
the copy that the bench reads). The fault check names the run that failed
first, and every message below is from that run's log.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - bug
     - caught by
   * - ``link_down_inverted``
     - ``lockstep``: ``CTRL.EN cleared with link 2 failed before it opened: IRQ_STATUS 000000f4, expected LINK_DOWN 1011``
   * - ``link_down_clear_ignored``
     - ``lockstep``: ``CTRL.EN cleared: IRQ_STATUS 00001ef4 after a write of 1 to LINK_DOWN, 00001ef4 before``
   * - ``link_down_clear_wins``
     - ``registers``: ``irq high for 0 hclk cycles while LINK_DOWN was written 1 in every cycle, expected 1``
   * - ``link_down_enable_ignored``
     - ``lockstep``: ``CTRL.EN cleared: irq 1 with IRQ_STATUS 00001ef4 and IRQ_ENABLE 00000000``
   * - ``link_down_enable_dropped``
     - ``registers``: ``written fields  read of 024 reads 000001ff, expected ffffffff under mask 00001fff``
   * - ``link_down_wrong_link``
     - ``lockstep``: ``CTRL.EN cleared with link 2 failed before it opened: IRQ_STATUS 00000ef4, expected LINK_DOWN 1011``
   * - ``link_down_kept_through_hresetn``
     - ``resets``: ``both resets, core_rst_n released first: IRQ_STATUS 00001ef0, expected LINK_DOWN 0000``
   * - ``link_down_from_lock``
     - ``errors``: ``START_MISS on every link: IRQ_STATUS 0000010f, expected LINK_DOWN 1111``

Review draws
------------

The three other draws place two mutants in the changed logic, and both are
caught: ``irq_enable_q[9]`` inverted (seed 2, by ``registers``) and
``irq_q`` inverted (seed 4, by ``half_rate``). Their survivors all lie
outside the change, and none is answered here.

.. list-table::
   :header-rows: 1

   * - seed
     - all (bar 26 of 30)
     - control (bar 14 of 20)
   * - 2
     - 26 of 30
     - 15 of 20
   * - 3
     - 28 of 30
     - 16 of 20
   * - 4
     - 24 of 30, below the bar
     - 18 of 20

Seed 4 leaves six survivors in the full draw: the occupancy of link 0's
elastic buffer (bit 0 inverted), a constant bit in the skew tracker's
largest arrival, ``WIN_HI`` bit 2 of link 0 stuck at 1, the slave's
``boot_q`` stuck at 1 in the format check, the delay line's SRAM read
enable stuck at 1, and the configuration request's acknowledge term
inverted in ``dla_regs``. Seeds 2 and 3 leave survivors in the lane
aligner, the elastic buffers, the link controllers, ``WIN_HI`` of link 0,
the slave's held error, the delay line's pad flag and the sequencers' step
decodes.

Findings
--------

The first placement of the check after ``core_rst_n`` and ``hresetn``
together failed the half-rate ``resets`` run with ``SYNC.OFF_PERIOD set
without an off-period sync``. The check waited for a snapshot before the
configuration was written again, so the core received ``K`` at its reset
value of 4 while the syncs came every 102 cycles. That is an off-period
sync as the specification defines it. The check now follows the new
training, as the case's earlier writes did.

What happens when a link stops while ``hresetn`` is low is left open in
the specification, because it depends on when the first snapshot after the
reset was taken, and no run tests it. The gate-level, equivalence and
layout checks were not run here. They belong to the sign-off runs of the
ECO'd layouts (``2026-12-21-eco-link-down.rst``).

``make latency`` passed all 20 runs, and ``doc/latency_table.rst`` came out
unchanged.
