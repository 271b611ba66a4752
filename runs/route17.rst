Route-17: release 1.2 from one make signoff
============================================

Route-17 is one ``make signoff`` of commit 46008fa in a clean clone with an
empty build folder, with nothing changed in the clone while it ran. The
scripts and sources of 46008fa are those of 4593e02, so this is the run
that route-16 left out: the base flow, the late change's ECO with its fix
stage, and both sign-off runs in one go. It took 3 h 49 min on eight
threads, with the base's sign-off beside the ECO. The two ``--release``
runs then ran on the same databases.

Route-17 repeats route-16. The base's ``4_1_cts.odb``, ``6_final.v`` and
``6_final.def`` have route-16's MD5 sums, and so do the saturating
revision's ``6_final.v`` and ``6_final.def``. ``runs/signoff.csv``, which
both ``--record`` runs wrote, is unchanged. The ECO stage again ended at
-0.018 ns on its own extraction (``FLW-0975``), and ``make eco-fix``
buffered the same stage as on route-16.

Results
-------

====================================  ==================  ====================
Figure                                Base                Saturating revision
====================================  ==================  ====================
Sign-off verdict (--record)           SIGNOFF PASS,       SIGNOFF PASS,
                                      29 passed           30 passed
Sign-off verdict (--release)          SIGNOFF PASS,       SIGNOFF PASS,
                                      30 passed           31 passed
Setup slack at slow (func)            +0.011 ns           +0.011 ns
Hold slack, worst corner (fast)       +0.054 ns           +0.054 ns
Power on the workload at typical      25.12 mW            25.20 mW
Cells added or moved by the ECO                           231 added, 0 moved
Own checks                            pass                pass
====================================  ==================  ====================

Every other figure of ``runs/signoff.csv`` is route-16's, since both
``--record`` runs left the file unchanged. The base's own checks read
8,152 of 8,152 flops on the eight scan chains, 0 unknown outputs after
reset, TopMetal2 clean and the floorplan check passed. On the saturating
revision they read 8,160 of 8,160 flops on chains, 0 unknown outputs of
the patched RTL after reset and TopMetal2 clean, and its tree report 8,043
registers at a mean of 1.774 ns and a spread of 0.547 ns, as on route-16.

The worst paths, slack bands and tree figures are route-16's
(``runs/paths_route16_base.txt``, ``runs/paths_route16_eco.txt``,
``runs/slack_bands_route16_base.txt``, ``runs/slack_bands_route16_eco.txt``,
``runs/tree_route16.txt``), since the databases are the same.

Antenna on a stimulus SRAM address
----------------------------------

The kit's antenna deck counts any drain on a net as its diode, however high
the metal that joins it. We ran it once more with a diode counted only
where it joins at or below the layer being checked (the rule deck with its
diode flag and ratios rewritten by ``sed``, in KLayout on each final GDS,
about 13 minutes a run). It flags one gate in both revisions of route-16
and of route-17:

.. code-block:: text

   Ant.b_Metal3  sum_m1_m3 255.3  m1 0.91  m2 66.9  m3 187.5  has_diode 0
   gate (1113.445,104.445;1113.575,107.03), inside u_stimulus.g_sram[2]

The gate is the input of ``A_ADDR[7]`` on stimulus SRAM 2 (``net11459``,
driven by ``load_slew11460``, a ``buf_4`` 150 um above the macro). The
router took the net west on Metal3, down on Metal4 and across a 10 um
Metal5 jumper before the last 188 um of Metal3 to the pin, so while
Metal3 is etched the pin side carries 52 um2 of Metal2 and Metal3 on a
gate of 0.2 um2 with no drain. OpenROAD's ``check_antennas -verbose``
reads the same net at 192.24 on Metal3, because it leaves out the macro
pin's own Metal2, which the SRAM's LEF gives as ``ANTENNAMAXAREACAR
62.72``. Sign-off's antenna and DRC checks pass it. No other gate in the
block is flagged.

A trial on a copy of route-16's base placed one ``sg13g2_antennanp``
beside the pin (at 1119.84, 45.36), joined it to the net, and routed the
net again with every other cell locked, in OpenROAD on four threads:

.. code-block:: tcl

   remove_fillers
   source flow/route_layers.tcl
   global_route -start_incremental
   set diode [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] ant_sram_trial]
   $diode setLocation 1116000 50000
   $diode setPlacementStatus PLACED
   [$diode findITerm A] connect [$block findNet net11459]
   # every other cell LOCKED around detailed_placement, then PLACED again
   detailed_placement
   global_connect
   odb::dbWire_destroy [[$block findNet net11459] getWire]
   global_route -end_incremental -allow_congestion
   detailed_route

The router then kept the net on
Metal2 and Metal3, detailed routing ended with 0 violations, and the same
deck on the trial's GDS flagged nothing. The trial's timing was not
extracted; the net is an SRAM address with about 5 ns of slack.

The fix is not in release 1.2, since it changes the base. It stays on
``signoff/pending`` as ``antenna-sram-address-cumulative``. The flow's
antenna repair should add each SRAM input pin's ``ANTENNAMAXAREACAR`` to
its check, or place a diode beside each SRAM input, and a full run must
then show both revisions again.

What was run and what was not
-----------------------------

Sign-off's rtl check (the netlist against the RTL) notes on both
revisions that 2 of its compare points (27,384 on the base, 27,423 on the
saturating revision), ``u_goertzel_bank.written_base[0]`` and ``[1]``, rest
on 20,000 random cycles and not on a proof. It compares with scan and test
mode held off. Route-16 and release 1.1 read the same.

Run: ``make signoff`` of 46008fa (base flow, ``signoff-base`` with
``--record`` and the own checks, the ECO, ``make eco-fix``,
``signoff-eco`` with ``--record`` and the own checks), then ``signoff run
signoff/maesteg_frm.toml --release`` and ``signoff run
signoff/maesteg_frm_eco.toml --release`` with the pending list of
10e6287. The strict antenna deck ran on both revisions of route-16 and of
route-17 and on the trial.
CI (``HOME= CI=true bash .ci/run``) passed on a clean clone of 10e6287,
which added this record, in about 14 minutes.
