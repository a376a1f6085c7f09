Design plan
===========

Oronoco-DLA is the receive alignment block of a lockstep server processor. It
takes four coherent socket links from the PHY, each of four 32-bit lanes, and
delivers every flit to the core on a cycle fixed by the global sync, in every
run and after every retrain. It is built in ASAP7 as four copies of one hardened
link partition, ``dla_link``, under the top level ``dla_top``, and is signed off
at a core clock of 1.0625 GHz in three modes (``func_full``, ``func_half`` and
``scan_shift``) on one routed database.

The ports, registers and latency rules are specified in the interface specification (``interface.rst``). This
document gives the structure, the clocking and the floorplan, and derives the
sizes and margins that the implementation uses.

Data path
---------

Each link passes through these stages. The write side runs on the link's
recovered clock, the read side and everything after it on ``core_clk``.

================= ========================= ======= =========================================
stage             unit                      clock   function
================= ========================= ======= =========================================
lane capture      ``dla_lane_align`` (x4)   rx      falling-edge registers at the north pins
word alignment    ``dla_lane_align`` (x4)   rx      marker search at 32 offsets, lock, shift
lane deskew       ``dla_lane_deskew`` (x4)  rx      flop FIFO of ``DESKEW_DEPTH`` words a lane
elastic buffer    ``dla_elastic_buffer``    rx/core 16 x 129 flops, Gray counts
release           ``dla_link_ctrl``         core    17-slot read pattern, window checks
delay line        ``dla_delay_line`` (x4)   core    two 128x64 SRAMs, pad 0 to 127
mesh output       ``dla_top``               core    130 registers a link, driven north
================= ========================= ======= =========================================

The top also holds the sync distribution (``dla_sync_dist``), the skew tracker
(``dla_skew_tracker``), one retrain sequencer for each link
(``dla_retrain_seq``) and the AHB-Lite slave with its registers
(``dla_ahb_slave``, ``dla_regs``).

Word alignment follows the packet synchronization of the multiplexer
dissertation (Ferreira, "Uma proposta de implementação do multiplexador do
sistema ISDB-TB", section 4.4.1): a lane locks after five confirmations one
frame apart and unlocks after three misses in a row. The elastic buffer
derives its fill from a write count and a read count, as the conceptual
decoder paper models each buffer (Janiaut et al., "Configurable hardware
implementation of a conceptual decoder for a real-time MPEG-2 analysis",
section 3.1), and raises overflow, underflow and out-of-window flags from it.
Each link is padded to one common total delay, as in the dissertation's delay
adjustment (section 2.2.4).

Latency
-------

Determinism comes from two rules. The read side of every link releases a fixed
number of cycles (``RELEASE``) after a sync, so the moment that the PHY
delivers a word no longer matters once it is inside the window. The delay line
then pads the link by ``PAD = TARGET - RELEASE - 8`` cycles, so that every link
reaches the programmed ``TARGET``. ``RELEASE`` is the measured arrival plus a
margin and may differ by a cycle between runs. ``PAD`` absorbs that difference,
and ``TARGET`` never changes.

The pipeline from a sync to the mesh port has these fixed stages.

======= ====================================================== =====================
edge    register                                               place
======= ====================================================== =====================
S       sync capture                                           top, west edge
S+1     sync distribution                                      top, strip
S+2     sync distribution, drives the partitions               top, below each link
S+3     partition pin register (``ctl_sync``)                  partition, south edge
S+4+R   elastic-buffer read register, the partition's output   partition, south edge
S+5+R   delay-line input register                              strip, between SRAMs
S+6+R   SRAM write and bypass register                         strip
S+6+R+P SRAM read (for ``PAD`` of 1 or more)                   strip
S+7+R+P read-data register, bypass selected for ``PAD`` = 0    strip
S+8+R+P mesh output register, drives M7 north                  strip, below the pins
======= ====================================================== =====================

From the elastic-buffer read register to the mesh output register a word
passes 5 registers at zero pad, against the limit of 7. The two spare stages
are kept for the mesh path, which is the longest wire of the block (below).

The sync period is ``17*K`` core cycles, and a frame is ``16*K`` words at full
rate and ``8*K`` words at half rate. ``K`` must be large enough that a whole
frame exceeds the largest release offset by 16 cycles, or an arrival aliases
into the next period (``ALIAS``). The lane path to the elastic buffer takes
about 20 to 30 core cycles, so ``K`` = 4 (68 cycles) is the smallest value
that the testbench uses.

Sizing
------

``DESKEW_DEPTH`` moves the partition's size most. Each lane's FIFO holds
``DESKEW_DEPTH`` words of 32 bits, so one more word of depth costs 128 flops and
their read multiplexers in each partition. The depth sets the tolerated lane
skew at ``DESKEW_DEPTH - 1`` word times.
The depth is set at the first synthesis, within 4 to 12. The plan first
estimated the partition at 23,000 cells. The first synthesis gave 9,726
cells at a depth of 4 and 11,465 at 12, because the lane logic is smaller
than that estimate, so the partition is built with a depth of 12 and
tolerates 11 word times of lane skew. The planned size is corrected to
about 12,000 cells a partition, and about 66,000 placed cells over the
die against the first estimate of 109,000. The outline is sized from the
measured cells, and the cell limit of the partition is twice its planned
size (24,000). The counts are recorded in ``runs/``.

The elastic buffer holds 16 words. In normal operation it holds about
``MARGIN`` plus the three cycles of the Gray count's crossing. The occupancy
is read from the synchronized write count, so it reads about three words
below what the buffer holds. With the reset window of ``WIN_LO`` = 1 to
``WIN_HI`` = 12 a slow drift therefore reaches ``OVERFLOW`` before
``WINDOW``. Software that wants the window to warn first programs ``WIN_HI``
at 8 or less.

Clocks
------

======================= ===================== ======= =============== ===========
clock (SDC name)        source port           period  setup margin    where
======================= ===================== ======= =============== ===========
``core_clk``            ``core_clk``          941 ps  28.3 ps         top, read side
``rx_full_0`` to ``_3`` ``rx_full_clk_<n>``   1000 ps 30 ps           write side
``rx_half_0`` to ``_3`` ``rx_half_clk_<n>``   2000 ps 60 ps           write side
``hclk``                ``hclk``              2500 ps 75 ps           AHB slave
``scan_clk``            ``scan_clk``          10 ns   300 ps          every register
======================= ===================== ======= =============== ===========

The setup margin is 3% of each period, and the hold margin 10 ps. The core
clock of 1.0625 GHz is 17 times the 62.5 MHz board reference, so its period is
941.18 ps. The constraints use 941 ps, a little tighter.

Each partition has one clock mux. A glitch-free mux selects ``rx_full_clk`` or
``rx_half_clk``, and a static mux after it selects ``scan_clk`` in scan mode.
One tree follows the mux and serves both rates and scan shift. The glitch-free
mux's enable flops clear asynchronously with the write side's reset, so a rate
switch completes even when the PHY has stopped the old clock. These flops and
the first stages of the reset synchronizers are the only non-scan flops.

The top has static scan muxes at the roots of ``core_clk`` and ``hclk``. The
core tree serves the top and the read sides of all four partitions.

Tree budgets
^^^^^^^^^^^^

Each rx tree must reach its registers within 350 ps of the clock pin,
through the mux, with at most 80 ps of skew. The ``core_clk`` tree must reach
every register within 595 ps, with at most 100 ps of skew across the top and
all partitions. The partitions' core trees are built first, and the top's
tree is balanced against their insertion delay as the partition views give
it. Only the flat timing run shows the skew across the levels.

Lane inputs
^^^^^^^^^^^

The PHY changes a lane 200 to 400 ps after the rising edge at the pin (200 to
800 ps at half rate). The capture registers sample on the falling edge, at
500 ps (1000 ps at half rate), delayed by the rx tree's insertion ``L``. With
an input path ``w`` from the pin to the register and a setup time ``t_su``,
the setup slack is ``100 + L - w - t_su - 30`` ps at full rate and
``140 + L - w - t_su`` ps at half rate. The hold slack is
``700 + w - L - t_h`` ps at full rate, so the falling edge needs no hold
padding at either rate. The lane inputs therefore want a tree of at least
about 100 ps, which every tree that reaches 130 registers across the north
edge has.

Modes
-----

All three modes use one netlist and one routed database.

=============== ======================================================================
mode            clocks and settings
=============== ======================================================================
``func_full``   ``core_clk``, ``hclk``, ``rx_full_*``; ``scan_mode`` = 0;
                ``rx_half_clk_*`` held at 0 by case analysis
``func_half``   ``core_clk``, ``hclk``, ``rx_half_*``; ``scan_mode`` = 0;
                ``rx_full_clk_*`` held at 0 by case analysis
``scan_shift``  ``scan_clk`` only; ``scan_mode`` = 1, ``scan_en`` = 1; rx clock ports at 0
=============== ======================================================================

The partition's timing views are written from one view constraint file that
defines ``rx_full``, ``rx_half`` (physically exclusive), ``core_clk`` and
``scan_clk`` together, so the top times the lane inputs at both rates and the
chains in shift. Each corner's view is written in a session of its own.

Floorplan
---------

The placed cells of a partition take about 2,670 um² once the flops are
swapped for scan flops, and 58% utilization gives a core of about 4,600 um²,
0.55 as tall as wide. With the 1.08 um ring the partition's die is about
93.6 x 52.5 um. The SRAM is 8.36 x 33.6 um with every pin on its left edge
(M4) and may not be turned, so the strip under the partitions is about 41 um
tall. With channels of at most 12 um between the partitions and 5 um at each
end, the die is about 420 x 96 um, 4.4 times as wide as it is tall. The
die-area goals of 4,950 um² for the partition and 40,250 um² for the top
follow from these sizes.

* The four partitions sit side by side in link order, 2 um below the north
  edge, with 10 um channels. The 2 um strip holds only the top's short M5 stubs
  from the die pins to the partition pins.
* Each link's PHY pins sit on M5 above the middle of its partition, and its
  mesh pins on M7 over the same span.
* The strip holds, below each partition, the link's two SRAMs with their pin
  edges facing a shared 20 um channel (one mirrored), the delay-line logic in that
  channel, and the mesh output registers at the strip's top edge under the
  mesh pins. The AHB slave, the registers, the sequencers, the skew tracker
  and the sync distribution are left to the placer, which puts them near the
  middle of the strip because they talk to all four links. Their wires
  cross the SRAM pairs on M6, the only horizontal layer above the SRAMs'
  obstruction, so the SRAM grid's M6 straps stand 5.4 um apart.
* The channels between and beside the partitions hold no rows, because a
  wire there has no way out sideways below M7.
* Rows stop 3 um east and west of every macro, so that cells and the
  grid's stacked vias stay clear of the SRAMs' pin columns, and no via may
  stand between a pin column and the SRAM's M4 obstruction. The pins are
  then entered along M4 from the channel.
* A partition routes signals and power on M1 to M6, with its supply pins on
  M6. The top routes signals on M2 to M7 and keeps M7 over the partitions for
  the mesh buses. M8 and M9 carry only power.

The mesh path is the critical wire. The mesh output register sits at the top
edge of the strip, so its output travels about 60 um north on M7 to the pin.
At about 0.4 ps/um for a buffered M7 wire, that is under 50 ps, well inside
the 941 - 425 - 28 = 488 ps that remain after the output budget and the
margin.

Power
-----

The static IR-drop limit of 3% per rail is shared as 0.5% in each partition
and 2.5% at the top, since the drops add. Sign-off counts each SRAM at its
Liberty power plus the specification's 4 mW, about 9.9 mW each on the
workload, and the SRAMs set the top's drop. The grid is a mesh on M8 and M9
over the whole die, 10 um apart per rail, fed at bump points on M9 40 um
apart per rail, with a VDD and VSS bump pair over each link's SRAM pair.
Each bump feeds its strap at three points over 8 um, since M9 is thin. Each
SRAM's M4 supply pins take M5 straps 2.7 um apart and M6 straps 5.4 um
apart, which land on the M7 straps. The mesh drops to each partition's M6
supply pins through M7 landing pads. The first sign-off of the top, with
the mesh 20 um apart and the SRAMs' M5 straps 2.7 um apart, read 3.1% (VDD)
and 3.9% (VSS) at the SRAMs. The comparison of grids that set the present
one is in ``runs/2026-12-20-top-signoff.rst``.

Each partition's grid has rails on M1 and M2, M5 straps 2.7 um apart and
M6 straps 5.4 um apart, and the M6 straps are its supply pins. The M5
straps are twice as dense as the M6 straps because the partition's drop
gathers in the rails and via stacks beside its largest clock buffers, not
on M5 or M6. With M5 at 5.4 um the partition read 0.497% at sign-off, and
with M5 at 2.7 um it reads 0.304% (``runs/2026-12-20-partition-drop.rst``).

Scan
----

Every flop is a scan flop except the reset synchronizers' first stages, the
clock mux's enable flops and the AHB slave's ready flop. A chain never crosses from one clock tree to
another, so no chain meets hold across the rx and core trees at the fast
corner. Each partition has five chains on its rx tree and one on its core
tree, and the top has five chains on ``core_clk`` and one on ``hclk``, each at
most about 1,000 flops long. The partition's rx side holds about 5,000 flops
and the top's core side about 4,500, which sets the chain counts. The AHB
slave's ready flop is also non-scan: ``hresetn`` sets it asynchronously, so
that ``hreadyout`` is high during the reset as AHB-Lite requires. The falling-edge lane capture flops head their
chains, ahead of every rising-edge flop, and no chain ends on a
synchronizer's first stage. ``scan_en`` gets a buffer tree. The scan ports are
in the RTL, and the chains are stitched by location after the first global
placement.

Releases 1.2 and 1.3 keep the chains of release 1.1. The eight registers
that the ECO of release 1.2 adds (the ``LINK_DOWN`` bits of ``IRQ_STATUS``
and ``IRQ_ENABLE``) are plain flops on no chain, so scan does not test
them, and the spare cells that release 1.3 uses feed only those. The
hand-off's ``unscanned.txt`` names every register on no chain.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a later logic fix can be
made by changing metal alone. Each cluster holds thirteen logic cells and
one tie cell:

============================ ===== ==================================================
cell                         count use in a fix
============================ ===== ==================================================
``NAND2x1``, ``NOR2x1``      2, 2  any small function, with the inverters
``INVx2``                    2     polarity, or a buffer with its pair
``BUFx2``                    1     a repeater or a hold delay on a short path
``AOI22x1``, ``OAI22x1``     1, 1  a gated term or a compare bit in one stage
``AO22x1``                   1     a two-input multiplexer, with an inverter
``XOR2x1``                   1     a parity or compare bit
``SDFHx1``                   1     a register that can join a scan chain
``DFFHQNx1``                 1     a plain register
``TIELOx1``                  1     holds every spare input low, clock pins included
============================ ===== ==================================================

The mix follows the logic that a fix to this design most often needs: the
register map and the sequencers are small state machines and decoders, and
every register resets synchronously, so no spare has an asynchronous reset.
Every input is tied low and every output left open. Spares and their tie
nets are marked dont_touch, so that no repair removes them.

Clusters stand on a grid over the rows, clear of the SRAMs and the
partitions, and a further cluster goes wherever a logic cell would
otherwise lie farther than a set reach from one. A fix then needs a wire
of at most that reach to its spare. The counts below are those of the ECO
run of release 1.2 (``runs/2026-12-21-eco-link-down.rst``).

========= ========== ============= ======== =========== ============================
level     grid (um)  reach (um)    clusters logic cells share of the level's logic
========= ========== ============= ======== =========== ============================
dla_link  18 x 16    15            15       195         1.6% of 11,953
dla_top   40 x 20    30            27       351         2.0% of 17,911
========= ========== ============= ======== =========== ============================

The top's reach is longer because its logic lies in a strip 410 um long
and in the row of port buffers above the partitions, which the grid does
not cover. A share of 1 to 2% of the logic is usual for spares. The
hand-off lists each spare with its master and place (``spares.txt``).
Release 1.3 uses twelve two-input spares of the top in four clusters
(``runs/2026-12-21-metal-eco-link-down.rst``).
