Route-20: the mended sequencer, signed off
==========================================

Route-20 is one ``make signoff`` of commit 8609c89 in a clean clone with an
empty build folder, with nothing changed in the clone while it ran, on
eight threads (``NUM_CORES=8``, ``SIGNOFF_CORES=7``). It is the first
finished layout of the mended sequencer, which takes a start that arrives
up to two port cycles before a ``seq_done`` with two measurements
outstanding (``runs/route19.rst``), and the first clean run of the head's
flow on that RTL: the routing repair with 6dba956's net lookup and the
antenna stage at the SRAM inputs in both revisions. The flow, both sign-off
runs and the own checks took 5 h 0 min (01:51 to 06:51), and ``make
signoff`` ended with exit status 2 (below). Commits
after 8609c89 change only records, the pending list and the README.

Sign-off gave SIGNOFF PASS for both revisions with ``--record``. ``make
signoff`` itself ends with an error, because ``make check-antenna`` fails
on both revisions with one standard-cell gate at 200.01 against the kit's
200 (below). ``signoff run --release`` on the same databases then gave SIGNOFF PASS
for both (30 passed in the base, 31 in the saturating revision).

The layout
----------

Route-20 repeats route-19 step for step as far as route-19 ran: the same
floorplan reading, the same setup and hold after each repair round, and the
same three SRAM antenna diodes.

.. code-block:: text

   OPEN: utilization 53.93% is not within 1.0 points of 52.0% (floorplan-utilization in the pending list)
   FLOORPLAN CHECK OPEN: floorplan-utilization
   first detailed route: worst slack max -0.948 (setup at slow on its extraction)
   repair round 1: worst slack max -2.142, worst slack min 0.050
   repair round 2: FLW-0977 slew net u_accumulator.g_bank[2].dout[9]: buf_4 at (314.92, 1202.04) for 3 loads
                   FLW-0972 93 nets routed again
   repair round 3: worst slack max 0.015, worst slack min 0.051; FLW-0972 0 nets routed again

The SRAM antenna stage of the base:

.. code-block:: text

   antenna_macro.tcl before: 2764 SRAM input pins counted, 3 exposed, worst unprotected sum 227.01 (u_stimulus.g_sram[3].u_sram.u_macro/A_ADDR[4] Metal4)
   antenna_macro.tcl: ant_macro_0 at (162.24, 45.36) um on u_stimulus.g_sram[0].u_sram.u_macro/A_DIN[13] (net11500)
   antenna_macro.tcl: ant_macro_1 at (1595.04, 41.58) um on u_stimulus.g_sram[3].u_sram.u_macro/A_ADDR[4] (net11523)
   antenna_macro.tcl: ant_macro_2 at (2049.60, 1383.48) um on u_tone_table.u_sram.u_macro/A_DIN[37] (net11560)
   antenna_macro.tcl after: 2764 SRAM input pins counted, 0 exposed, worst unprotected sum 166.06 (u_stimulus.g_sram[3].u_sram.u_macro/A_ADDR[2] Metal4)

In the saturating revision the ECO added 229 cells and moved no base cell,
and its routed change read +0.016 ns at slow on its own extraction
(``FLW-0999``). ``make eco-fix`` found nothing to buffer (``FLW-0952``), and
the SRAM antenna stage counted the same 2,764 pins with 0 exposed and left
``6_1_fill`` as it was (``FLW-0983``).

The antenna check
-----------------

``make check-antenna`` fails on both revisions with the same twelve
markers: three poly shapes of one gate, on Metal4, Metal5, TopMetal1 and
TopMetal2, at a cumulative ratio of 200.01 to Metal4 against the kit's 200
(Ant.b), with no diode counted:

.. code-block:: text

   marker Ant.b_Metal4   at (982.850, 254.220) ratio 200.0 outside the macros
   marker Ant.b_Metal4   at (982.340, 255.740) ratio 200.0 outside the macros
   marker Ant.b_Metal4   at (982.850, 255.740) ratio 200.0 outside the macros
   (the same three on Metal5, TopMetal1 and TopMetal2)
   ANTENNA CHECK FAIL base: 12 markers in .../base/6_final.gds (.../antenna/base/antenna.lyrdb)
   ANTENNA CHECK FAIL eco: 12 markers in .../eco/6_final.gds (.../antenna/eco/antenna.lyrdb)

The report's values for each shape: ``m1_ratio`` 0.586, ``sum_m1_m2``
1.050, ``sum_m1_m3`` 52.166, ``sum_m1_m4`` 200.013, ``has_diode`` 0. The
check prints the ratio with one decimal, so it reads 200.0.
The gate is the input ``A`` of ``wire16228`` (``sg13g2_buf_4`` at
(979.68, 253.26) um), a repair buffer on net ``stimulus_rdata[29]`` from
``_52608_`` (``sg13g2_a22oi_1`` at (973.92, 41.58) um) to
``u_regs.stimulus_held[29]``. From the buffer the net runs on Metal3 for
about 80 um and on Metal4 for 232 um (x = 902.88 um, y = 22.26 to
254.52 um), and it joins its driver only through two Metal5 jumpers, so no
drain protects the gate up to Metal4. It is the class of the pending row
``antenna-diode-per-layer`` on a standard-cell gate: sign-off's antenna
check (``check_antennas``) and the kit's deck as shipped pass it. The
SRAM antenna stage looks only at SRAM inputs, and the flow's antenna
repair works from the same ``check_antennas``, which reads no violation
on either final database. The SRAM inputs themselves are clean: every marker lies outside
the macros. A mend (a diode beside the gate by the
same count, or the flow's antenna repair with a margin for standard-cell
gates) needs another layout and sign-off of both revisions, and it was not
started. The miss is listed in ``signoff/pending`` as
``antenna-gate-cumulative``, and ``antenna-sram-address-cumulative`` goes,
since no SRAM input breaks the rule in either revision.

Results
-------

Figures from sign-off's ``report.json`` of each ``--record`` run
(``build/signoff/maesteg_frm`` and ``build/signoff/maesteg_frm_eco``) and
from the own checks that ``make signoff`` ran.

====================================  ======================  ======================
Figure                                Base                    Saturating revision
====================================  ======================  ======================
Sign-off verdict (--record)           SIGNOFF PASS,           SIGNOFF PASS,
                                      29 passed               30 passed
Sign-off verdict (--release)          SIGNOFF PASS,           SIGNOFF PASS,
                                      30 passed               31 passed
Setup slack at slow (func)            +0.015 ns               +0.016 ns
Setup at typical and fast (func)      +1.869, +2.175 ns       +1.905, +2.175 ns
Hold at slow, typical, fast (func)    +0.156, +0.093,         +0.156, +0.093,
                                      +0.051 ns               +0.050 ns
Scan shift setup at slow              +3.020 ns               +3.017 ns
Port register skew                    0.202 ns                0.202 ns
Clock-pin slew at typical             110.3 ps                110.3 ps
Static IR drop                        0.093%                  0.093%
Power on the workload at typical      25.31 mW                25.39 mW
DRC markers, router violations        0, 0                    0, 0
Logic cells, placed cells             45,330, 64,719          45,489, 64,960
Mutants, control mutants              27 of 30, 20 of 20      27 of 30, 20 of 20
Lines, branches covered               99.05%, 98.06%          99.08%, 98.14%
Cells added or moved by the ECO                               229 added, 0 moved
Frozen items                                                  11 of 11
Diodes added by the SRAM stage        3                       0
Antenna check (make check-antenna)    FAIL, 12 markers        FAIL, 12 markers
Scan chains (make check-scan)         8,152 of 8,152 flops    8,160 of 8,160 flops
Four-state reset, TopMetal2           pass, pass              pass, pass
Floorplan check                       OPEN (utilization)      base only
Tree: mean, spread at slow            1.773 ns, 0.586 ns      1.774 ns, 0.587 ns
Hold cells                            420                     not counted
====================================  ======================  ======================

Against release 1.2 (route-17): setup at slow is 4 ps better in the base
and 5 ps better in the saturating revision, power is 0.19 mW higher in
each, the tree's spread is 41 ps wider (0.545 to 0.586 ns) with 26 more
hold cells (394 to 420), and the worst setup endpoint moved from a
Goertzel lane's operand to ``u_goertzel_bank.sample_hold[24]`` from the
accumulator's ``sample_select_high[2]``. Placement, tree and routing are
new for the mended RTL, and which change moved each figure was not
traced. The saturating revision's hold at fast, +0.050 ns, is 1 ps under
the base's; its worst hold path is in the accumulator
(``runs/paths_route20_eco.txt``).

Files of route-20
-----------------

=====================  ================================  ================================
File                   Base                              Saturating revision
=====================  ================================  ================================
``6_final.v``          0efc13b77a7c6e16efedcdec8fcfd430  96c136fa770ab89ab6ea2bab3433f7da
``6_final.def``        5b70d1b8b648c82febe2aab2b1bedd9c  765357391a7cc105d49855a1984c16c9
``6_final.gds``        9ea83ebd75bc73e10fda1e580eee2631  d08bc65f684b7d0cacea948aa72b0eef
=====================  ================================  ================================

The base's DEF has 307 ``sg13g2_antennanp``, the three of the SRAM stage
among them.

Excerpts: ``runs/paths_route20_base.txt``, ``runs/paths_route20_eco.txt``,
``runs/slack_bands_route20_base.txt``, ``runs/slack_bands_route20_eco.txt``
(``scripts/worst_paths.py`` and ``scripts/slack_bands.py`` on each sign-off
run), ``runs/tree_route20.txt`` (``scripts/tree_report.tcl`` on the base's
final database with sign-off's slow extraction) and the pictures
``doc/layout_route20.png`` and ``doc/layout_route20_eco.png`` (``make
picture-units PICTURE_STAGE=6_final``, with ``FLOW_VARIANT=eco`` for the
second).
