Clamp after the write registers, on route-12's base at 6.25 ns
=================================================================

The late change was restructured for 160 MHz so that the write-data
registers keep the wrapped sums and the clamp sits between them and the
banks' A_DIN pins, with one clamp register for each sum. We ran it on a copy
of route-12's routed base (release 1.1, built for 7.042 ns) with the SDC at
6.25 ns, so the base's own paths miss there, and what this run shows is how
the change's own paths stand against them.

The script as first written formed each new flop's next state through an
a22oi and a nand2 after the wrapped sign. On placement estimates the even Q
sum's clamp register read -0.396 ns, while that sum's sign register read
-0.038 ns before the change. The next states are now a mux2 on the
inverted sum's sign between two terms formed from the early cases, which
gave -0.247 ns on the same estimates. The ECO's lines::

  [INFO FLW-0965] 3600 endpoints within 0.05 ns of zero or below before the change
  [INFO FLW-0967] clamp on 384 A_DIN pins; 59 branches of 46 write registers that reach no bank moved back to the register's output
  [INFO FLW-0989] 220 cells added
  [INFO FLW-0979] 10 cells added by repair, 1 base cells resized, 0 resizes undone for lack of room
  [INFO FLW-0980] 460 nets routed again
  [INFO FLW-0999] routed change, extraction 1: worst setup slack -0.397 ns at slow on endpoints that met timing before the change, -0.748 ns in the design, 37 of 3600 earlier misses slower by over 0.02 ns

The run was stopped during the reroute after the repair on extraction 1,
to leave time for sign-off. The database signed is the one written for
extraction 1, with fill placed by the script's own closing commands, then
the flow's final report and GDS. The repair on extraction 1 (3 cells added,
5 base cells resized) is therefore not in it.

Sign-off of the saturating revision on that database (equiv, rtl,
structure, frozen, goals, routing, antenna, electrical, slack):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure at slow, func
     - Base at 6.25 ns
     - With the change
   * - Setup, design (ns)
     - -0.774
     - -0.749
   * - Endpoints missing setup
     - 472
     - 471
   * - Clamp to A_DIN, worst (ns)
     -
     - +1.929
   * - Clamp registers' D, even Q / others (ns)
     -
     - -0.326 / +0.183 to +0.525
   * - Flags' D, even Q / others (ns)
     -
     - -0.396 / +0.124 to +0.523
   * - even_write_data[47] D (ns)
     - -0.038
     - -0.128
   * - Hold at fast, worst (ns)
     -
     - -0.006
   * - Cells added or moved
     -
     - 230 (0 moved)

The even Q sum's sign path already misses in this base at 6.25 ns, and its
flag and clamp register sit one gate after it, so those two paths miss with
it. The other three sums' new flops meet setup, and the write cycle keeps
1.9 ns. Two hold misses at fast (-0.006 and -0.003 ns) are scan inputs of
``g_bank[7].dout`` registers that hung on odd write registers' A_DIN trees
and now hang on the registers' outputs. Equivalence, rtl, structure,
frozen (11 of 11, with 8 clock-tree changes allowed), routing, antenna and
electrical pass. The goals check fails because four of its five figures come
from checks that were not run here (bench, placement and power), and the
cell goal reads 230 of at most 400.

On the function side, ``make eco-function`` passes with the new patches:
the bench's 12 runs, coverage and mutants (survivors 17 and 18, in the ring
node and the Goertzel bank, are outside the change). Its first run, with
the aimed clears' phase window at 0.1 of a cycle, stopped on the watchdog in
``collisions,then=overflow``, since at 6.25 ns the ring's last beat never
falls inside that window. ``make eco-xprop`` passes (18 ring beats, no
unknown output). DRC, LVS, power, IR drop and the bench on the netlist were
not run on this database.
