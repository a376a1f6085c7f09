Test plan
=========

The top-level testbench ``dla_tb`` (``tb/dla_tb.sv``) drives ``dla_top`` as
its only design instance and checks it against the reference model
``dla_model_pkg`` (``model/dla_model.sv``). Both are written from the
interface specification. The model gives, for a link's configuration
(``K``, rate, ``TARGET``) and its open sync, the cycle and the data of every
word at the mesh port, following the latency and read-pattern rules and the
open sync rule.

How the bench works
-------------------

Every clock is derived from one 62.5 MHz reference (16 ns). The bench places
edge n of ``core_clk`` at n * 16/17 ns, the edges of ``rx_full`` on a 1 ns
grid and those of ``rx_half`` on a 2 ns grid, each with a random phase per
link, at a time precision of 1 fs. The clocks therefore keep exact 17:16 and
17:8 ratios and never slip. ``hclk`` runs at 2.5 ns with a random phase.
``sync_in`` is high for one cycle every ``17*K`` core cycles.

A PHY model per link sends frames of ``16*K`` words per lane at full rate and
``8*K`` at half rate. Word 0 of every lane is the marker ``32'hBC4A_F31D`` and
the other words are payload, derived from the run's seed, the link, the rate,
the frame and the word. Frame m starts at sync m plus a random PHY latency.
Each lane is cut at a random bit offset (0 to 31) and delayed by its own lane
skew in words. A word changes 300 ps after the rising rx edge at full rate and
500 ps after it at half rate. For a rate switch the PHY starts the new clock
at the request, and at a random time up to one and a half sync periods later
it moves the lanes to the new clock and stops the old one.

A case can change what the PHY sends on some lanes. It can lose the marker in
a run of frames, or in the last frame of every period, and send a payload word
in its place. It can also send the marker as payload, either as a whole word
or across two words at another bit offset. The model makes the same changes to
the words that it expects, because a locked lane passes on what it receives.

The scoreboard samples the mesh ports of all four links in every core cycle
and fails the run when any of these rules breaks:

* every valid word has the model's data and start flag, on the model's
  cycle, and no slot of the read pattern is left empty;
* ``mesh_data`` is zero and ``mesh_start`` is low while ``mesh_valid`` is low;
* a link opens with the start word of the frame of its open sync, at
  ``S_open + TARGET``, and never carries a valid word before that;
* a link that stops (after a flag, a reset, a retrain or a disable) carries no
  valid word after its first empty slot until it opens again, and a stopped
  link must have stopped by a deadline;
* all running links at one rate agree on ``mesh_valid`` and ``mesh_start`` in
  every cycle.

Whenever the bench checks the trained registers, it also compares
``SYNC.COUNT`` with the syncs that it has sent since the core reset. The
snapshot may be up to 64 ``hclk`` cycles old, and its transfer is allowed as
long again, so the count may lag by the syncs of 320 ns. The ``errors`` run
sends more than 512 syncs before its core reset, so every bit up to bit 9 is
checked.

It also holds ``LINK_TRACK.OCCUPANCY`` to the value that ``MARGIN`` gives
while the PHY runs at its nominal rate. The start word shows as one entry at
``ARRIVAL``, and in the ``MARGIN`` cycles that follow, the synchronized write
count steps in 16 of every 17 cycles at full rate (8 of 17 at half rate). The
occupancy at the release is therefore one more than the floor or the ceiling
of ``16 * MARGIN / 17`` (``8 * MARGIN / 17``), at most 16, and it is the same
at every later release check because reads and writes both make a whole frame
per sync period. With the reset ``MARGIN`` of 3 this is 3 or 4 words at full
rate and 2 or 3 at half rate. ``occupancy_low`` and ``occupancy_high`` in the
model give the two values.

A training is started by register writes made early in a sync period. The
bench confirms through ``CFG_STATUS`` that the transfer has reached the core
before the next sync, so the start sync, and with it the open sync, is known
exactly. A run fails if the transfer takes longer.

An AHB-Lite master makes single and pipelined transfers. In each data phase it
moves ``haddr`` to the complement of the transfer's address, so that a slave
that uses the address after its address phase returns the wrong data. It can
also make three reads in a row whose address phases overlap the data phase
before, so that their data are taken at three ``hclk`` edges in a row. A
monitor checks the slave's responses in every ``hclk`` cycle: ``hreadyout``
high while ``hresetn`` is low, low for the two cycles after it rises,
zero-wait OKAY otherwise, and the two-cycle ERROR response. A watchdog ends a run that
outlasts its time limit (200 us of simulated time by default).

A run passes when its last line is ``BENCH PASS``. Progress lines name each
case as it starts.

Running the bench
-----------------

The runs are the ``plusargs`` entries of ``design.json``. You can run them all
in Verilator with ``make bench-verilator`` and in the simulator with
``make bench-sim``; logs go to ``build/tb/runs/``. Add ``+seed=N`` to draw
other phases, skews and offsets. ``make latency`` makes the latency runs
outside CI and writes ``doc/latency_table.rst``.

Sign-off and CI run every case at seed 1. At other seeds, ``relock`` fails
in its case "``RELEASE`` of 255" at 9 of seeds 2 to 16. The case sets
``MARGIN`` to 255 minus the trained ``ARRIVAL``, which is 12 to 14 at those
seeds, and the links then stop with ``OVERFLOW``. A copy of the case with
other release targets, at seeds 2 and 5, passed with ``MARGIN`` 1 to 10 and
failed with 11 to 15. The interface specification (section "Latency") bounds
``MARGIN`` at 9, since at the worst phase of the read count's synchronizer
the write side sees ``MARGIN + 6`` entries, a phase that those two seeds did
not reach at 10. The case "``MARGIN`` past the buffer" checks 15, and no case
holds ``MARGIN`` at 9 to 11. ``MARGIN`` above 4 was not run at half rate. The case "links with one PHY,
to the cycle" passed at seeds 1 to 40, and ``workload``, ``pads`` and
``lockstep`` at seeds 2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - run
     - K
     - figures printed
   * - ``+test=workload``
     - 4
     - ``full_rate_words_per_17_cycles``
   * - ``+test=half_rate``
     - 6
     - ``half_rate_words_per_17_cycles``
   * - ``+test=pads``
     - 4
     - ``zero_pad_latency_cycles``
   * - ``+test=lockstep``
     - 4
     -
   * - ``+test=rate_switch``
     - 5
     -
   * - ``+test=resets``
     - 4
     -
   * - ``+test=resets +rate=half``
     - 6
     -
   * - ``+test=errors``
     - 4
     -
   * - ``+test=registers``
     - 4
     -
   * - ``+test=latency``
     - 4
     - ``zero_pad_latency_cycles``
   * - ``+test=latency +rate=half``
     - 6
     - ``zero_pad_latency_cycles``
   * - ``+test=relock``
     - 40, then 17 and 61
     -

The throughput figure is the least, over the four links, of the valid words
per 17 core cycles, counted over whole 17-cycle groups after the link opened.
The zero-pad figure is the most cycles seen in the run from an elastic-buffer
read to the mesh port on a link at ``PAD`` = 0. It is computed from the
observed arrival of the start word at the mesh port, ``A`` cycles after its
sync, and the link's ``RELEASE`` as ``A - (4 + RELEASE) + 1``.

Cases
-----

The last column names the finding of the design review, or the case of its
second round, that the case covers.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - case
     - what it checks
     - run
     - finding
   * - training and release
     - Four links train from a cold start and open at ``S_open + TARGET``; ``LINK_TRAIN``, ``LINK_TRACK``, ``LINK_STATUS`` and ``SKEW`` follow the training rules.
     - every run
     - R1
   * - power-up orders
     - The run starts with ``rx_rst_n`` released 20 ns after ``core_rst_n`` and the clock of the unused rate stopped, from the simulator's start state. It ends with two power-ups in mid-traffic, in which every reset is asserted and held for more than 60 ns: one releases ``rx_rst_n`` 20 ns after ``core_rst_n`` with both rx clocks running, the other 10 ns before it with the unused rate's clock stopped. Every other run releases ``rx_rst_n`` 10 ns before ``core_rst_n`` with both rx clocks running, and every power-up releases ``hresetn`` last. Every enabled link must train and open at the sync that ``OPEN.SYNCS`` names, with every word checked and the trained registers following the training rules. ``LINK_DOWN`` stays clear after the power-ups in mid-traffic, because ``hresetn`` forgets the snapshot.
     - ``resets`` (both rates)
     -
   * - sustained traffic
     - 32 syncs with every word checked; 16 words in every 17 cycles at full rate and 8 at half rate; the occupancy at the release check does not move.
     - ``workload``, ``half_rate``
     - R1, R11, R13
   * - pads 0, 1, 126, 127
     - ``TARGET`` set from the trained ``RELEASE`` so the slowest (for 126 and 127 the fastest) link reaches the pad; retrain; every word on its cycle, ``PAD`` as wanted. The SRAM model returns unknown data when one address is read and written on one edge, so a delay line that collides fails here through the data. A copy of the delay line whose read address was one entry off, with its latency kept at 5 + ``PAD``, failed at pad 127, and one off the other way failed at pad 1.
     - ``pads``
     - R2, R10
   * - pad -1 and 128
     - The link outside the range fails with ``PAD_ERR`` and stays quiet; the others open, and ``SKEW.SPREAD`` over them reads 0.
     - ``pads``
     - R2
   * - idle links at a short ``TARGET``
     - At the pad-0 ``TARGET`` (below 64), ``LINK_EN`` cleared for links 0 and 2 and then for links 1 and 3. The other two keep running, and ``SKEW.SPREAD`` must read 0, because idle links are left out of both extremes. Each pair then trains alone and opens.
     - ``pads``
     -
   * - window one word off the occupancy
     - Trainings with a window that ends one word below the lower occupancy that ``MARGIN`` allows, and with one that starts one word above the higher, fail every link with ``WINDOW`` at the first release and leave it quiet. A window of exactly those two values opens every link.
     - ``pads``
     -
   * - ``TARGET`` past one sync period
     - ``TARGET`` of ``17*K`` and ``17*K`` + 2, so that start words reach the mesh port as the next sync is seen: every word on its cycle, ``MESH_ARRIVAL`` equal to ``TARGET`` and ``SKEW.SPREAD`` 0.
     - ``pads``
     -
   * - lane skew ``DESKEW_DEPTH`` - 1
     - Lanes skewed by up to ``DESKEW_DEPTH`` - 1 words train and deliver every word.
     - ``lockstep``
     -
   * - first frame against lock time
     - New phases and skews, and a PHY that comes up four frames into the training, give the same first delivered frame, the one of the open sync.
     - ``lockstep``
     - S1
   * - lane skew ``DESKEW_DEPTH``
     - The link never locks, fails with ``LATE`` and carries no valid word; the other links open.
     - ``lockstep``
     -
   * - bit offsets
     - Eight trainings with set bit offsets, in which each lane takes eight offsets and each lane position takes all 32 over the four links. Every word is checked after each training.
     - ``lockstep``
     -
   * - false markers
     - Running links receive the marker as a payload word at the lane's own offset, and across two words at another offset, in four frames in a row on every lane. They keep running with no flag and deliver those words as data.
     - ``lockstep``
     -
   * - near-markers
     - After each of the first seven offset trainings, lane (n + round + 3) mod 4 of link n receives, in three frames in a row, the marker with one bit inverted in place of its marker. The bits are the lane's offset plus 2, 13 and 24, modulo 32. Each link must stop with ``LOCK_LOSS`` alone before the start word of the third frame, and the two earlier start words are delivered with the received words in place of the markers. These stops happen with ``CTRL.EN`` and ``LINK_EN`` set, so ``LINK_DOWN`` must read 1111 after the offset rounds.
     - ``lockstep``
     -
   * - PHY clocks stopped during a training
     - Every PHY clock stops while the links are idle, so each lane keeps the lock that it had, and a training starts. The clocks return two syncs later, after the hold of the write side and the 31 cycles in which the read side distrusts lock, so the lock that then reads low must still be taken. Once every lane has seen two markers, the clocks stop again for exactly one frame and return with every lane's bit offset five bits further on. Each lane must give up the offset that it was confirming and lock on the new one, and every link opens at its open sync with every word checked.
     - ``lockstep``
     -
   * - links with one PHY, to the cycle
     - Links 0 and 1 get one PHY with no lane skew, and link 2 the same PHY 0.9 ns earlier, less than a core cycle, so link 2 passes each step in the twins' cycle or one cycle before. ``hclk`` runs at exactly 2.5 ns, so the status snapshots repeat every 255 core cycles. Trainings start 15 syncs (1,020 cycles) apart, each with the PHYs one core cycle later, so the end of REARM moves one cycle against the snapshots in each. Each training reads ``LINK_STATUS`` of links 2, 0 and 1 at three ``hclk`` edges in a row until link 1 reads RELEASE_WAIT. Since snapshots only move forward, a twin must never read an earlier step than the other twin read before it, and link 2 never an earlier step than a twin read before it. Link 2 in RELEASE_WAIT and then link 1 in REARM can only come from the snapshot of link 1's last REARM cycle, and link 0 must read REARM there. The case fails if 48 trainings (two sweeps of 24, the second half a cycle later) give no such snapshot. The markers lie 16 to 39 ns after the end of the hold, clear of the exception to the training order (interface specification, section "Training and the open sync").
     - ``lockstep``
     -
   * - rate switch
     - Full to half and back under traffic; the PHY stops the old clock; each switch retrains and opens at the same ``TARGET``. The switch back also carries a retrain request at the same sync, and one training runs.
     - ``rate_switch``
     - R3, R4
   * - sync check at an odd period
     - The run takes ``K`` = 5, so the syncs come 85 cycles apart, the only odd period in the runs. Every sync is on its period, so ``SYNC.OFF_PERIOD`` must read 0 after every training, and ``IRQ_STATUS.SYNC_ERR`` must read 0 six syncs after each rate switch.
     - ``rate_switch``
     -
   * - core reset alone
     - ``core_rst_n`` in mid-traffic: the links stop; core registers answer ERROR in reset and in the first ``hclk`` cycle after it; a write during the reset is sent afterwards; the links retrain at the first sync after the configuration arrives, with the programmed settings, at the same ``TARGET``. Two syncs into that training, ``LINK_TRAIN`` and ``LINK_TRACK`` still read 0.
     - ``resets`` (both rates)
     - S3, R12
   * - configuration written in a core reset
     - ``core_rst_n`` is held for about 60 ns and released 18 cycles before a sync, with ``LATENCY`` (``TARGET`` 113) and ``OPEN`` (``SYNCS`` 12) written 20 ns into the reset. In a second reset ``LATENCY`` is written just before ``core_rst_n`` falls, so that its transfer is under way as the reset comes, and written again in the reset with the run's ``TARGET``. Once ``CFG_STATUS`` reads ``CORE_READY`` 1 and ``PENDING`` 0, ``LATENCY`` must read the last value written, and the links must open at ``S_open + TARGET`` of that value after the ``OPEN.SYNCS`` written, counted from the sync just after the release or the one after it. ``LINK_TRAIN``, ``LINK_TRACK`` and ``SKEW`` follow the training rules, and ``LINK_DOWN`` reads 1111.
     - ``resets`` (both rates)
     -
   * - rx reset alone
     - ``rx_rst_n`` in mid-traffic, held for 420 ns (the snapshot's lag and the lock path): ``LINK_STATUS.LOCK`` reads 0 on every link before the release, although the stopped rx clock holds the lock registers; every link stops with no stale word, raises ``LOCK_LOSS`` and stays quiet until a retrain; an access in the first cycle after the reset answers OKAY.
     - ``resets`` (both rates)
     - R5
   * - rx reset with ``AUTO_RETRAIN``
     - The links retrain at the sync after the flag and open on the open sync rule.
     - ``resets`` (both rates)
     - R5
   * - hresetn alone
     - In mid-traffic: traffic goes on undisturbed; a write in the first cycle after the reset is held two cycles and lands; the registers read their reset values; rewriting them keeps the links running.
     - ``resets`` (both rates)
     - S5, R12
   * - ``K`` rewritten after hresetn
     - At half rate, where ``K`` is 6 and ``TARGET`` (110) exceeds the sync period, ``hresetn`` is held for 20 ns. Once ``CORE_READY`` reads 1, the registers are rewritten back to back in the documented order, ``CTRL`` with its running value first, starting 12, 20 and 28 cycles before a sync. A sync and the arrival of a start word then fall between the set sent for ``CTRL``, which still holds ``K`` at its reset value of 4, and the set sent for ``FRAME``. ``K`` acts only from the next training, so every link keeps running, ``SYNC.OFF_PERIOD`` and ``SYNC_ERR`` stay clear, ``MESH_ARRIVAL`` reads ``TARGET`` and ``SKEW.SPREAD`` reads 0.
     - ``resets`` at half rate
     -
   * - both resets
     - ``core_rst_n`` and ``hresetn`` asserted together and released in either order, with three syncs between: nothing trains, no valid word, the first access after ``hresetn`` is held two cycles, ``SYNC.OFF_PERIOD`` stays clear, and the links train once configured. With ``core_rst_n`` released first, a read of ``ID`` is presented in the cycle in which ``hresetn`` rises: its data phase is held for two cycles and returns the ID. The core then takes the register set at its reset values, and two syncs pass on it before the bring-up. Its ``K`` of 4 does not match the sync period at half rate, but no training has started since the core reset, so no sync is checked, and ``SYNC.OFF_PERIOD`` and ``SYNC_ERR`` stay clear.
     - ``resets`` (both rates)
     - R12
   * - hresetn during a transfer
     - ``hresetn`` 0 to 4 cycles after a ``LATENCY`` write; an rx reset with ``AUTO_RETRAIN`` then retrains on the core's copy, which must be the whole old or the whole new set (``TARGET`` and ``MARGIN`` from one set). In two of the five cases a read that must be refused (a halfword read of ``ID``, a read of an unmapped address) is presented in the cycle in which ``hresetn`` rises: its data phase is held for two cycles and then gets the two-cycle ERROR response.
     - ``resets`` (both rates)
     - S4
   * - overflow
     - A PHY clock 2% fast with the window open wide: the link stops with ``OVERFLOW`` and no wrong word; ``LINK_ERR`` raises ``irq``.
     - ``errors``
     - S2
   * - underflow
     - A PHY clock 2% slow: the link stops with ``UNDERFLOW`` and no stale word.
     - ``errors``
     - R5
   * - out of window
     - ``WIN_LO`` = 3, ``WIN_HI`` = 8 and ``MARGIN`` = 4. PHY clocks 1% fast on links 0 and 3 and 1% slow on links 1 and 2: every link stops with ``WINDOW``, and reads ``OCCUPANCY`` = 9 (fast) or 2 (slow) at the failing check.
     - ``errors``
     -
   * - two lost markers in a row
     - Every lane of every link loses its marker in two frames, then in two more after one good frame. The links keep running with no flag, and those start words are delivered with ``mesh_start`` high and the received words in place of the markers. This holds the unlock count above 2.
     - ``errors``
     -
   * - third lost marker in a row
     - In four turns, one lane of each link loses four markers in a row, so that every lane takes a turn with the other three locked. Each link delivers the two earlier start words as above and stops with ``LOCK_LOSS`` alone. The first word that it does not deliver must be read after the PHY sent the third lost marker, and no later than the start word of that frame. The run prints the distance in core cycles. Nothing is delivered after the stop, and a retrain brings the links back. This holds the unlock count at 3.
     - ``errors``
     - R5
   * - lock needs five markers
     - In four turns, one lane of each link loses the last marker of every five frames. It never sees five in a row, so its link never reports ``LOCK`` and fails with ``LATE`` alone, with no valid word. With one lost in every six on every lane, all lanes lock, and the links open and run through two more losses with every word checked.
     - ``errors``
     -
   * - ``MARGIN`` past the buffer
     - ``MARGIN`` = 15 at full rate with the window open wide. The read side sees 15 or 16 words at the release and more are still in its synchronizer, so a write is refused before the first read can reach the write side. Every link must fail with ``OVERFLOW`` alone, because the refused write leaves the start word in its entry and the release finds its tag.
     - ``errors``
     -
   * - two flags in one cycle
     - ``ARRIVAL_BOUND`` of 4 and a ``TARGET`` that puts every pad below 0: each link fails with ``ALIAS`` and ``PAD_ERR`` both set, and ``IRQ_STATUS.LINK_ERR`` records all four links.
     - ``errors``
     - R9
   * - arrival past ``ARRIVAL_BOUND``
     - A bound of 4: every link fails with ``ALIAS`` and stays quiet.
     - ``errors``
     - R9
   * - off-period sync
     - ``WIN_LO`` at the lower occupancy that ``MARGIN`` allows, then an extra sync 30 cycles into a period, which finds every read side in slot 13 after a read: ``SYNC.OFF_PERIOD`` and ``SYNC_ERR`` are set, and every link stops with ``START_MISS``, and with ``WINDOW`` exactly when the ``LINK_TRACK.OCCUPANCY`` of that check lies outside the window. A core reset clears ``OFF_PERIOD`` and the links retrain.
     - ``errors``
     -
   * - one sync left out, ``TARGET`` above the sync period
     - After the core reset, at ``TARGET`` 100 and the sync period of 68, one sync is left out. The read side checks nothing in that period and the next sync finds the start word, so every link runs on with no flag and every word checked, and ``SYNC.OFF_PERIOD`` and ``SYNC_ERR`` are set. The start word of each frame is still on its way when the next sync comes. ``MESH_ARRIVAL`` is read after the start word of the sync that follows the left-out one, where it must read ``TARGET`` on every link, and ``SKEW.SPREAD`` 0.
     - ``errors``
     -
   * - extra sync just before a regular sync
     - After the left-out sync, an extra sync 2 cycles before a regular one and later another as many cycles before one as the smallest ``RELEASE``, at ``TARGET`` 48, below the sync period of 68, at 70, the period plus 2, and again at 100. At 70 the start word of the sync before reaches the mesh port 2 cycles after the regular sync, so the skew tracker takes the start word and the regular sync in the same cycle with two syncs counted. The regular sync comes within ``RELEASE`` cycles of the extra one, so the links find their start words at the release checks. ``SYNC.OFF_PERIOD`` and ``SYNC_ERR`` are set, every link runs on with no flag and every word checked, and from the next regular sync on ``MESH_ARRIVAL`` reads ``TARGET`` on every link and ``SKEW.SPREAD`` reads 0.
     - ``errors``
     -
   * - off-period sync in slot 0
     - An extra sync 34 cycles into a period finds every read side in slot 0, where only the missing start tag of the word read can stop it: every link stops with ``START_MISS``, and ``WINDOW`` as above.
     - ``errors``
     -
   * - off-period sync below ``WIN_LO``
     - After a core reset, a training with ``WIN_LO`` at the higher occupancy that ``MARGIN`` allows: the links that showed the lower one at their last training fail with ``WINDOW``, and the others open. An extra sync 30 cycles into a period finds those with one word less, and each must raise ``WINDOW`` with ``START_MISS`` exactly when its reported occupancy is below ``WIN_LO``.
     - ``errors``
     -
   * - off-period sync above ``WIN_HI``
     - A core reset, then a training with a window of exactly the two occupancies that ``MARGIN`` allows. One sync is left out and an extra sync comes 30 cycles after its place, so 98 cycles pass between the last regular check and the off-period one, which finds the read side in slot 13 after a read. Links 0 and 2 run 4% fast from the last regular check, which adds more than three words, and links 1 and 3 stay at the nominal rate. Every link stops with ``START_MISS``, and with ``WINDOW`` exactly when its reported occupancy lies outside the window, which for links 0 and 2 means above ``WIN_HI``.
     - ``errors``
     -
   * - register map
     - Reset values, writable fields, writes to read-only registers, ``RETRAIN`` reading 0, ERROR for unmapped addresses, sizes other than a word and unaligned addresses, zero-wait OKAY for IDLE and BUSY, a read pipelined behind a write, reads pipelined behind ERROR responses, and ``CFG_STATUS`` read in every ``hclk`` cycle behind a configuration write (``PENDING`` reads 1 and then falls once).
     - ``registers``
     -
   * - interrupts
     - ``LINK_UP`` on open, write 1 to clear, no new set while the cause stays, ``LINK_ERR`` on ``ALIAS``, ``irq`` following ``IRQ_ENABLE``.
     - ``registers``
     -
   * - ``LINK_DOWN`` for stops that software did not command
     - ``LINK_DOWN`` must hold exactly the links that were open and closed while ``CTRL.EN`` and their ``LINK_EN`` read 1. At full rate: ``RETRAIN`` of one link and of every link, the flag ``START_MISS`` and a rate switch. At half rate: ``RETRAIN`` of link 3, ``LOCK_LOSS`` from three lost markers on link 0, and the switch back. At both rates: ``rx_rst_n`` and a core reset (see ``LINK_DOWN`` and resets). A link that opens sets none. After each check ``irq`` must agree with ``IRQ_ENABLE``, and a write of 1 to ``LINK_DOWN`` must clear it and nothing else.
     - ``registers``, ``rate_switch``, ``errors``
     -
   * - commanded stops
     - Clearing ``LINK_EN[1]``, ``LINK_EN[2]`` or ``CTRL.EN`` stops the links and sets no ``LINK_DOWN`` bit, at full rate and at half rate, also with links 0 and 3 already failed.
     - ``registers``, ``rate_switch``, ``lockstep``
     -
   * - enable cleared and set again before the snapshot
     - ``CTRL.EN`` is cleared and set again two ``hclk`` cycles later. The core stops every link on the first set and trains them on the second, which may arrive after the next sync, so the bench accepts either start sync. ``EN`` reads 1 when the snapshot shows the stops, so all four ``LINK_DOWN`` bits must be set. Run at both rates.
     - ``registers``, ``rate_switch``
     -
   * - ``LINK_EN`` written in the snapshot's cycle
     - Links 0, 1 and 2 are retrained at one sync with ``LINK_DOWN[0]`` alone enabled. From six core cycles before that sync, ``CTRL`` is written in 64 consecutive ``hclk`` cycles. The first write keeps every enable, and from the second on ``LINK_EN[1]`` and ``LINK_EN[2]`` take opposite values that change at every edge. ``irq`` rises at the edge that takes the snapshot showing the three stops, and ``LINK_DOWN[1]`` and ``LINK_DOWN[2]`` must equal the enables as they stood before the write whose data phase ends at that edge, so one is set and the other is not. A design that took the written values would swap them. Run at both rates.
     - ``registers``, ``rate_switch``
     -
   * - ``LINK_DOWN`` of a link that never opened
     - Link 2, whose lane skew keeps it from locking, fails with ``LATE``. Clearing ``CTRL.EN`` then sets nothing, for the three links that were open as for link 2. A core reset before any training, and one with every link failed, set nothing.
     - ``lockstep``, ``registers``, ``errors``
     -
   * - ``LINK_DOWN`` and resets
     - A core reset alone in mid-traffic sets ``LINK_DOWN`` for all four links, and so does ``rx_rst_n``. Links that run through ``hresetn`` set nothing. An rx reset after ``hresetn``, before ``CTRL`` is written again, sets nothing either, because ``CTRL.EN`` reads its reset value of 0. After ``core_rst_n`` and ``hresetn`` together, released in either order, the snapshot from before the resets is forgotten, so nothing is set when the links come back.
     - ``resets`` (both rates)
     -
   * - a link that stops while ``hresetn`` is low
     - ``hresetn`` is held low while ``rx_rst_n`` is pulsed 10 ``hclk`` cycles after it falls, until every link has stopped, and is released just after a sync. If the first transfer after the reset writes ``CTRL`` with the enables at 1, all four ``LINK_DOWN`` bits must be set. If the first transfer writes ``IRQ_ENABLE`` and ``CTRL`` is written 80 ``hclk`` cycles or more after the reset, none may be set. Every link must show ``LOCK_LOSS``, and the links are retrained after each case.
     - ``resets`` (both rates)
     -
   * - ``LINK_DOWN`` and ``IRQ_ENABLE``
     - Link 2 is retrained alone. With ``LINK_DOWN[2]`` alone set, ``irq`` must be high with every bit enabled and with bit 11 alone, and low with no bit, with bit 12 alone and with bits 8 to 0.
     - ``registers``
     -
   * - ``LINK_DOWN`` against a write of 1
     - Link 1 is retrained with only ``LINK_DOWN`` enabled, while the bench writes 1 to ``LINK_DOWN`` in every ``hclk`` cycle for 250 cycles, from before the start sync until well after the snapshot that shows the link closed. The snapshot's cause must win in its cycle, so ``irq`` is high for exactly one cycle.
     - ``registers``
     -
   * - two writes in one transfer
     - ``LATENCY`` and ``OPEN`` written back to back both take effect at the next training.
     - ``registers``
     -
   * - retrain during a training
     - A second retrain request three syncs into a training restarts it; the links open on the later start sync.
     - ``registers``
     -
   * - link enables
     - Clearing ``LINK_EN[2]`` stops that link alone; setting it again trains it alone while the others keep running. ``OPEN.SYNCS`` = 0 fails a training with ``LATE``, and ``CTRL.EN`` falling and rising brings failed links back.
     - ``registers``
     -
   * - flag at the open sync
     - ``rx_rst_n`` is asserted at the core edge that samples the open sync, and at each edge up to two cycles before and after it, in five trainings. Asserted at or before that edge, the flag wins: no ``LINK_UP``, no valid word, ``FAIL`` with ``LOCK_LOSS`` alone. Asserted after it, the link opens and then fails, so ``LINK_UP`` is set, and still no word is delivered because the read side stops before the start word is read.
     - ``registers``
     -
   * - ``RETRAIN`` around a sync
     - ``RETRAIN`` of every link written 22, 19, 16, 13 and 10 cycles before a sync, with ``OPEN.SYNCS`` = 12. Each write starts one training, at that sync or at the next, and every link must stop delivering at the start sync of the schedule that it opens on.
     - ``registers``
     -
   * - open sync late in a training
     - Link 2's PHY is delayed by 24 words, so that its ``ARRIVAL`` lies late in the sync period and the steps after MEASURE span a sync. It is retrained with ``OPEN.SYNCS`` of 7, 8 and 9, around the least that it needs. At each open sync it must either open at exactly that sync or fail with ``LATE`` alone and deliver nothing.
     - ``registers``
     -
   * - lane lock after an rx reset
     - ``K`` = 40, so that a frame (640 ns) outlasts the lag of a core register's snapshot (320 ns) and the lock path (100 ns allowed). All links take the clock phases and lane skews of link 0, and link n a PHY latency n words longer. In three rx resets, ``rx_rst_n`` falls three quarters into an rx cycle at a set word position of lane 1, which over the twelve pairs of link and reset runs from 2 words before its marker to 9 after, and stays low for half a frame. Every lane must see its first marker in the next frame, lock on the fifth and deskew on the sixth, so ``LINK_STATUS.LOCK`` must read 0 just before the sixth frame's markers and 1 from 420 ns after them. A lane that needs one marker more or less after the reset moves ``LOCK`` by a whole frame.
     - ``relock``
     -
   * - RELEASE_WAIT before OPEN_WAIT
     - The bring-up at ``K`` = 40 polls every link's ``LINK_STATUS`` until the links open. MEASURE ends a few cycles after the arrival and REARM takes 32 cycles, so the re-arm always ends after the release point of the arrival's sync period (``MARGIN`` is at most 15), and the link waits in RELEASE_WAIT until the release point of the next sync, more than 600 cycles later. That is longer than a snapshot's refresh and lag, so each link must read RELEASE_WAIT before it reads OPEN_WAIT or RUN.
     - ``relock``
     -
   * - training order of staggered links
     - In the same bring-up, link n differs from link 0 only by n words of PHY latency, and every link passes each step in the same number of cycles or on the same event, so link n+1 is never in a later step than link n. Each polling round reads the links from 3 down to 0. Snapshots only move forward, so the ``STATE`` codes (IDLE 0 to RUN 7) must not fall from one read to the next.
     - ``relock``
     -
   * - ``rx_rst_n`` in scan mode
     - After the rx resets every link is failed and locked. ``scan_mode`` is set, ``rx_rst_n`` is low for the first of four ``scan_clk`` cycles of 10 ns, and scan mode lasts 684 ``core_clk`` cycles across one sync, so the core tree counts exactly one sync period between the syncs that it sees. Every reset synchronizer output is held inactive in scan mode, so the read side never sees the rx reset, and 420 ns after scan mode ends every link must read FAIL with ``LOCK`` and ``LOCK_LOSS`` alone. The rx trees lose words, but a lane needs three missed markers (1.9 us) to unlock.
     - ``relock``
     -
   * - ``RELEASE`` of 255
     - In the same run, every link takes the PHY latency of one link plus a multiple of 16 words, which moves ``ARRIVAL`` by exactly 17 cycles for each 16 words, to between 240 and 254. ``MARGIN`` is then set so that ``RELEASE`` is 255, with ``TARGET`` = 300. The read side's cycle count stops at 255 for the rest of each 680-cycle sync period, and every link must release at cycle 255, check only there, and run with every word checked.
     - ``relock``
     -
   * - one sync left out
     - In the same run, at ``TARGET`` 300 and ``RELEASE`` 255, one sync of the 680-cycle period is left out. The read side checks nothing in that period and the next sync finds the start word, so every link runs on with no flag and every word checked, and ``SYNC.OFF_PERIOD`` and ``SYNC_ERR`` are set. The frame of the left-out sync reaches the mesh port with no sync of its own, 980 cycles after the last sync, and the next sync comes 1,360 cycles after the last. ``MESH_ARRIVAL`` is read after the start word of the next sync, where it must read ``TARGET`` on every link, and ``SKEW.SPREAD`` 0.
     - ``relock``
     -
   * - ``RELEASE`` of 255 with ``TARGET`` above the sync period
     - In the same run, the links are disabled, the transmitter and the syncs move to ``K`` = 17, a sync period of 289 cycles, and the links train there on the same PHY, ``LATENCY`` and ``MARGIN``. The start word arrives as many cycles after its sync at any ``K``, so ``RELEASE`` must again be 255, and ``TARGET`` 300 now exceeds the period. Each sync comes 289 cycles after the one before it, more than ``RELEASE``, while the start word of the frame before it is still on its way. ``MESH_ARRIVAL`` must read ``TARGET`` on every link and ``SKEW.SPREAD`` 0 at the first snapshot after the open and again two syncs later, and ``SYNC_ERR`` must stay clear once the training at the new ``K`` has started.
     - ``relock``
     -
   * - one sync left out at ``K`` = 61
     - The links move in the same way to ``K`` = 61, the bench's only sync period above 1,023 cycles (1,037), and train with ``RELEASE`` 255 and ``TARGET`` 300. One sync is left out as at ``K`` = 40, so the frame of the left-out sync reaches the mesh port 1,337 cycles after the last sync. ``MESH_ARRIVAL`` is read after the start word of the next sync, where it must read ``TARGET`` on every link, and ``SKEW.SPREAD`` 0.
     - ``relock``
     -
   * - latency runs
     - Random phase, skew and offsets; training at ``TARGET`` = 100 and again with the slowest link at pad 0; every word on its cycle on every link. Each payload word is also found by its content among the words sent and timed from its own frame's sync less its read slot, and a start word by the word after it. Every flit must arrive exactly ``TARGET`` cycles after its sync.
     - ``latency`` (both rates)
     - R1, R10
   * - rate switch latency runs
     - Training at ``TARGET`` = 100, then a rate switch under traffic and a switch back with a retrain request at the same sync. Each switch draws a new phase and a lane skew of up to ``DESKEW_DEPTH`` - 1 words for every link. After each training the start word must reach the mesh port at ``S + TARGET`` and every flit must be timed at ``TARGET``, as in the latency runs.
     - ``latency_switch`` (``make latency`` only)
     - R3, R4

Findings R6, R7 and R8 concern timing and power and are covered by sign-off
runs, not by the bench. R14 concerns the cell count.

Coverage exclusions
-------------------

The twelve runs reach every line and branch of the RTL except those below,
which the sign-off configuration of the top excludes with these reasons.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - module
     - branch
     - reason
   * - ``dla_lane_deskew``
     - markers read in lockstep that part
     - Each lane's marker comes from its aligner's frame counter, which keeps its phase while the lane is locked. A lane that slips loses its own lock first, which clears the deskew lock.
   * - ``dla_sync_dist``
     - period counter held at 8191
     - The counter saturates after 7.7 us without a sync. The runs stop ``sync_in`` for shorter gaps, and ``OFF_PERIOD`` is raised at the first missing sync.

Deliberate bugs
---------------

The sign-off configuration of the top plants each of these bugs in a copy
of the RTL and expects the bench to fail. The patches are in
``tests/cases/faults/``. The first eight break ``LINK_DOWN`` in ``dla_regs``,
the next four its gating by ``CTRL.EN`` and ``CTRL.LINK_EN``, and the last
seven the configuration transfer across a core reset, the sync check's ``K``
and the skew tracker. The column on the right lists every run that failed
in the fault check, not only the first, and for the last seven the case
that catches the bug.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - bug
     - change
     - runs that fail
   * - ``link_down_inverted``
     - set when the open bit rises instead of when it falls
     - ``registers``, ``rate_switch``, ``resets`` (both rates), ``errors``, ``lockstep``
   * - ``link_down_clear_ignored``
     - a write of 1 leaves ``LINK_DOWN`` set
     - ``registers``, ``rate_switch``, ``resets`` (both rates), ``errors``, ``lockstep``
   * - ``link_down_clear_wins``
     - a write of 1 in the cycle of a new cause clears it
     - ``registers``
   * - ``link_down_enable_ignored``
     - ``irq`` rises for ``LINK_DOWN`` whatever ``IRQ_ENABLE`` holds
     - ``registers``, ``resets`` (both rates), ``lockstep``
   * - ``link_down_enable_dropped``
     - ``IRQ_ENABLE`` keeps no ``LINK_DOWN`` bits
     - ``registers``, ``rate_switch``
   * - ``link_down_wrong_link``
     - ``LINK_DOWN[n]`` reports link n XOR 1
     - ``registers``, ``rate_switch``
   * - ``link_down_kept_through_hresetn``
     - ``hresetn`` keeps the last snapshot's open bits
     - ``resets`` (both rates)
   * - ``link_down_from_lock``
     - ``LINK_DOWN`` follows ``LINK_STATUS.LOCK`` instead of ``OPEN``
     - ``rate_switch``, ``errors``
   * - ``link_down_ungated``
     - ``CTRL.EN`` and ``CTRL.LINK_EN`` are ignored, so a commanded stop sets the bit
     - ``registers``, ``rate_switch``, ``resets`` (both rates), ``lockstep``
   * - ``link_down_other_link_enable``
     - ``LINK_DOWN[n]`` is gated by ``CTRL.LINK_EN`` of link n XOR 1
     - ``registers``, ``rate_switch``
   * - ``link_down_ctrl_en_ignored``
     - ``LINK_DOWN[n]`` is gated by ``CTRL.LINK_EN[n]`` alone
     - ``registers``, ``rate_switch``, ``resets`` (both rates), ``lockstep``
   * - ``link_down_written_ctrl``
     - the gating takes the value that a ``CTRL`` write in the snapshot's cycle brings
     - ``registers``, ``rate_switch``
   * - ``config_in_flight_kept``
     - a configuration transfer in flight when the core reset comes is kept, and delivers its older set after the reset
     - ``resets`` (both rates): configuration written in a core reset
   * - ``sync_check_new_k``
     - the sync check takes a newly arrived ``FRAME.K`` at once, not from the next training
     - ``resets`` at half rate: ``K`` rewritten after hresetn
   * - ``sync_check_before_training``
     - the sync check judges syncs before the first training after a core reset
     - every run: training and release, where ``SYNC.OFF_PERIOD`` reads 1 after the bring-up
   * - ``tracker_period_new_k``
     - each link's tracker takes a newly arrived ``FRAME.K`` at once, not from its next training
     - ``resets`` at half rate: ``K`` rewritten after hresetn
   * - ``tracker_close_counted``
     - the tracker counts a sync that cancels the release check before it as a sync of its own
     - ``errors``: extra sync just before a regular sync
   * - ``tracker_missing_sync_lost``
     - the tracker does not count a sync that is due and does not come, so a frame's start word is taken for the next sync's
     - ``errors``: one sync left out, ``TARGET`` above the sync period
   * - ``tracker_gap_saturates_at_255``
     - the tracker's count of cycles since the last sync stops at 255, so at ``RELEASE`` 255 every sync looks close
     - ``relock``: ``RELEASE`` of 255 with ``TARGET`` above the sync period

Mutant survivors of the top
---------------------------

The mutant check of the top draws 30 mutants over all modules and 20 in
control logic, by default and with ``--seed`` 2, 3 and 4. The table lists
every survivor of the four draws on this bench before the cases "PHY clocks
stopped during a training" and "``RELEASE`` of 255" were added, in
``rtl/top/``, ``rtl/common/`` and ``rtl/link/`` alike, with its answer. A
mutant that a run now catches names the run and its first error. For each
of the others the table gives the reason why no input sequence at the top's
ports shows it. Both mutants that shorten REARM are now caught: seed 2, 90
by the training order of staggered links, and default 23 by the case "links
with one PHY, to the cycle". The run record "Mutant survivors of the top"
gives the figures.

The default draw of the top on the current RTL leaves four survivors: 0, 2,
6 and 14. Its 0 and 6 are default 0 and 6 below, with 0 now reported at the
reset branch of ``link_open_q`` (``dla_retrain_seq.sv:399``). Its 2 and 14
are the last two rows of the table. The case "sync check at an odd period"
catches 2, and 14 is argued.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - draw, number
     - mutated line
     - answer
   * - default, 0
     - ``dla_retrain_seq.sv:398``, ``link_open_q`` of link 0 without its reset
     - Argued. The register keeps a 1 for one cycle after its synchronized reset falls, until the state has reset. Its readers (the delay line, the skew tracker and the core snapshot) take their resets from synchronizers of the same design on the same clock and pin, so they are in reset at the edge that reads the stale value. The snapshot's holding register has no reset, but it loads only on a load pulse that is itself reset. ``core_rst_n`` must be held for at least 4 cycles, and every synchronizer asserts at the first edge. Only a reset shorter than two core cycles would let the 1 through, as a ``LINK_UP``.
   * - default, 6
     - ``dla_reset_sync.sv:15``, link 2's rx reset synchronizer with its first stage on the falling edge
     - Argued. The rx clock mux stops the write side's clock whenever this synchronizer is in reset, because both take the same reset net, and restarts it with a rising edge after two falling edges of the leg clock. The first stage therefore releases half an rx cycle later, before any edge reads it, and the second stage still releases on the second rising edge. The write side leaves reset on the same edge as in the design.
   * - default, 23
     - ``dla_retrain_seq.sv:223``, link 0's REARM of 31 cycles instead of 32
     - Caught by ``lockstep``, case "links with one PHY, to the cycle": in the 13th training three reads come from the snapshot of link 1's last REARM cycle, in which the mutant's link 0 has already left REARM: ``training 13: links 0 and 1 have one PHY, but link 0 reads STATE 5 and link 1 then STATE 4 (LINK_STATUS of links 2, 0, 1: 00000015 00000015 00000014)``.
   * - seed 2, 1
     - ``dla_lane_align.sv:126``, link 0 lane 2 ``candidate_mask[30]`` stuck at 1
     - Caught by ``lockstep``, case "PHY clocks stopped during a training": lane 2 of link 0 returns from the one-frame stop at offset 30, the mutant keeps confirming its old offset, and link 0 delivers wrong words: ``link 0 edge 20976: frame 307 word 0 expected bc4af31dbc4af31dbc4af31dbc4af31d start 1, got bc4af31d895e63b2bc4af31dbc4af31d start 1``.
   * - seed 2, 30
     - ``dla_link_ctrl.sv:83``, link 3 ``settle == 0`` inverted in ``fresh``
     - Caught by ``lockstep``, same case: the mutant trusts a lock only if it reads low within the settle time, so with the PHY clock still stopped then, link 3 never takes its new lock and fails with ``LATE``: ``link 3 did not open at edge 20976 (open sync 307, TARGET 100)``.
   * - seed 2, 90
     - ``dla_retrain_seq.sv:223``, link 2's REARM decode inverted, so REARM lasts one cycle
     - Caught by ``relock``, case "training order of staggered links": link 2 reaches RELEASE_WAIT while link 1, with less PHY latency, is still in REARM: ``link 1 LINK_STATUS 00000014, an earlier step than STATE 5 of link 2, which has more PHY latency``.
   * - seed 2, 102
     - ``dla_link_ctrl.sv:96``, link 2 ``armed`` without its core reset
     - Argued. The partition's copy of ``ctl_arm`` resets at the first edge of a core reset, and ``armed`` clears whenever that copy is low, so ``armed`` keeps a 1 for one cycle only. ``core_rst_n`` stops the write side's clock at once through the clock mux, so the rx side never samples it, and the read count, the arrival registers and the flags that read it are in reset at that edge, because the reset lasts at least 4 cycles.
   * - seed 2, 103
     - ``dla_delay_line.sv:131``, link 3's ``pad_applied_q`` reset to 1
     - Argued. The register is reloaded with ``PAD`` compared to the requested pad in the first cycle after reset, and both are 0 then, so it reads 1 from the second cycle on in the design too. The sequencer reads it only at an open sync in OPEN_WAIT, which a training reaches hundreds of cycles after reset.
   * - seed 2, 104
     - ``dla_retrain_seq.sv:334``, link 2's ``alias_hit_q`` loaded at step 1 of every state
     - Argued. The flag is read only at step 3 of MEASURE, and MEASURE always passes its own step 1 first, where the design loads it from the same ``ARRIVAL`` and ``ARRIVAL_BOUND``. Steps 1 to 3 follow each other without a stall, and loads in other states are overwritten before any read.
   * - seed 3, 95
     - ``dla_retrain_seq.sv:388``, link 1's ``K`` output loaded in every cycle but step 8 of RESET
     - Argued. The sequencer's copy of ``K`` changes only at a start sync, and the output then follows it one cycle after the write-side hold has been raised. The partition registers the hold and ``K`` on the same clock, and the hold stops the rx clock at once through the clock mux's asynchronous clear, so the write side never runs with the new ``K`` before step 8 and the read side does not use it.
   * - seed 3, 102
     - ``dla_link_ctrl.sv:110``, link 1 ``release_at_sync`` never set
     - Argued, as the partition's default 105 below. Only a ``ctl_release_offset`` of 0 sets the register, and the read side releases or checks only while ``ctl_release_en`` is 1. The sequencer raises it only after it has loaded ``ARRIVAL + MARGIN`` in the same training, which is 1 to 255 because ``MARGIN`` must be at least 1 and a sum above 255 fails with ``PAD_ERR``.
   * - seed 4, 16
     - ``dla_sram_128x64.sv:14``, the read enable of link 0's upper delay-line SRAM stuck at 1
     - Argued. With ``PAD`` = 0 the macro reads while the delay line takes the bypass register, and no output uses its data. The delay line selects the SRAM only in the cycle after an enabled read, and that read loads the macro's output register in the design too, so every word that reaches the mesh port is the same.
   * - seed 4, 94
     - ``dla_link_ctrl.sv:116``, link 2 ``cycle != 8'hff`` stuck at 1
     - Caught by ``relock``, case "``RELEASE`` of 255": while the read side's cycle count holds at 255, the mutant finds a release point in every cycle, so link 2 checks again in slot 1, stops with ``START_MISS`` and never opens: ``link 2 did not open at edge 39060 (open sync 57, TARGET 300)``.
   * - current default, 2
     - ``dla_sync_dist.sv:103``, bit 11 of ``period_check_q`` inverted at the flop's output, so that the bit flips in every cycle in which no training loads it
     - Caught by ``rate_switch``, case "sync check at an odd period". After a training's load the bit reads right in every other cycle. The load comes a fixed number of cycles after a sync, so at an even ``K`` every sync falls on a right cycle, and no other run sees the mutant. At ``K`` = 5 the first sync after the start sync falls on a wrong one, and the check after the bring-up fails: ``SYNC.OFF_PERIOD set without an off-period sync``.
   * - current default, 14
     - ``dla_regs_core.sv:68``, ``config_valid_q`` set at the first core edge after a core reset instead of when the register set arrives
     - Argued. A sequencer starts a training only with ``CTRL.EN`` from the core's copy of the set, which the core reset clears and which the mutant loads at the same edge as the design, so no link acts before the set arrives. Only ``CFG_STATUS.CORE_READY`` changes. The first snapshot after a core reset is taken before the set can arrive, and the mutant sends it with the ready bit set. A copy of the bench that reads ``CFG_STATUS`` back to back after the release in both ``resets`` runs shows ``CORE_READY`` at 1 from about 14 ns after the release, while ``PENDING`` still reads 1, where the design reads 1 from the next snapshot, 31 to 34 ns after the release and after ``PENDING`` has fallen. The core registers answer OKAY from then on, with their reset values. The interface specification says when ``CORE_READY`` rises after ``hresetn`` alone, at the first snapshot, and counts the core domain as in reset until ``CORE_READY`` reads 1. It does not say whether ``CORE_READY`` waits for the set after a core reset, so both timings meet it, and no check taken from it tells them apart.

Mutant survivors of the partition
---------------------------------

The partition's mutant check (``signoff/dla_link.toml``) draws its mutants
inside ``dla_link`` and judges them with this bench, through ``dla_top``,
so the ports at which a mutant must show are those of ``dla_top``. The
table lists every survivor of the default draw and of seeds 2, 3 and 4
before the checks above were added, and how each is answered. A mutant that
a run now catches names that run, and the others are argued below. The run
record "Partition mutant survivors" gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 8 8 44 40

   * - draw
     - mutant
     - change
     - answer
   * - default
     - 105
     - ``dla_link_ctrl.sv:109``, ``release_at_sync`` stuck at 0
     - argued: no legal input
   * - seed 2
     - 13
     - ``dla_link_ctrl.sv:76``, ``fresh`` set instead of cleared by its reset
     - ``resets``: ``LOCK`` while ``rx_rst_n`` is low
   * - seed 2
     - 14
     - ``dla_elastic_buffer.sv:176``, ``occupancy_step < win_lo`` stuck at 1
     - ``errors``: off-period flags
   * - seed 2
     - 15
     - ``dla_link_ctrl.sv:93``, bit 2 of ``wr_count_seen`` left out of ``clean``
     - argued: not reachable through ``dla_top``
   * - seed 2
     - 19
     - ``dla_link_ctrl.sv:137``, hold path of ``sts_arrival[5]`` inverted
     - argued: not seen at the ports of ``dla_top``
   * - seed 2
     - 22
     - ``dla_lane_align.sv:58``, one compare bit of lane 2 at offset 21 stuck at the marker's value
     - ``lockstep``: near-markers
   * - seed 2
     - 29
     - ``dla_link_ctrl.sv:193``, ``sts_lock`` without its reset
     - argued: inside the core reset only
   * - seed 2
     - 93
     - ``dla_elastic_buffer.sv:179``, ``head_start`` stuck at 1
     - ``errors``: off-period sync in slot 0
   * - seed 2
     - 104
     - ``dla_reset_sync.sv:28``, ``scan_mode`` stuck at 0 in the rx reset's core-side synchronizer
     - ``relock``: ``rx_rst_n`` in scan mode
   * - seed 3
     - 10
     - ``dla_lane_align.sv:128``, ``candidate`` loaded in every cycle while not tracking
     - argued: no port
   * - seed 3
     - 20
     - ``dla_elastic_buffer.sv:176``, ``occupancy_step < win_lo`` stuck at 0
     - ``errors``: off-period sync below ``WIN_LO``
   * - seed 3
     - 28
     - ``dla_elastic_buffer.sv:178``, ``occupancy[0]`` stuck at 1
     - ``workload``: occupancy against ``MARGIN``
   * - seed 3
     - 97
     - ``dla_elastic_buffer.sv:192``, ``head_start`` stuck at 1
     - ``errors``: off-period sync in slot 0
   * - seed 4
     - 1
     - ``dla_clock_mux.sv:50``, ``full_on`` stuck at 0 in the half leg's request
     - argued: no legal input
   * - seed 4
     - 10
     - ``dla_elastic_buffer.sv:176``, ``occupancy_step > win_hi`` stuck at 0
     - ``errors``: off-period sync above ``WIN_HI``
   * - seed 4
     - 19
     - ``dla_elastic_buffer.sv:188``, ``rd_en`` inverted in the choice of ``rd_gray``
     - ``errors``: ``MARGIN`` past the buffer
   * - seed 4
     - 29
     - ``dla_elastic_buffer.sv:176``, bit 1 of ``occupancy_step`` inverted in ``< win_lo``
     - ``errors``: off-period flags
   * - seed 4
     - 92
     - ``dla_elastic_buffer.sv:176``, ``occupancy_step < win_lo`` inverted
     - ``errors``: off-period flags
   * - seed 4
     - 100
     - ``dla_lane_align.sv:128``, ``found`` inverted as the condition that clears ``frame_end``
     - argued: no port
   * - seed 4
     - 102
     - ``dla_link_ctrl.sv:192``, ``sts_running`` stuck at 1
     - ``relock``: RELEASE_WAIT before OPEN_WAIT

The top's own draws also place mutants inside the links. Their survivors
there are answered in "Mutant survivors of the top" above, from the top's
four draws on the merged bench.

Argued survivors
^^^^^^^^^^^^^^^^

Default 105 takes no release at the sync cycle itself, which only a
``ctl_release_offset`` of 0 uses. ``RELEASE`` is ``ARRIVAL + MARGIN`` with
``MARGIN`` at least 1, the sequencer fails a sum above 255 with ``PAD_ERR``,
and it loads the offset at the end of the measurement, 32 cycles before it
raises ``ctl_release_en``. The port table of ``dla_link`` allows 1 to 255
only, and the interface specification says that the read side's behaviour
for 0 is not specified, so no legal input reaches the mutant.

Seed 2 mutant 15 lets the read side arm while the synchronized write count
still shows exactly 4 entries of the previous arm. Through ``dla_top``,
``ctl_arm`` falls only for the 32 cycles of the REARM step or together with
``ctl_wr_reset``, and the count clears about 8 cycles after the arm falls,
so it reads 0 long before the arm returns. At the partition's own pins a
``ctl_arm`` low for fewer than about 8 cycles after exactly four writes
would show it (an early, stale ``sts_arrival``). The port table sets no
length for that pulse, so this survivor is unreachable rather than
unobservable. It can only be tested by a bench of ``dla_link`` alone.

Seed 2 mutant 29 leaves ``sts_lock`` 1 for one more cycle after
``core_rst_n`` falls. ``fresh`` is cleared at the first edge, so ``sts_lock``
is 0 from the second. The top's sequencer and status registers reset from
synchronizers of the same design on the same clock and pin, so their
registers are in reset at the edge that reads the stale value. The
specification gives the reset values of the partition's outputs, not the
cycle within a core reset (at least 4 cycles) at which each is reached.

Seed 3 mutant 10 loads ``candidate`` from the found offset in every cycle in
which the lane is not tracking, instead of only when a marker is found.
``candidate`` moves only the lane's word, which deskew stores only while all
four lanes are locked. Tracking starts in the cycle in which both designs
load the same found offset, and lock follows at least four frames later, so
no word shifted by the mutant is ever stored.

Seed 4 mutant 1 lets the half-rate leg of the clock mux turn on while the
full-rate leg is still on. The legs can only be on together if
``ctl_rate_half`` changes while the write side runs, which the port table
forbids. The sequencer changes the rate only while it holds the write side
in reset, and that reset clears both legs' enables, so after it only the
selected leg starts.

Seed 4 mutant 100 clears ``frame_end`` in the cycles without a found marker
instead of in the cycle with one, while the lane is not tracking.
``frame_end`` is read only while tracking. Tracking starts at a found marker
after a cycle without one (in which the mutant has cleared ``frame_end``),
or straight after a frame start, when ``frame_end`` is 0 in both designs, so
both start tracking with ``frame_end`` at 0.

Seed 2 mutant 19 inverts bit 5 of ``sts_arrival`` in every cycle after the
one that loads it. In ``dla_top`` only the link's sequencer reads
``sts_arrival``, through one register, and it takes that copy into
``ARRIVAL`` only in step 0 of MEASURE, in the first cycle in which the
registered ``sts_arrival_valid`` is set. Both registers load on the same
edge, so that cycle holds the value loaded by the partition, and step 0 ends
in it. The copy cannot be stale there, because ``ctl_arm`` rises only as
MEASURE is entered, ``sts_arrival_valid`` is clear while the link is
disarmed, and the arrival needs the arm to reach the write side and a start
word to pass the write count's synchronizer, several cycles later. Every
later change of ``sts_arrival`` is therefore read by nothing, and no input
at the ports of ``dla_top`` shows the mutant. At the partition's own pin it
breaks the port table's rule that ``sts_arrival`` holds while
``sts_arrival_valid`` is set, which only a bench of ``dla_link`` alone
could see.

Survivors caught by the new checks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each of these was confirmed by applying the change to a copy of the RTL
and running the named run, which fails.

Seed 2 mutant 22 matches a lane 2 word that differs from the marker in bit
23 alone, at offset 21 only. In the fourth offset round, lane 2 of link 0 is
at offset 21 and takes the near-markers, the first with bit 23 inverted, so
the mutant counts a hit, never reaches three misses, and link 0 keeps
running past its deadline.

Seed 4 mutant 10 misses ``WINDOW`` above ``WIN_HI`` at an off-period check
made after a read. In the case "off-period sync above ``WIN_HI``" links 0
and 2 report an occupancy above ``WIN_HI`` at that check, and the mutant
stops them with ``START_MISS`` alone.

Seed 4 mutant 19 sends the write side a read count one ahead while the read
side does not read, which includes every cycle before the release. With
``MARGIN`` = 15 the write side then takes a seventeenth word into the entry
of the start word, the release finds no start tag, and the links fail with
``START_MISS`` instead of ``OVERFLOW`` alone.

Seed 4 mutant 102 holds ``sts_running`` at 1, so the sequencer leaves
RELEASE_WAIT one cycle after entering it, and no poll of the bring-up at
``K`` = 40 reads RELEASE_WAIT before OPEN_WAIT.

Seed 2 mutant 104 changes the rx reset's synchronizer in the core domain
only while ``scan_mode`` is 1, where every reset synchronizer output must be
held inactive. In the case "``rx_rst_n`` in scan mode" the mutant asserts
the link's core-side rx reset at the second and third ``scan_clk`` edges.
That clears the trust in the lane lock, which returns only after the lock
has read low, so every link reads ``LINK_STATUS`` 00001008 (``LOCK`` at 0)
where the design reads 00001018.

Gate-level runs
---------------

The sign-off check runs the bench on the netlists from three random start
states and from all ones. The bench holds every reset low from time zero,
starts the PHY clocks 1 ns later and checks the ports only after 60 ns in
reset, so no output is judged before the resets have acted. The design's
own assertions are held off until their reset has been seen low, since a
reset synchronizer holds its start value until its first edges. The same
runs pass in Verilator with ``--x-initial unique`` and
``+verilator+rand+reset+2`` from random starts (run record "Gate-level
runs from random start states").

Latency runs outside CI
-----------------------

``make latency`` runs ``+test=latency`` with seeds 1 to 8 at each rate, and
``+test=latency_switch`` with seeds 1 and 2 from each rate, in the simulator,
four at a time (``LATENCY_JOBS``). Logs go to ``build/tb/latency/``, each
with the simulator's exit status beside it. Each run prints one ``LATENCY``
or ``SWITCH`` line per link, and ``tests/latency_table.tcl`` collects them
into ``doc/latency_table.rst``, one row per run. The generator fails on a
run that exited with an error, printed an error or did not end with
``BENCH PASS``, on a line that it cannot read or that lacks a link, on a
flit that was not timed at ``TARGET``, and when a rate has fewer than eight
passing latency runs or no passing switch. It still writes the table, with
the failed runs marked.

``make latency`` first runs ``make latency-selftest``, which gives the
generator good runs and, one at a time, faulty ones from
``tests/cases/latency_table/``: a failed run, a passing log whose simulator
exited with 1, a missing exit status, an unreadable field, an unknown field,
a missing link, a flit one cycle late, a switch that came back one cycle off
and a log that names no run. Each faulty run must fail the generator by
name.
