Design review
=============

The plan was reviewed before design work, against the requirements and the
specification's limits alone. Each finding was shown with a concrete failing
case. The tables give the case, its severity, the fix now in the plan and in
the interface specification (``doc/interface.rst``), the test or run that
covers it, and its result. Bench runs are named by their plusargs, and their
cases are described in ``doc/testplan.rst``.

The last column holds the result on the release commit, by the names of
the runs below, all on the layouts of release 1.1 (``runs/2026-12-21-release.rst``).
Releases 1.2 and 1.3 change only the register map. Their bench runs,
their sign-off runs of both levels and the own checks passed again on
their RTL and layouts (``runs/2026-12-21-link-down.rst``,
``runs/2026-12-21-eco-link-down.rst``,
``runs/2026-12-21-link-down-gating.rst``,
``runs/2026-12-21-metal-eco-link-down.rst``). The findings of the reading
of release 1.2 are in the last table.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - name
     - run
   * - bench
     - The sign-off command's ``bench`` check in the top's recording run:
       the 12 runs of ``design.json`` in Verilator, each ending in
       ``BENCH PASS`` with no failed assertion of the RTL.
   * - gatesim
     - The ``gatesim`` check of the same run: the same runs on the
       synthesized and the final netlist from random start states and from
       all ones, 24 of 24 passing.
   * - top run, link run
     - The recording sign-off of each level on the layouts rebuilt at
       commit ``4bbeb24``, SIGNOFF PASS, and the release runs of
       ``make signoff`` on a fresh clone of the release commit, SIGNOFF PASS.
   * - flat timing
     - The project's flat timing on the netlists and parasitics of the two
       recording runs, every mode at SS and FF, 146 items passing.
   * - CI
     - ``make ci`` on a clean clone, passing, which includes
       ``signoff run --early`` on both levels.

Every bench run checks each valid word at the mesh ports against the
reference model, in data, start flag and cycle, and fails on a valid word
while a link is not open. That general check is not repeated in each row.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 19 6 19 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result on the release commit
   * - R1
     - The read pattern was anchored to the sync while the release offset is measured, so word j arrived one cycle later for release offset 21 than for 20.
     - serious
     - The 17-slot pattern starts at the release, so the start word is read in slot 0 and word j's cycle depends only on ``TARGET``.
     - Every bench run checks every word on its predicted cycle on all four links, and fails when two running links at one rate disagree on ``mesh_valid`` or ``mesh_start`` in any cycle. ``+test=latency`` at both rates draws phase, skew and bit offsets and trains at ``TARGET`` = 100 and at pad 0. The 16 latency runs of ``doc/latency_table.rst`` do the same over eight seeds at each rate.
     - passed, bench. The latency table passed 16 of 16 at commit ``2f04547``, before the last RTL change (``f070eaf``), and has not been made again since.
   * - R2
     - Delay-line read one entry off: pad 127 read and wrote one address on one edge, and pads 0 and 1 gave the same latency.
     - serious
     - The read address is the write address minus ``PAD`` for 1 to 127, a bypass register serves ``PAD`` = 0, and the latency is exactly 5 + ``PAD``.
     - ``+test=pads`` trains the slowest link at pads 0 and 1 and the fastest at 126 and 127, and checks every word and ``PAD``. The SRAM model returns unknown read data for a read and a write of one address on one edge, which the scoreboard catches. The delay line's assertion ``read_write_apart`` fails on the same collision.
     - passed, bench and gatesim
   * - R3
     - The sequencer waited for lock and then switched the rate, which reset the lanes and unlocked them.
     - serious
     - The rate is set while the write side is held in reset, and lock is awaited at the new rate.
     - ``+test=rate_switch`` switches full to half and back under traffic, and every link must retrain and open at the same ``TARGET`` at the new rate.
     - passed, bench and gatesim
   * - R4
     - The glitch-free mux hung when the PHY stopped the old clock during a switch.
     - serious
     - The mux's enable flops clear asynchronously with the write side's reset.
     - ``+test=rate_switch``, in which the PHY stops the old clock at a random time up to one and a half sync periods after the request. In the run's seed the old clock stopped before the training began on two links of the first switch and on three of the second.
     - passed, bench (the order of the stops was read from that run's log)
   * - R5
     - After an rx reset or a loss of lock the read side kept reading and delivered ring entries 16 words old as valid.
     - serious
     - A slot reads only an entry shown as written, and the read side stops on a synchronized rx reset, lock loss or any flag.
     - ``+test=resets`` at both rates asserts ``rx_rst_n`` in mid-traffic: every link must stop with no stale word, raise ``LOCK_LOSS`` and stay quiet. ``+test=errors`` covers underflow (a PHY clock 2% slow) and lock loss at the third lost marker. The elastic buffer's assertion ``read_written`` fails on a read of an unwritten entry.
     - passed, bench and gatesim
   * - R6
     - The modes could not meet the locked clock entries: the other rate's enable flops had no clock, and a view written from ``func_full`` alone left the half-rate lane budget untimed.
     - serious
     - Case analysis holds the other rate's clock at 0 in each mode, and the partition views come from one view SDC with every clock.
     - ``signoff run --early`` of both levels in every mode and corner. The whole runs' ``constrained`` check, which finds no unclocked register and no unconstrained endpoint in any of the three modes, and their ``slack`` check, in which the lane inputs to the partitions' ``lane_data`` pins are the top's worst setup paths at TT and FF in both rate modes (``phy_data_0[94]`` to ``u_link0/lane_data[94]`` at FF).
     - passed, CI, top run and link run
   * - R7
     - Lane inputs captured on the rising edge missed hold at SS by about 190 ps behind a 350 ps tree.
     - serious
     - Capture on the falling edge, mid-eye at both rates; the partition's ``lane_data`` carries the top's budget against its own clock pins.
     - The flat timing of the ``phy_data`` inputs in both rate modes at SS and FF. The partition's own run times ``lane_data`` against its clock pins at SS, TT and FF.
     - passed, flat timing: hold +447.4 ps at full rate and +954.2 ps at half rate (SS), +540.5 ps and +1044.4 ps (FF). Link run 4 ``slack`` passed.
   * - R8
     - A 2% top share of IR drop lay below what a bump-fed M9 mesh reached in the kit notes.
     - serious
     - 0.5% in each partition and 2.5% at the top, bumps on M9 at 40 um per rail, a pair over each SRAM pair.
     - The ``ir`` check of each level, the top's fed at the committed bump points.
     - passed: 0.307% of 0.5% (link run), 2.03% of 2.5% (top run)
   * - R9
     - With K = 1 a lane skew of 7 words moved the arrival into the next sync period.
     - minor
     - ``17*K`` must exceed the largest release offset by 16 cycles, and ``ALIAS`` flags an arrival above ``ARRIVAL_BOUND``.
     - ``+test=errors`` sets ``ARRIVAL_BOUND`` to 4, and every link must fail with ``ALIAS`` and stay quiet, also with ``PAD_ERR`` raised in the same training. ``+test=registers`` trips ``ALIAS`` on one link with a bound of 0. No run builds the aliasing case itself, since every run uses K of 4 or 6.
     - passed, bench
   * - R10
     - The zero-pad goal was judged on one run.
     - minor
     - The goal is on the largest zero-pad latency over all runs.
     - The top's ``goals`` check holds ``bench_max_zero_pad_latency_cycles``, the largest figure that any bench run prints, to 7. ``+test=pads`` and both ``+test=latency`` runs print it.
     - passed, 5 cycles (top run)
   * - R11
     - 941 ps against 1000 ps is not 17:16 and slips a word about every 5,700 cycles.
     - minor
     - Every bench clock comes from one 62.5 MHz reference in exact ratios.
     - Every run places its clock edges on that reference at a precision of 1 fs. ``+test=workload`` and ``+test=half_rate`` check every word over 32 syncs and read ``LINK_TRACK.OCCUPANCY`` every 8 syncs, which must not move.
     - passed, bench
   * - R12
     - With a toggle handshake, ``hresetn`` alone looked like a new request, and ``core_rst_n`` alone lost one in flight.
     - minor
     - A four-phase handshake, and the hclk side waits for the acknowledge to be low after either reset.
     - ``+test=resets`` at both rates: ``core_rst_n`` alone with an ``OPEN`` write made during the reset, which the following training must use, ``hresetn`` alone with the links running, both resets released in either order, and an access in the first cycle after each reset.
     - passed, bench and gatesim
   * - R13
     - 941 words per 1,000 cycles passed with a lost word, and nothing held half rate.
     - minor
     - Goals of at least 16 and at least 8 valid words per 17 cycles.
     - ``+test=workload`` and ``+test=half_rate`` print the least throughput over the four links, and the top's ``goals`` check holds them to 16 and 8.
     - passed, 16 and 8 (top run)
   * - R14
     - The locked cell counts are twice each estimate.
     - minor
     - No change: the estimates are the planned size and the lock is a ceiling against a runaway netlist.
     - The cell count at the first synthesis (``runs/2026-12-20-first-synthesis.rst``) and the sign-off ``size`` check of each level.
     - passed: 11,945 and 17,903 cells, buffers and ties aside (link run, top run), against the limits' 24,000 and 34,000, which the ``size`` check holds to at most 36,000 and 51,000.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 19 6 19 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result on the release commit
   * - S1
     - With K = 8, a marker seen one word after the search starts locks a frame earlier than one seen just before it, so two runs deliver different first frames.
     - serious
     - Each link opens its mesh valid only at its open sync, ``OPEN.SYNCS`` syncs after the training started, and a link not ready by then raises ``LATE``.
     - ``+test=lockstep`` trains again with new phases and skews and with a PHY that comes up four frames into the training, and every link's first delivered frame must stand at the same distance from its start sync as before.
     - passed, bench and gatesim
   * - S2
     - A start word 38 cycles before the release wraps the 5-bit occupancy to 4, and the link delivers words 32 places early.
     - serious
     - Overflow stops the read side, the start tag is checked at the first release too, and every flag is a retrain cause with ``AUTO_RETRAIN``.
     - ``+test=errors``, overflow case: a PHY clock 2% fast with the window open wide, and the link must stop with ``OVERFLOW`` and no wrong word. No run places a start word that early at the first release, so the wrap itself is not produced.
     - passed, bench
   * - S3
     - A core-only reset returns the core's copy of the settings to defaults while the registers still show the programmed ones.
     - serious
     - After a core reset the whole register set is sent again, and the sequencers stay idle until it has arrived.
     - ``+test=resets`` at both rates, core reset case: the links run at ``TARGET`` = 110, ``MARGIN`` = 4 and ``OPEN.SYNCS`` = 20, not the reset values, and after the reset they must retrain at the first sync after the set arrives and open on those settings, with the ``OPEN.SYNCS`` written during the reset.
     - passed, bench and gatesim
   * - S4
     - ``hresetn`` during a transfer can load cleared or mixed values into the running core.
     - serious
     - The transfer's holding registers have no reset and change only while request and acknowledge are both low.
     - ``+test=resets`` at both rates asserts ``hresetn`` 0 to 4 ``hclk`` cycles after a ``LATENCY`` write. An rx reset with ``AUTO_RETRAIN`` then retrains on the core's copy, and all links must open on the whole old set or the whole new one, with ``TARGET`` and ``MARGIN`` from one set.
     - passed, bench and gatesim
   * - S5
     - An access in the first cycle after ``hresetn`` is accepted while the slave is still in reset, and lost.
     - serious
     - ``hreadyout`` is high while ``hresetn`` is low and low for two cycles after it rises, so the first access is held.
     - ``+test=resets`` at both rates: a write presented in the first cycle after ``hresetn`` must wait exactly two cycles and land, and a read of ``ID`` presented as ``hresetn`` rises must be held two cycles and return the ID. The bus monitor checks ``hreadyout`` in every ``hclk`` cycle.
     - passed, bench and gatesim

Reading of release 1.2
----------------------

Release 1.2 was read as landed (README, its run records, the sign-off
excerpts, ``signoff/`` and ``eco/``) before release 1.3. Each finding is
answered in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 24 36 36

   * - id
     - finding
     - fix
     - answered by
   * - F1
     - Release 1.2 signed off as ``dla_link_eco`` and ``dla_top_eco``, so
       the locked limits of ``dla_link`` and ``dla_top`` did not apply and
       ``lock`` read 1 of 1. Its fresh-clone release run had no lock beside
       it.
     - ``signoff/dla_link.toml`` and ``signoff/dla_top.toml`` describe the
       current release, and the ``_eco`` configurations and their rows in
       ``runs/signoff.csv`` are gone from the tree. An earlier release's
       configuration stays at its commit.
     - The recording runs and the fresh clone's release runs of both
       levels, beside the lock: ``lock`` 2 of 2
       (``runs/2026-12-21-metal-eco-link-down.rst``, section Sign-off).
   * - F2
     - ``rtl/``, ``model/`` and ``tb/`` held release 1.1, and release 1.2's
       function existed only as patches applied inside ``build/``.
     - The patches are folded into the tree, which holds the current
       release's sources. An earlier release is rebuilt from its own
       commit by ``make start``. The full flow on the tree builds a fresh
       layout of the current RTL, for an all-layer spin, and the ECO
       chain builds the release.
     - The ``design``, ``bench`` and ``rtl`` checks of both recording runs
       read the tree's RTL, and ``make ci`` runs on it.
   * - F3
     - The default mutant draw left survivors 0, 6 and 23 at the top and
       105 in the partition, and the draws of seeds 2 to 4 left more, none
       of them answered. Seed 4 caught 24 of 30 at the top, under the bar
       of 26.
     - New checks inside the twelve bench runs, and an argument per
       mutant in ``doc/testplan.rst`` where no test can tell a mutant from
       the design.
     - The four draws at each level before and after, every survivor with
       its answer (``runs/2026-12-21-mutant-survivors.rst``,
       ``runs/2026-12-21-partition-mutants.rst``). The last, default 23,
       is caught by ``lockstep``, case "links with one PHY, to the cycle",
       and the four draws of both levels were repeated on that bench
       (``runs/2026-12-21-rearm-survivor.rst``).
   * - F4
     - The specification left open what ``LINK_DOWN`` does when a link
       stops while ``hresetn`` is low.
     - The interface specification, section Where requests meet, states
       the outcome by when the stop and the first ``CTRL`` write fall.
     - ``+test=resets`` at both rates stops every link by an rx reset
       during ``hresetn`` and checks ``LINK_DOWN`` for a ``CTRL`` write in
       the first transfer after the reset and for one 80 ``hclk`` cycles
       later (``runs/2026-12-21-link-down-gating.rst``).
   * - F5
     - The eight registers that release 1.2 added are on no scan chain,
       and a metal-only fix cannot change that.
     - The hand-off names every register on no chain with its reason
       (``unscanned.txt``), and the release notes keep the item as a
       known weakness.
     - ``make handoff``: 20 registers at the top besides the 54 spare
       flops, 7 in each partition besides its 30
       (``doc/integration.rst``, section Hand-off files).

Reading of release 1.3
----------------------

Release 1.3 was simulated against the interface specification and the
integration guide, and its verification was read against what the
documents claim of it, before release 1.4. Each finding is answered in
release 1.4 (``runs/2026-12-22-eco-config-sync-tracker.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 24 36 36

   * - id
     - finding
     - fix
     - answered by
   * - G1
     - A configuration write made while ``core_rst_n`` was low could be
       lost: a transfer started inside the reset carried the registers as
       they stood then, the core domain took it at its first edge out of
       reset, and the links trained at the first sync on the older set,
       while ``LATENCY`` read the new value and ``PENDING`` read 0.
     - No transfer starts while the ``hclk`` side sees the core domain in
       reset, and a transfer in flight when the reset comes is dropped
       (``rtl/top/dla_regs.sv``). The interface specification states the
       rule (section Where requests meet).
     - ``resets`` at both rates: a write 20 ns into a 60 ns reset released
       just before a sync, and a transfer in flight as the reset falls
       with another write inside it; the deliberate bug
       ``config_in_flight_kept``.
   * - G2
     - A newly arrived ``FRAME.K`` acted on the sync check and on the
       tracker's period at once, so a rewrite after ``hresetn`` could set
       ``OFF_PERIOD`` and ``SYNC_ERR`` with every sync on its period, and
       leave ``MESH_ARRIVAL`` wrong until the next training.
     - The sync check takes the period of the last training that started
       and judges nothing before the first training after a core reset;
       each link's tracker takes the period of its own training
       (``dla_sync_dist.sv``, ``dla_skew_tracker.sv``,
       ``dla_retrain_seq.sv``).
     - ``resets +rate=half``: the documented rewrite after ``hresetn`` at
       three leads before a sync; ``rate_switch`` at K 5; the deliberate
       bugs ``sync_check_new_k``, ``sync_check_before_training`` and
       ``tracker_period_new_k``.
   * - G3
     - After one extra sync a few cycles before a regular one, the tracker
       kept counting a sync that had no start word, and ``MESH_ARRIVAL``
       read 511 from then on.
     - A sync that comes ``RELEASE`` or fewer cycles after the one before
       it takes that one's place in the count, as it cancels that one's
       release check in the partition.
     - ``errors``, case "extra syncs just before regular syncs", at
       ``TARGET`` below, near and above the sync period; the deliberate
       bug ``tracker_close_counted``.
   * - G4
     - The simulation model of the kit's asynchronous flop acted on set and
       reset only at their falling edge, and every run released
       ``rx_rst_n`` before ``core_rst_n`` with both rx clocks running, so
       no power-up in another order was simulated.
     - The model holds set and reset on their level
       (``sim/kit_cells.sv``), and ``resets`` powers up with ``rx_rst_n``
       released last and with the unused rate's clock stopped.
     - ``resets`` at both rates, case "power-up orders". From a random
       start state it fails with the edge-only model in 27 of 48 runs
       (seeds 1 to 24, both rates) and passes with the level model in all
       48; from the all-zero start that CI uses it passes with either.
   * - G5
     - Two coverage exclusions of the tracker rested on reasons that an
       extra sync disproved.
     - Both withdrawn. The lines they named are reached by cases of the
       bench: ``relock``, cases "one sync left out" at ``K`` 40 and "one
       sync left out at ``K`` = 61", and ``errors``, case "one sync left
       out, ``TARGET`` above the sync period". Two exclusions remain, in
       the deskew and the sync check (``doc/testplan.rst``, section
       Coverage exclusions).
     - The ``coverage`` check of the recording run: 100% of lines and
       branches with the two exclusions.
   * - G6
     - The specification's bound of 10 on ``MARGIN`` at full rate was
       wrong, and fifteen cases were left open or answered twice.
     - The interface specification and the integration guide state what
       the RTL does, with the bound of 9.
     - Documents only; no RTL or test changed for them.
   * - G7
     - While G3 was mended: with ``TARGET`` above the sync period, a sync
       left out made the tracker read ``TARGET`` minus the period until
       the next training, and at ``RELEASE`` 255 its count of cycles
       since a sync, which stopped at 255, made every sync look close.
     - A sync that is due and does not come is counted as if it had come,
       and the count runs to 1023.
     - ``errors``, case "one sync left out, ``TARGET`` above the sync
       period" (``TARGET`` 100, period 68); ``relock``, cases "one sync
       left out" (``TARGET`` 300, ``RELEASE`` 255, period 680) and "one
       sync left out at ``K`` = 61"; the deliberate bugs
       ``tracker_missing_sync_lost`` and ``tracker_gap_saturates_at_255``,
       each caught by the bench.
   * - G8
     - The register file refuses a ``RETRAIN`` write with ERROR while
       ``CORE_READY`` reads 0, which the documents gave to the core
       registers only.
     - The interface specification and the integration guide say so.
     - Documents only.
