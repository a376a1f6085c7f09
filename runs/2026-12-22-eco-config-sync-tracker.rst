Release 1.4: configuration across a core reset, the sync check's K and the tracker, as an ECO
=============================================================================================

Release 1.4 mends three faults of the top's RTL and two more found while
mending the third (design review, section Reading of release 1.3, G1 to
G3 and G7):

* ``rtl/top/dla_regs.sv``: no configuration transfer starts while the
  ``hclk`` side sees the core domain in reset, and a transfer in flight
  when the reset comes is dropped, so the first set that the core domain
  takes after its reset holds every write accepted before then.
* ``rtl/top/dla_sync_dist.sv``, ``dla_retrain_seq.sv``: the sync check uses
  the period of the last training that started and judges nothing before
  the first training after a core reset.
* ``rtl/top/dla_skew_tracker.sv``: each link's period copy loads when its
  sequencer latches ``K``; a sync that comes ``RELEASE`` or fewer cycles
  after the one before it takes that one's place in the count; a sync
  that is due and does not come is counted as if it had come; the count of
  cycles since a sync runs to 1,023.

The change was made on the routed top of release 1.3 as an ECO that adds
cells, sweeps the cells that fed only the changed registers, and moves and
resizes none of the release's cells. The partition is release 1.2's,
unchanged. The bench cases, deliberate bugs and coverage are in
``doc/testplan.rst``.

Start
-----

``make start`` unpacks commit ``8e10b99`` (release 1.3) into
``build/release-1.3`` and builds it there with its own Makefile at 8
threads; that build unpacks and builds release 1.2, which builds release
1.1. Each build compares its final DEFs with its release's checksums, and
release 1.3's with ``eco/release-1.3.sha256``::

  build/metal/dla_top/final.def: OK
  build/release-1.2/build/eco/dla_link/final.def: OK
  start: the final DEFs of both levels equal release 1.3's

ECO stages
----------

The stages are in ``flow/eco.mk``, with settings in
``flow/eco_dla_top.tcl``.

1. Synthesis of the current RTL of the top with the partition's release
   views: 18,525 cells and 5,425 registers, against 17,764 and 5,363 for
   release 1.3's RTL.
2. ``flow/scripts/eco_cones.py`` compares that netlist with the synthesis
   that release 1.3's top was made from, and copies the cones of the
   registers that ``eco/config_sync_tracker_registers.txt`` names: 62 new
   registers, 241 changed endpoints (52 of them the tracker's period
   registers, which gained an enable and keep their routed instances),
   1,372 cells and 443 leaves found by name in the routed top. Each new
   register takes the clock of the released register that
   ``eco/config_sync_tracker_siblings.txt`` names.
3. ``flow/scripts/eco_change.tcl`` on the routed start: every start cell is
   locked and the filler cells come out. The edits go in and 626 cells
   that fed only the old cones are swept. Each new cell goes to the
   centroid of the cells it connects to, then all of them eight times
   more, and they are legalized into free sites. With every start cell
   and every net that joins start cells alone (25,585 nets) dont_touch,
   the new logic is sized and buffered against estimated wires (1,170
   cells resized, 10 buffers in 4 nets, the new cells 1,434 to 1,525;
   core_clk -296.3 ps to +114.9 ps at SS in that estimate). The supply
   rules are given again, since release 1.3's database came back from
   DEF without them. 2,109 nets are routed again, with 0 violations
   (190 s).
4. The timing ECO (``flow/scripts/eco.tcl``) with every start cell held:
   160 buffers for slew and capacitance limits and 1,191 hold buffers in
   its first round, 21 repeaters in the second, and a third round that
   was undone; setup at SS +94.7 ps routed and +64.2 ps after it, hold
   +11.3 ps, in the flow's extraction (78 s).
5. Fill, final files, GDS, views and hand-off, as in the full flow.

Trials came first, each read from its log and paths:

* The first change stage placed the new cells once and routed them as
  synthesis mapped them: core_clk read -686.4 ps at SS after routing, on
  a path from link 0's ``RELEASE`` register through the close-sync compare
  into the count. The compare now works on the next count and is
  registered (``near_q``), and the path read -539.0 ps from
  ``start_in_q`` into ``age_q``, behind unsized cells on long wires.
  The repair of the new logic before routing took it to +55.2 ps routed.
* The timing ECO at the full build's hold aim of 13 ps added 1,560 hold
  buffers for five scan-shift endpoints of the release at +10.4 ps; at
  10 ps it added 1,240, at 0 ps 630, since the repair pads endpoints that
  meet hold narrowly. Leaving the padding out (an aim just under 0) left
  19 pins over their limits after four rounds, so the aim is the flow's
  10 ps, padding included.
* With the wider sync count and the due flags the timing ECO ended at
  +3.6 ps, on the copied adders of ``age_q`` 20 um from their registers.
  Eight rounds of centroids over all new cells gave +60 ps, twenty rounds
  +16 ps.
* Release 1.2's ECO had named its cells ``eco_cell_*``; the copies of
  this one are ``eco14_*``, and an edit now stops on a name that the
  design already has.
* A sign-off run on a layout before the supply rules were given again
  found 1,365 cells whose supply pins were on no net (its ``ir`` check).
  After the fix a check of the final database found all 584,812 supply
  pins connected.

.. figure:: 2026-12-22-eco-region-1.3.png
   :alt: release 1.3, window x 75 to 215 um, y 0 to 40 um

   Release 1.3, window x 75 to 215 um and y 0 to 40 um of the top, with the
   spare cells in cyan (``make eco-picture ECO_PICTURE_AREA="75 0 215 40"``).

.. figure:: 2026-12-22-eco-region-1.4.png
   :alt: release 1.4, the same window

   Release 1.4 in the same window, with the copied cells and the new
   registers in yellow. They lie between link 0's and link 2's strips,
   most of them beside delay line 1's SRAM pair, where the registers file,
   the sync distribution and the tracker sit.

Sign-off of the first candidate
-------------------------------

``signoff run --record`` at commit ``7944898`` gave SIGNOFF PASS on the
partition (28 checks) and on the top (31 checks, ``-j 14``)
(``runs/excerpts/2026-12-22-release-1.4-dla_link-signoff.txt``,
``-dla_top-signoff.txt``). Top figures: setup at SS +72.2 ps (the worst
of all modes and corners), hold at FF +12.5 ps, static IR drop 2.03%,
power 120.9 mW at TT, 18,513 cells synthesized (5,425 registers), 66,285
over all levels, cell area 3,958.1 um², wire length 248,994 um.
``[frozen]`` against release 1.3: 2,920 cells added, 626 removed (the
swept cells that ``make frozen-except`` lists), none moved or resized,
5,843 nets rerouted. The default mutant draw caught 27 of 30 and 20 of 20
control mutants; survivors 0, 6 and 14 are argued in ``doc/testplan.rst``.
The fault check caught 19 of 19 deliberate bugs, gatesim passed 24 of 24,
coverage passed with two exclusions. The partition's figures equal
release 1.3's (setup +69.1 ps, hold +11.5 ps).

Release run of the first candidate
----------------------------------

On a replaced machine, ``make signoff THREADS=8 SIGNOFF_JOBS=11`` in the
checkout of ``7944898`` with an empty build folder rebuilt releases 1.1,
1.2 and 1.3 from their commits, checked each one's final DEFs against its
checksums, ran the ECO and the hand-off, and gave SIGNOFF PASS under
``--release`` on ``dla_link`` (29 checks) and ``dla_top`` (32 checks),
with ``record`` 18 of 18 at each level against the recording runs'
figures: every figure came back the same. (A first attempt with
``--release --record`` together was refused by the sign-off command
before any check ran.) ``make ci`` passed beside it on a clean clone with
an empty HOME at 4 threads and 4 jobs.

The own checks then gave:

* hand-off check: FAIL on the single-file constraints of ``7944898``:
  three scan-shift figures of the top at SS differed by 2.85 ps, since the
  register nearest the mean ``scan_clk`` arrival at both corners
  (``u_retrain_seq3.step_q[3]``) is not the one nearest it at SS alone
  (``u_regs.target_q[2]``). Commit ``3ab0549`` writes one file for each
  corner; the check then passed, 276 figures within 1 ps, and its
  self-tests passed.
* flat timing: FAIL, 1 of 146 items. ``func_half`` at SS: ``core_rst_n``
  to the set pin of ``u_link3/u_rx_clock_mux.u_half_en2``, arrival 795.6
  ps against 800 ps less 4.4 ps recovery, slack -0.0 ps, through 17
  buffers on ``core_rst_n`` at the top, most of them added by the ECO's
  repair of slew and capacitance. Open.
* scan flush (30 chains), unknown control outputs after reset, SLVT
  share, floorplan and scan targets, frozen exceptions and bump points:
  PASS, with their self-tests.

Flat timing fix
---------------

On a replaced machine, ``make signoff THREADS=8 SIGNOFF_JOBS=11`` at
``2eed088`` (the first candidate's files) from an empty build folder gave
the same verdicts again: SIGNOFF PASS at both levels under ``--release``,
and flat timing 1 of 146 items failed. The failing path, read in the top's
sign-off report (``func_half``, SS): ``core_rst_n`` passes 15 buffers at the top and
reaches ``u_link3/core_rst_n`` at 676.9 ps; inside the partition it takes
another 118.7 ps to the set pin of ``u_rx_clock_mux.u_half_en2``, whose
recovery is 4.4 ps, so flat timing read -0.0 ps against the 800 ps bound.
The top's sign-off read +231.7 ps on the same path: its bound leaves out
clock latency, while the model's check at ``u_link3/core_rst_n`` is
-108.7 ps, its internal delay less the partition's clock insertion.

Of the 15 buffers, 13 are release 1.3's. The two others, ``load_slew1``
behind ``input1`` and ``load_slew6`` behind ``load_slew1721``, were put in
series on the trunk by the repair of the new logic in step 3, on nets
whose every pin belongs to release 1.3's cells: the repair sized the new
cells against estimated wires, but it also buffered routed nets of the
release whose estimates are not their wires (7 nets, 14 buffers; its log
also names 2 nets into reset pins or blocks). Commit ``2902f1a`` holds
every net without a new cell's pin dont_touch through that repair: it
then buffered 4 nets with 10 buffers, and the trunk of ``core_rst_n`` kept
release 1.3's buffers alone. A probe of flat timing on the router's own
extraction read +51.7 ps for that item, and +54.9 ps for ``rx_full_3`` in
``func_full`` (+3.2 ps before, the same trunk).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit ``2902f1a``, on the
build folder of that run (the ECO's stages from step 3 on ran again), gave SIGNOFF PASS on the partition (28 checks)
and on the top (31 checks), and every own check passed with its
self-tests. Top figures: setup at SS +80.4 ps (the worst of all modes and
corners), hold at FF +10.7 ps, static IR drop 2.03%, power 120.9 mW at
TT, 18,513 cells synthesized (5,413 registers), 66,285 over all levels,
cell area 3,956.4 um², wire length 248,952 um. ``[frozen]`` against
release 1.3: 2,897 cells added, 626 removed (the swept cells), none moved
or resized, 5,885 nets rerouted. The default mutant draw caught 27 of 30
and 20 of 20 control mutants (survivors 0, 6 and 14), the fault check 19 of
19, gatesim passed, coverage 100% of lines and branches with two
exclusions. The partition's figures are unchanged. The figures are in
``runs/signoff.csv`` at commit ``a09a574``.

Flat timing passed 146 of 146 items: worst setup +65.8 ps (``rx_half_3``
in ``func_half`` at SS, the path above; +69.0 ps for ``rx_full_3`` in
``func_full``), worst hold +10.7 ps (``core_clk`` and ``scan_clk`` at FF),
core_clk insertion 290.3 ps and skew 23.7 ps at SS. The hand-off check
passed with 276 figures within 1 ps.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=11`` at commit ``a09a574``, on the
same build folder, gave SIGNOFF PASS under ``--release`` on ``dla_link``
(29 checks) and ``dla_top`` (32 checks), each with ``lock`` 2 of 2 and
``record`` 18 of 18 against the recording runs' figures, and exited 0:
flat timing passed 146 of 146 items with the recording run's figures,
and the hand-off check (276 figures), scan flush (30 chains), unknown
control outputs after reset, SLVT share, floorplan and scan targets,
frozen exceptions and bump points passed with their self-tests
(``runs/excerpts/2026-12-22-release-1.4-fix-*``). ``make ci THREADS=4
CI_JOBS=4`` passed on a clean clone of ``a09a574`` with an empty HOME,
beside it. The pictures of the top and of the ECO window were drawn
again from these layouts.
