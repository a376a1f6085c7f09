LINK_DOWN gated by the link enables
===================================

Commit ``a1baaa7`` changes ``dla_regs`` so that ``LINK_DOWN[n]`` is set
only when ``CTRL.EN`` and ``CTRL.LINK_EN[n]`` read 1 in the ``hclk`` cycle
of the snapshot that shows link n closed (interface specification, section
Registers). A stop that software commands by clearing either enable no
longer sets the bit. The reference model and the testbench still expected
every way out of RUN to set it, so the bench built on that commit failed
five of its twelve runs, all on commanded stops and on the rx resets that
follow ``hresetn``::

  ERROR [7415.451 ns] CTRL.EN cleared: IRQ_STATUS 000000f4, expected LINK_DOWN 1111
  ERROR [10675.500 ns] LINK_EN[1] cleared: IRQ_STATUS 000000f2, expected LINK_DOWN 0010
  ERROR [9382.980 ns] IRQ_STATUS 00000000, expected LINK_DOWN of link 2 alone
  ERROR [13370.541 ns] rx_rst_n after hresetn: IRQ_STATUS 000000ff, expected LINK_DOWN 1111

The last line is the design doing what the new rule says. ``hresetn``
returns ``CTRL.EN`` to 0 while the core domain keeps running the links, so
a stop before ``CTRL`` is written again sets nothing. Three of the eight
fault patches (``link_down_inverted``, ``link_down_wrong_link`` and
``link_down_from_lock``) no longer applied, and the others applied only
with an offset or fuzz.

Fix
---

``link_down_bits`` in the model takes ``CTRL`` as it stands at the
snapshot. The bench's LINK_DOWN check passes the ``CTRL`` that held when
the links stopped, and the check of ``irq`` against ``IRQ_ENABLE`` now
drops link 2 with ``RETRAIN`` instead of ``LINK_EN[2]``. New checks cover a
lost-marker ``LOCK_LOSS`` at half rate, ``CTRL.EN`` cleared and set again
before the snapshot, ``LINK_EN[1]`` and ``LINK_EN[2]`` written with opposite
values at every edge around the snapshot, and a link stopped by an rx reset
while ``hresetn`` is low. The test plan lists them. The last case was open
in the specification until now. From the RTL, the core domain holds one
snapshot through the reset, the first snapshot after it is that one, and
only the second can show the stop. The specification now states the
outcome for a ``CTRL`` write in the first transfer after the reset (set)
and for one 70 or more ``hclk`` cycles after it (clear). The resets runs
check both at each rate::

  CTRL written in the first transfer after hresetn: IRQ_STATUS 00001e0f, LINK_DOWN 1111, irq 0
  CTRL written 80 hclk cycles after hresetn: IRQ_STATUS 0000000f, LINK_DOWN 0000, irq 0

The snapshot-cycle check saw one enable at each value in both runs::

  snapshot at CTRL write 9: LINK_DOWN 0011 with LINK_EN 1011 before the write, 1101 written

The eight patches were made again against the gated RTL, and four faults
were added for the gating. All twelve apply with ``patch -p1 --dry-run``
without offset or fuzz.

Figures
-------

.. list-table::
   :header-rows: 1

   * - check
     - on ``a1baaa7``
     - on ``2995f69``
   * - bench, Verilator
     - 7 of 12 runs (own build, as the check makes it)
     - 12 of 12 runs, 31.4 s of simulation
   * - lines
     -
     - 995 of 995
   * - branches
     -
     - 422 of 422
   * - deliberate bugs
     - 3 of 8 patches do not apply
     - 12 of 12 caught
   * - bench, simulator (``make bench-sim``)
     -
     - 12 of 12 runs
   * - ``dla_link`` design and bench
     -
     - 14 of 14 and 18 of 18 items
   * - ``make latency``
     -
     - 20 of 20 runs, table unchanged

The simulation time rose from 29.8 s (record "LINK_DOWN interrupt runs")
to 31.4 s. An earlier version of the bench also repeated every cause at
full rate in the registers run, which took 34.8 s, so the registers run
now checks only the two enable cases there. No new coverage exclusion was
needed.

Deliberate bugs
---------------

The fault check names the first run that failed, and each line is the
first error of that run's log.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - bug
     - caught by
     - line
   * - ``link_down_inverted``
     - ``lockstep``
     - ``CTRL.EN cleared: IRQ_STATUS 00001ef4, expected LINK_DOWN 0000``
   * - ``link_down_clear_ignored``
     - ``rate_switch``
     - ``rate switch from full rate: IRQ_STATUS 00001ef2 after a write of 1 to LINK_DOWN, 00001ef2 before``
   * - ``link_down_clear_wins``
     - ``registers``
     - ``irq high for 0 hclk cycles while LINK_DOWN was written 1 in every cycle, expected 1``
   * - ``link_down_enable_ignored``
     - ``resets``
     - ``CTRL written in the first transfer after hresetn: irq 1 with IRQ_STATUS 00001e0f and IRQ_ENABLE 00000000``
   * - ``link_down_enable_dropped``
     - ``rate_switch``
     - ``bench: irq rose at CTRL write number -1, expected during the writes``
   * - ``link_down_wrong_link``
     - ``rate_switch``
     - ``RETRAIN of link 3: IRQ_STATUS 000008f2, expected LINK_DOWN 1000``
   * - ``link_down_kept_through_hresetn``
     - ``resets``
     - ``both resets, hresetn released first: IRQ_STATUS 00001ef0, expected LINK_DOWN 0000``
   * - ``link_down_from_lock``
     - ``rate_switch``
     - ``LINK_EN[1] cleared: IRQ_STATUS 000002f3, expected LINK_DOWN 0000``
   * - ``link_down_ungated``
     - ``lockstep``
     - ``CTRL.EN cleared: IRQ_STATUS 00001ef4, expected LINK_DOWN 0000``
   * - ``link_down_other_link_enable``
     - ``rate_switch``
     - ``LINK_EN[1] cleared: IRQ_STATUS 000004f3, expected LINK_DOWN 0000``
   * - ``link_down_ctrl_en_ignored``
     - ``lockstep``
     - ``CTRL.EN cleared: IRQ_STATUS 00001ef4, expected LINK_DOWN 0000``
   * - ``link_down_written_ctrl``
     - ``rate_switch``
     - ``snapshot at CTRL write 11: IRQ_STATUS 00000a00, expected LINK_DOWN 0011 (LINK_EN 1011 before the write, 1101 written)``

``link_down_enable_dropped`` is caught in ``rate_switch`` only because the
snapshot-cycle check never sees ``irq`` rise, which it reports as a fault
of the bench. The ``registers`` run catches the same bug on a plain
register check (``read of 024 reads 000001ff``).

Not run
-------

Mutants, the gate-level runs, equivalence and every layout check were not
run. ``files.synth`` and the layouts in ``signoff/dla_top.toml`` belong to
the metal-only ECO of release 1.3, which is not part of this record. The
bench was run in the simulator once, on ``2995f69``, and printed the same
lines for the new cases as in Verilator. The fault check was run in
Verilator only.
