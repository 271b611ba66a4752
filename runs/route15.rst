Route-15: third full run at 6.25 ns
===================================

Route-15 is one ``make signoff`` in a clean clone with an empty build
folder. It started from a36c677, and before the saturating revision's ECO
began the clone was brought to 587ec63, which differs only in
``eco/eco.tcl`` (the endpoint check now counts clock gate enables). The
base flow's inputs are the same in both commits.

What changed against route-14
-----------------------------

* The clock tree clones each gate for groups of up to 16 registers within
  200 um, each fed through ``buf_2`` leaves of up to 8 (trial t13 in
  ``runs/speed_grade.rst``). There are 699 gates and clones against 1,499.
* The RTL copies ``capture_set`` and the pair select for each sum and
  decodes the sample requests from ``slot`` (``runs/rtl_160.rst``).
* ``eco/eco.tcl`` takes a sign register's sum through a nand3b.

Results
-------

====================================  ==============  ====================
Figure                                Base            Saturating revision
====================================  ==============  ====================
Sign-off verdict (--record)           SIGNOFF PASS,   SIGNOFF FAIL: slack,
                                      29 passed       equiv, rtl
Setup slack at slow (func)            +0.011 ns       -0.077 ns (2 endpoints)
Hold slack                            +0.054 ns       +0.052 ns
Power on the workload at typical      25.12 mW        25.20 mW
Cells added or moved by the ECO                       227
====================================  ==============  ====================

The flow's final report read +0.011 ns at slow, +0.158 ns hold at slow,
+1.941 ns setup and +0.054 ns hold at fast. The project's own checks on
the base (floorplan, scan, x-propagation, TopMetal2, tree report) passed.
The base's first sign-off run failed only because the pending list still
held the setup and power rows, which nothing failed under. It was stopped,
the rows were taken off, and the second run with ``--record`` passed. A
``--release`` run of the base was started but had not ended when this was
written.

Tree on the base, from ``runs/tree_route15.txt``: mean arrival 1.773 ns
(target 1.6), spread 0.545 ns (target 0.4), 8 cells from the port, no delay
buffers or dummy loads, 394 hold cells, least SRAM lead 0.526 ns.

Saturating revision
-------------------

The worst path is ``u_accumulator.add_valid`` to
``g_bank[6].address[1]``. The ECO's band tap on ``add_valid`` slowed two
bank address registers from -0.034 to -0.078 ns in the ECO's own timing.
Those endpoints already missed there before the change, so the ECO's
repairs left them out. The next step is to let the repairs take any earlier
miss that the change made slower. This was written but not run, so it is
not committed.

The equivalence and RTL checks found that the next states of the four
clamp registers and four overflow flags differ from the patched RTL. The
cause was not traced. Every sign register mapped as a nand3 on this base
(FLW-0995), so the new nand3b branch did not run.

What was not run: the ``--release`` run of the saturating revision, and any
fix of its three failures.
