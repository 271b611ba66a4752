Route-18: the antenna stage on release 1.2's RTL
================================================

Route-18 is one ``make signoff`` of commit 08dd995 in a clean clone with an
empty build folder, with nothing changed in the clone while it ran. It is
release 1.2's flow with one new stage in each revision: the antenna repair
at the SRAM inputs (``flow/antenna_macro.tcl``, ``doc/plan.rst``,
*Antennas at the SRAM inputs*). In the base it runs on the routed database
after the third repair round and before fill (``make route-antenna``). In
the saturating revision it runs after the ECO and its fix (``make
eco-antenna``). ``make signoff`` now also runs ``make check-antenna`` on the
final GDS of each revision, beside sign-off. The run took 3 h 3 min on eight
threads. The base's ``--release`` run then passed on the same database.
The saturating revision's ``--release`` run was stopped with the machine
before it gave a verdict, and its build folder is gone, so that revision of
route-18 has no ``--release`` verdict. Route-18 is not a release. The
sequencer's start window was mended after it (``runs/route19.rst``), so the
next run builds a different layout.

The repair
----------

The flow's antenna check counts only the top's wires to an SRAM input. The
stage adds each pin's own ratio from the SRAM's LEF (ANTENNAMAXAREACAR) to
the cumulative ratio that ``check_antennas -verbose`` gives for the pin on
each layer, and puts a diode by each pin whose sum is within 10% of the
required ratio. On route-18's base it counted 2,764 SRAM inputs (clock pins
included) and found two:

.. code-block:: text

   before u_stimulus.g_sram[2].u_sram.u_macro/A_ADDR[7]  net11459  Metal4  flow 192.96 + pin 62.72 = 255.68  required 200.00
   before u_tone_table.u_sram.u_macro/A_DIN[36]          net11495  Metal3  flow 189.67 + pin  9.84 = 199.51  required 200.00
   diode ant_macro_0 at (1119.84, 45.36) um on u_stimulus.g_sram[2].u_sram.u_macro/A_ADDR[7], 19.5 um from the pin
   diode ant_macro_1 at (2036.16, 1387.26) um on u_tone_table.u_sram.u_macro/A_DIN[36], 20.7 um from the pin
   after pins counted 2764, exposed 0, worst unprotected sum 170.94 (u_stimulus.g_sram[0].u_sram.u_macro/A_ADDR[3] Metal4)
   flow antenna check after the repair: 0 violations

The first is route-17's violation. The second is under the rule by 0.5 and
is repaired because of the margin, and the kit's deck did not flag it on
route-17. Each diode was legalised alone (largest move 5.0 um), the two
nets lost their wires and were routed again, and detailed routing ended
with 0 violations. The stage took about 6 minutes.
``net11459`` now runs from its ``buf_4`` west on Metal3, down the west
edge of stimulus SRAM 2 on Metal2 and east on Metal3 along the pin edge,
and the diode joins it on Metal2 beside the pin
(``doc/antenna_route18_net11459.png``). In the saturating revision the
stage counted the same 2,764 pins after the ECO and its fix and found none
exposed, so it left ``6_1_fill`` as it was (``FLW-0983``).

The antenna check
-----------------

``make check-antenna`` derives the kit's antenna deck into the build
folder with each diode counted only where it joins at or below the layer,
runs it in KLayout on a final GDS and fails on any marker. It fails too on
a missing GDS, a derivation that no longer matches the kit's deck, a
KLayout error or time-out, and a report that is missing, unreadable or
lacks the deck's rule sections. On release 1.2's GDS (route-17, both
revisions) it fails, as it must, with ten markers each: the two poly shapes
of one gate inside stimulus SRAM 2, 190.5 um along its pin edge behind
``A_ADDR[7]``, at 255.3 on Metal3 and 256.0 from Metal4 up
(``runs/antenna_route17.txt``). It names nothing else. It was also seen to
fail on a missing GDS (``ANTENNA CHECK FAIL: no GDS at /tmp/none.gds``).
On route-18 it passes both revisions:

.. code-block:: text

   ANTENNA CHECK PASS base: 0 markers in 12 rule sections of .../base/6_final.gds
   ANTENNA CHECK PASS eco: 0 markers in 12 rule sections of .../eco/6_final.gds

Each run takes about 13 minutes, mostly on one thread.

Results
-------

====================================  ==================  ====================
Figure                                Base                Saturating revision
====================================  ==================  ====================
Sign-off verdict (--record)           SIGNOFF PASS,       SIGNOFF PASS,
                                      29 passed           30 passed
Sign-off verdict (--release)          SIGNOFF PASS,       no verdict
                                      30 passed
Setup slack at slow (func)            +0.011 ns           +0.011 ns
Hold slack, worst corner (fast)       +0.054 ns           +0.054 ns
Power on the workload at typical      25.12 mW            25.19 mW
Cells added or moved by the ECO                           231 added, 0 moved
Antenna check (make check-antenna)    0 markers           0 markers
Diodes added by the SRAM stage        2                   0
Own checks                            pass                pass
====================================  ==================  ====================

The base's sign-off figures repeat route-17's but for three rows of
``runs/signoff.csv``: cell area 1.05322e+06 um2 (1.05321e+06), wire
length 3.80028e+06 um (3.80027e+06) and power 25.1188 mW (25.1199). Its worst paths
and slack bands are route-16's line for line (``runs/paths_route16_base.txt``
and ``runs/slack_bands_route16_base.txt`` hold for route-18), and the tree
report repeats route-17's. Its own checks read 8,152 of 8,152 flops on the
eight scan chains, 0 unknown outputs after reset, TopMetal2 clean, the
floorplan check passed and the antenna check 0 markers.

The saturating revision differs from route-17's only in its wires. Its
ECO added the same 230 cells and moved no base cell, and its routed change
read -0.033 ns at slow on its own extraction (``FLW-0975``) where route-17
read -0.018 ns. The base it starts from differs only in the two diodes
and their nets, so the change's own reroutes came out differently; we did
not trace which net moved the slack. ``make
eco-fix`` buffered the same stage as on route-17 (``_74134_/Y`` on the
path to ``u_goertzel_bank.sample_hold[11]``) and sign-off read +0.011 ns.
Its ``6_final.v`` has route-17's MD5 sum. Sign-off figures moved by a few
units in the last digit: power 25.1938 mW (25.1968), cell area 1.05721e+06
um2 (1.05719e+06) and wire length 3.82446e+06 um (3.82442e+06); hold is
+0.157, +0.093 and +0.054 ns at slow, typical and fast, and shift setup
+3.062 ns (+3.060). The second worst setup endpoint at slow is now in the
accumulator at +0.038 ns (+0.043), and six endpoints are under 0.1 ns
against four (``runs/paths_route18_eco.txt``,
``runs/slack_bands_route18_eco.txt``). Frozen items passed 11 of 11 with
placement kept, equiv and rtl passed against the resynthesised patched
RTL, and the change counts 231 cells against the limit of 400. Its own
checks read 8,160 of 8,160 flops on chains, 0 unknown outputs of the
patched RTL after reset, TopMetal2 clean and the antenna check 0 markers.
Its tree report gives 8,043 registers at a mean of 1.774 ns, latest 2.078
ns and a spread of 0.546 ns (route-17: 0.547 ns).

Files of route-18
-----------------

=====================  ================================  ================================
File                   Base                              Saturating revision
=====================  ================================  ================================
``6_final.v``          891594d1a0e5019daea29bd43ab0f4e8  12bf0cd2a09f9e81a32c77e37bf507cc
``6_final.def``        37ac2a147ff97b6704437a4211bb05f1  bcf1eb420b5b253d802d54a808489d9a
``6_final.gds``        9da6be4909fdacb4f9a5266ed3ce21a5  6233d14a637f8f8b765a5bb59c46d598
=====================  ================================  ================================

The base's ``4_1_cts.odb`` and ``5_2_route_mended.odb`` have route-17's
MD5 sums, so placement, tree and routing are release 1.2's up to the new
stage. Its ``6_final.v`` is route-17's too, because the flow's netlist
leaves out physical-only cells, the antenna diodes among them (the DEF has
243 ``sg13g2_antennanp``, route-17's 241 and the two new ones). Route-17's
sums, for comparison, are:

=====================  ================================  ================================
File                   Base (route-17)                   Saturating revision (route-17)
=====================  ================================  ================================
``6_final.v``          891594d1a0e5019daea29bd43ab0f4e8  12bf0cd2a09f9e81a32c77e37bf507cc
``6_final.def``        b760d03aeaa0f6ff9d398ba6bb4b2e4f  a1efbb7271e1ccacde1d3f40286792b9
``6_final.gds``        94a3d7f1226581d84d6f6128f0f87a04  f93408dc76b26fb8d661d803f1122dfc
=====================  ================================  ================================

What was run and what was not
-----------------------------

Run: ``make signoff`` of 08dd995 (base flow with the new stage,
``signoff-base`` with ``--record``, the own checks and the antenna check,
the ECO, ``make eco-fix``, ``make eco-antenna``, ``signoff-eco`` with
``--record``, the own checks and the antenna check), then ``signoff run
signoff/maesteg_frm.toml --release``. ``signoff run
signoff/maesteg_frm_eco.toml --release`` started but gave no verdict. ``make check-antenna`` on both
of route-17's GDS. The stage was first tried on copies of route-17's
mended base and of its saturating revision's ``6_1_fill`` (runs
``antenna-stage-base`` and ``antenna-stage-eco``, with the stage as it was
before its stop on the route report was added), where it added the same two
diodes, with fill taken out and put back in the second. CI
(``HOME= CI=true bash .ci/run``) passed on a clean clone of 08dd995
(about 17 minutes, while route-18 ran).

Not run: the stage's DRC stop (``FLW-0990``), keep-out stop and distance
stop were not seen to fire, since no run gave them a bad case. The
10% margin is not derived from the kit's documents; it covers the
difference between the two counts, which was under 1 on route-17's gate.
