Clean run route-7 (eco-route7) and release 1.0
==============================================

Route-7 is ``make signoff`` of commit 393a5ed in a clean clone with an empty
``build/``: the base from synthesis to GDS (8 threads, as the flow's stages
run), then the base's views and sign-off beside the saturating revision's
synthesis, ECO (eco-route7, 4 threads) and views and sign-off, as the
Makefile runs them. After 1c9e3cb (route-6), 393a5ed changes the ECO's
script, the saturating revision's sign-off configuration (its frozen keep
list), the pending list, records and documents, and no input of the base.

The base
--------

Route-7's ``6_final.v`` has the same MD5 sum as route-6's and route-4m's
(``515d2371...``), so its figures are route-6's (``runs/route6.rst``).

``signoff run signoff/maesteg_frm.toml --record`` in ``make
signoff-base``: SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels,
faults and record not applicable. ``runs/signoff.csv``'s base rows did not
change (``git diff`` empty in the route-7 checkout after the run). The
project's checks in the same target passed: floorplan, scan (7,718 of 7,718
flops on chains), four-state reset (XPROP CHECK PASS) and TopMetal2 (TM2
CHECK PASS).

Setup +0.038 ns at slow, +2.447 ns at typical, +2.774 ns at fast; hold
+0.308, +0.179 and +0.101 ns; shift setup +3.913 ns; port register skew
0.245 ns; clock-pin slew 92.6 ps at typical; DRC 0 markers; LVS clean; IR
drop 0.134%; power 38.65 mW; 41,116 logic cells, 62,154 placed.

The base's worst setup path (+0.038 ns) is still ``u_accumulator.add_valid``
to ``u_accumulator.g_bank[4].address[5]``, where an a21o_1 drives 0.269 pF
with a 1.69 ns edge; it is within the Liberty limits and stands.

The saturating revision (eco-route7)
------------------------------------

``eco/eco.tcl`` of 393a5ed on route-7's base at 4 threads. Its log lines
and its ``6_final.v`` (MD5 ``9e31afb9...``) equal those of trial t11 on
route-6's base (``runs/eco_trials_route6.rst``). The tool's lines::

  FLW-0995 even_write_data[23]: sum sign from _84377_, the AND of _41316_ and _41317_
  FLW-0995 even_write_data[47]: sum sign from _85330_, the AND of _42174_ and _42175_
  FLW-0995 odd_write_data[23]:  sum sign from _85098_, the AND of _41990_ and _41991_
  FLW-0995 odd_write_data[47]:  sum sign from _85348_, the AND of _42191_ and _42192_
  FLW-0976 flag u_accumulator.overflow_even_i on clknet_leaf_99_core_clk_regs
  FLW-0976 flag u_accumulator.overflow_even_q on clknet_leaf_102_core_clk_regs
  FLW-0976 flag u_accumulator.overflow_odd_i on clknet_leaf_71_core_clk_regs
  FLW-0976 flag u_accumulator.overflow_odd_q on clknet_leaf_73_core_clk_regs
  FLW-0989 304 cells added
  FLW-0987 171 changed base nets on placement estimates
  before the change's repair  setup +0.005 ns, hold -0.078 ns
  first repair                setup +0.141 ns, hold +0.074 ns (placement estimates); 2 cells added
  FLW-0980 475 nets routed again
  second read (extracted)     setup -0.024 ns; 10 endpoints within 0.05 ns of zero join the repair
  second repair               setup +0.088 ns on its own read; 2 base cells resized
  FLW-0991 12 nets routed again
  FLW-0992 0 base cells moved, 308 cells added in all

Timing before and after: the base reads setup +0.038 ns and hold +0.101 ns
at sign-off; the saturating revision +0.037 ns and +0.075 ns. The frozen
check counts 306 cells added, none moved, 2 resized; the script's own count
by name is 308, because it also counted the two antenna diodes of the
second reroute (*ECO cell count on route-7*).

``signoff run signoff/maesteg_frm_eco.toml --record`` in ``make
signoff-eco``: SIGNOFF PASS, 30 checks passed; rebuilt, levels, faults and
record not applicable (figures written rather than compared).
``runs/signoff.csv``'s saturating-revision rows changed from eco-route6's
(setup -0.064 to +0.037 ns, hold 0.061 to 0.075 ns, 305 to 306 cells added
or moved, power 38.73 to 38.81 mW).

- slack: setup +0.037 ns at slow (worst ``even_write_data[42]``, through
  the clamp: nand2_2, inv_4 along the band, cluster inv_4, keep term,
  a21o), +2.426 ns at typical, +2.774 ns at fast; hold +0.308, +0.180 and
  +0.075 ns; shift setup +3.867 ns.
- frozen: 10 of 10 items (ports, pins, pin order, outline, clock tree with
  the four flag flops excepted, TopVia1 to TopMetal2); goals:
  ``eco_cells_added_or_moved`` 306 of at most 400.
- Equivalence with the resynthesised patched RTL (7,722 registers), RTL
  match (64 random runs of 20,000 cycles without a difference), gate-level
  24 of 24, bench 16 of 16 items, mutants 28 of 30 and 20 of 20, coverage
  99.02% of lines and 98.00% of branches, electrical (0 pins over; fan-out
  at most 8), clocks (port register skew 0.244 ns), DRC 0 markers, LVS,
  routing, antenna, IR drop 0.134%, power 38.81 mW, crossings, structure.

``make signoff-eco``'s own checks passed: scan (7,722 of 7,722 flops on
chains; chains 4 and 6 have 1,088 flops, the others as the base), four-state
reset of the patched RTL and TopMetal2. ``make signoff`` exited 0 after
3 h 24 min (17:59 to 21:23 on the build machine, with trial runs beside
it during the base flow).

Release 1.0
-----------

See ``runs/release_1_0.rst``.
