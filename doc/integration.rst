Integration guide
=================

``dla_top`` is a hard block of 411.372 x 94.928 um that you place whole in
the processor. Four copies of the link partition ``dla_link`` sit in link
order along its north edge, and the strip below them holds the eight
delay-line SRAMs and the top's own logic. Every PHY lane and mesh bus meets
the north edge. The AHB-Lite slave, the global sync, the resets and the scan
pins meet the west edge, and ``core_clk`` enters at the middle of the south
edge. The block is signed off at a core clock period of 941 ps in three
modes (``func_full``, ``func_half`` and ``scan_shift``) on one routed
database.

The ports, registers and reset behaviour are specified in the interface
specification (``interface.rst``), and the floorplan and clocking are
derived in the design plan (``plan.rst``).

The block as handed off is release 1.4. Its partition is release 1.2's,
unchanged. Its top is an ECO of release 1.3's routed top, which mends the
configuration across a core reset, the sync check's ``K`` and the skew
tracker (release notes, section Changes in release 1.4). The ECO copied the
cones of the changed registers from the synthesis of the current RTL into
the routed top, swept the 626 cells that fed only the old cones, and placed
the new cells in free sites: 2,897 cells were added, and no cell of release
1.3 was moved or resized. Cells were added, so a spin needs new masks on
every layer. Release 1.3 before it was a metal-only ECO of release 1.2 on
twelve spare cells, which reports in ``LINK_DOWN`` only the stops that
software did not command (see `Interrupts`_), and release 1.2 added the
``LINK_DOWN`` interrupt and the spare cells as an ECO of release 1.1's
routed layouts. No ECO moved or resized a cell of the release that it
started from, and each kept its clock buffers and power grid. Unless a
figure names another run, it comes from the release run of ``make signoff``
at commit ``a09a574`` on release 1.4's layouts: the sign-off of each level
in that run or the project's own checks in it
(``runs/2026-12-22-eco-config-sync-tracker.rst``, section Release run).

Views
-----

``make all`` builds release 1.4 and its hand-off files. The ECO starts from
release 1.3's routed layouts, which ``make start`` builds from that
release's own commit (``8e10b99``) in ``build/release-1.3`` and checks
against the checksums of its final DEFs in ``eco/release-1.3.sha256``.
Release 1.3's build rebuilds release 1.2 from its own commit, which
rebuilds release 1.1 in turn, so the clone needs its whole history. The
partition's views are release 1.2's
(``build/release-1.3/build/release-1.2/build/eco/dla_link/``), and the
top's are the ECO's (``build/eco/dla_top/``). The table says how each view
is made and which run has read it. The files themselves are listed under
`Hand-off files`_.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - view
     - how it is made
     - checked by
   * - GDS
     - The routed DEF is streamed with the kit's cell layouts and, at the
       top, with the partition's own GDS (``flow/scripts/gds_merge.py``).
       The SRAM cell is empty, because the kit has no layout for it.
     - Sign-off ``drc`` and ``lvs`` of each level, no violation. The top's
       ``levels`` check confirms that the partition GDS in it is the one
       that the partition's own run judged.
   * - DEF
     - Written after fill by the final stage (``flow/scripts/final.tcl``)
       of release 1.2's ECO for the partition, and of release 1.4's ECO
       for the top.
     - Sign-off ``placement``, ``routing``, ``grid`` and ``ir`` of each
       level.
   * - netlist
     - Written by the same final stages without tap, fill and decap cells.
     - Sign-off ``equiv`` against the RTL (with ``scan_en`` at 0), and
       ``gatesim``, in which all 12 testbench runs pass on the synthesized
       and the final netlist from three random start states and from all
       ones.
   * - LEF
     - Abstract of the routed level, written in the slow-corner session of
       ``flow/scripts/views.tcl``. Every routing layer is obstructed over
       the whole outline.
     - The partition's abstract is read by the top's flow and by the top's
       sign-off ``macros`` check, which found no difference. No run
       reads the top's own abstract.
   * - Liberty
     - One timing model for each corner (SS, TT and FF), each written in a
       session of its own from the view constraints
       (``constraints/<level>_view.sdc``). These define every clock and the port
       budgets but no drivers or derates, which you apply yourself.
     - The partition's models time it inside the top's sign-off. The
       project's flat timing times the same paths on the partition's
       netlist and parasitics instead, and its 146 items pass. No run reads
       the top's own models. The bound of 800 ps on ``core_rst_n`` and
       ``rx_rst_n`` leaves out clock latency, but a model's check at those
       pins counts the partition's clock insertion, so the model reads
       these reset paths about 230 ps better than the netlist does: time
       them on the netlists.
   * - SPEF
     - Extracted in the slow-corner session. The kit has one set of
       extraction rules, so this one file serves every corner.
     - ``make check-handoff`` times every mode on it at SS and FF.
       Sign-off extracts its own parasitics from the DEF.
   * - constraints
     - One SDC for each mode and for the views at each of SS and FF,
       written by the timer on the routed level from the mode files in
       ``constraints/``, with every port budget resolved (see `Hand-off
       files`_).
     - ``make check-handoff`` times each one against the source mode file
       at SS and FF. The source mode files are the ones that every
       sign-off run reads.

Hand-off files
--------------

``make handoff`` fills ``build/handoff/dla_link/`` and
``build/handoff/dla_top/`` from the builds named under `Views`_.
Give it ``-j 3`` to write the constraint files three at a time. Every file
below is in both folders, with ``<level>`` standing for the folder's level.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - file
     - how it is built
     - read by
   * - ``final.gds``, ``final.def``, ``final.v``
     - Copied from the routed level (see `Views`_).
     - ``make check-handoff`` reads the netlist.
   * - ``spares.txt``
     - Written by release 1.2's ECO when it placed the spares. At the top,
       release 1.3's metal fix (``flow/scripts/metal_fix.py``) put ahead of
       that list the spares that it used and the cells left in their
       clusters, and release 1.4's ECO copies that file unchanged (see
       `Spare cells`_).
     - You, for the next metal-only fix. No run reads it.
   * - ``unscanned.txt``
     - Written by ``flow/scripts/unscanned.py`` from ``final.v`` and the
       scan chains that release 1.1's flow stitched, which every ECO
       kept. It names every register on no scan chain, with the reason.
     - The test engineer. No run reads it.
   * - ``<level>.lef``
     - Copied from the slow-corner view session.
     - ``make check-handoff`` reads the partition's abstract at the top.
   * - ``<level>_ss.lib``, ``<level>_tt.lib``, ``<level>_ff.lib``
     - Copied from the three view sessions.
     - ``make check-handoff`` reads the partition's SS and FF models at
       the top.
   * - ``<level>.spef``
     - Extracted by the layout tool in the slow-corner view session with
       the kit's only set of rules, so the same file serves SS and FF.
     - ``make check-handoff``, at SS and FF.
   * - ``<level>_func_full_ss.sdc``, ``<level>_func_half_ss.sdc``,
       ``<level>_scan_shift_ss.sdc`` and the same three ending in
       ``_ff.sdc``
     - Written by the timer (``flow/scripts/handoff_sdc.tcl``) from the
       mode file of the same name in ``constraints/``, on ``final.v`` and
       ``<level>.spef``, one file for each corner in a session with that
       corner's libraries alone.
     - ``make check-handoff``, each file at its corner.
   * - ``<level>_view_ss.sdc``, ``<level>_view_ff.sdc``
     - Written in the same way from ``constraints/<level>_view.sdc``, the
       constraints that the Liberty models were written from.
     - ``make check-handoff``, each file at its corner.
   * - ``manifest.txt``
     - Written by make: the name, size in bytes, SHA-256 and commit of every
       other file. The commit is ``git describe --always --dirty`` of the
       checkout that ran ``make handoff``, whose stages rebuild every file
       whose inputs changed.
     - ``make check-handoff`` holds the folder to it.

The source constraints count the port budgets from the mean clock arrival
at the registers, through a helper of the sign-off tool that you do not
have. The hand-off files need nothing but the files in their folder. Each
budget names the register whose clock arrival is nearest the mean at the
file's corner as its ``-reference_pin``, so time SS with the ``_ss`` file
and FF with the ``_ff`` file, and read a file after the libraries, the
level's ``final.v`` and its SPEF. The hand-off gives no constraints for
TT, whose Liberty models serve power estimates. The files set every clock propagated and
put ``set_units -time ps -capacitance fF`` ahead of the constraints, which
warns in a session whose libraries use other units. Their header names the source files and
commit, and repeats the reason that the source files give for every
exception and case analysis, because the timer writes no comments. At the
level above, time the partition through its Liberty models, as the top's
sign-off does, and leave its SDC files out.

Note that the SPEF is the layout tool's extraction, not the one that
sign-off makes for itself. The hand-off check's timing of the source
constraints with it gives 15.8 ps less setup slack at SS than sign-off's
parasitics at the top (+64.6 against +80.4 ps), and 3.3 ps less in the
partition (+65.8 against +69.1 ps), both in ``func_full``.

``make check-handoff`` checks each folder against its manifest, then times
every mode and the view constraints at SS and FF in fresh sessions on the
delivered netlist, SPEF and partition models, once with the hand-off file
of that corner and once with the source constraints. It fails on a missing or changed
file, any warning or error while the SDC is read, a hand-off SDC that
sources another file, and any worst slack (overall, by capturing clock,
from the inputs and to the outputs) that differs by more than 1 ps. The
endpoint counts and ``check_setup`` findings must match exactly.
``make check-handoff-selftest`` runs it on five damaged copies of the
partition's folder, and both run in ``make signoff``. The check and its
results are recorded in ``runs/2026-12-20-handoff-check.rst``.

Clocks
------

Every clock enters at a port and drives a tree of its own inside the block.
The insertion is the latest arrival at a register after the clock pin, and
the skew is the spread of arrivals over the clock's registers, both from the
project's flat timing. For ``hclk`` and ``scan_clk``, which the flat timing
does not measure, the table gives the mean arrival at the top's port
registers from the top's sign-off ``clocks`` check.

.. list-table::
   :header-rows: 1
   :widths: 13 20 9 33 25

   * - clock
     - pin
     - period
     - where the tree starts
     - insertion and skew at SS (FF)
   * - ``core_clk``
     - ``core_clk``, south edge at x = 205.692 um, M5
     - 941 ps
     - Static scan mux ``u_core_clock_mux``. One tree serves the top's
       registers, each SRAM through a clock buffer of its own, and the
       ``core_clk`` pins of the four partitions, whose core trees start
       behind delay buffers that match them to the rx tree in scan shift.
     - 290.3 ps and 23.7 ps (192.6 ps and 20.5 ps), limits 595 ps and
       100 ps
   * - ``rx_full_<n>``
     - ``rx_full_clk_<n>``, north edge above partition n, M5
     - 1000 ps
     - Glitch-free mux of partition n, then its static scan mux and one rx
       tree for both rates and scan shift.
     - 264.5 ps and 22.1 ps (165.2 ps and 20.1 ps), limits 350 ps and
       80 ps
   * - ``rx_half_<n>``
     - ``rx_half_clk_<n>``, beside it
     - 2000 ps
     - The same mux and tree.
     - 257.1 ps and 22.1 ps (160.6 ps and 20.1 ps)
   * - ``hclk``
     - ``hclk``, northmost pin of the west edge, M4
     - 2500 ps
     - Static scan mux ``u_hclk_mux``, then delay buffers that match the
       hclk tree to the core tree in scan shift.
     - mean 271 ps (179 ps)
   * - ``scan_clk``
     - ``scan_clk``, west edge, M4
     - 10 ns
     - Scan inputs of both root muxes, and the ``scan_clk`` pin of each
       partition, where it enters the rx mux.
     - mean 360 ps (241 ps)

The rx figures are the worst of the four links. ``core_clk`` is 17 times
the 62.5 MHz board reference, and the tester relies on that ratio. The sync
period is ``17*K`` core cycles, and a link frame is ``16*K`` words at full
rate or ``8*K`` words at half rate of the same reference.

The port budgets of the mesh outputs, ``sync_in`` and the AHB pins count
from the mean arrival of the clock at the block's registers, not from the
clock pin. Balance your ``core_clk`` and ``hclk`` trees so that your
registers on these paths see the edge when the block's registers do. Each
Liberty model gives the insertion of every clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which your tree
builder can take as the pin's insertion delay. The lane inputs are the
exception, since they are timed against the PHY clock at the block's pin.

Each partition holds one clock mux. A glitch-free mux selects
``rx_full_clk`` or ``rx_half_clk`` as ``CTRL.RATE`` asks, while the link's
write side is held in reset, and a static mux after it passes ``scan_clk``
in scan mode. Only one clock of each pair needs to run. You may stop the
unused one or leave it running, and the PHY may stop the old clock at any
time after a rate switch is requested, because the mux's enable registers
clear asynchronously with the write side's reset. While the old clock runs,
the PHY must keep the old rate's words on the lanes until the training
starts at the next sync.

Port budgets
------------

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and every output
into 4 fF. Every port that switches meets a buffer inside the block, which
the sign-off ``electrical`` check confirms.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - ports
     - budget
     - counted from
   * - ``phy_data_<n>``
     - changes 200 to 400 ps after the rising PHY clock edge at full rate,
       200 to 800 ps at half rate, and is captured on the falling edge
     - the PHY clock at the block's pin
   * - ``mesh_data_<n>``, ``mesh_valid_<n>``, ``mesh_start_<n>``
     - valid 425 ps before the next ``core_clk`` edge
     - mean ``core_clk`` arrival at the block's registers
   * - ``sync_in``
     - valid 470 ps before the capturing ``core_clk`` edge
     - mean ``core_clk`` arrival at the block's registers
   * - AHB inputs and outputs
     - 1.25 ns of ``hclk`` in and out
     - mean ``hclk`` arrival at the block's registers

Every minimum delay at these ports is 0 ps, except the lane inputs' 200 ps.
Route each link's lanes and its PHY clock so that this relation holds at
the block's pins.

Modes
-----

All three modes use one netlist and one routed database. The mode files in
``constraints/`` set the case analysis below, and you should hold the same
pins in your own analysis of each mode.

.. list-table::
   :header-rows: 1
   :widths: 13 27 32 28

   * - mode
     - clocks
     - case analysis
     - other settings
   * - ``func_full``
     - ``core_clk`` 941 ps, ``hclk`` 2500 ps, ``rx_full_0`` to
       ``rx_full_3`` 1000 ps
     - ``rx_half_clk_*``, ``scan_mode``, ``scan_clk``, ``scan_en`` and
       ``scan_in`` at 0
     - ``scan_out`` bounded at 2000 ps, with no hold check
   * - ``func_half``
     - ``core_clk``, ``hclk``, ``rx_half_0`` to ``rx_half_3`` 2000 ps
     - ``rx_full_clk_*``, ``scan_mode``, ``scan_clk``, ``scan_en`` and
       ``scan_in`` at 0
     - as ``func_full``
   * - ``scan_shift``
     - ``scan_clk`` 10 ns
     - ``scan_mode`` and ``scan_en`` at 1, every rx clock, ``core_clk`` and
       ``hclk`` at 0
     - Every data pin is timed against ``scan_clk``. Inputs change 1 to
       3 ns after its edge, and outputs are sampled 3 ns before the next
       one.

In every mode the three resets are bounded at 800 ps from the pin to their
synchronizers, with no hold check. In the functional modes the paths
between ``hclk`` and ``core_clk`` are bounded at 800 ps in the same way. The view constraints, from which the
Liberty models are written, define every clock at once. They make each
link's two rx clocks physically exclusive and ``scan_clk`` logically
exclusive with every functional clock.

Resets
------

The resets are asynchronous and active low, and each is synchronized in
every domain that uses it. Hold each one for at least four cycles of the
slowest clock that it resets. Hold ``core_rst_n`` for at least four
``hclk`` cycles, because the ``hclk`` side's configuration transfer is
reset with it. At start-up, release ``core_rst_n``,
``rx_rst_n`` and ``hresetn`` in any order. Then program ``FRAME``,
``LATENCY``, ``WINDOW`` and ``OPEN``, and set ``CTRL.EN`` with the links
that you want in ``CTRL.LINK_EN``. Every enabled link trains and opens at
the sync that ``OPEN.SYNCS`` names, so the first delivered frame is the
same in every run. Wait for ``IRQ_STATUS.LINK_UP`` of every link, or poll
``LINK_STATUS``. At power-up the testbench releases ``rx_rst_n`` before
or after ``core_rst_n``, with the unused rate's clock running or stopped,
and ``hresetn`` last (test plan, section Cases, "power-up orders").

Each reset may also be asserted alone in traffic. The testbench run
``+test=resets`` does so at both rates and makes an access in the first
``hclk`` cycle after each one ends.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - reset
     - what it does alone
     - the first access after it
   * - ``core_rst_n``
     - Every core-domain register returns to its reset value, and the
       links' write sides are held in reset with them, so every
       ``mesh_valid_<n>`` is low. The core's copy of the configuration is
       cleared. After the reset it is sent again from the AHB registers,
       and every enabled link trains at the first sync after it arrives.
     - The AHB registers answer OKAY throughout, but for a write to
       ``RETRAIN``. That write and the core registers (``SYNC``, ``SKEW``
       and the ``LINK_*`` registers) answer with the two-cycle ERROR from
       two ``hclk`` edges after ``core_rst_n`` falls until
       ``CFG_STATUS.CORE_READY`` reads 1, an access in the first cycle
       after the release included. A configuration write made during
       the reset is in the first set sent after it, with which every
       enabled link trains.
   * - ``rx_rst_n``
     - Every link's write side resets and its lanes unlock, and PHY data is
       ignored while it is low. Every read side stops before the write
       counts can move. No word written after the reset is delivered. The
       words read before it still reach the mesh port at their normal
       cycles. Each running link raises ``LOCK_LOSS`` and fails. With
       ``CTRL.AUTO_RETRAIN`` a training starts at the first sync after the
       flag, also while ``rx_rst_n`` is still low. A training that has not
       locked by its open sync fails with ``LATE``, and ``AUTO_RETRAIN``
       starts another.
     - The AHB slave is not reset, and an access in the first cycle after
       the release answers OKAY. Without ``AUTO_RETRAIN``, write
       ``RETRAIN`` to bring the links back.
   * - ``hresetn``
     - Every AHB register, ``IRQ_STATUS`` included, returns to its reset
       value and ``irq`` falls. The core keeps running on the configuration
       that it last received. A configuration transfer in flight lands whole
       or not at all.
     - ``hreadyout`` is high while ``hresetn`` is low and low for two
       ``hclk`` cycles after it rises, so a transfer presented in the first
       cycle is held two cycles and then completes. ``CORE_READY`` reads 0,
       and the core registers and ``RETRAIN`` writes answer ERROR, until
       the first status snapshot arrives about 10 ``hclk`` cycles later.

After ``hresetn`` alone, the first configuration write sends the whole
register set to the core, including every field still at its reset value.
Write ``CTRL`` first with its running value (``EN``, ``LINK_EN`` and
``RATE`` as before), then ``FRAME``, ``LATENCY``, ``WINDOW`` and ``OPEN``,
back to back. A set that reaches the core with ``CTRL.EN`` at its reset
value of 0 stops every link.

Interrupts
----------

``irq`` is high while ``IRQ_STATUS`` and ``IRQ_ENABLE`` share a set bit,
and you clear a bit of ``IRQ_STATUS`` by writing 1 to it. ``LINK_DOWN``
lies in bits 12:9 of both registers. ``LINK_DOWN[n]`` is set when link n
closes after it was open for any cause but a clear of ``CTRL.EN`` or
``CTRL.LINK_EN[n]``, a core reset included, so you can enable it to learn,
without polling ``LINK_STATUS``, of a link that stopped on its own. The
interface specification,
section Registers, gives when each bit is set and cleared.

Pins
----

The north edge holds each link's pins above the middle of its partition.
From west to east they run in this order on M5: ``rx_full_clk_<n>``,
``rx_half_clk_<n>``, then ``phy_data_<n>[0]`` to ``phy_data_<n>[127]``, at
a pitch of 0.384 um, each directly above the partition pin that it meets.
Lane l of link n is ``phy_data_<n>[32l+31:32l]``. The mesh pins lie on M7
over the same span, in the order ``mesh_data_<n>[0]`` to
``mesh_data_<n>[127]``, ``mesh_valid_<n>``, ``mesh_start_<n>``, at the same
pitch and about half a pitch east of the M5 pins, so the two layers
interleave. The order is set in ``flow/dla_top.tcl`` and placed by
``flow/scripts/floorplan.tcl``. The x positions below were read from the
routed top's DEF.

.. list-table::
   :header-rows: 1
   :widths: 8 26 26 40

   * - link
     - ``rx_full_clk_<n>``, ``rx_half_clk_<n>`` (M5, um)
     - ``phy_data_<n>[0]`` to ``[127]`` (M5, um)
     - ``mesh_data_<n>[0]`` to ``[127]``, ``mesh_valid_<n>``,
       ``mesh_start_<n>`` (M7, um)
   * - 0
     - 26.796, 27.180
     - 27.564 to 76.332
     - 26.960 to 75.728, 76.112, 76.496
   * - 1
     - 129.612, 129.996
     - 130.380 to 179.148
     - 129.808 to 178.576, 178.960, 179.344
   * - 2
     - 232.428, 232.812
     - 233.196 to 281.964
     - 232.592 to 281.360, 281.744, 282.128
   * - 3
     - 335.244, 335.628
     - 336.012 to 384.780
     - 335.440 to 384.208, 384.592, 384.976

The west edge holds 155 pins on M4 in the middle of the strip, at a pitch
of about 0.24 um (each snapped to an M4 track), from north to south in this
order.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - group
     - ports, north to south
     - y (um)
   * - AHB clock and reset
     - ``hclk``, ``hresetn``
     - 39.660, 39.468
   * - AHB inputs
     - ``hsel``, ``haddr[0]`` to ``[11]``, ``htrans[0]`` to ``[1]``,
       ``hwrite``, ``hsize[0]`` to ``[2]``, ``hwdata[0]`` to ``[31]``,
       ``hready``
     - 39.228 to 26.988
   * - AHB outputs
     - ``hrdata[0]`` to ``[31]``, ``hreadyout``, ``hresp``, ``irq``
     - 26.748 to 18.588
   * - sync and resets
     - ``sync_in``, ``core_rst_n``, ``rx_rst_n``
     - 18.300 to 17.868
   * - scan
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[0]`` to
       ``[29]``, ``scan_out[0]`` to ``[29]``
     - 17.580 to 2.748

The south edge holds only ``core_clk``, on M5 at x = 205.692 um.

Power
-----

The supplies are ``VDD`` and ``VSS``, with no other domain. The top's
supply pins are its M9 straps: 41 for each rail, 1.6 um wide and running
from y = 1.071 to 94.509 um. ``VDD`` straps are centred at x = 8.08 um and
every 10 um after, ``VSS`` straps at x = 3.08 um and every 10 um after.
Below them an M8 and M9 mesh carries the supply to M7 straps 5.4 um apart,
which feed the strip's rails and land on each partition's M6 supply pins.
Every layer from M1 to M6 inside a partition belongs to the partition's own
grid.

The chip must feed the mesh at the bump points that
``signoff/dla_top_power.toml`` lists under ``[power]``. Each bump is given
as three source points along its strap over 8 um, since M9 is thin.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - bumps
     - x (um)
     - y of the bump centre (um)
   * - ``VDD``, 33 in the grid
     - 8.08 and every 40 um to 408.08
     - 15.8, 47.5 and 79.1
   * - ``VSS``, 30 in the grid
     - 23.08 and every 40 um to 383.08
     - 15.8, 47.5 and 79.1
   * - one pair over each SRAM pair
     - ``VDD`` at 48.08, 158.08, 258.08, 358.08, ``VSS`` at 53.08,
       153.08, 253.08, 363.08
     - 17.9

That is 111 ``VDD`` points (37 bumps) and 102 ``VSS`` points (34 bumps).
The detailed-routing stage writes the points from the routed M9 straps
(``flow/scripts/bumps.tcl``), and ``make power-sources`` copies them into
the committed file, which sign-off reads. ``make signoff`` compares the
committed file with the routed top first and fails if they differ. Sign-off
takes every point as an ideal supply, so the drop in your bumps, package
and board comes on top of the figures below.

The static IR-drop limit of 3% per rail is shared as 0.5% inside each
partition and 2.5% at the top, since the drops add.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - level
     - share
     - ``VDD``
     - ``VSS``
   * - ``dla_link``
     - 0.5%
     - 0.307% (2.15 mV)
     - 0.303% (2.12 mV)
   * - ``dla_top``
     - 2.5%
     - 2.02% (14.1 mV, at ``u_delay_line0``'s high SRAM)
     - 2.03% (14.2 mV, at ``u_delay_line2``'s high SRAM)

The top's drop is computed with each SRAM at an estimated power (see `SRAM
estimates`_), so it is an estimate too.

Keep-outs and routing layers
----------------------------

The top's abstract obstructs every layer from M1 to M9 over the whole
outline. You can route nothing across the block, signal or power, on any
layer. You connect to it only at its edge pins and at its M9 supply straps.
The abstract defines no halo around the outline. Inside the block the
layers are used as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - layers
     - use
   * - M1, M2
     - standard-cell rails of both levels
   * - M2 to M6
     - partition signals, with its clock tree on M4 to M6, and the
       partition's supply straps on M5 and M6 with its supply pins on M6
   * - M2 to M7
     - top signals, with its clock tree on M4 to M7. Over the partitions
       M7 carries the mesh buses north to their pins.
   * - M7
     - also the top's supply straps, 5.4 um apart, which land on the
       partitions' supply pins
   * - M8, M9
     - power mesh only, one strap per rail every 10 um

Inside the top, rows stop 3 um east and west of every SRAM so that the SRAM
pins escape along M4, no V4 stands over an SRAM pin column, and the channels
between and beside the partitions hold no rows. The top's cells stand at
least 0.43 um inside the north edge, where the north ports' buffers sit in
rows above the partitions, and 1.08 um inside the other edges.

SRAM estimates
--------------

The delay lines use eight ``fakeregfile_128x64`` macros, two for each link
(8.36 x 33.6 um each). The kit gives them a typical timing view only and no
layout, so every figure that passes through them is an estimate:

* Timing through an SRAM is derated by 10% early and late at every corner,
  as sign-off asks for a cell with a typical view only.
* Their GDS cells are empty. Sign-off takes them as black boxes with their
  LEF pins in DRC and LVS.
* Sign-off counts each SRAM at its Liberty power plus the specification's
  4 mW, about 9.9 mW each on the workload. The top's power report gives
  106.0 mW of macro power, of which 27.2 mW are the four partitions' own,
  and 120.9 mW in all at TT.
* The top's IR drop is worst at the SRAMs (see `Power`_).

Each SRAM's clock pins take a clock buffer of their own, fed three levels
above the leaf of the nearest delay-line register, so the SRAM clocks about
40 ps before its registers at SS (``runs/2026-12-20-top-tree-and-route.rst``,
T1).

Latency
-------

Each link is padded to one programmed latency. Training measures the link's
own latency ``L`` from a sync to the mesh port at zero pad, which is
``RELEASE + 8`` cycles, and sets ``PAD = TARGET - L``. From the elastic-buffer
read register to the mesh port a word then takes ``5 + PAD`` cycles, so 5
cycles at zero pad, against the specification's limit of 7. A ``PAD``
outside 0 to 127 fails that link's training with ``PAD_ERR``.

Choose ``TARGET`` at least 8 cycles above the largest ``RELEASE`` of your
links and at most 135 above the smallest. Choose ``K`` so that a frame of
``17*K`` cycles exceeds the largest ``ARRIVAL`` by 16 cycles, and set
``FRAME.ARRIVAL_BOUND`` to ``17*K - 16`` or less, so that an arrival that
could alias into the next sync period fails the training with ``ALIAS``.

``doc/latency_table.rst`` gives ``ARRIVAL``, ``RELEASE``, ``PAD`` and the
arrival at the mesh port of every link in 16 latency runs (eight seeds at
each rate) and four rate switches. Its largest zero-pad latency is 5
cycles. ``make latency`` makes it again: on release 1.4's RTL and bench
(at commit ``01972ae``, whose RTL and bench are ``a09a574``'s) all 20 runs
passed and the table came out unchanged.
The top's sign-off gives the same largest figure over all testbench runs
(``bench_max_zero_pad_latency_cycles`` = 5).

Scan
----

In ``scan_mode`` every tree carries ``scan_clk`` and every reset
synchronizer is held inactive. There are 30 chains of at most 1,009 flops.
Chains 6n to 6n+5 belong to link n (6n to 6n+4 on its rx tree, 6n+5 on its
core tree), chains 24 to 28 to the top's ``core_clk`` tree and chain 29 to
its ``hclk`` tree. ASAP7's scan flops have only an inverted output, so a
chain inverts its data when it holds an odd number of flops. The chains
are the ones that release 1.1's flow stitched, and every ECO kept them.
Their lengths are in
``build/release-1.3/build/release-1.2/build/release-1.1/build/<level>/5_scan_chains.txt``,
and the project's scan flush check shifts through all 30 chains of release
1.4's final netlists.

The 70 registers that the ECOs added at the top are plain flops on no
chain, so scan does not test them (see `Open items`_): the eight
``LINK_DOWN`` bits of ``IRQ_STATUS`` and ``IRQ_ENABLE`` (release 1.2), and
the 62 of release 1.4, which are the sync check's period of 13 bits and
its flag, and for each link the skew tracker's count of cycles since a
sync (10 bits) with its two flags.

Spare cells
-----------

Both levels carry clusters of spare cells for a metal-only fix. Each
partition holds 15 clusters (210 cells) and the top 27 (378 cells). A
cluster holds one ``TIELOx1`` tie cell and thirteen logic cells: two
``NAND2x1``, two ``NOR2x1`` and two ``INVx2``, one each of ``BUFx2``,
``AOI22x1``, ``OAI22x1``, ``AO22x1`` and ``XOR2x1``, a scan flop
(``SDFHx1``) and a plain flop (``DFFHQNx1``). Every spare input, clock pins
included, is tied low through the cluster's tie net
(``spare_<i>_tie_low``), and every output is left open. The spares and
their tie nets are marked dont_touch. Every logic cell lies within 15 um of
a cluster in a partition and within 30 um at the top.

``spares.txt`` in each hand-off folder lists the level's own spares, one a
line, with the instance, the master, the x and y of its lower left corner
in um, and its orientation. A partition's spares are listed in the
partition's file, in its own coordinates, and not in the top's.

The top's file begins with the twelve spares in use, which release 1.3's
metal-only fix connected, each on a ``used`` line with its master, the net
that it drives, the gate that it helps to build and the net that the gate
sits on, followed by a ``left`` line for each of their four clusters with
the cells still free there. The full list of release 1.2 follows and still
names the used cells, so count a cell as free only if no ``used`` line
names it. Release 1.4's ECO kept every spare where it was, with its
function, and left the 339 free logic spares on their tie nets, but its
repair put buffers on some of the nets that the used spares read and
drive, so take their present connections from ``final.v``. ``spare_8_9``
and ``spare_10_9`` (both ``AO22x1``) are free, but the router could not
reach their pins beside their tie nets' wires on M2, so leave them out of
the next fix. The tie nets of clusters 2 and 25 run on V4 and above, so
their 26 spares cannot be used without changing those masks.

For a metal-only fix, choose spares near the logic that you change and
connect their inputs in place of the tie net, then route their outputs to
the loads. Inputs that the fix does not use stay on the tie net. Leave
every other cell where it is.

Open items
----------

Both levels of release 1.4 are signed off, and ``signoff/pending`` is
empty. These items remain, each with its figure.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - item
     - figure
     - run
   * - The top's tree levels the partitions' scan_clk and core_clk pins
       only on placement estimates; the partitions' crossings hold the
       spread that remains after routing with three buffers ahead of each
       first stage. A top whose trees spread the two pins further would
       need them levelled after routing.
     - scan-shift hold at FF in flat timing +11.6 ps inside the
       partitions against 0 ps, above the flow's 10 ps margin
     - flat timing
   * - SRAM timing, power and drop are estimates.
     - 10% derate, about 9.9 mW each, top drop 2.03%
     - top run
   * - The die holds fewer cells than the requirements' size.
     - 66,285 cells over all levels (sign-off's count, buffers and ties
       aside) against the first estimate of about 109,000. The partition
       synthesizes to 11,953 cells against the 23,000 first planned, and
       the plan's size is corrected to about 12,000.
     - top run, ``runs/2026-12-20-first-synthesis.rst``
   * - The per-link blocks of ``rtl/top/dla_top.sv`` are written out by
       hand.
     - four copies of about 100 lines each (lines 181 to 591), one per link
     - source
   * - The 70 registers that the ECOs added (see `Scan`_) are on no scan
       chain, so scan does not test them or the logic that only they
       observe, the twelve used spares included. A metal-only fix cannot
       stitch them. ``unscanned.txt`` names them with the other registers
       on no chain.
     - 70 flops untested by scan, 82 registers on no chain at the top
       besides the spare flops (7 in each partition)
     - hand-off ``unscanned.txt``
   * - The full flow on this commit (``make synth-L`` to ``final-L``)
       builds a fresh layout of the current RTL, as an all-layer spin
       would start from, in ``build/<level>/``. It inserts no spare cells
       and has not been signed off. The release is built by the ECO
       chain alone.
     - none
     - none
