ECO trials on route-4m and route-5
==================================

The ECO of eco-route4 missed setup at slow by 0.587 ns (``runs/eco_route4.rst``).
Seven trials of ``make eco`` then ran on routed bases whose netlist and
extraction are identical: route-4m, and route-5, a ``make finish`` of commit
5602aab from a clean clone at 8 threads (its ``6_final.v`` has the same MD5
sum as route-4m's, its ``6_final.spef`` differs only in the date line, and its
final-timing report reads the same +0.038 ns setup and +0.101 ns hold). Each
trial ran ``eco/eco.tcl`` at 4 threads in its own checkout, then
``make final-timing FLOW_VARIANT=eco``, which extracts and reads each corner as
sign-off does and agreed with sign-off within 5 ps on the base. Trials 1 to 6
ran working versions of ``eco/eco.tcl`` between 5602aab and 1c9e3cb, each
with the change named below; trial 7 ran the script of 1c9e3cb. No sign-off
run was made on any trial: the figures are the flow's final report.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the one before
     - ECO session after repair
     - Final report, setup at slow
     - Worst endpoint
   * - t1
     - Terms from two inverted copies of the sign in nand2/nor2, the base's
       sign driver upsized, the flag's mux2 replaced by an a22oi, the flag on
       the latest free leaf within 250 um, changed base nets on placement
       estimates instead of their old extraction
     - -0.377 ns
     - -0.589 ns (TNS -8.094)
     - the flag, then write data to -0.324
   * - t2
     - One flag flop for each lane, in its band
     - -0.074 ns
     - -0.295 ns (TNS -7.759)
     - odd write data; flags -0.249 and -0.184
   * - t3
     - One flag flop for each sum beside its sign register; terms for each
       two bits; three inv_4 at the sign register
     - -0.123 ns
     - -0.377 ns (TNS -7.760)
     - odd write data; flag +0.084
   * - t4
     - Second sizing repair on the routed change's extraction
     - -0.204 ns (first read -0.377)
     - -0.346 ns (TNS -5.818)
     - the second repair's pin swaps were not routed again (the touched-net
       test counted pins, not which pins)
   * - t5
     - The sign sent along the band by a buf_8 to one inverter for each
       cluster of eight bits in x, cases copied per cluster
     - -0.009 ns (first read -0.136)
     - -0.044 ns (TNS -0.371)
     - write data; ``g_bank[4].address[5]`` at -0.026
   * - t6
     - Nets whose pins changed are routed again (pin swaps too)
     - -0.000 ns (first read -0.109)
     - -0.043 ns (TNS -0.247)
     - write data; ``g_bank[4].address[5]`` at -0.025
   * - t7 (route-5)
     - Script of 1c9e3cb: the second repair with a setup margin of
       0.05 ns, and the 39 endpoints within 0.05 ns of zero after the first
       routing added with their cones
     - +0.016 ns (first read -0.109)
     - -0.064 ns (TNS -0.667)
     - write data (``even_write_data[34]``); the bank address register
       closed
   * - t8 (route-5)
     - Repairs on extraction repeated while an endpoint lies within 0.05 ns
       of zero, three passes at most (working copy after 1c9e3cb)
     - passes read -0.109, -0.064, -0.080 before their repairs and +0.016,
       +0.012, +0.089 after
     - -0.071 ns (TNS -0.650)
     - write data

What limited each
-----------------

- t1: the flag's single flop in the odd band took the even band's term over
  628 um (a22oi, and2, buf_8, nand3), and the inverted sign drove 0.123 pF,
  which gave the a22oi a 0.33 ns edge (0.575 ns).
- t2: each lane's flop still took the two sums' a22oi outputs to one nand3
  (0.37 ns with a 0.29 ns edge at the flop).
- t3: the bits of one sum lie up to 420 um apart along the band (odd Q: x from
  614 to 1,031 um, sign at 630 um). The three inverters at the sign register
  drove 0.15 pF each (0.23 ns as inv_8 after repair) and loaded the sign with
  0.06 pF (0.27 ns in its nand2_2).
- t5, t6: the sign now drives 0.022 pF (0.158 ns), the buf_8 0.118 pF
  (0.217 ns), the cluster's inverter 0.065 pF (0.109 ns), the term 0.014 pF
  (0.128 ns) and the a21o 0.211 ns. The second repair's own read is 0.04 ns
  better than the final report, since the nets that it resizes keep their
  wires until they are routed again. ``g_bank[4].address[5]`` is a base path
  at +0.038 ns in the base (an a21o_1 driving 0.269 pF with a 1.69 ns edge)
  that the band copies of ``add_valid`` slow by 0.06 ns, outside the
  repair's endpoints.

- t7, t8: each pass's own read after its repair (+0.012 to +0.089 ns) is lost
  once the touched nets are routed again: the read before the next pass, on
  a new extraction, equals the final report (-0.064 ns after pass 2 in both
  trials). The repair's pin swaps and resizes are judged on the old wires of
  the nets they touch, so a sizing-only repair on this routed change does
  not converge: repeated passes left it at -0.071 ns. What remains is
  structural: about 0.8 ns from the wrapped sign to the write-data D pins
  (sign driver, buf_8 along the band, cluster inverter, term, a21o) against
  0.79 to 1.30 ns of setup slack that the base leaves at those registers'
  sign bits (route-4m: ``even_write_data[47]`` +0.787 ns, ``[23]``
  +1.012 ns, ``odd_write_data[47]`` +0.973 ns, ``[23]`` +1.236 ns).

Route-6 (``make signoff`` of 1c9e3cb) runs t7's script on the same base at
the same thread count.
