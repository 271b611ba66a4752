First synthesis at 6, 7 and 8 lanes
===================================

The lane count is chosen among 6, 7 and 8 to come nearest 33,000 cells, so
we synthesized the full RTL once at each count with the flow's own settings
(area script, slow corner) and carried each netlist through the first
floorplan step, which removes the ABC buffers, inserts the tie cells and
swaps in the scan flops. Commands::

  make synth LANES=6
  make synth LANES=7 FLOW_VARIANT=lanes7
  make flow-2_1_floorplan LANES=7 FLOW_VARIANT=lanes7

Yosys's statistics (``synth_stat.txt``) count the ABC buffers, which the
floorplan step removes (10,250 of them at 6 lanes and 45,492 at 7). Counted
without buffers and ties, the netlists hold:

=====  ==================  ==========================  =====  ================
Lanes  Synthesis, no bufs  Floorplan, ties included    Flops  Cell area (scan)
=====  ==================  ==========================  =====  ================
6      39,396              47,967 (8,647 ties)         6,988  0.806 mm2
7      44,449              53,833 (9,457 ties)         7,805  0.911 mm2
8      49,317              59,630 (10,267 ties)        8,622  1.010 mm2
=====  ==================  ==========================  =====  ================

Each lane adds about 5,000 cells and 0.10 mm2, against the first estimate of
3,500. Every count is above 33,000, so 6 lanes is the nearest. Most of the
ties (7,243 at 6 lanes) hold the RESET_B pin of a flop that has no reset,
because every flop of the kit has one.

At 6 lanes the scan-inserted netlist is 0.806 mm2 of cells before any repair,
against the 0.69 mm2 of the first outline estimate, which is why the outline
grew (see *Outline and placement*).

Not run: the counts at 4 and 5 lanes, which the lane-count rule leaves out.
