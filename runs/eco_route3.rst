ECO trials on route-3
=====================

Two versions of ``eco/eco.tcl`` were run on route-3's routed base (commit
c41b438, ``runs/route3.rst``) in a checkout of their own, with
``make eco ECO_START=... ECO_CORES=4`` and then ``make final-timing
FLOW_VARIANT=eco``. Neither was signed off; they measure what the clamp costs
on a base whose adders meet timing. Slacks are those of ``make
final-timing`` (func mode, each corner's scaled SPEF), which agreed with
sign-off within 1 ps on route-2.

On route-3 itself the write-data registers met setup at slow by +0.300 ns at
worst (``odd_write_data[46]``), and the whole block by +0.039 ns.

Trial A, eco.tcl of commit 8a9cf31
----------------------------------

Each clamped bit became ``wrapped & keep | set`` (sg13g2_a21o_1), with the
set and keep terms computed once for each eight bits from one buf_4 copy of
the wrapped sign; the flag's next value came from a mux per sum, an or2 and
a buf_8 in the even band, and a nor2 and nand2 at the flop.

::

  FLW-0976 190 cells added, flag on clknet_leaf_72_core_clk_regs ahead of
           u_accumulator.odd_write_data[22]
  repair   94 endpoints, -0.860 ns before sizing, -0.667 ns after (placement
           estimates); FLW-0979 0 cells added by repair, 10 resized, 30 resizes
           undone for lack of room
  route    FLW-0980 0 base cells moved, 362 nets routed again
  final    setup at slow -1.110 ns (u_accumulator.overflow D), write data
           -1.029 ns (odd_write_data[37]) and -0.846 ns (even_write_data[14]);
           setup at fast +2.615 ns; hold +0.238 ns slow, +0.099 ns fast

On ``odd_write_data[37]`` the wrapped sign arrived at 8.784 ns; its buffer
(upsized to buf_8 by the repair) took 0.218 ns, the group's or2_2 0.546 ns
with 0.123 pF of wire to its eight bits, and the a21o 0.312 ns: 1.08 ns.

Trial B, eco.tcl of commit e68dc79
----------------------------------

The terms drive four bits each, from two buf_8 copies of the sign, and the
flag's next value is one nand3 at the flop.

::

  FLW-0976 217 cells added
  repair   -0.495 ns before sizing, -0.573 ns after (placement estimates);
           10 resized, 30 undone for lack of room
  route    FLW-0980 0 base cells moved, 389 nets routed again
  final    setup at slow -1.297 ns (u_accumulator.overflow D), write data
           -0.926 ns (odd_write_data[35]) and -0.988 ns (even_write_data[11]);
           setup at fast +2.615 ns; hold +0.244 ns slow, +0.100 ns fast

The odd lane gained 0.10 ns and the even lane and the flag lost 0.14 and
0.19 ns. The second sign buffer is a fourth load on the base's nand2_1 that
drives the wrapped sign (0.042 pF, 0.401 ns of slew, 0.376 ns), and the
nand3_1 at the flop took 0.350 ns. Route-4 runs this version.

What it shows
-------------

On a base that meets timing the clamp costs 1.2 to 1.6 ns on its paths,
where route-2's mux version cost 1.265 ns: the wrapped sign comes from the
last gate of the carry, on a weak cell, and has to reach 24 bits spread along
the band and the flag in the odd band. A sizing-only repair with every base
cell locked finds room for a quarter of its resizes. So the ECO can meet
setup only if the base leaves its write-data paths that much slack, which
route-4's flow-mode room of 1.2 ns (``constraints/maesteg_frm.sdc``) asks
for.
