Timing at placement
===================

Timing after placement is read in the functional mode at the slow corner,
with scan flops, the clock gates, 5% derates and 210 ps of uncertainty, on
ideal clocks and placement parasitics (``make place-timing``, report in
``reports/.../3_6_place_repair_timing_timing.rpt``).

After the stock timing repair of the placement stage (3_6) the worst path was
1.21 ns short. Its stages showed the cause, a chain of 50 single-fanout
buffers that setup repair had inserted, all within 15 um of each other::

  2.146 ^ _75561_/Y (sg13g2_xnor2_1)
  2.355 ^ rebuffer14421/X (sg13g2_buf_1)
  ...
  7.377 ^ rebuffer14351/X (sg13g2_buf_1)
  7.668 v u_accumulator.even_write_data[25]$_DFFE_PP_/D
  -1.210   slack (VIOLATED)

The chain serves one endpoint, and its hold slack was 1.68 ns, so it did
nothing for hold. A second setup repair with buffering allowed grew new
chains of the same kind (150 of them). The hook after the stage now removes
every rebuffer that is fed by another rebuffer alone, and repairs setup again
with sizing, swapping, cloning and buffer removal only.

======================  ===========  ===========  ===========
Figure                  Stock 3_6    Chains out   Limit
======================  ===========  ===========  ===========
Worst setup (ns)        -1.210       -0.507       -0.35 goal
Setup TNS (ns)          -6.630       -0.525
Failing endpoints       96           2
Worst hold (ns)         -0.004       -0.004
======================  ===========  ===========  ===========

The two paths that still fail are the cosine-term difference of the final
step in lanes 2 and 0, a 31-bit subtraction that synthesis mapped as a ripple
carry (about 5.1 ns of nand2 and nand3 stages) ahead of ``real_part[3]``::

  Startpoint: u_goertzel_bank.g_lane[2].u_lane.oldest_state[1]$_DFF_P_
  Endpoint: u_goertzel_bank.g_lane[2].u_lane.real_part[3][25]$_DFF_P_
  5.560 v _45095_/Y (sg13g2_nand2_2)
  6.641 ^ _45096_/X (sg13g2_xor2_1)
  -0.507   slack (VIOLATED)

That path is outside the four-cycle loop, so a register stage in the RTL
between the difference and ``real_part[3]`` closes it.

A global route of the same database, as a look ahead and not part of the
flow (Metal2 to Metal5 at an adjustment of 0.3), ended with no overflow on
any layer after 17 extra iterations, at 21.9% usage (Metal3 39%), and 4.01 m
of wire. With its parasitics the worst setup path read -2.51 ns (TNS
-146.5 ns), on nets that the router took much longer than placement
estimated (a nand4_1 in ``u_capture`` drove 0.235 pF with a 4.2 ns slew) and
on the bank address registers of set B. Repair after global routing, which
the next stage runs, has not been tried.

Not checked: shift mode, the clock tree, hold with a built tree, and timing
after routing.
