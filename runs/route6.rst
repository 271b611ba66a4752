Clean runs route-5 and route-6 (eco-route6)
===========================================

Route-5 is ``make finish`` of commit 5602aab in a clean clone with an empty
``build/`` (8 threads, as the flow's stages run). Route-6 is ``make signoff``
of commit 1c9e3cb in another clean clone with an empty ``build/``: the base
from synthesis to GDS, then the base's sign-off beside the saturating
revision's synthesis, ECO (eco-route6) and sign-off, as the Makefile runs
them. 1c9e3cb changes only the ECO's files (``eco/``, its configuration and
the plan) after 5602aab, so both runs build the same base.

The base
--------

Route-5's and route-6's ``6_final.v`` have the same MD5 sum as route-4m's
(``runs/route4.rst``), and their ``6_final.spef`` equals route-4m's but for
its date line, so the clean run of the current flow builds route-4m's
database in one pass. The flow's ``make final-timing`` read +0.038 ns setup
and +0.101 ns hold in both runs, as on route-4m.

``signoff run signoff/maesteg_frm.toml --record`` in route-6's ``make
signoff-base``: SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels,
faults and record not applicable (nothing frozen, no committed view, no
hardened block, no fault listed, figures written rather than compared). Its
figures equal route-4m's, so ``runs/signoff.csv``'s base rows did not change
(``git diff`` empty in the route-6 checkout). The project's checks in the
same target passed: floorplan, scan (7,718 of 7,718 flops on chains),
four-state reset and TopMetal2.

Setup +0.038 ns at slow, +2.447 ns at typical, +2.774 ns at fast; hold
+0.308, +0.179 and +0.101 ns; shift setup +3.913 ns; port register skew
0.245 ns; clock-pin slew 92.6 ps at typical; 0 pins over any electrical
limit; DRC 0 markers; LVS clean; IR drop 0.134%; power 38.65 mW; 41,116
logic cells, 62,154 placed, 57.05% utilisation.

The worst setup path of the base (+0.038 ns) runs from
``u_accumulator.add_valid`` to ``u_accumulator.g_bank[4].address[5]``, where
an a21o_1 drives 0.269 pF with a 1.69 ns edge (1.44 ns). It is within the
Liberty limits that the electrical check reads, and the third repair round
buffers only failing paths, so it stands.

The saturating revision (eco-route6)
------------------------------------

``eco/eco.tcl`` of 1c9e3cb on route-6's base, 4 threads, the same script,
base and thread count as trial t7 (``runs/eco_trials_route4m.rst``), whose
lines and final figures it repeated. The tool's lines::

  FLW-0983 _84379_ from sg13g2_nand2_1 to sg13g2_nand2_2   (even I's sign driver)
  FLW-0983 _85100_ from sg13g2_nand2_1 to sg13g2_nand2_2   (odd I's sign driver)
  FLW-0976 flag u_accumulator.overflow_even_i on clknet_leaf_99_core_clk_regs
  FLW-0976 flag u_accumulator.overflow_even_q on clknet_leaf_102_core_clk_regs
  FLW-0976 flag u_accumulator.overflow_odd_i on clknet_leaf_71_core_clk_regs
  FLW-0976 flag u_accumulator.overflow_odd_q on clknet_leaf_73_core_clk_regs
  FLW-0989 300 cells added
  FLW-0987 163 changed base nets on placement estimates
  first repair               setup +0.016 ns (placement estimates), 2 cells added, 2 base cells resized
  FLW-0980 477 nets routed again
  second read (extracted)    setup -0.109 ns; 39 endpoints within 0.05 ns of zero join the repair
  second repair              setup +0.016 ns on its own read, 1 cell added, 2 base cells resized
  FLW-0991 54 nets routed again
  FLW-0992 2 base cells moved, 308 cells added in all

The two moved base cells are the two sign drivers that the script upsizes;
the legaliser moved them to make room. The frozen check counts 303 cells
added (the script's 308 by name against the base, 5 more than the check
counts; the difference was not traced), 2 moved, 4 resized and 741 nets
rerouted.

``signoff run signoff/maesteg_frm_eco.toml --record`` in ``make
signoff-eco``: SIGNOFF FAIL, 28 checks passed, one failed (frozen) and one
open (slack, on the pending list).

- slack: setup at slow -0.064 ns on 25 of 16,247 endpoints (0.667 ns in
  all), worst ``u_accumulator.add_index[0]`` to
  ``u_accumulator.even_write_data[34]``, all on write-data D pins. The bank
  address register that the first read showed at -0.025 ns on trials t5 and
  t6 is closed. Setup +2.430 ns at typical and +2.774 ns at fast, hold
  +0.309, +0.180 and +0.061 ns, shift setup +3.896 ns.
- frozen: 10 of 11 items; placement failed on the 2 moved sign drivers,
  because the configuration kept placement frozen. The specification
  freezes macros, pins, the clock tree and the grid and counts moved cells
  into its limit of 400, so the configuration now keeps ports, pins, pin
  order, outline and clock tree only. ``signoff run ... --only frozen,goals``
  on the same database with the new configuration: frozen 10 of 10 items,
  ``eco_cells_added_or_moved`` 305. The clock tree's four changes are the
  flag's sinks.
- Passing: equivalence with the resynthesised patched RTL, RTL match,
  gate-level 24 of 24, bench 16 of 16 items, mutants 28 of 30 and 20 of 20,
  coverage 99.02% of lines and 98.00% of branches, electrical, clocks (port
  register skew 0.249 ns), DRC 0 markers, LVS, routing, antenna, IR drop
  0.134%, power 38.73 mW, crossings, structure, goals (305 cells added or
  moved).

``make signoff-eco``'s own checks passed: scan (7,722 of 7,722 flops on
chains), four-state reset of the patched RTL and TopMetal2 (0 shapes).
``make signoff`` exited with an error, as it does when any check fails.
