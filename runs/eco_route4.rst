ECO on route-4 (eco-route4)
===========================

The saturating revision's ECO ran inside route-4's ``make signoff``
(commit e68dc79, ``eco/eco.tcl`` of that commit, 4 threads) on route-4's
routed base, the one that misses setup by 0.063 ns on the sample read
(``runs/route4.rst``). In that run the ECO's ``do-6_report`` and ``do-gds``
ran together under the side-by-side sign-off, and the GDS step found no DEF
(fixed in 7597c74, ``-j1`` on the flow's sub-makes), so the GDS was written
afterwards in the same checkout with ``do-gds`` and the revision signed off
with ``make signoff-eco`` there.

It was not run on route-4m, whose third repair round closed the base, so
the two revisions' figures come from bases that differ by that round's two
buffers and 60 rerouted nets; the ECO on route-4m (about 85 minutes with its
sign-off) has not been run.

The tool's lines
----------------

::

  FLW-0976 217 cells added, flag on clknet_leaf_70_core_clk_regs ahead of
           u_accumulator.odd_write_data[22]
  before the change       setup -0.063 ns, hold -0.024 ns (placement estimates on new nets)
  after placement         setup -0.267 ns, hold +0.056 ns
  FLW-0979 0 cells added by repair, 0 resized, 0 resizes undone for lack of room
  FLW-0980 0 base cells moved, 367 nets routed again

Sign-off
--------

``signoff run signoff/maesteg_frm_eco.toml --record``: SIGNOFF FAIL on one
check, slack; 29 checks passed, including DRC (0 markers) and the goal of
400 cells added or moved (217). ``make signoff-eco``'s own checks passed:
scan (7,719 of 7,719 flops, the flag on chain 4, now 1,087 flops), four-state
reset of the patched RTL and TopMetal2 (0 shapes).


- slack: setup at slow -0.587 ns on 55 of 16,241 endpoints (6.369 ns in all).
  The worst is the flag, ``u_accumulator.overflow`` D: the even I sum's
  wrapped sign arrives at 8.078 ns from a nand2_1 of the base that now drives
  four loads (0.049 pF, 0.46 ns edge), then the flag's select mux (0.414 ns),
  the even band's nor2 (0.162 ns), its buf_8 to the odd band (0.212 ns) and
  the nand3 at the flop (0.394 ns, with a 0.33 ns edge that costs 0.44 ns of
  setup). The write-data pins miss by up to 0.255 ns
  (``even_write_data[34]``), and the base's two sample-read endpoints are
  among the 55.
- Passing: frozen (11 of 11 items; the clock tree's one change is the flag's
  sink; 217 cells added, 0 moved, 0 resized, 537 nets rerouted by its count),
  equivalence with the resynthesised patched RTL, RTL match,
  gate-level 24 of 24, bench 16 of 16 items, mutants 28 of 30 and 20 of 20,
  coverage 99.01% of lines and 98.00% of branches, electrical, clocks, LVS,
  routing, antenna, IR drop 0.134%, power 38.68 mW, crossings, structure.
  Setup +2.167 ns at typical and +2.773 ns at fast; hold +0.308, +0.179 and
  +0.091 ns.

What the room bought
--------------------

The flow's 1.2 ns room on the write-data registers took the revision from
-2.630 ns (eco-route2) and -1.297 ns (trial B on route-3) to -0.587 ns, and
the write-data pins from -0.93 to -0.99 ns on route-3 to -0.255 ns. The flag
has no room, since it is a new flop; its path has one more stage than the
clamp after the wrapped sign and crosses from the even band to the odd one.
