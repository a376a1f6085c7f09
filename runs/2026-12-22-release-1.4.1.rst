Release 1.4.1: release 1.4's documents and the shortest core reset
==================================================================

Release 1.4.1 keeps release 1.4's RTL, bench, constraints, flow and
sign-off files, so ``make signoff`` builds release 1.4's layouts. It
changes two documents:

* ``doc/integration.rst`` describes release 1.4 as the block handed off.
  Its opening, Views, Hand-off files, Scan, Spare cells and Open items
  still described release 1.3. Its clock, drop, power and hand-off SPEF
  figures now come from release 1.4's release run at ``a09a574``
  (``runs/2026-12-22-eco-config-sync-tracker.rst``, section Release run).
* ``doc/integration.rst``, section Resets, and ``doc/interface.rst``,
  section Reset values and widths, ask for ``core_rst_n`` to be held for
  at least four ``hclk`` cycles.

Figures read for the guide
--------------------------

Each figure was read from the build folder of release 1.4's release run
at ``a09a574``:

* Clock insertion and skew at SS (FF), from the project's flat timing
  (``build/own/flat_timing/summary.txt``): ``core_clk`` 290.3 ps and
  23.7 ps (192.6 ps and 20.5 ps); worst ``rx_full`` 264.5 ps and 22.1 ps
  (165.2 ps and 20.1 ps); worst ``rx_half`` 257.1 ps and 22.1 ps
  (160.6 ps and 20.1 ps). Scan-shift hold at FF: +10.7 ps at the top
  (``u_skew_tracker.period_q[45]``), +11.6 ps inside each partition.
* Mean clock arrival at the top's port registers, from the top's
  sign-off ``clocks`` check: ``hclk`` 271 ps at SS and 179 ps at FF,
  ``scan_clk`` 360 ps and 241 ps.
* Static drop and power, from the sign-off of each level: top ``VDD``
  2.02% (14.1 mV), ``VSS`` 2.03% (14.2 mV); partition 0.307% and 0.303%;
  top power 120.9 mW at TT, of which 106.0 mW are macros and 27.2 mW the
  four partitions (6.79 mW each).
* Hand-off SPEF against sign-off's parasitics, ``func_full`` setup at SS:
  top +64.6 against +80.4 ps, partition +65.8 against +69.1 ps.
* The hand-off's ``unscanned.txt`` at the top: 70 registers added by an
  ECO, 12 with asynchronous set and reset, 54 spare flops; 7 registers in
  the partition besides its spares.
* The hand-off's ``spares.txt`` at the top is release 1.3's file, copied
  by ``flow/eco.mk``. In release 1.4's ``final.v`` all 351 logic spares
  and 27 tie cells are present, the 339 unused ones with every input on
  their cluster's tie net and every output open, as in release 1.3. The
  twelve used spares build the same gates, but release 1.4's repair put
  buffers on some of the nets that they read and drive: for example
  ``spare_26_2`` now reads ``ctrl_enable_q`` through ``load_slew578``,
  and ``spare_8_1`` drives ``eco_cell_26/B1`` through ``load_slew698``.
  The tie nets of the spares are the same wires in both releases.
  Every placed logic cell of release 1.4's top (26,982, with the 2,897
  that its ECO added) lies within 29.8 um of the centre of a spare
  cluster, the same worst case as release 1.3's, so the guide's reach of
  30 um holds. This was read from the final DEFs with a short script that
  is not kept.

``make latency`` on release 1.4's RTL and bench (a clone of ``01972ae``,
whose RTL and bench equal ``a09a574``'s, 4 jobs) passed all 20 runs, and
``doc/latency_table.rst`` came out unchanged.

Shortest core reset
-------------------

This section reads the RTL; no simulation of the case was run here.

On the ``hclk`` side, ``u_core_reset_hclk_sync`` (``dla_reset_sync``)
presets its first stage while ``core_rst_n`` is low and passes it to the
second stage at the next ``hclk`` edge, so its output falls at the first
``hclk`` edge after ``core_rst_n`` falls. ``config_req_q`` in
``rtl/top/dla_regs.sv`` has a synchronous reset on that output and clears
at the second edge: up to two ``hclk`` periods, 5 ns, after the fall.
``config_hold_q`` changes only when a transfer starts, and no transfer
starts until the ``hclk`` side sees the core reset end, two ``hclk``
edges after ``core_rst_n`` rises.

In the core domain, ``u_config_req_sync`` in ``rtl/top/dla_regs_core.sv``
has two stages and no reset, so the request's fall reaches its output two
``core_clk`` edges later, up to 1.9 ns. The core domain leaves its reset
two ``core_clk`` edges after ``core_rst_n`` rises and then captures the
held set if the synchronized request is high and its acknowledge, reset to
0, is low. If the request of a dropped transfer is still high there, the
core domain takes that transfer's set, which lacks the writes accepted
after it started; the set with them follows, too late for a sync that
falls in between.

The request is low at the synchronizer's output at most 2 x 2.5 ns +
2 x 0.941 ns, about 6.9 ns, after ``core_rst_n`` falls, leaving aside
clock-to-output and setup times. A reset of four ``hclk`` cycles (10 ns)
ends about 3.1 ns after that, and the core domain leaves its reset two
``core_clk`` edges later still. A reset of four cycles of the core
domain's clocks (about 4 ns) does not cover it.

Every core reset in the bench is held for 20 ns or more
(``tb/dla_tb.sv``), so the bench meets the rule and does not try a
shorter reset.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=11`` at commit ``72ee6e6``, on the
build folder of release 1.4's release run, took about 50 minutes and
exited 0. ``make start`` found every stage of the three release builds
up to date and the final DEFs of
releases 1.1, 1.2 and 1.3 equal to their checksums; the ECO's stages were
up to date, since their inputs' content had not changed; the hand-off
files were written again, and their manifest names ``72ee6e6``. The sign-off
command gave SIGNOFF PASS under ``--release`` on ``dla_link`` (29 checks)
and on ``dla_top`` (32 checks), each with ``lock`` 2 of 2 and ``record``
18 of 18, with release 1.4's figures: setup at SS +69.1 ps and +80.4 ps,
hold at FF +11.5 ps and +10.7 ps, 19 of 19 deliberate bugs caught at the
top. Every own check passed with its self-tests: flat timing 146 of 146
items (worst setup +65.8 ps, ``rx_half_3`` at SS), the hand-off check
(276 figures within 1 ps), scan flush through 30 chains, unknown control
outputs after reset, SLVT share, floorplan and scan targets, frozen
exceptions and bump points (``runs/excerpts/2026-12-22-release-1.4.1-*``).

``make ci THREADS=4 CI_JOBS=4`` passed on a clean clone of ``72ee6e6``
with an empty HOME, beside it, in about 20 minutes.
