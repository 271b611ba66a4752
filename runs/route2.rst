Second routed revision (route-2)
================================

Route-2 is the first layout of the RTL with the register stage in the ring
read path (commit 37ed638) and of the flow changes that route-1's sign-off
asked for: corner RC as sign-off extracts, the clock fanout split, scan port
buffers, SRAM tie cells beside their pins and the repair on the routed
wires. It was built in a clean checkout, but not in one pass. The run was
restarted three times from a saved stage after a script fault, so its
stages come from these flow commits:

=====================================  =========  =============================
Stages                                 Commit     Restart because
=====================================  =========  =============================
synthesis, floorplan                   f9f4840
global placement to placement repair   581d98f    unpowered scan port buffers
                                                  (ODB-0383), then RSZ-3006
clock tree                             7ce9bea    GRT-0228 in the hold session
global routing, detailed routing,      62fb907    signal 11 in remove_buffers
first repair round                                 inside the routing stage
second repair round, fill, finish      e7eb9a4
=====================================  =========  =============================

The only setting that differs between those commits and the stages before
them is the 30% slew and capacitance margin (7ce9bea), which the placement
stages of this run did not have.

Timing by stage
---------------

Slow corner, flow mode. Before the tree the estimates are on placement,
from the tree to global routing on the global routes, and after that on the
extracted wires with sign-off's capacitance scale::

  3_6 placement repair       setup +0.157 ns   hold -0.018 ns (ideal clocks)
  4 clock tree, repaired     setup -0.254 ns   hold +0.094 ns
  5_1 global route + hold    setup -2.154 ns   hold -0.152 ns   overflow 0
  5_2 first detailed route   setup -2.243 ns   hold -0.181 ns   (extracted)
  first round, before route  setup -0.443 ns   hold met, 243 hold buffers
  first round, rerouted      setup -1.332 ns   hold -0.195 ns   (extracted)
  second round, before route setup -0.414 ns   21 cells resized
  final (make final-timing)  setup -1.365 ns   hold -0.195 ns slow, -0.076 fast

The flow's last report (``make final-timing``, func mode, each corner's
SPEF alone) read setup -1.365 ns and hold -0.195 ns at slow and -0.076 ns
at fast. Sign-off read -1.3646, -0.19505 and -0.076257 ns on the same
database, so the flow and sign-off now agree to within 1 ps (route-1: 0.70
ns apart).

What limits it
--------------

Twelve endpoints miss setup, ``odd_write_data[36]`` to ``[47]``, the upper
half of the odd lane's Q sum. The path starts at ``add_index[0]``, the
select between the two bank pairs, fans out to the 96 bank-read mux bits of
the lane and then runs the 24-bit ripple carry. Its cells lie along the
1,213 um band, and two of its nets carry 0.40 and 0.31 pF through repeaters
(``wire16910``, ``rebuffer17332``), about 1.2 ns of wire and slew in all.
Every other endpoint meets setup, the next at +0.015 ns.

Each reroute of the repaired nets moved this path: the first round reached
-0.443 ns before its reroute and -1.332 ns after it, and the second round,
which only resized, reached -0.414 ns before its reroute and -1.365 ns
after. Repair on the routed wires doesn't converge on it. The next attempt
needs the path kept short in placement (the lane's adders near the bank
read registers, or the pair select registered per bank pair), not a
further repair round.

Hold misses on eight ``A_DIN`` pins of stimulus SRAM 3 (-0.195 ns at slow,
-0.076 ns at fast), which the second round, with no hold repair, left after
the first round's reroute. Four pins miss the slew limit at slow by 0.07 ns.

Everything route-1 failed on besides setup is closed: capacitance, fanout,
port buffers and clock-pin slew pass, and slew misses fell from 163 pins to
4.

Hold cells
----------

The final layout carries 2,194 hold cells, all sg13g2_dlygate4sd3_1. By the
unit of the cell that each one drives: Goertzel bank 1,026, accumulator 220,
tone table 35, registers 35, stimulus 33, result store 30, capture 20,
sequencer 5 and ring node 2. The other 788 drive another hold cell or a
repair buffer, so they sit in chains of those paths. The count was read
from the database (instances named ``hold*``), and which paths they guard
was not read.
