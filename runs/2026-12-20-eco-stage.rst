ECO stage: hold repair on the routed design
===========================================

The ECO stage (``flow/scripts/eco.tcl``) repairs timing on the routed
design of each level, routing and extracting each round again. Until
commit ``6df7d05`` it changed nothing at either level. At its old aims (6 ps
in the partition, 3 ps at the top) hold already met them, and at any aim
that called for repair the first round stopped in the placer and was
undone. Hold at FF stood at +6.9 ps in the partition's sign-off and at
+4.1 ps at the top and in flat timing, under the flow's 10 ps margin.

The figures below come from the flow's reports (``reports/9_eco_*``, with
each scene's worst path taken on the ECO's own extraction) and from
``signoff run signoff/LEVEL.toml --only slack,electrical`` with
``--out build/signoff-eco-link`` and ``--out build/signoff-eco-top``. The
figures before are those of the whole sign-off runs of commit ``0c83fd7``,
whose final DEFs the rebuild at ``6df7d05`` reproduced exactly.

Cause
-----

Repeated by hand on the partition's routed database with a hold aim of
10 ps, the round inserted 261 hold buffers, routed them with no violation,
and then failed while laying fill, so the round was undone::

    [INFO RSZ-0032] Inserted 261 hold buffers.
    [ERROR DPL-0002] Could not fill gap of 5 sites (0.27x0.27 um) at (52.97, 1.89) um between _11900_ and hold3551

The rows of the routed database hold taps (647, locked), the decap cells
that detailed routing inserts (828, of 6, 10, 14 and 22 sites) and no
filler. The site is 0.054 um wide, and 4,547 of the 8,259 gaps in the rows
are an odd number of sites. At the reported gap the routed row reads:

=============== =========== ======= ========================================
x (um)          cell        sites   master
=============== =========== ======= ========================================
52.812-52.974   ``_11900_`` 3       INVx1_ASAP7_75t_R
52.974-53.514   DECAP_721   10      DECAPx4_ASAP7_75t_R
53.514-54.864   flop        25      SDFHx1_ASAP7_75t_R (``eb_data[72]``)
=============== =========== ======= ========================================

The round took DECAP_721 out and placed ``hold3551`` (BUFx2, 5 sites) at
the right end of its place, which left 5 sites beside ``_11900_``. The
round re-lays fill around its new cells with the masters of the spacer
cells that the rows already hold, here only the four decap masters, and
none of them fits 5 sites. These trials on the same database separate the
causes:

================================================= ======================================
trial (hold aim 10 ps)                            round 1
================================================= ======================================
as routed                                         undone, DPL-0002 on 5 sites
``*xp*_ASAP7*`` taken off the dont-use list       undone, DPL-0002 on 2 sites
a fill script given to the repair                 undone, DPL-0002 on 5 sites
decap cells removed before the repair             kept, hold +10.0 ps
rows filled with FILLER and FILLERxp5 first       kept, hold +10.0 ps
================================================= ======================================

The dont-use list is therefore not the cause. FILLERxp5 and FILLER have
no Liberty cell, so the list never reaches them, and with ``*xp*`` off it
the round failed on a gap of 2 sites, which FILLER would have filled. In
the kept round with fillers laid first, the same 5 sites hold two FILLER
cells and one FILLERxp5, and 818 of the 828 decap cells keep their place.
At the top the rebuilt layout of ``0c83fd7`` happened to need no decap
cell moved at an aim of 10 ps, so its round was kept either way.

Fix
---

The ECO stage lays the level's fillers (``filler_masters``) in the rows
before the repair, so that every round can fill what its new cells leave.
``final.tcl`` then places no filler. The stage also writes
``reports/9_eco_summary.txt`` with the cells and signal wire that it
added.

Hold aims
---------

Flat timing of the two sign-off runs of ``0c83fd7`` was compared
endpoint by endpoint with the partition alone at FF (scripts run by hand on
sign-off's netlists and parasitics). In every partition copy, 1,544 of the
1,557 scan-shift endpoints under 40 ps of hold, and all 6,728 such
endpoints in func_full, read the same flat and alone (within 0.5 ps). Only
the 13 scan-shift paths between the partition's rx tree and core tree lose
in flat timing: 2.3 to 4.7 ps from rx to core and 21.2 to 23.4 ps from
core to rx, since the top's trees reach the partition's scan_clk and
core_clk pins along different branches. Alone these paths hold 31.4 to
37.4 ps, because of the crossing pads, so a hold repair to a few ps above
10 never reaches them.

The ECO's own extraction reads hold higher than sign-off's. On endpoints
that the repair lifts (flow hold under 14 ps), the difference is at most
1.6 ps in the partition and 2.1 ps at the top. The aims are 10 ps plus
that, rounded up to whole ps: 12 ps in the partition and 13 ps at the top.

Setup at the top
----------------

Rebuilt on the partition's new views, whose arcs changed where hold
buffers went in behind its pins, the top's synthesis and placement took a
different course. The top came out of routing with setup +89.5 ps in the flow
(``u_skew_tracker.age_q``, against +138.2 ps before), and the first top
run with the fix alone gave sign-off +102.1 ps at SS with hold +11.6 ps at
FF. The top's ECO therefore uses the rounds left after hold to ask the
worst setup paths for 2% of the period more (``eco_raise_setup``). Three
rounds took setup to +154.7 ps in the flow with 71 resizes (60 of them
threshold swaps) and 17 pin swaps, and no router violation.

Results
-------

Partition (``dla_link``):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup SS, flow / sign-off (ps)
     - +41.1 / +50.7
     - +41.1 / +50.7
   * - hold SS, flow / sign-off (ps)
     - +41.4 / +41.1
     - +42.8 / +42.5
   * - setup FF, flow / sign-off (ps)
     - +160.2 / +166.3
     - +160.3 / +166.1
   * - hold FF, flow / sign-off (ps)
     - +7.8 / +6.9
     - +12.3 / +12.5
   * - hold repair
     - none
     - 315 buffers, 5 resized
   * - logic cells
     - 15,662
     - 15,977
   * - signal wire (database)
     - 67,233.8 um
     - 67,422.5 um (+0.28%)
   * - router violations
     - 0
     - 0
   * - ECO stage run time
     - 71 s
     - 44 s (66 s in the first run)

Top (``dla_top``), before the change, rebuilt on the new views before its
ECO, and after:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - rebuilt, before ECO
     - after
   * - setup SS, flow / sign-off (ps)
     - +138.2 / +145.2
     - +89.5 / not run
     - +154.8 / +161.2
   * - hold SS, flow / sign-off (ps)
     - +13.3 / +15.8
     - +17.0 / not run
     - +35.2 / +34.7
   * - setup FF, flow / sign-off (ps)
     - +165.5 / +165.5
     - +165.5 / not run
     - +165.5 / +165.5
   * - hold FF, flow / sign-off (ps)
     - +3.3 / +4.1
     - +1.8 / not run
     - +13.0 / +11.7
   * - ECO changes
     - none
     -
     - 70 hold buffers, 4 resized; 71 resizes for setup
   * - logic cells
     -
     - 23,605
     - 23,675
   * - signal wire (database)
     -
     - 212,590.8 um
     - 212,642.6 um (+0.02%)
   * - router violations
     - 0
     - 0
     - 0
   * - ECO stage run time
     - 46 s
     -
     - 83 s (96 s in the first run, without the setup rounds)

Both ``--only slack,electrical`` runs pass (69 and 63 slack items, 19
electrical items each). Flat timing on their netlists and parasitics
(``make check-flat-timing`` with ``FLAT_LINK_SIGNOFF``,
``FLAT_TOP_SIGNOFF`` and ``FLAT_DIR=build/own/flat-eco``) passes all 146
items. Hold at FF is +11.7 ps for scan_clk and +11.8 ps for core_clk, on
the top's ``u_regs_core`` scan flops (both +4.1 ps before), and +12.5 ps
for every partition copy's rx clock (+6.9 ps before). The GDS and views of
both levels and ``build/handoff/`` were written again, and
``signoff/dla_top_power.toml`` still matches the routed top.

Not checked
-----------

No whole sign-off was run. DRC, LVS, equivalence of the new netlists,
the gate-level simulations and the top's drop are left to it. The
partition's static drop, which had 0.003 percentage points left, was
checked on its own with ``signoff run signoff/dla_link.toml --only ir``
(``--out build/signoff-eco-link-ir``), since the hold buffers add power.
It reads 0.4974% on VDD (0.4973%
before) and 0.468% on VSS, against 0.5%. The flow's setup margin is 0 ps,
so the raised setup at the top is a gain that a later rebuild may not
repeat.
