Global and detailed routing
===========================

Signals are routed on Metal2 to Metal5. The macros block Metal1 to Metal4
and Metal5 over them runs east to west, so nothing can cross a macro row
from north to south. Each run below starts from the clock tree of the lane
change's RTL (commit efb5df4) on the 2,335.68 x 1,459.08 um core. Slack is
at the slow corner for setup and the worse corner for hold, on the global
router's parasitics, which read about 0.6 ns pessimistic for setup on this
kit. Commands: ``make grt`` (the stage ``5_1_grt`` and the repair in
``flow/grt_hold.tcl``), then ``make route``.

Layer capacities
----------------

The first run (``grt-adjust-065``) took the adjustments that halved detailed
routing on another block of this kit, 0.65 on Metal2, 0.5 on Metal3 and 0.15
on Metal4 and Metal5. It stopped with overflow after 30 extra iterations::

  Metal4          571131         85784           15.02%             0 /  1 /  1
  Metal5          689559        128214           18.59%             1 /  0 /  3
  [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing cell lay in the 50 um band under the stimulus row, around
x = 850 um, on the read data of the stimulus SRAMs and the transmit
registers (``capacity:20 usage:21``, horizontal). The horizontal layers were
given back room (0.3 on Metal3, 0.1 on Metal5) and Metal2 kept most of its
derating (0.6). The next run (``grt-adjust-03``) routed with no overflow:

=======  ==============  ==============
Layer    0.65/0.5/0.15   0.6/0.3/0.15/0.1
=======  ==============  ==============
Metal2   39.9%           42.2%
Metal3   45.8%           39.6%
Metal4   15.0%, 1 over   12.9%
Metal5   18.6%, 3 over   11.9%
Wire     4.56 m          4.52 m
=======  ==============  ==============

The settings are applied just before global routing
(``flow/route_layers.tcl``), because the placer reads those of the floorplan.

Hold across the accumulator rows
--------------------------------

In ``grt-adjust-03`` setup repair on the global routes reached 0.000 ns, and
hold repair then stopped in its own legalisation, in the pin access data that
the stage builds before routing::

  [ERROR DRT-9419] Inst _66491_ not found in insts_set_
  [WARNING EST-0165] Exception during parasitic update: DRT-9419.

That happened both inside the stage's incremental repair and in a hook after
it. Before repair the worst hold path was a scan shift between two read
registers of bank 1, both under set A's clock gate, at -0.965 ns. The
capturing branch took 1.4 ns longer than the launching one at the fast
corner, on two tree nets that the router had taken round the east end of the
sandwich::

  4    0.100    0.045    0.506    1.474 ^ clkbuf_1_1_0_u_accumulator.g_set_gate[0].u_clock_gate.gated_clk/X
  3    0.027    0.050    0.856    2.403 ^ clkbuf_leaf_28_u_accumulator.g_set_gate[0].u_clock_gate.gated_clk/X

Each set's gate clocks registers in both bands, and its tree had branches
between them. The tree builder reads placement estimates, which cross the
macro rows. The fix is in the tree: each accumulator set gate is cloned
before the tree is built, and the clone takes the registers south of the
even sandwich (124 for set A and 112 for set B). Hold repair then runs on
the saved routes in a session of its own (``flow/grt_hold.tcl``), where no
pin access data exists, and the router's incremental mode works.

==========================  ==============  ==============
Figure                      grt-adjust-03   grt-gate-clone
==========================  ==============  ==============
Setup before repair (ns)    -3.421          -2.958
Hold before repair (ns)     -0.965          -0.465
Setup after the stage (ns)  0.000 (stopped) -1.689
Hold after the stage (ns)   stopped         -0.408
Setup after repair (ns)                     -0.075
Hold after repair (ns)                      -0.011
Setup TNS after repair (ns)                 -0.093
Overflow                    0               0
Antenna nets after repair                   0
==========================  ==============  ==============

The stage's own figure after repair (-1.689 ns) is after it routed every net
again in full. That route differs from the one that repair had seen, and the
separate repair session closed it again with 33 resizes and 7 buffers.

Detailed routing
----------------

Detailed routing of ``grt-gate-clone`` (``route-1``) converged without
trouble. The violation count fell from 15,376 after the first pass to 0 in
the seventh, and two rounds of antenna repair followed::

  [INFO DRT-0199]   Number of violations = 15376.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO GRT-0012] Found 34 antenna violations.
  [INFO GRT-0015] Inserted 67 diodes.
  [INFO GRT-0012] Found 1 antenna violations.
  [INFO GRT-0015] Inserted 1 diodes.
  [INFO ANT-0002] Found 0 net violations.

The whole stage with both antenna rounds and the fill cells took 31 minutes
on 8 threads, and the final step (extraction, reports) and the GDS another
4 minutes. The wire is 3.52 m, with 0.80 m on Metal2, 1.58 m on Metal3,
0.52 m on Metal4 and 0.61 m on Metal5, and nothing on TopMetal1 or TopMetal2.

The flow's own report after extraction (one extraction corner for both
timing corners) found setup short by 1.03 ns (TNS -23.3 ns), with 111 slew,
44 capacitance and 17 fanout misses. The worst path ends on the response
register of the ring's memory reads in ``u_regs``, behind a nand3_1 that
drives 0.18 pF with a 2.49 ns slew. The slew misses are on two-pin nets whose
driver and load the placer put on opposite sides of an accumulator macro
row, for example an o21ai_1 in the even band at y = 1,274 um driving an
a22oi_1 in the odd band at y = 968 um, 306 um away as the placer sees it.
The route has to go round the east end of the sandwich. Slew repair at
global routing had buffered such nets once, but the stage's full reroute
changed them after that repair, and the separate repair session mended only
timing.

The fix that follows is repair of slew and capacitance in the separate
session before timing repair (now in ``flow/grt_hold.tcl``, not yet run).
The cause in placement remains: logic of one accumulator band can be placed
in the other, because the placer does not see that the macro rows between
them cannot be crossed.

The routed clock tree, on the flow's extraction (``make flow-run
RUN_SCRIPT=flow/clock_report.tcl REPORT_STAGE=6_final``):

=========================================  ==============  ==============
Figure                                     Slow            Fast
=========================================  ==============  ==============
Register insertion delay (ns)              1.98 to 2.63    0.91 to 1.33
Mean register arrival (ns)                 2.30            1.04
SRAM lead on read registers (ns)           0.21 to 0.58    0.06 to 0.41
=========================================  ==============  ==============

The design holds 1,703 hold cells (``hold*``) and 2,435 tree cells with
1,423 leaves, 273 of them full at 8 sinks. Banks 0 and 2 lead by 0.58 ns
because their read registers came out later after routing, and the stimulus
SRAMs lead by only 0.06 ns at fast.

The picture ``runs/route1_layout.png`` shows the routed GDS on Metal2 to
Metal5 and TopMetal1 (``klayout -zz -r flow/picture.py -rd
def_file=.../6_final.gds -rd layers=10/0,30/0,50/0,67/0,126/0``).

Not run: a timing repair after detailed routing.

Sign-off DRC of route-1
-----------------------

The whole sign-off of this layout (``build/signoff/maesteg_frm``) ran the
kit's deck with its extra rules, which took 36 minutes, and failed on three
rules along one line::

  fail rule/M2.b: 3375 of 'M2.b: Min. Metal2 space or notch: 0.21 um' at (1071.43, 1112.54) ...
  fail rule/M4.b: 283 of 'M4.b: Min. Metal4 space or notch: 0.21 um' at (916.91, 1112.54) ...
  fail rule/NW.b1: 1458 of 'NW.b1: Min. PWell width between NWell regions is 1.8 um' at (1070.93, 1112.88) ...

The line is the seam where the two accumulator sandwiches meet back to back.
Banks 1 and 5 end at y = 1,112.50 um and banks 2 and 6 start at 1,112.58 um,
because each row's origin is rounded down to the grid separately, and the
macros' edge shapes then sit 0.08 um apart. The macro placement now leaves
5.04 um between the two rows (5.12 um after rounding, checked on the
floorplan), which keeps both bands at 120 um and moves the odd sandwich and
the result store down by 5 um. The flow has not been rerun with it.

In the same run the router's checker, LVS, antennas, the grid and the static
drop passed. Slack, electrical, clock slew and the RTL comparison failed as
*Sign-off of the first routed revision* describes.
