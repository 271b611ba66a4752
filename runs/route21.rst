Route-21: the antenna and tree mends laid out, and a base setup miss
====================================================================

Route-21 is one ``make signoff`` of commit b028a36 in a clean clone with an
empty build folder, on eight threads (``NUM_CORES=8``), started on
2026-12-30 at 21:16. It is the first layout with the two mends of
``runs/mend_trials.rst``: the antenna stage at every gate input
(``flow/antenna_gates.tcl``) and the tree builder's row cut
(``flow/clock_build.tcl``). It built the base to its GDS and final timing
in 3 h 17 min. It did not finish: it was stopped in the saturating
revision's ECO repairs, before either sign-off run, so neither revision has
a sign-off verdict from it. The base's own figures below are the flow's:
its final timing (``flow/final_timing.tcl``) and ``scripts/tree_report.tcl``
on the flow's slow extraction of ``6_final`` (``6_final_timing_slow.spef``).
On route-20's base that extraction gives sign-off's figures to the
picosecond: setup +0.015 ns at slow, and a tree mean of 1.773 ns and spread
of 0.586 ns, the same as ``runs/tree_route20.txt``.

The base misses setup at slow by 0.008 ns in its final timing, so route-21
would not have passed sign-off. The cause and a new stage that mends it are
below, with a trial on route-21's saved stages.

The layout
----------

Placement repeats route-20's (the same scan chains and floorplan reading).
The tree at each stage, at slow:

.. code-block:: text

   CTS, placement estimates:  FLW-0948 sized tree: registers 1.723 to 2.464 ns at slow, mean 2.180 ns
                              (route-20: 1.819 to 2.468 ns, mean 2.181 ns)
   global route:              registers: 8035, clock arrival mean 1.647 ns, earliest 1.407 ns, latest 1.849 ns, spread 0.443 ns
                              tree cells: trunk 2 level 186 leaf 219 split 0 builder 37 gate 702 delay 0 dummy 0
                              hold cells (sg13g2_dlygate4sd3_1): 423
   routed, 6_final:           registers: 8035, clock arrival mean 1.784 ns, earliest 1.540 ns, latest 2.065 ns, spread 0.525 ns
                              hold cells (sg13g2_dlygate4sd3_1): 428

Routing and its repairs, worst slack at slow on each round's extraction:

.. code-block:: text

   first detailed route: worst slack max -1.116, worst slack min 0.040
   repair round 1:       worst slack max -1.223, worst slack min 0.049
   repair round 2:       worst slack max -0.075, worst slack min 0.061
   repair round 3:       3 weak drivers buffered (FLW-0979); not extracted in the flow
                         (+0.008 ns at slow on the extraction of the trial below)

The antenna stage of the base:

.. code-block:: text

   antenna_gates.tcl before: 136801 gate input pins counted, 33 exposed, worst unprotected sum 203.91 (u_stimulus.g_sram[2].u_sram.u_macro/A_REN Metal3)
   antenna_gates.tcl after: 136801 gate input pins counted, 0 exposed, worst unprotected sum 184.71 (u_goertzel_bank.g_lane[2].u_lane.u_coef_gate.u_cell_clone3/GATE Metal3)

Of its 33 diodes (``ant_pin_0`` to ``ant_pin_32``), 30 are at cell inputs
and 3 at SRAM inputs (tone table ``A_DIN[37]``, stimulus SRAM 0
``A_DIN[13]``, stimulus SRAM 2 ``A_REN``). The pin left at 184.71 is under
the rule but within the stage's margin of 10%; the stage makes one pass.

The base's setup miss
---------------------

The base's final timing reads -0.008 ns at slow in ``core_clk`` (hold
+0.060 ns at slow). The worst path runs from ``u_regs.read_source[0]`` to
``u_regs.response_rdata[18]``; its slowest stage is ``_70622_``, an
``sg13g2_o21ai_1`` driving 0.067 pF with a slew of 1.026 ns and a delay of
0.999 ns. The third repair round's result (5_2_route_mended), extracted by
``eco/fix.tcl`` in the trial below, read +0.008 ns, and the same extraction
of the antenna stage's result (5_2_route_antenna) read -0.008 ns. So the
antenna stage's reroute (the 33 diode nets, and the router's repairs around
them) took 16 ps from that path, and no extraction in the flow followed
either step. Route-20 ran the same rounds and its SRAM-only stage touched 3
nets; its final timing read +0.015 ns.

The mend is a fix stage that closes the base's routing, ``make
route-fix``: ``eco/fix.tcl``, which the saturating revision already runs
after its ECO (``make eco-fix``), on the antenna stage's result. Each
endpoint that misses setup at slow on its extraction gets a ``buf_4`` at
the output of the slowest logic stage of its worst path, beside that cell,
and the buffer's nets are routed again; where it buffers a stage, the
antenna stage runs once more on the result. Where nothing misses, the
database goes on unchanged. The ECO revision's defaults are unchanged.

Trial of the fix stage
----------------------

On a copy of route-21's base stages, with NUM_CORES=4 (``make route-fix``,
then fill, ``do-finish``, ``do-gds``, ``make final-timing`` and ``make
check-antenna`` by hand):

.. code-block:: text

   FLW-0950 routed change before the fix: worst setup slack -0.008 ns at slow
   FLW-0954 _70622_/Y (stage delay 0.977 ns, slew 1.026 ns) on the worst path to u_regs.response_rdata[18]$_DFFE_PP_/D (-0.008 ns): buffered
   FLW-0957 routed change after the fix: worst setup slack 0.015 ns at slow (before: -0.008 ns), 1 buffers added
   antenna_gates.tcl before: 136802 gate input pins counted, 1 exposed, worst unprotected sum 184.71 (u_goertzel_bank.g_lane[2].u_lane.u_coef_gate.u_cell_clone3/GATE Metal3)
   antenna_gates.tcl: ant_pin_33 at (1983.84, 737.10) um on u_goertzel_bank.g_lane[2].u_lane.u_coef_gate.u_cell_clone3/GATE (net16458)
   antenna_gates.tcl after: 136802 gate input pins counted, 0 exposed, worst unprotected sum 179.65 (u_goertzel_bank.g_group[0].entry_copy[39]$_DFF_P_/D Metal4)
   final timing: worst slack max 0.015, worst slack min 0.060 (tns max 0.000)

The second antenna pass took the one pin that the first left within the
margin. The new worst path runs from the same ``read_source[0]`` to
``response_rdata[17]``. The saturating revision was not built on the
trial, and sign-off did not run on it.

The antenna check
-----------------

``make check-antenna`` on route-21's base GDS and on the trial's base GDS:

.. code-block:: text

   route-21:  ANTENNA CHECK PASS base: 0 markers in 12 rule sections of .../run21/.../base/6_final.gds
   trial:     ANTENNA CHECK PASS base: 0 markers in 12 rule sections of .../fix21/.../base/6_final.gds

Route-20's base read 12 markers on ``wire16228/A``. The saturating
revision's GDS was not reached, so the check has not run on it.

The clock tree
--------------

The row cut holds on route-21's own placement: the spread at slow falls
from route-20's 0.586 ns to 0.525 ns, within release 1.2's 0.545 ns, but the
mean arrival rises from 1.773 ns to 1.784 ns, 11 ps later than release
1.2's 1.773 ns. Mean output arrivals at slow by tree class, on each run's
own slow extraction of its base (``scripts/tree_levels.tcl``,
``runs/tree_levels_route20_21.txt``; the route-21 tree report is
``runs/tree_route21.txt``):

.. code-block:: text

   class            count   route-20 mean, max     route-21 mean, max
   trunk                2   0.235, 0.318           0.235, 0.318
   level 1              1   0.575                  0.583
   level 2              4   0.880, 0.891           0.892, 0.907
   level 3       26 to 27   1.168, 1.298           1.186, 1.309
   level 4     150 to 154   1.335, 1.718           1.348, 1.484
   gate clones        656   1.549, 1.914           1.560, 1.795
   gate leaves      1,356   1.773, 2.109           1.784, 2.062

The row cut's extra level-3 and level-4 parts (27 and 154 against 26 and
150) load levels 1 to 3 more, and every branch arrives 8 to 18 ps later
from level 1 down, while the latest level-4 output comes 234 ps earlier.
The trade is 61 ps of spread for 11 ps of mean. The mean stays a listed miss
with this figure and cause; no further tree change was tried.

The saturating revision
-----------------------

The ECO on route-21's base added 224 cells and 5 by repair. Its routed
change read -0.156, -0.225 and then +0.006 ns at slow on three extractions
(-0.007 ns in the design, the base's miss). ``make eco-fix`` then buffered
the base's ``_70622_`` as the trial's fix stage did (``FLW-0957``: +0.017
ns after), and ``make eco-antenna`` counted 137,367 pins, 2 exposed (the
184.71 pin among them), and 0 after. The run was stopped in the ECO's
final report and GDS, before either sign-off run. Since the base's routing
now ends with the fix stage, the saturating revision must be built again
from the new base in any case.

The picture of route-21's base is ``doc/layout_route21.png`` (``make
picture-units PICTURE_STAGE=6_final``).

Left open
---------

Both revisions need one ``make signoff`` from a clean checkout of the head
with the fix stage, then ``--release``. Until then ``antenna-gate-cumulative``
stays in ``signoff/pending``, and the tree's rows give route-21's figures.
