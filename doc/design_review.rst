Design review
=============

The plan was reviewed before design work, against the requirements and the
specification's limits alone. Each finding was shown with a concrete failing
case. The tables give the case, its severity, the fix now in the plan and in
the interface specification (``doc/interface.rst``), and the test or run that
covers it. Bench runs are named by their plusargs (``doc/testplan.rst``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The read pattern was anchored to the sync while the release offset is measured, so word j arrived one cycle later for release offset 21 than for 20.
     - serious
     - The 17-slot pattern starts at the release, so the start word is read in slot 0 and word j's cycle depends only on ``TARGET``.
     - every bench run: each word is checked on its predicted cycle on all four links
   * - R2
     - Delay-line read one entry off: pad 127 read and wrote one address on one edge, and pads 0 and 1 gave the same latency.
     - serious
     - The read address is the write address minus ``PAD`` for 1 to 127, a bypass register serves ``PAD`` = 0, and the latency is exactly 5 + ``PAD``.
     - ``+test=pads``; the SRAM model returns unknown data for a read and a write of one address on one edge, which the scoreboard catches
   * - R3
     - The sequencer waited for lock and then switched the rate, which reset the lanes and unlocked them.
     - serious
     - The rate is set while the write side is held in reset, and lock is awaited at the new rate.
     - ``+test=rate_switch``
   * - R4
     - The glitch-free mux hung when the PHY stopped the old clock during a switch.
     - serious
     - The mux's enable flops clear asynchronously with the write side's reset.
     - ``+test=rate_switch``, with the old clock stopped
   * - R5
     - After an rx reset or a loss of lock the read side kept reading and delivered ring entries 16 words old as valid.
     - serious
     - A slot reads only an entry shown as written, and the read side stops on a synchronized rx reset, lock loss or any flag.
     - ``+test=resets``; the scoreboard fails on any unexpected valid word
   * - R6
     - The modes could not meet the locked clock entries: the other rate's enable flops had no clock, and a view written from ``func_full`` alone left the half-rate lane budget untimed.
     - serious
     - Case analysis holds the other rate's clock at 0 in each mode, and the partition views come from one view SDC with every clock.
     - ``signoff run --early`` in all three modes at both levels
   * - R7
     - Lane inputs captured on the rising edge missed hold at SS by about 190 ps behind a 350 ps tree.
     - serious
     - Capture on the falling edge, mid-eye at both rates; the partition's ``lane_data`` carries the top's budget against its own clock pins.
     - routed timing of the lane inputs at SS and FF in both rate modes (not yet run)
   * - R8
     - A 2% top share of IR drop lay below what a bump-fed M9 mesh reached in the kit notes.
     - serious
     - 0.5% in each partition and 2.5% at the top, bumps on M9 at 40 um per rail, a pair over each SRAM pair.
     - the ``ir`` check at both levels (not yet run)
   * - R9
     - With K = 1 a lane skew of 7 words moved the arrival into the next sync period.
     - minor
     - ``17*K`` must exceed the largest release offset by 16 cycles, and ``ALIAS`` flags an arrival above ``ARRIVAL_BOUND``.
     - ``+test=errors`` (alias case)
   * - R10
     - The zero-pad goal was judged on one run.
     - minor
     - The goal is on the largest zero-pad latency over all runs.
     - every run with a link at pad 0 prints the figure
   * - R11
     - 941 ps against 1000 ps is not 17:16 and slips a word about every 5,700 cycles.
     - minor
     - Every bench clock comes from one 62.5 MHz reference in exact ratios.
     - every run; the occupancy is checked at every sync
   * - R12
     - With a toggle handshake, ``hresetn`` alone looked like a new request, and ``core_rst_n`` alone lost one in flight.
     - minor
     - A four-phase handshake, and the hclk side waits for the acknowledge to be low after either reset.
     - ``+test=resets``
   * - R13
     - 941 words per 1,000 cycles passed with a lost word, and nothing held half rate.
     - minor
     - Goals of at least 16 and at least 8 valid words per 17 cycles.
     - ``+test=workload`` and ``+test=half_rate``
   * - R14
     - The locked cell counts are twice each estimate.
     - minor
     - No change: the estimates are the planned size and the lock is a ceiling against a runaway netlist.
     - the cell count at the first synthesis, in ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With K = 8, a marker seen one word after the search starts locks a frame earlier than one seen just before it, so two runs deliver different first frames.
     - serious
     - Each link opens its mesh valid only at its open sync, ``OPEN.SYNCS`` syncs after the training started, and a link not ready by then raises ``LATE``.
     - ``+test=lockstep``: two phases and skews deliver the same first frame
   * - S2
     - A start word 38 cycles before the release wraps the 5-bit occupancy to 4, and the link delivers words 32 places early.
     - serious
     - Overflow stops the read side, the start tag is checked at the first release too, and every flag is a retrain cause with ``AUTO_RETRAIN``.
     - ``+test=errors`` (overflow case)
   * - S3
     - A core-only reset returns the core's copy of the settings to defaults while the registers still show the programmed ones.
     - serious
     - After a core reset the whole register set is sent again, and the sequencers stay idle until it has arrived.
     - ``+test=resets`` (core reset case)
   * - S4
     - ``hresetn`` during a transfer can load cleared or mixed values into the running core.
     - serious
     - The transfer's holding registers have no reset and change only while request and acknowledge are both low.
     - ``+test=resets`` (hresetn during a transfer)
   * - S5
     - An access in the first cycle after ``hresetn`` is accepted while the slave is still in reset, and lost.
     - serious
     - ``hreadyout`` is high while ``hresetn`` is low and low for two cycles after it rises, so the first access is held.
     - ``+test=resets`` (an access in the first cycle after the reset)
