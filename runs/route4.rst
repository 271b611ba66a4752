Fourth routed revision (route-4, route-4m)
==========================================

Route-4 is the second ``make signoff`` run in one pass: a clean checkout of
commit e68dc79 with an empty ``build/``, from synthesis to sign-off. It adds
to route-3 (``runs/route3.rst``) the chain ends on the ungated tree, the
buffer on slew nets that ``repair_design`` leaves, and the flow-mode room of
1.2 ns on the 96 write-data registers for the late change.

Route-4m is route-4's database after its second repair round, taken on by
the third repair round of commit a7ce424 and then fill, finish and sign-off
of the base. It is not one clean run: route-4 was built by e68dc79, the third
round was run once on its ``5_2_route_resized.odb`` in a work folder of its
own with 4 threads (the flow's stages run with 8), and its result was copied
into a checkout of a7ce424, which ran ``do-5_3_fillcell`` to ``do-gds``,
``make final-timing`` and ``make signoff-base``. Commit a7ce424 changes
nothing that the stages before the third round read.

Timing by stage (route-4)
-------------------------

Slow corner. The placement report is in the functional mode; from the tree
on the figures are in flow mode, where the write-data registers carry the
room (1.41 ns of setup uncertainty against sign-off's 0.21 ns)::

  3_6 placement repair       setup -0.160 ns   hold +0.008 ns (func, ideal clocks)
  4 clock tree, repaired     setup -0.138 ns   hold +0.078 ns   (write data +1.20 ns in func)
  5_1 global route + hold    setup -0.775 ns   hold -0.218 ns   overflow 0
  5_2 first detailed route   setup -1.329 ns   hold -0.051 ns   (extracted)
  first round, before route  setup -0.226 ns   157 hold buffers, 1,089 nets rerouted
  first round, rerouted      setup -0.708 ns   hold -0.106 ns   (extracted)
  second round, before route setup -0.225 ns   3 slew nets buffered, 11 hold buffers, 106 nets rerouted
  final, functional mode     setup -0.063 ns   hold +0.308 ns slow, +0.068 ns fast

The flow's ``make final-timing`` of e68dc79 read -0.413 ns on route-4,
because it read the database's SDC, which carries the room; sign-off read
-0.063424 ns. The script now takes the room off (a7ce424), and on route-4's
database it then reads -0.063 ns, as sign-off does.

Sign-off of route-4
-------------------

``signoff run signoff/maesteg_frm.toml --record``: SIGNOFF FAIL on one
check, slack. Setup at slow misses by 0.063 ns on 2 of 16,239 endpoints
(0.077 ns in all), ``u_accumulator.sample_select_out[2]`` to
``u_goertzel_bank.sample_hold[1]``: on the accumulator's sample read an
o21ai_1 (one size only) drives 0.062 pF of wire with a 0.97 ns edge and takes
1.19 ns. The resizing rounds could not mend it, and in flow mode they worked
on the write-data room first.

Every other check passed: clocks (port register skew 0.245 ns, 0 of 146
over; clock-pin slew 92.6 ps at typical), electrical (0 pins over any
limit), DRC 0 markers, LVS, routing, antenna, IR drop 0.134%, power
38.65 mW, gate-level 24 of 24, equivalence, RTL match, crossings, structure,
bench, mutants 28 of 30 and 20 of 20, coverage 98.99% of lines and 97.92%
of branches. Setup at typical +2.446 ns and at fast +2.773 ns; hold +0.308,
+0.175 and +0.068 ns; shift setup +3.913 ns. 41,116 logic cells, 62,138
placed, 57.04% utilisation; 1,889 hold cells (sg13g2_dlygate4sd3_1, counted
in the netlist of ``make views``).

The chain ends moved onto the ungated tree without any chain borrowing a
flop from another: each chain's own order held ungated flops (the register
file's held read words, the accumulator's pipeline), so every chain kept
its length (1,085 and 1,086 flops, 117 on ``ring_clk``).

Third repair round (route-4m)
-----------------------------

::

  FLW-0979 weak driver _83018_/Y (sg13g2_o21ai_1): buf_8 beside it for 1 loads
  FLW-0979 weak driver _65091_/Y (sg13g2_a22oi_1): buf_8 beside it for 2 loads
  FLW-0972 60 nets routed again
  final, functional mode     setup +0.038 ns   hold +0.308 ns slow, +0.101 ns fast, TNS 0

Sign-off of route-4m
--------------------

``signoff run signoff/maesteg_frm.toml --record`` (in ``make signoff-base``
of the a7ce424 checkout): SIGNOFF PASS, 29 checks passed, frozen, rebuilt,
levels, faults and record not applicable (nothing frozen, no committed view,
no hardened block, no fault listed, figures written rather than compared).
The project's checks in the same target passed: floorplan, scan (7,718 of
7,718 flops on chains, 43 clock-gate latches off, every chain's pattern
back), four-state reset (18 ring beats out, 0 unknown outputs) and TopMetal2
(0 shapes).

Setup +0.038 ns at slow, +2.447 ns at typical, +2.774 ns at fast; hold
+0.308, +0.179 and +0.101 ns; shift setup +3.913 ns; port register skew
0.245 ns; clock-pin slew 92.6 ps at typical; 0 pins over any electrical
limit; DRC 0 markers; LVS clean; IR drop 0.134%; power 38.65 mW; 41,116
logic cells, 62,154 placed, 57.05% utilisation; 1,901 hold cells. The flow's
``make final-timing`` read +0.038 ns and +0.101 ns, as sign-off did.

What is still open for the base
-------------------------------

Route-4m is two runs joined at a saved stage, and its third round ran with 4
threads where a ``make`` of a7ce424 runs it with 8, so the clean ``make
signoff`` that the current commit defines has not yet been run and its
figures can differ from these.
