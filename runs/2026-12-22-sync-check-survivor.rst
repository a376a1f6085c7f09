Sync check and core-ready survivors
===================================

The default draw of the top's mutant check on the current RTL
(``signoff run signoff/dla_top.toml --only mutants -j 4``, at ``caba8e7``)
left four survivors: 0, 2, 6 and 14. Numbers 0 and 6 are the argued
default 0 and 6 of the test plan. Numbers 2 and 14 were new::

    note: survivor 2 (all): rtl/top/dla_sync_dist.sv:103: u_sync_dist.period_check_q[11] inverted (Yosys's $dff, pin Q, bit 11 of 13)
    note: survivor 14 (all): rtl/top/dla_regs_core.sv:68: u_regs_core.config_valid_q stuck at 1 in 'end else if (config_capture) begin', in the logic of u_regs_core.config_valid_q

Survivor 2
----------

The mutant inverts the flop's output, and the flop's hold path feeds that
output back, so bit 11 of the sync check's period flips in every cycle in
which no training loads it. It reads right in every other cycle after the
load. Every run took an even ``K`` (4, 6 or 40), and the load comes a fixed
number of cycles after a sync, so every sync fell on a right cycle, and the
``SYNC.OFF_PERIOD`` reads after every training passed.

The ``rate_switch`` run now takes ``K`` = 5, so its syncs come 85 cycles
apart, and it reads ``IRQ_STATUS.SYNC_ERR`` six syncs after each rate
switch. The mutant fails it (``mutants/runs/2.log``)::

    ERROR [2775.380 ns] SYNC.OFF_PERIOD set without an off-period sync
    ERROR [6332.934 ns] IRQ_STATUS.SYNC_ERR with every sync on its period  read of 020 reads 000001f6, expected 00000000 under mask 00000100

At ``K`` = 5 the run passes at seeds 1 to 8 in Verilator and at seed 1 in
the simulator. It simulates 27 us instead of 31 us. In the run's seed the
old clock now stops before the training on three links of the second switch
instead of four, and the design review's row R4 says so.

Survivor 14
-----------

The mutant sets ``config_valid`` at the first core edge after a core reset.
The sequencers still wait for ``CTRL.EN`` from the set, which the reset
clears, so the links act the same. Only ``CFG_STATUS.CORE_READY`` moves. A
copy of the bench that reads ``CFG_STATUS`` back to back after the release
(every 2.5 ns from 9 ns on) in both ``resets`` runs gave:

.. list-table::
   :header-rows: 1

   * - run
     - design
     - mutant
   * - ``resets``
     - ``PENDING`` falls at 24 ns, ``CORE_READY`` rises at 34 ns
     - ``CORE_READY`` rises at 14 ns, ``PENDING`` falls at 24 ns
   * - ``resets +rate=half``
     - ``PENDING`` falls at 26 ns, ``CORE_READY`` rises at 31 ns
     - ``CORE_READY`` rises at 14 ns, ``PENDING`` falls at 26 ns

The interface specification does not say whether ``CORE_READY`` waits for
the set after a core reset, so no check taken from it tells the two apart.
The test plan argues the survivor under "Mutant survivors of the top". The
same copy showed that a write of ``RETRAIN`` during a core reset is answered
with ERROR, because the RTL refuses ``RETRAIN`` writes until ``CORE_READY``
reads 1. The interface specification (section Registers) gives that
response in a core reset only to registers marked "core", and ``RETRAIN``
is an ``hclk`` register. The integration guide (section Resets) says that
the AHB registers answer OKAY throughout. That disagreement between the RTL
and the documents is open, and no case checks it.

Results
-------

The same draw at ``d72107b``, in 320 s, leaves 0, 6 and 14, with 47 caught
and one proved equivalent. Every other verdict is unchanged. The twelve
runs pass (``make bench-verilator``) and take 19.6 s one after another,
against 19.4 s before, within the spread of repeated runs. ``rate_switch``
alone takes about 1.0 s, as before. The folders are ``build/signoff/mut`` (before) and
``build/signoff/mut2`` (after).
