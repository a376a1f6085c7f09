Interface specification
=======================

Oronoco-DLA receives four socket links from the PHY and delivers every flit to
the core on a cycle that depends only on the global sync and the programmed
target latency. This document gives everything that can be seen at the ports
and registers of ``dla_top`` and ``dla_link``. The testbench and the reference
model are written from it.

Conventions
-----------

Edges are rising edges of ``core_clk`` unless a clock is named. Edge ``S`` is
the ``core_clk`` edge at which ``sync_in`` is sampled high. "After edge E" means
in the cycle that edge E starts. Counts of cycles between two edges are the
difference of their edge numbers. All resets are active low. Widths are in bits.

Link data format
----------------

Each link has four lanes. Each lane carries a stream of 32-bit words, one word
per ``rx_full_clk`` cycle at full rate and one per ``rx_half_clk`` cycle at half
rate.

The transmitter sends frames. A frame is ``16*K`` words per lane at full rate and
``8*K`` words at half rate, where ``K`` is the ``FRAME.K`` register. Word 0 of
every frame on every lane is the lane marker, ``32'hBC4A_F31D``. The other words
are payload. The transmitter starts the frame of sync ``S`` at the sync, so
frames repeat every ``17*K`` core cycles, exactly like the sync.

The PHY delivers each lane's bit stream cut into 32-bit words at an unknown bit
offset. The transmitted bit stream of a lane is its words, least significant
bit first. If ``P[i]`` is the word that the PHY delivers in cycle ``i``, the
64-bit window ``{P[i], P[i-1]}`` holds the transmitted word that starts in
``P[i-1]`` at bit offset ``o`` as bits ``o+31`` to ``o``, for one ``o`` from
0 to 31. The PHY's offset, its word latency and the skew between lanes are
unknown but constant while the PHY clock runs.

On ``phy_data_<n>`` and ``lane_data``, lane ``l`` occupies bits ``32*l+31`` to
``32*l``. A 128-bit link word is the four lanes' words of one word time
``{lane3, lane2, lane1, lane0}``. The start word of a frame is its word 0, which
holds the four markers.

Lane alignment and lock
^^^^^^^^^^^^^^^^^^^^^^^

Each lane searches the window for the marker at all 32 offsets. A lane locks
when it has seen the marker at the same offset at 5 consecutive frame starts
(the first sighting counts as one), and unlocks after 3 consecutive frame
starts without it. A frame start is ``16*K`` (full rate) or ``8*K`` (half rate)
words after the previous one. Payload words that happen to equal the marker
are ignored once the lane has a candidate offset.

A locked lane that misses its marker keeps its frame position and passes on
the word that it received there, so the start word of that frame carries
that word in place of the lane's marker and is delivered with
``mesh_start_<n>`` high. A single corrupted marker therefore costs no data.
The lane unlocks at its third miss in a row, and the link then raises
``LOCK_LOSS`` and stops. The start word of the frame whose marker was the
third miss is never delivered.

Lane deskew
^^^^^^^^^^^

When all four lanes are locked, their words are read in lockstep so that the
four markers of one frame form one start word. Deskew locks on the frame after
the one whose marker locked the last lane, the first frame whose four markers
all come from locked lanes. Deskew tolerates a lane skew of
up to ``DESKEW_DEPTH - 1`` word times (11 with the implemented ``DESKEW_DEPTH``
of 12). With a
larger skew, deskew never locks and the link cannot train, provided that the
skew is also less than a frame minus ``DESKEW_DEPTH - 1`` words. A skew close
to a whole frame locks one frame off, so ``K`` must be at least 2 (at least 3
at half rate with ``DESKEW_DEPTH`` = 12). Deskew compares the lanes'
frame positions, not the content of their markers. Deskew lock is lost when
the four lanes' frame starts are not read in the same word time. Link lock
(``LINK_STATUS.LOCK``) is all four lanes locked and deskew locked.

Latency
-------

``TARGET`` is the number of core cycles from edge ``S`` to the edge after which
the start word of the frame sent at ``S`` is at the mesh port
(``mesh_start_<n>`` high). It is programmed, never derived from a measurement.

Training measures each link's ``ARRIVAL``: the smallest release offset at
which the link's read side could read the start word of the measured frame.
It then sets

* ``RELEASE = ARRIVAL + MARGIN``, the read side's release offset,
* ``PAD = TARGET - RELEASE - 8``, the delay-line pad.

The elastic-buffer read register of the link holds the start word after edge
``S + 4 + RELEASE``, and the mesh output register after edge
``S + 8 + RELEASE + PAD = S + TARGET``. With ``PAD`` = 0 a word therefore
leaves its elastic buffer and is at the mesh port 5 register stages later
(the zero-pad latency, 5 cycles). A ``PAD`` outside 0 to 127 sets the link's
``PAD_ERR`` flag and the link fails training. ``ARRIVAL`` stops at 255. A
``RELEASE`` above 255 sets ``PAD_ERR``, and the link fails training. An
``ARRIVAL`` larger than
``FRAME.ARRIVAL_BOUND`` sets ``ALIAS`` and the link fails training, because an
arrival close to a whole frame may alias into the next sync period. Choose
``K`` so that ``17*K`` exceeds the largest arrival by at least 16 cycles.

``MARGIN`` must be at least 1. With ``MARGIN`` = 0 the read side starts at the
first cycle in which the start word can be read, and 16 reads in 17 cycles then
overtake the writer. A margin of 2 or more also covers the uncertainty of the
write count's synchronizer. At full rate ``MARGIN`` must be at most 9. The
write side judges the 16-word elastic buffer full by the synchronized read
count, which lags the reads, so at the worst phase its view of the buffer
reaches ``MARGIN + 6`` entries, two more than the buffer holds, and a larger
margin overflows it (``OVERFLOW``). A margin of 8 or less also covers the
uncertainty of the read count's synchronizer. ``RELEASE`` is therefore never
0, and what the partition's read side does with a ``ctl_release_offset``
below ``ARRIVAL + 1`` is not specified.

Read pattern
^^^^^^^^^^^^

The read side reads in a 17-cycle pattern that starts at the release. At full
rate it reads in slots 0 to 15 and idles in slot 16. At half rate it reads in
slots 0, 2, 4, 6, 8, 10, 12 and 14. The start word is read in slot 0. Word
``j`` of the frame sent at ``S`` is therefore at the mesh port after edge

* full rate: ``S + TARGET + j + floor(j/16)``,
* half rate: ``S + TARGET + 17*floor(j/8) + 2*(j mod 8)``.

A running link delivers exactly 16 words in every 17 core cycles at full rate
and 8 at half rate. ``mesh_valid_<n>`` is high in exactly the cycles that carry
a word, ``mesh_start_<n>`` is high with each start word, and ``mesh_data_<n>``
is zero in every cycle in which ``mesh_valid_<n>`` is low.

Elastic buffer and checks
^^^^^^^^^^^^^^^^^^^^^^^^^

The elastic buffer holds 16 link words with their start tags. Writing begins
with the first start word after the buffer is armed. Occupancy is the
synchronized write count minus the read count. The read side reads a slot only
if the synchronized write count shows the entry as written.

The link raises these flags (``LINK_STATUS.FLAGS``). Each one stops the read side
in the cycle that it is seen, and ``mesh_valid_<n>`` stays low for every word
not yet read. No stale or wrong word is ever delivered valid.

========= ============ ==========================================================
bit       flag         raised when
========= ============ ==========================================================
8         OVERFLOW     a write finds the buffer full by the synchronized read
                       count
9         UNDERFLOW    a read slot finds no written entry
10        WINDOW       the occupancy at a release check lies outside
                       ``WIN_LO`` to ``WIN_HI``
11        START_MISS   the word read in slot 0 at a release check has no start
                       tag
12        LOCK_LOSS    lane or deskew lock is lost, or ``rx_rst_n`` is asserted,
                       while the link is armed or running
13        PAD_ERR      training computed a pad outside 0 to 127
14        ALIAS        training measured an arrival above ``ARRIVAL_BOUND``
15        LATE         the link was not ready at its open sync
========= ============ ==========================================================

A release check is made at the first release and at every later sync, at edge
``S + 4 + RELEASE``. The read side's count restarts at each sync, so a sync
that comes ``RELEASE`` or fewer cycles after the one before it cancels that
one's check. A link therefore runs on across an extra sync that close to the
next one, with ``OFF_PERIOD`` and ``SYNC_ERR`` only. The occupancy seen at a
check is reported as ``LINK_TRACK.OCCUPANCY``. Flags are cleared when a
training starts.

Training and the open sync
--------------------------

Each link has its own sequencer. It starts a training at a sync, the link's
start sync, when any of these holds at that sync:

* the configuration is loaded, ``CTRL.EN`` and ``CTRL.LINK_EN[n]`` are 1, and the
  link is idle,
* ``RETRAIN[n]`` was written with 1 since the last sync and the link is
  enabled,
* ``CTRL.RATE`` differs from the rate of the last training and the link is
  enabled (every enabled link retrains, whatever its state),
* ``CTRL.AUTO_RETRAIN`` is 1 and the link is in FAIL.

A training runs these steps: stop the read side, hold the write side in reset
and set the rate, release the write side, wait for link lock, arm and measure
``ARRIVAL``, compute ``RELEASE`` and ``PAD``, re-arm, release at the first sync
whose start word is written, and wait for the open sync. How many cycles each
step takes is left to the implementation, and apart from ``LINK_STATUS.STATE``
it shows only in whether the link is ready at its open sync. It is the same in
every link, so links with the same PHY pass every step in the same cycle, and
links that differ only in PHY latency pass the steps in the order of that
latency. The order has one exception. The write side leaves reset a few rx
cycles after the hold ends, 32 core cycles after the start sync, and a lane
whose marker arrives just before that takes its first marker a frame later.
A link with less PHY latency can then lock a frame after a link with more, so
the order holds for links none of whose markers arrives in the first 10 ns
after the end of the hold. The open sync is the
``OPEN.SYNCS``-th sync after the start sync. At the open sync a ready link
opens: ``mesh_valid_<n>`` rises with the start word of the frame sent at the
open sync, at ``S_open + TARGET``, and stays on for every later word. A link
that is not ready at its open sync raises ``LATE`` and fails. Frames before the
open sync are never delivered valid, so the first delivered frame does not
depend on how long lock took.

A failed link stays down (``STATE`` = FAIL) until a retrain request, an
auto-retrain, or ``CTRL.EN`` falling and rising again. Clearing ``CTRL.EN`` or
``CTRL.LINK_EN[n]`` stops the link's read side at once and returns it to IDLE.
When a link stops for any reason but a core reset, the words that it read
before the stop are still in the delay line and reach the mesh port valid, at
their normal cycles. A changed ``PAD`` takes effect once the delay line holds
no valid word, so no word is delivered twice. ``OPEN.SYNCS`` = 0 makes every
training fail with ``LATE``.

A rate switch under traffic runs the whole training at the new rate and ends
at the same ``TARGET``. The PHY may stop the old clock at any time after the
switch is requested. Until the training starts at the next sync, the link
keeps reading at the old rate and delivers the words that it takes. While the
old clock runs, the PHY must keep the old rate's words on the lanes until the
training starts at the next sync.

Resets
------

=========== ===============================================================================
reset       what asserting it alone does
=========== ===============================================================================
core_rst_n  Every core-domain register returns to its reset value: read sides, delay lines,
            mesh outputs, sequencers, sync distribution and tracker. ``mesh_valid_<n>`` is
            low from the second ``core_clk`` edge after ``core_rst_n`` falls.
            The links' write sides are held in reset with them. The core domain's copy of
            the configuration is cleared, and after the reset the configuration is sent
            again from the AHB registers. The sequencers stay idle until it has arrived,
            then train every enabled link at the first sync. Every enabled link that
            was open sets ``LINK_DOWN`` at the first snapshot after the reset.
rx_rst_n    Every link's write side resets and its lanes unlock. PHY data is ignored while
            it is low. Every read side stops before the write counts can move. No word
            written after the reset is delivered. The words read before it still reach the
            mesh port at their normal cycles. Each running link raises ``LOCK_LOSS``. With
            ``AUTO_RETRAIN`` a training starts at the first sync after the flag, also while
            ``rx_rst_n`` is still low. A training that has not locked by its open sync
            fails with ``LATE``, and ``AUTO_RETRAIN`` starts another.
hresetn     Every AHB register, including ``IRQ_STATUS``, returns to its reset value, and
            ``irq`` falls. The last status snapshot is forgotten, and ``CTRL.EN`` reads 0
            until it is written, so no stop sets ``LINK_DOWN`` until then. The core
            domain keeps running on the configuration it last received. A configuration
            transfer in flight either completes with the values that were written or does
            not take place, never with mixed values.
=========== ===============================================================================

While ``hresetn`` is low, ``hreadyout`` is high. From the first ``hclk`` edge
after ``hresetn`` rises, ``hreadyout`` is low for two ``hclk`` cycles, so a
transfer presented in the first cycle after the reset is held and then
completed normally. No port accepts a transfer while the logic behind it is in
reset.

Reset values and widths
^^^^^^^^^^^^^^^^^^^^^^^

Each reset must be held for at least 4 cycles of the slowest clock that it
resets. ``core_rst_n`` resets the ``hclk`` side's configuration transfer
too, so it must be held for at least 4 ``hclk`` cycles. ``core_rst_n`` and
``hresetn`` may be released in either order.
Software must rewrite every configuration register after ``hresetn`` before it
sets ``CTRL.EN`` again, because the next transfer sends the whole register set.

Ports of dla_top
----------------

A suffix ``_<n>`` is the link number, 0 to 3 from west to east. Every input is
driven through a ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.

================== ===== ====== ========= =============================================
port               dir   width  clock     function
================== ===== ====== ========= =============================================
core_clk           in    1                core clock, 1.0625 GHz (period 941 ps)
rx_full_clk_<n>    in    1                link n recovered word clock, 1.0 GHz
rx_half_clk_<n>    in    1                link n half-rate word clock, 500 MHz
phy_data_<n>       in    128    rx        link n lanes, lane l at bits 32l+31:32l
mesh_data_<n>      out   128    core      link n word, zero when not valid
mesh_valid_<n>     out   1      core      link n word valid
mesh_start_<n>     out   1      core      link n start word
sync_in            in    1      core      global sync, high for one cycle every 17*K
hclk               in    1                AHB clock, 400 MHz
hresetn            in    1      hclk      AHB reset
hsel               in    1      hclk      AHB-Lite select
haddr              in    12     hclk      byte address
htrans             in    2      hclk      transfer type
hwrite             in    1      hclk      write
hsize              in    3      hclk      transfer size, only 3'b010 is accepted
hwdata             in    32     hclk      write data
hready             in    1      hclk      previous transfer done
hrdata             out   32     hclk      read data
hreadyout          out   1      hclk      transfer done
hresp              out   1      hclk      0 OKAY, 1 ERROR
irq                out   1      hclk      level interrupt
core_rst_n         in    1      async     core domain reset
rx_rst_n           in    1      async     every link's write side reset
scan_clk           in    1                shift clock, 100 MHz
scan_mode          in    1      static    selects scan_clk on every tree
scan_en            in    1      scan_clk  shift enable
scan_in            in    30     scan_clk  chain inputs
scan_out           out   30     scan_clk  chain outputs
================== ===== ====== ========= =============================================

``sync_in`` must be high for exactly one cycle. A sync that does not come
``17*K`` cycles after the previous one sets ``SYNC.OFF_PERIOD`` and
``IRQ_STATUS.SYNC_ERR``. The check takes ``K`` from the last training that
started, so a new ``FRAME.K`` counts from the next training, and it judges
no sync before the first training after a core reset. Links that see their
start word move then raise ``START_MISS``. The tracker counts a sync that
comes ``RELEASE`` or fewer cycles after the one before it in that one's
place, as the read side does (section Elastic buffer and checks), so
``MESH_ARRIVAL`` counts from the later sync.

Scan chains 6n to 6n+5 belong to link n (6n to 6n+4 on its rx tree, 6n+5 on
its core tree). Chains 24 to 28 are the top's ``core_clk`` chains and chain 29
its ``hclk`` chain. No chain is longer than about 1,000 flops. In ``scan_mode`` every tree carries ``scan_clk`` and every
reset synchronizer output is held inactive.

Ports of dla_link
-----------------

Every port on ``core_clk`` is registered at the partition boundary, in both
directions.

==================== ===== ====== ========= =========================================
port                 dir   width  clock     function
==================== ===== ====== ========= =========================================
rx_full_clk          in    1                full-rate word clock
rx_half_clk          in    1                half-rate word clock
lane_data            in    128    rx        lane words
core_clk             in    1                core clock (``scan_clk`` in scan mode)
core_rst_n           in    1      async     core domain reset
rx_rst_n             in    1      async     write side reset
ctl_sync             in    1      core      sync, from the top's register of edge S+2
ctl_rate_half        in    1      core      rate, changed only with the write side held
ctl_wr_reset         in    1      core      hold the write side in reset
ctl_arm              in    1      core      arm the elastic buffer
ctl_release_en       in    1      core      allow the read side to release (see below)
ctl_release_offset   in    8      core      ``RELEASE``, 1 to 255
ctl_frame_k          in    8      core      ``K``, changed only with the write side held
ctl_win_lo           in    5      core      ``WIN_LO``, held while ``ctl_release_en`` is 1
ctl_win_hi           in    5      core      ``WIN_HI``, held while ``ctl_release_en`` is 1
eb_data              out   128    core      word read from the elastic buffer
eb_valid             out   1      core      a word was read
eb_start             out   1      core      the word is a start word
sts_lock             out   1      core      link lock, synchronized
sts_arrival          out   8      core      measured ``ARRIVAL``
sts_arrival_valid    out   1      core      ``sts_arrival`` holds this arm's value
sts_running          out   1      core      the read side is released and reading
sts_occupancy        out   5      core      occupancy at the last release check
sts_flags            out   5      core      OVERFLOW, UNDERFLOW, WINDOW, START_MISS,
                                            LOCK_LOSS (bits 0 to 4), sticky until
                                            ``ctl_wr_reset``
scan_clk             in    1                shift clock
scan_mode            in    1      static    scan mode
scan_en              in    1      scan_clk  shift enable
scan_in              in    6      scan_clk  chains 0 to 4 on the rx tree, 5 on the core tree
scan_out             out   6      scan_clk  chain outputs
==================== ===== ====== ========= =========================================

``ctl_sync`` is driven by the top's register that is loaded at edge ``S + 2``,
so the partition's pin register holds the sync after edge ``S + 3``. The read
side releases at the first edge ``S + 4 + ctl_release_offset`` at which
``ctl_release_en`` is 1 and the start word is written, also for a sync ``S``
that came before ``ctl_release_en`` rose. The
partition's write side is reset while ``rx_rst_n``, ``core_rst_n`` or
``ctl_wr_reset`` is asserted. The glitch-free clock mux
selects ``rx_half_clk`` when ``ctl_rate_half`` is 1; its enables clear
asynchronously with the write side's reset, so a switch completes even if the
old clock has stopped. The partition's copy of ``ctl_wr_reset`` is released
by a core reset and taken again a cycle after it, so the write side's reset
net falls once after a core reset that ends with ``rx_rst_n`` high. The rx
side stays in reset in the
three core cycles between, because its clock mux and reset synchronizer need
four rx edges to start the clock and release it.

Registers
---------

The AHB-Lite slave accepts 32-bit accesses (``hsize`` = 3'b010) to word-aligned
addresses. It answers with a zero-wait-state OKAY, or with the two-cycle ERROR
response for an unmapped address, a size other than a word, an unaligned
address, and for an access to a register marked "core" or a write to
``RETRAIN`` while the core domain is in reset. The core domain counts as in
reset from two ``hclk`` edges after ``core_rst_n`` falls until
``CFG_STATUS.CORE_READY`` reads 1. After ``hresetn`` alone, ``CORE_READY`` reads
0 until the first status snapshot arrives, about 10 ``hclk`` cycles later, and
the core registers and ``RETRAIN`` writes answer ERROR until then. Writes to read-only registers are ignored
and answered OKAY. IDLE and BUSY transfers get a zero-wait-state OKAY.

Register writes do not reach the core domain one by one. Every write to a
configuration register (``CTRL`` to ``OPEN``, and ``RETRAIN``) marks the register
set dirty, and the whole set is then sent to the core domain in one four-phase
handshake. The core domain uses each field from the training that starts after
the set arrives, except ``CTRL.EN``, ``CTRL.LINK_EN``, ``CTRL.RATE`` and
``RETRAIN``, which act at the next sync, except that clearing ``CTRL.EN`` or
``CTRL.LINK_EN[n]`` stops the link as soon as the set arrives. Reserved bits
read 0, and writes to them are ignored.

====== ============= ====== ====== ============ =========================================
offset register      access domain reset        fields
====== ============= ====== ====== ============ =========================================
0x000  ID            RO     hclk   0x444C_4131  identification
0x004  CTRL          RW     hclk   0x0000_00F0  [0] EN, [7:4] LINK_EN, [8] RATE
                                                (0 full, 1 half), [9] AUTO_RETRAIN
0x008  FRAME         RW     hclk   0x0000_3004  [7:0] K (1 to 255; 0 is not allowed), [15:8] ARRIVAL_BOUND
0x00C  LATENCY       RW     hclk   0x0003_0064  [8:0] TARGET, [19:16] MARGIN
0x010  WINDOW        RW     hclk   0x0000_0C01  [4:0] WIN_LO, [12:8] WIN_HI
0x014  OPEN          RW     hclk   0x0000_0018  [7:0] SYNCS, syncs from start to open
0x018  RETRAIN       WO     hclk   0            [3:0] write 1 to retrain link n; reads 0
0x01C  CFG_STATUS    RO     hclk   0            [0] PENDING (a transfer waits or is in
                                                flight), [1] CORE_READY
0x020  IRQ_STATUS    W1C    hclk   0            [3:0] LINK_ERR, [7:4] LINK_UP, [8] SYNC_ERR,
                                                [12:9] LINK_DOWN
0x024  IRQ_ENABLE    RW     hclk   0            same bits as IRQ_STATUS
0x028  SYNC          RO     core   0            [15:0] COUNT (syncs since core reset),
                                                [16] OFF_PERIOD (sticky until core reset)
0x02C  SKEW          RO     core   0            [8:0] SPREAD, the largest minus the
                                                smallest ``MESH_ARRIVAL`` of running links
0x040  LINK_STATUS   RO     core   0            [3:0] STATE, [4] LOCK, [5] OPEN,
       + 0x10*n                                 [15:8] FLAGS
0x044  LINK_TRAIN    RO     core   0            [7:0] ARRIVAL, [15:8] RELEASE, [22:16] PAD
       + 0x10*n
0x048  LINK_TRACK    RO     core   0            [4:0] OCCUPANCY, [24:16] MESH_ARRIVAL,
       + 0x10*n                                 cycles from a sync to the start word of
                                                its own frame at the mesh port, for the
                                                last start word delivered (``TARGET``
                                                while the link runs)
====== ============= ====== ====== ============ =========================================

Registers marked "core" show a snapshot that the core domain refreshes at
least every 64 ``hclk`` cycles. A snapshot is taken at the ``hclk`` edge at
which it sets ``IRQ_STATUS``. Reads of the core registers show it from the
next edge on. ``irq`` is high while ``IRQ_STATUS`` and
``IRQ_ENABLE`` share a set bit. ``LINK_ERR[n]`` is set when link n's flags
become non-zero, ``LINK_UP[n]`` when link n opens, ``SYNC_ERR`` when an
off-period sync is seen. A write of 1 clears a bit; a cause still present in
a later snapshot sets it again only if it rises again. A snapshot that sets a
bit in the ``hclk`` cycle in which a write of 1 clears it leaves the bit set.

``LINK_DOWN[n]`` reports the stops of link n that software did not command.
It is set when a snapshot shows ``LINK_STATUS.OPEN`` of link n at 0, the
snapshot before it showed 1, and ``CTRL.EN`` and ``CTRL.LINK_EN[n]`` both read
1 in the ``hclk`` cycle in which the snapshot is taken. A flag, a retrain
request, a rate switch, ``rx_rst_n`` and a core reset therefore set it, while
clearing ``CTRL.EN`` or ``CTRL.LINK_EN[n]`` stops the link and sets nothing. A
link that never opened does not set it, and neither does a link that stays
down.

Only the enables as they read when the snapshot is taken count, not their
values when the link stopped:

* If you clear ``CTRL.EN`` or ``CTRL.LINK_EN[n]`` and set it again before the
  snapshot that shows the stop, ``LINK_DOWN[n]`` is set, although the clear
  stopped the link.
* If link n stops for another cause and you clear either enable before the
  snapshot that shows the stop, ``LINK_DOWN[n]`` stays clear.

A core reset alone closes every link and leaves ``CTRL`` as it was, so the
first snapshot after it sets ``LINK_DOWN[n]`` for every enabled link that the
last snapshot before it showed open.

``hresetn`` clears ``LINK_DOWN`` with the rest of ``IRQ_STATUS``, forgets the
last snapshot and returns ``CTRL.EN`` to 0, while the core domain keeps
running the links on the configuration that it holds. The first snapshot
after the reset therefore sets no ``LINK_DOWN`` bit, and no later stop sets
one until you write ``CTRL`` with ``EN`` at 1 again. A link that stops while
``hresetn`` is low is covered under `Where requests meet`_.

A link cannot leave RUN and come back between two snapshots, because every way
back to RUN runs a whole training. Its steps take at least 238 core cycles
(224 ns, about 90 ``hclk`` cycles), against the 64 ``hclk`` cycles (160 ns)
within which the snapshot is refreshed. RESET holds the write side for 32
cycles, which unlocks every lane. A lane then needs its marker at five frame
starts in a row, and deskew needs one frame more, so lock comes at least five
frames of ``17*K`` core cycles after the write side is released. That is 170
cycles at the smallest ``K`` of 2. MEASURE takes at least 4 cycles and REARM
32. If a snapshot could still miss an excursion, ``LINK_DOWN[n]`` would stay
clear, but ``LINK_UP[n]`` would be set when the link opened again, because the
core domain keeps every rise of ``OPEN`` until a snapshot carries it.

``STATE`` takes these values.

===== ============ ==========================================================
value name         meaning
===== ============ ==========================================================
0     IDLE         disabled, or waiting for the configuration or a sync
1     RESET        write side held in reset, rate being set
2     LOCK_WAIT    waiting for link lock
3     MEASURE      armed, measuring ``ARRIVAL``
4     REARM        elastic buffer cleared and armed again
5     RELEASE_WAIT waiting for the release
6     OPEN_WAIT    released, waiting for the open sync
7     RUN          open and delivering
8     FAIL         failed, see ``FLAGS``
===== ============ ==========================================================

Where requests meet
-------------------

* An AHB write and the core domain's reset: the write is accepted in the hclk
  domain and sent once the core domain is out of reset. No transfer starts
  while the ``hclk`` domain sees the core domain in reset, from two ``hclk``
  edges after ``core_rst_n`` falls to two after it rises, and a transfer in
  flight when that begins is dropped. After a core reset held as long as
  section Reset values and widths asks, the first set that the core domain
  takes therefore holds every write accepted before then, and the
  sequencers train with it at the first sync. A later write reaches
  the core domain in a transfer of its own.
* A configuration transfer and ``hresetn``: the transfer data is held in
  registers that have no reset and change only while both request and
  acknowledge are low, so the core domain loads either the old set or the
  whole new set.
* Two writes before a transfer ends: the set sent next holds both.
* A retrain request and a rate switch at the same sync: one training runs, at
  the new rate.
* A retrain request during a training: the training restarts at the next sync.
* An error flag and the open sync in the same cycle: the flag wins, the link
  does not open. The flag counts when its cause is present at the ports at
  the edge that samples the open sync. ``rx_rst_n`` counts when it falls at
  least one core cycle before that edge. Nearer the edge, the link may open
  and then fail with ``LOCK_LOSS``.
* ``rx_rst_n`` against traffic: the read side stops before any word written
  after the reset could be read.
* Two status flags raised in the same cycle: both are recorded.
* A write of 1 to ``IRQ_STATUS`` and a snapshot that sets the same bit, in one
  ``hclk`` cycle: the bit stays set.
* A write to ``CTRL`` and a snapshot that shows link n stopped, in one ``hclk``
  cycle: the write takes effect at the edge that ends its data phase, and a
  snapshot taken at that edge sees ``CTRL.EN`` and ``CTRL.LINK_EN[n]`` as they
  were before the write.
* A link that stops while ``hresetn`` is low: the core domain takes one
  snapshot within 4 ``hclk`` cycles after ``hresetn`` falls and holds it until
  the reset ends. The first snapshot after the reset is that one. The second
  is taken 7 to 64 ``hclk`` cycles after the first and is the first that can
  show the stop. ``LINK_DOWN[n]`` is set exactly when link n was still open in
  the held snapshot and ``CTRL.EN`` and ``CTRL.LINK_EN[n]`` read 1 when the
  second snapshot is taken. Since ``CTRL.EN`` resets to 0, the outcome depends
  on when you write ``CTRL``:

  * If link n stops 5 or more ``hclk`` cycles after ``hresetn`` falls, and the
    first transfer after the reset writes ``CTRL`` with ``EN`` and
    ``LINK_EN[n]`` at 1, ``LINK_DOWN[n]`` is set.
  * If you write ``CTRL`` with both enables at 1 no sooner than 70 ``hclk``
    cycles after ``hresetn`` rises, ``LINK_DOWN[n]`` stays clear.
  * For a stop less than 5 ``hclk`` cycles after ``hresetn`` falls, or a
    ``CTRL`` write between those two times, the bit may be set or not.
