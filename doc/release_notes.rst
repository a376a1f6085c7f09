Release notes
=============

Release 1.0 of Oronoco-DLA is the deterministic-latency receive alignment
block of the lockstep server processor, built in ASAP7 as four hardened link
partitions (``dla_link``) under the top level ``dla_top`` with eight 128x64
register-file macros, at a core clock period of 941 ps. Both levels give
SIGNOFF PASS in all three modes on one routed database.

This is a draft. Its figures are today's, each with the run that made it.
The release runs on the release commit replace them, and the fields marked
*release run* are filled from those runs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - field
     - value
   * - release commit
     - *release run*
   * - ``make signoff`` verdict on that commit
     - *release run*
   * - run time of ``make signoff`` from a clean checkout
     - *release run*

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - part
     - where
     - state
   * - RTL
     - ``rtl/``, one module a file, with the SRAM, clock gates, clock muxes
       and synchronizers behind wrappers
     - frozen, last changed in commit ``f070eaf``
   * - reference model and testbench
     - ``model/dla_model.sv``, ``tb/dla_tb.sv``, the 11 runs of
       ``design.json``, the latency runs (``make latency``)
     - every run passes
   * - constraints
     - ``constraints/``, for each level the flow, driver, interface and view
       constraints and one file for each mode
     - read by every sign-off run
   * - flow
     - ``flow/`` (one script for each stage, settings for each level),
       ``tools/`` (the implementation tools' command lines, the synthesis
       script and the hooks), ``Makefile``
     - builds both levels to GDS from a clean checkout
   * - sign-off configuration
     - ``signoff/``: each level's configuration and limits, the top's bump
       points (``dla_top_power.toml``) and ``pending``
     - ``pending`` is empty
   * - own checks
     - ``scripts/``: flat timing, scan flush, unknown control outputs after
       reset, SLVT share, floorplan and scan targets, each with a self-test
     - every check and self-test passes
   * - documents and records
     - ``doc/`` and ``runs/``
     -
   * - hand-off files
     - ``make handoff`` writes them to ``build/handoff/<level>/``
     - listed in ``doc/integration.rst``, section Hand-off files

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - figure
     - ``dla_link``
     - ``dla_top``
   * - verdict
     - SIGNOFF PASS, 26 checks
     - SIGNOFF PASS, 29 checks
   * - setup slack at SS, 5% OCV
     - +50.7 ps
     - +145.2 ps
   * - hold slack at FF
     - +6.9 ps
     - +4.1 ps
   * - static IR drop (share)
     - 0.497% (0.5%)
     - 2.03% (2.5%), estimate
   * - DRC, LVS
     - no violation
     - no violation
   * - power at TT on the workload
     - 6.78 mW
     - 120.8 mW, estimate
   * - cells
     - 11,953 synthesized
     - 17,910 synthesized, 65,682 placed over all levels
   * - die area
     - 4,806.5 um²
     - 39,050.7 um²
   * - run
     - fourth whole run, layout of commit ``0c83fd7``
     - fourth whole run, layout of commit ``0c83fd7``

The project's own checks passed on the netlists and parasitics of those two
runs: flat timing across the hierarchy (146 items, every mode at SS and FF,
hold +4.1 ps at FF), the scan flush through all 30 chains, no unknown
control output after reset, an SLVT share of 2.2% over the die, and the
floorplan and scan targets of both levels. ``make ci`` passed on a clean
clone of commit ``0c83fd7`` in 17 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - function
     - ``dla_link``
     - ``dla_top``
   * - bench runs (Verilator), on RTL
     - 11 of 11
     - 11 of 11
   * - gate-level runs, synthesized and final netlists, three random starts
       and all ones
     - 22 of 22
     - 22 of 22
   * - lines and branches covered
     - 100% and 100%, one exclusion
     - 100% and 100%, four exclusions
   * - mutants caught, all and control
     - 30 of 30 and 18 of 20
     - 27 of 30 and 20 of 20
   * - throughput at full and half rate
     - 16 and 8 words per 17 cycles
     - 16 and 8 words per 17 cycles
   * - largest zero-pad latency
     - 5 cycles
     - 5 cycles

The commits after ``0c83fd7`` change documents, the sign-off limits and the
way the flow calls the layout tool's own commands. Commit ``7735bb7`` sets
cell ceilings of 24,000 (partition) and 34,000 (top) and die-area goals of
4,950 um² and 40,250 um². No whole run has applied them yet. By the
recorded figures above they hold.

Hand-off files
--------------

``make handoff`` writes the GDS, DEF, netlist, LEF, Liberty at SS, TT and
FF, SPEF and constraints of each level. ``doc/integration.rst`` lists them
under Hand-off files and tells the integrator how each view was made and
checked, with the clocks, modes, resets, pin order, power connection and
layers.

Open items and known weaknesses
-------------------------------

* The flow's ECO stage changes nothing at either level, because the layout
  tool undoes its rounds (``tools/README.rst``). The hold margin comes from
  the clock-tree and global-route stages, and hold at FF is +4.1 ps at the
  top and in flat timing.
* The partition's IR drop uses 0.497% of its 0.5%.
* The SRAM has a typical timing view only and no layout in the kit. Its
  timing is derated by 10%, its power is counted as its Liberty power plus
  the specification's 4 mW (about 9.9 mW each), and its GDS cell is empty,
  so the top's timing through it, its power and its IR drop are estimates.
* The die holds about 66,000 placed cells, not the 109,000 of the
  requirements, because the partition synthesizes to about 12,000 cells
  against the 23,000 planned (``runs/2026-12-20-first-synthesis.rst``).
* The four per-link blocks of ``rtl/top/dla_top.sv`` are written out by
  hand, about 100 lines each.
* Mutants that survive, each listed in the excerpts in ``runs/excerpts/``
  and explained in ``runs/2026-12-20-bench.rst``: three of 30 at the top
  and two of 20 control mutants in the partition.
* ``doc/latency_table.rst`` was made from the latency runs at commit
  ``2f04547``, before the last RTL change. The two latency runs of the bench
  pass on the present RTL.
* No run builds the aliasing case of review finding R9 or the early start
  word of S2. Each is covered through its flag (``doc/design_review.rst``).
* No run reads the top's own LEF, Liberty or SPEF.
* What the sign-off command leaves out, as its notes state: its DRC deck
  runs on a sample of windows (36 of 60 in the partition, 84 of 420 at the
  top), ASAP7 has no LVS deck, so the metal is traced to the cells' pins
  without device extraction, the crossing check is structural, equivalence
  is proved with ``scan_en`` at 0, glitch power is left out, and one set of
  extraction rules serves the slow and the fast corner. No bench run
  toggles ``scan_clk``, which the project's scan flush covers.

Rebuilding
----------

From a clean checkout, with the ASAP7 platform of the OpenROAD flow scripts
under ``FLOW_HOME``, run ``make signoff``. It builds both levels to GDS with
their views and hand-off files, checks the committed bump points against
the routed top, runs the sign-off command on the partition and then on the
top, and runs the project's own checks with their self-tests. It runs every
step and fails at the end if any failed. Layout runs take ``THREADS``
threads (8 by default), and a rebuild repeats the layout only with the same
count. Sign-off runs take ``SIGNOFF_JOBS`` jobs (8 by default).

The tools needed are the sign-off command ``signoff``, OpenROAD, OpenSTA,
Yosys, Verilator, KLayout's Python module (``PYTHON_EXE``), Python 3 and
Tcl, and the four implementation tools that ``tools/README.rst`` names with
their versions.

In the fourth runs the partition's whole sign-off took about 27 minutes
with 6 jobs and the top's about 29 minutes with 7 jobs. The time of the
whole ``make signoff`` is a *release run* field above.
