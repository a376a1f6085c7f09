Partition IR drop and its M5 straps
===================================

The link partition's last whole sign-off (commit ``0c83fd7``) read a
static drop of 0.497% against its share of 0.5%, which left nothing for
later ECOs. The aim was 0.45% or less by sign-off's own IR check, with the
die, the supply pins, routing and setup margin kept.

Where the drop sat
------------------

``signoff run signoff/dla_link.toml --only ir`` on the layout of
``0c83fd7`` (rebuilt at ``6df7d05`` with the same DEF) gave the figures of
the whole run again:
::

    drop/VDD  0.49729 % (at most 0.5), 3.48 mV at clkbuf_0__05317_ (37.422, 17.01)
    drop/VSS  0.468 % (at most 0.5), 3.28 mV at clkbuf_0__05317_ (37.422, 17.28)
    note: static, with ideal supplies: VDD over its 10 pin shapes on M6; VSS over its 10 pin shapes on M6

Sign-off feeds each net over its ten M6 pin straps, 5.4 um apart, along
their whole length, as the route stage's drop analysis does with
``-fed_at_ports``. Both drop maps show two small hot spots and a flat
floor of 0.3 to 2 mV elsewhere:

* ``clkbuf_0__05317_`` at (37.4, 17.0), a BUFx24 at the root of a buffered
  high-fanout net in the elastic buffer. On the workload it is the worst
  point of both nets at sign-off (3.48 mV), while the route stage's
  analysis, with its own activity, gives it 1.1 mV.
* The rx clock mux and the first BUFx24 stages of the rx trees at about
  (19, 11). The route stage's analysis puts its worst point here
  (3.13 mV of 630 mV), and sign-off reads 2.5 mV.

The wire currents of sign-off's map show the path into the root buffer.
It is 2 um from the nearest VDD M5 strap (x = 39.37), and about 27 uA run
along the M2 rail to that strap, then about 39 uA climb one M2-M5 via stack
and go up M5 to the M6 pin strap 1.1 um north. The drop therefore
gathers in the rails and the single via stack between a large cell and its
M5 strap, and both hot spots lie about midway between two M5 straps of the
5.4 um grid. The trials below confirm that little of it is on M6.

The change
----------

The grid was rebuilt on the routed partition for each trial, and the route
stage's analysis (SS, 0.63 V) was run on it:

.. list-table::
   :header-rows: 1

   * - grid on the routed partition (flow analysis)
     - VDD
     - VSS
   * - as built (M5 0.12 um at 5.4 um, M6 0.288 um at 5.4 um)
     - 0.50%
     - 0.43%
   * - M2-M5 vias with up to 2 x 2 cuts
     - 0.51%
     - 0.44%
   * - M6 at 2.7 um
     - 0.45%
     - 0.39%
   * - M5 0.216 um wide
     - 0.40%
     - 0.35%
   * - M5 at 3.6 um
     - 0.33%
     - 0.28%
   * - M5 at 2.7 um (taken)
     - 0.30%
     - 0.27%
   * - M5 at 2.7 um, 0.216 um wide
     - 0.23%
     - 0.21%

The M5 straps now stand 2.7 um apart (``strap_pitch`` in
``flow/dla_link.tcl``), half the pitch of the M6 straps, which keep their
5.4 um as ``pin_strap_pitch``. Every former strap stays where it was and a
new pair sits midway, so no cell is more than about 1.35 um of rail from a
strap, and each strap has twice as many stacks. Denser or wider M6 straps
help less, because little of the drop is on M6, and they would change the
pins that the top lands on. The wider M5 strap was left as a reserve,
since it takes more tracks than the drop now needs. The partition's LEF
has the same VDD and VSS pins as before, and its die stays 92.718 x
51.84 um.

The extra straps take about 9% of the M5 tracks and some M3 and M4
resource at the stacks (global route resource on M5 went from 157,692 to
142,732, M3 from 220,793 to 212,320). M5 was 8.6% used, and the route
stayed clean.

Results
-------

The partition was rebuilt from the floorplan at commit ``7b4f490``, and
the top was rebuilt on its new views. "Before" is the layout of
``0c83fd7``, "after" that of ``7b4f490``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - drop at route, flow analysis before decap (VDD, SS)
     - 0.51% (3.21 mV)
     - 0.31% (1.93 mV)
   * - drop on the final layout, flow analysis (VDD / VSS)
     - 0.50% / 0.43%
     - 0.30% / 0.27%
   * - partition drop, sign-off ``--only ir`` (VDD / VSS)
     - 0.497% / 0.468%
     - 0.241% / 0.304%
   * - top drop, sign-off ``--only ir`` (VDD / VSS)
     - 2.014% / 2.030% (whole run)
     - 2.014% / 2.031%
   * - setup at global route, flow (core_clk)
     - +30.8 ps
     - +55.7 ps
   * - hold at global route, flow
     - +10.0 ps
     - +10.1 ps
   * - setup after the ECO stage, flow (core_clk)
     - +41.1 ps
     - +58.1 ps
   * - partition setup / hold, sign-off ``--only slack``
     - +50.7 ps (SS) / +6.9 ps (FF)
     - +70.0 ps (SS) / +8.9 ps (FF)
   * - global route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - partition hold at the final stage, flow
     - +7.8 ps
     - +9.1 ps
   * - sign-off ``grid``, ``routing`` and ``lvs``
     - pass (whole run)
     - pass (0 opens, 0 shorts, 0 rule violations)
   * - partition power, sign-off (TT, workload)
     - 6.782 mW
     - 6.784 mW
   * - top setup / hold, sign-off ``--only slack``
     - +145.2 ps (SS) / +4.1 ps (FF), whole run
     - +165.8 ps (SS) / +0.3 ps (FF)
   * - decap cells
     - 828
     - 840
   * - die area
     - 4,806.5 um²
     - 4,806.5 um²
   * - partition wire length
     - 67,094 um
     - 67,104 um

The new worst point at sign-off is the same root buffer, now 2.12 mV on
VSS and 1.69 mV on VDD. The rx clock mux reads 1.4 mV. The setup gain
comes from a new draw of the clock tree and repair on a grid that moved
the tracks, not from the grid itself, and should not be counted on.

The top's drop is that of its own grid at the SRAMs, where the partitions
enter only as blocks drawing their power at their M6 pins, so it did not
move. The worst drops of the two levels add up to 2.34% (VSS), against
the specification's 3% per rail.

Note that a top ``--only ir`` run counts a partition's power only from a
report of the partition's own that has read the partition's GDS, such as
one of ``lvs``. Without one it counts each partition at 0 W and says
nothing, and the first two top runs here read 1.968% (VDD) and 2.016%
(VSS) that way.
The figure in the table comes from a third run, after
``signoff run signoff/dla_link.toml --only power,lvs --out build/signoff/dla_link``,
and the drop script of that run gives each partition 6.784 mW.

The top's hold at FF fell from +4.1 to +0.3 ps, on a scan shift path
inside its delay line (``u_delay_line1.tag_memory[9][1]`` to
``tag_memory[8][0]/SI``). The path does not touch a partition. The top
was synthesized and placed again because the partition's views changed,
and its hold repair keeps only a few ps in hand, so this is a new draw of
the top's own layout.

With 4 threads, the partition took
7.5 minutes from floorplan to GDS, its three views 1.3 minutes, and the
top 12 minutes from synthesis to GDS. Sign-off's ``--only ir`` took 8 to 9 minutes on the
partition and 8 minutes on the top, ``--only slack`` 6 minutes on the
partition and 5 on the top, ``--only power,lvs`` 6 minutes and
``--only grid,routing`` 3 minutes.

Not run
-------

No whole sign-off was run on either level, so the remaining checks
(``drc``, ``gatesim``, ``equiv``, ``electrical``, ``levels`` and the
others, and ``lvs`` at the top) and ``runs/signoff.csv`` have not seen
these layouts. Flat
timing across the hierarchy was not run, and with the top's hold at
+0.3 ps it is the first thing to check.
