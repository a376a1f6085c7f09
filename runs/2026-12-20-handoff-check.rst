Stand-alone hand-off constraints and their check
================================================

Until commit ``64831da``, ``make handoff`` copied the level's constraint
files from ``constraints/`` into the hand-off folder. Every mode file, and
the view constraints that the Liberty models are written from, sources the
sign-off tool's helper, directly or through its interface file, to count
the port budgets from the mean clock arrival, so none of them could be
read by a chip integrator, and the folder had no manifest and no check of
its own.

Fix
---

Each mode's constraints and the view constraints are now written by
OpenROAD's ``write_sdc`` (``flow/scripts/handoff_sdc.tcl``), in one session
for each file that reads the level's ``final.v`` and SPEF with the slow and fast
corners loaded and ``::clock_tree_built`` set, as the flow does after the
clock tree. Each port budget then names the register nearest the mean
arrival at both corners as its ``-reference_pin``. The written files keep
every clock, uncertainty, propagated clock, case analysis, clock group,
derate, driving cell, load, input and output delay and exception of the
source files. The counts agree line for line with the sources, for example
37 ``set_case_analysis`` in the top's func_full file (four half-rate
clocks, ``scan_mode``, ``scan_clk``, ``scan_en`` and 30 ``scan_in`` ports)
and 611 ``set_driving_cell`` and 585 ``set_load`` at the top's ports. The
timer's output differed from the sources in four ways, which the generator
now handles:

- comments, so the reason that the source files give for each exception
  and case analysis is copied into the header, with its file and lines;
- units, so the file begins with ``set_units -time ps -capacitance fF``;
- the exact period, which the default of four digits wrote as
  ``940.9999``, so the files are written with three;
- the SRAM's two cell derates came out twice, because its single typical
  library is read at both corners, so repeated one-line commands are
  dropped.

The layout tool's own ``write_sdc`` was tried on the partition's func_full
constraints as well. It chose the same reference registers, but named the
slow library in every ``set_driving_cell``, and the fast-corner session of
the check refused the file::

    FAIL dla_link func_full FF handoff read_sdc: Error: lp_link_func_full.sdc, 828 STA-0115

A manifest (``manifest.txt``) in each folder now lists every file with its
size, SHA-256 and the commit of the checkout, and ``make check-handoff``
holds the set to the manifest and to the source constraints.

.. list-table::
   :header-rows: 1

   * - hand-off folder of each level
     - before (``0c83fd7``)
     - after (``cd036d9``)
   * - constraint files
     - the seven source files, which need the sign-off helper
     - one stand-alone SDC for each of the three modes and the views
   * - manifest
     - none
     - every file with size, SHA-256 and commit
   * - own check
     - none
     - ``make check-handoff``, 276 figures, and its self-test

Results
-------

``make -j3 handoff`` ran at commit ``cd036d9`` on both levels as rebuilt
from the flow inputs of ``6df7d05``, whose DEFs equal those of ``0c83fd7``.
It took 3 min 49 s, all of it in the eight SDC sessions (52 to 87 s each),
because every stage's stamp was unchanged. ``make check-handoff`` then took
9 min 59 s for 32 sessions, three at a time, and passed::

    handoff files dla_link: 12 files listed, commit cd036d9
    handoff files dla_top: 12 files listed, commit cd036d9
    handoff check: PASS, 276 figures within 1.0 ps or equal

The table gives the worst slack in ps of each level, mode and corner with
the source constraints and with the hand-off file, on the delivered netlist
and SPEF, and the largest difference of any compared figure (worst slack
overall, by capturing clock, from the inputs and to the outputs). The
endpoint counts and ``check_setup`` findings were equal everywhere. The
differences come from the source sessions, which pick the reference
register for their own corner, while the hand-off file names one for both.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup, source
     - setup, hand-off
     - hold, source
     - hold, hand-off
     - largest difference
   * - dla_link
     - func_full
     - SS
     - +42.553
     - +42.553
     - +41.398
     - +41.398
     - 0.319
   * - dla_link
     - func_full
     - FF
     - +164.760
     - +164.888
     - +7.823
     - +7.823
     - 0.262
   * - dla_link
     - func_half
     - SS
     - +42.553
     - +42.553
     - +41.398
     - +41.398
     - 0.319
   * - dla_link
     - func_half
     - FF
     - +164.760
     - +164.888
     - +7.823
     - +7.823
     - 0.128
   * - dla_link
     - scan_shift
     - SS
     - +566.012
     - +566.020
     - +42.776
     - +42.776
     - 0.329
   * - dla_link
     - scan_shift
     - FF
     - +629.738
     - +629.843
     - +11.243
     - +11.243
     - 0.105
   * - dla_link
     - view
     - SS
     - +74.131
     - +74.435
     - +47.136
     - +47.136
     - 0.304
   * - dla_link
     - view
     - FF
     - +164.758
     - +164.758
     - +15.689
     - +15.689
     - 0.025
   * - dla_top
     - func_full
     - SS
     - +138.557
     - +138.557
     - +13.214
     - +13.214
     - 0.348
   * - dla_top
     - func_full
     - FF
     - +165.474
     - +165.474
     - +3.368
     - +3.368
     - 0.241
   * - dla_top
     - func_half
     - SS
     - +138.557
     - +138.557
     - +13.214
     - +13.214
     - 0.348
   * - dla_top
     - func_half
     - FF
     - +231.049
     - +231.049
     - +3.368
     - +3.368
     - 0.241
   * - dla_top
     - scan_shift
     - SS
     - +264.217
     - +264.217
     - +13.214
     - +13.214
     - 0.211
   * - dla_top
     - scan_shift
     - FF
     - +537.150
     - +537.150
     - +3.368
     - +3.368
     - 0.453
   * - dla_top
     - view
     - SS
     - +174.301
     - +174.301
     - +21.364
     - +21.364
     - 0.383
   * - dla_top
     - view
     - FF
     - +152.098
     - +152.098
     - +6.881
     - +6.881
     - 0.335

``make check-handoff-selftest`` passed in 3 min 7 s. Each case damages a
linked copy of the partition's folder and runs the check on func_full at
SS.

.. list-table::
   :header-rows: 1

   * - fault
     - the check failed with
   * - ``dla_link_ss.lib`` removed, manifest written again
     - ``FAIL dla_link files: dla_link_ss.lib missing``
   * - a line added to ``final.v`` after the manifest
     - ``FAIL dla_link files: final.v differs from the manifest (2170018
       bytes, listed 2170007)``
   * - port ``ctl_arm`` renamed in one input delay
     - ``read_sdc: [WARNING STA-0366] port 'ctl_armed' not found.``
   * - ``source /opt/signoff/sdc.tcl`` added as the first line
     - ``read_sdc: Error: dla_link_func_full.sdc, 1 sources
       /opt/signoff/sdc.tcl``
   * - every ``-reference_pin`` removed
     - ``FAIL dla_link func_full SS hold: source 41.398 ps, hand-off
       -107.486 ps, difference -148.884 ps``

Parasitics
----------

The delivered SPEF is the layout tool's extraction in the slow-corner view
session. Sign-off extracts its own, with its own via resistances. The same
OpenROAD session as the check, run once by hand on func_full at SS with
sign-off's ``parasitics/SS.spef`` of the fourth runs, gave sign-off's own
figures, so the gap below is the extraction alone.

.. list-table::
   :header-rows: 1

   * - level
     - setup, SS, sign-off's SPEF
     - setup, SS, hand-off SPEF
     - hold, SS, sign-off's SPEF
     - hold, SS, hand-off SPEF
   * - dla_link
     - +50.699
     - +42.553
     - +41.108
     - +41.398
   * - dla_top
     - +145.167
     - +138.557
     - +15.758
     - +13.214

Not checked
-----------

The GDS, DEF, LEF and Liberty files are held only to their checksums here.
Sign-off reads the first two, and the top's flow and sign-off read the
partition's LEF and Liberty, but no run reads the top's own LEF and
Liberty. The check times SS and FF, not TT. In the generator's two-corner
session the kit's fast XOR and XNOR cells have arcs that their slow cells
lack (``STA-1111``, 16 a session). The check's sessions load one corner
each and do not meet this, and they agree with the hand-off files within
0.453 ps. The commit in the
manifest is that of the checkout that ran ``make handoff``, and the
stages' content stamps, not a record of the commit that built each stage,
tie the copied files to it.
