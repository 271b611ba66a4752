ECO trials on route-6's base
============================

Eco-route6 missed setup at slow by 0.064 ns on 25 write-data endpoints
(``runs/route6.rst``): about 0.8 ns from the wrapped sign to the D pins
against 0.79 to 1.30 ns of base slack at the sums' sign bits. Four trials of
``make eco`` then ran on route-6's routed base (the clean ``make signoff`` of
1c9e3cb, identical to route-4m and route-5), each at 4 threads in its own
checkout with a working version of ``eco/eco.tcl``; the one that reached
the end was followed by ``make final-timing FLOW_VARIANT=eco``, which agreed
with sign-off within 5 ps on the base. The ECO session reports the worst
setup slack after its first sizing repair, on placement estimates for the
changed nets; on eco-route6's structure that read was +0.016 ns. Trials that
read less there were stopped before routing. No sign-off ran on t9 to t10b.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against eco-route6's script
     - After the first repair
     - Final report, setup at slow
   * - t9
     - The terms take the base's gated sign, the nand3 output
       ``~(sign & add_valid)`` ahead of the sign register's hold gate,
       through one buf_16 to all 24 term inputs; the base driver is no
       longer upsized and the cluster inverters go
     - -0.139 ns
     - stopped
   * - t10
     - As t9, with an inv_4 beside the nand3 and one inv_4 for each cluster
       of eight bits (fan-out 8)
     - +0.013 ns
     - stopped
   * - t10b
     - As t10 with inv_2 cells, for the repair to size up
     - +0.009 ns
     - stopped
   * - t11
     - A nand2_2 beside the nand3 reads the sign's two nets ahead of it, then
       an inv_4 along the band and one inv_4 for each cluster (commit
       393a5ed)
     - +0.141 ns
     - +0.037 ns (TNS 0), hold +0.075 ns

What limited each
-----------------

- t9: the 24 term inputs are three times the fan-out limit of 8, so the
  repair put two buf_16 below the sent sign (20 cells in all), and the
  nand3_1 took 0.376 ns with a 0.397 ns edge to drive the buf_16's input
  (0.027 pF with its wire).
- t10, t10b: the nand3_1's falling output still took 0.291 ns into 0.019 pF,
  and the sign's path from the nand3 to the D pin (1.04 ns) was no shorter
  than eco-route6's (0.89 ns with the base driver and the buf_8).
- t11: the nand2_2 takes 0.09 ns; the worst path
  (``even_write_data[42]``) runs nand2_2 0.092 ns, inv_4 along the band
  0.157 ns (0.095 pF), cluster inv_4 0.174 ns (0.075 pF), keep term
  0.136 ns, a21o 0.244 ns. The routed change read -0.024 ns before the
  second repair (eco-route6: -0.109 ns) and +0.088 ns after it, which
  resized 2 base cells. The script counts 308 cells added in all and no
  base cell moved; 475 nets were routed after the first repair and 12 after
  the second.

The first run of t9 stopped at the script's own check (FLW-0994): the hold
gate of ``odd_write_data[47]`` reads the register's Q through a load-slew
buffer and a hold delay cell, which the check did not yet trace. It now
traces buffers and delay cells back to the register, and stops on any other
mapping.

Route-7 (``make signoff`` of 393a5ed from a clean clone) runs t11's script
on a base built from the same inputs at the same thread count.
