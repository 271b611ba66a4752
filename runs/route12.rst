Run route-12: release 1.1 from one make signoff
================================================

What ran
--------

``make signoff`` of commit d62dc9f in a clean clone with an empty build
folder, started 18:53 UTC: the base flow on 8 threads, then the base's
sign-off (``-j 7``) beside the saturating revision's ECO (8 threads) and its
sign-off (``-j 7``), both sign-off runs with ``--record``. It exited 0 at
21:17 UTC. d62dc9f has c63bc26's sources (the commits between change only
the README, the plan, the unit picture and the records), so this is the
single command that route-11 did not run. Then, in the same checkout,
``signoff run --release`` of each configuration, each started after its
``--record`` run had written its rows of ``runs/signoff.csv``.

Times, from the files' write times: base flow 18:53 to 20:04 (``6_final.odb``),
base sign-off to 20:41, ECO database 20:37, ECO sign-off 20:43 to 21:16
(DRC 1,958 s on the base, 2,049 s on the ECO, the two side by side).

Against route-11
----------------

Both revisions are route-11's, byte for byte where it was compared:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - File
     - Route-12
     - Route-11 / eco-route11
   * - base ``4_1_cts.odb``
     - 452d8d5445f7...
     - the same
   * - base ``6_final.v``
     - 0d978fb31d96...
     - the same
   * - base ``6_final.def``
     - 7e900c3e3a49...
     - the same
   * - saturating ``6_final.v``
     - 7e370092f0a4...
     - the same
   * - saturating ``6_final.def``
     - c46da0977f85...
     - the same

The GDS files differ in MD5 and were not compared further (GDS records its
write time). Every figure of the four sign-off reports (``report.json``,
94 figures for the base, 100 for the saturating revision) equals route-11's
but ``rtl_simulation_s``, the RTL simulation's run time, and every check has
route-11's status. ``runs/signoff.csv`` was written again by the two
``--record`` runs with the same rows. The layout pictures drawn from this
run's two ``6_final.odb`` (``make picture-units PICTURE_STAGE=6_final``,
with and without ``FLOW_VARIANT=eco``) are byte for byte
``doc/layout.png`` and ``doc/layout_eco.png``. The ECO's log reads as
eco-route11's: the routed change's first extraction -0.123 ns at slow, one
repair (8 base cells resized, 5 undone for lack of room, its second round
stopped on ``RSZ-0074`` and reported), the second extraction +0.004 ns, 306
cells added and 0 base cells moved.

So ``runs/route11.rst`` (worst setup and hold paths of both revisions),
``runs/route10.rst`` (the tree, power, SRAM clocks) and
``runs/route10_power.txt`` (the tree's cells by level and size, registers by
unit) hold for route-12 as they stand.

Sign-off
--------

``signoff run signoff/maesteg_frm.toml --record`` inside ``make signoff``::

  SIGNOFF PASS maesteg_frm: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record

``signoff run signoff/maesteg_frm_eco.toml --record`` inside ``make
signoff``::

  SIGNOFF PASS maesteg_frm_eco: 30 passed; not applicable: rebuilt,
  levels, faults, record

The project's checks in the same targets passed: on the base, floorplan
(FLOORPLAN CHECK PASS), scan (7,720 of 7,720 flops on chains), four-state
reset (XPROP CHECK PASS) and TopMetal2 (TM2 CHECK PASS); on the saturating
revision, scan (7,724 of 7,724), four-state reset of the patched RTL and
TopMetal2.

``signoff run signoff/maesteg_frm.toml --release --out
build/signoff/release_maesteg_frm -j 7``, 20:43 to 20:54::

  PASS  record       19 of 19 items passed
  SIGNOFF PASS maesteg_frm: 30 passed; not applicable: frozen, rebuilt,
  levels, faults

``signoff run signoff/maesteg_frm_eco.toml --release --out
build/signoff/release_maesteg_frm_eco -j 8``, 21:17 to 21:30::

  PASS  record       20 of 20 items passed
  SIGNOFF PASS maesteg_frm_eco: 31 passed; not applicable: rebuilt,
  levels, faults

Figures (the same in the ``--record`` and ``--release`` reports): setup
+0.018 / +2.212 / +2.753 ns at slow, typical and fast (func) on the base
and +0.004 / +2.206 / +2.752 ns on the saturating revision; hold +0.252 /
+0.160 / +0.098 and +0.254 / +0.161 / +0.098 ns; scan shift +3.775 and
+3.765 ns; port register skew 0.443 and 0.445 ns; clock-pin slew 111.8 ps;
power 20.044 and 20.101 mW (goal at most 29.0); IR drop 0.120% and 0.121%;
DRC 0 and LVS clean on both; 306 cells added and 0 moved by the ECO,
frozen 11 of 11 with placement kept.

What this run leaves
--------------------

Route-12 closes the one point of route-11 that was about how the results
were made. It changes nothing else that route-11 leaves
(``runs/route11.rst``, *What this run leaves*): the saturating revision
meets setup at slow by 4 ps; the base's worst setup path (+0.018 ns) is
accumulator bank 5's read with the SRAM clocked 0.226 ns late, so the
SRAMs' early clock of the plan does not hold for the accumulator banks; the
tree has about release 1.0's insertion delay (mean register arrival 2.32 ns
against 2.31 at slow) and delay buffers (43 against 45), and its
free-running register tree is 19 cells deep (18 in release 1.0).
