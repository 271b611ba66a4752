Antenna and clock tree mends, trials on route-20
================================================

Route-20 (``runs/route20.rst``) fails ``make check-antenna`` on one gate in
both revisions, and its ``core_clk`` spread widened to 0.586 ns from the
0.545 ns of release 1.2. Both causes were traced on route-20's own databases
and mended in the flow. Neither mend has a full layout yet. The trials below
are partial runs from route-20's saved stages, with NUM_CORES=4.

Antenna
-------

Cause. The flow's ``check_antennas`` report for ``wire16228/A`` gives 0.46,
51.12 and 147.85 on Metal2 to Metal4, with a required ratio of 200 on
Metal4 and the diode figure (19,168) from Metal5 up. So the checker already
counts the driver's drain only where it joins. The kit's deck reads the same
three ratios (0.4638, 51.1154, 147.8477) and adds ``m1_ratio`` 0.5865, the
pin's own Metal1. That is the ``A`` pin's 0.45 x 0.41 um rectangle of
``sg13g2_buf_4`` over its ANTENNAGATEAREA of 0.3146 um2. The sum on Metal4
is 199.43 by the checker and 200.01 by the deck. The checker, and with it
the flow's repair and sign-off's antenna check, leaves out the wiring a pin
holds inside its cell, for standard cells just as for the SRAMs.

Fix. The SRAM stage became ``flow/antenna_gates.tcl``, which counts every
gate input the checker lists. It adds the cell pin's Metal1 area over its
gate area, or the SRAM pin's ANTENNAMAXAREACAR, and puts a diode by every pin
within 10% of the rule.

Trial. ``make route-antenna`` on a copy of route-20's base
``5_2_route_mended.odb``, then fill, ``do-finish``, ``do-gds`` and
``make check-antenna`` on the new GDS:

.. code-block:: text

   antenna_gates.tcl before: 136861 gate input pins counted, 42 exposed, worst unprotected sum 227.01 (u_stimulus.g_sram[3].u_sram.u_macro/A_ADDR[4] Metal4)
   before wire16228/A  stimulus_rdata[29]  Metal4  flow 199.43 + pin 0.59 = 200.02 required 200.00
   antenna_gates.tcl after: 136861 gate input pins counted, 0 exposed, worst unprotected sum 196.17 (u_accumulator.g_set_gate[1].u_clock_gate.u_cell_clone12/GATE Metal3)
   ANTENNA CHECK PASS base: 0 markers in 12 rule sections of .../base/6_final.gds

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-20 base
     - Trial
   * - Diodes from the stage
     - 3 (SRAM inputs only)
     - 42 (39 cell inputs, the same 3 SRAM inputs)
   * - ``make check-antenna`` markers
     - 12 on ``wire16228/A``
     - 0

The exposed pins are listed in ``runs/antenna_gates_route20.txt``. The stage
made one pass, so the reroute of the diodes' nets left one clock-gate enable
at 196.17, under the rule but within the margin. The saturating revision's
ECO and its antenna stage were not run on the trial, and neither timing nor
sign-off was read on it.

Clock tree
----------

Cause. With sign-off's slow extraction of route-20, the 22 latest registers
(2.110 to 2.111 ns, ``u_goertzel_bank.slot[4]`` among them) hang on level-4
buffer ``clktree_4_83``, driven by level-3 buffer ``clktree_3_14`` across the
macro row of accumulator banks 3 and 7. Its net is routed round the row's
east end and the result store, about 1,650 um of wire for 304 um of
distance. The wire adds 0.200 ns and leaves a 0.41 ns edge at the buffer,
and its load slows ``clktree_3_14`` to 0.276 ns (other level-3 buffers 0.20
to 0.23 ns). In ``flow/clock_build.tcl`` a cut along a macro row was taken
only when each side fitted its rounded share of parts. The west end of the
odd band had 2 parts for 94 items above the row and 12 below, the row cut was
refused, and the cut by x left two level-3 nets straddling the row. Which
set meets this depends only on where cells land.

Fix. Where the shares don't fit, the row cut now takes the parts each side
needs, from the free sinks of the buffer being split. A set that still
straddles a row is counted in warning FLW-0941. On route-20's placements
after global placement, detailed placement and placement repair, the
straddling level-3 nets went from two to none.

Trial. The ``cts`` and ``grt`` recipes by hand from route-20's
``3_6_place_repair_timing.odb``, once with the tree scripts of 11daf6a and
once with the mend, and ``scripts/tree_report.tcl`` at each stage
(``runs/tree_mend_trial.txt``):

.. list-table::
   :header-rows: 1

   * - Figure at slow
     - 11daf6a, CTS
     - Mend, CTS
     - 11daf6a, global route
     - Mend, global route
   * - Mean arrival
     - 2.083 ns
     - 2.082 ns
     - 1.651 ns
     - 1.642 ns
   * - Earliest, latest
     - 1.743, 2.352 ns
     - 1.649, 2.348 ns
     - 1.413, 2.062 ns
     - 1.410, 1.840 ns
   * - Spread
     - 0.609 ns
     - 0.698 ns
     - 0.648 ns
     - 0.430 ns
   * - Level buffers
     - 181
     - 186
     - 181
     - 186
   * - Hold cells
     - 415
     - 426
     - 416
     - 424
   * - Flow's setup WNS
     - -0.244 ns
     - -0.203 ns
     - -0.433 ns
     - -0.672 ns

The baseline repeats route-20's logs. CTS figures use placement estimates
and global-route figures use global-route estimates, so neither is
sign-off's figure. The flow's worst setup path at global route in both runs
starts at ``test_mode`` and ends on reset pins, which sign-off's modes hold
by case analysis. Whether the 0.24 ns loss has a sign-off counterpart was
not checked. Hold cells rose by 8. Detailed routing, extraction and sign-off
of the mended tree were not run, nor was a second placement tried. The
earliest registers sit on lightly loaded leaves (a ``buf_2`` leaf driver with
one leaf takes 0.30 ns over the last two stages, a gate clone with five
leaves 0.64 ns), which the mend leaves as they were.

What is open
------------

One ``make signoff`` from a clean checkout of the head lays out both
revisions with both mends. Until it has run, ``antenna-gate-cumulative``,
``clock-tree-spread`` and ``clock-tree-mean-arrival`` stay in the pending
list with route-20's figures.
