First synthesis at 6, 7 and 8 lanes
===================================

The lane count is set by the analysis time and not by the cell count. The
specification (*Function*) accepts 4 to 8 lanes and allows at most 16,600
cycles after averaging for a 48-tone measurement. Each lane takes two tones
a pass and a pass is 4,104 cycles of the loop, so 6 lanes need four passes
(16,487 cycles in all, see the plan, *Analysis time*). With 5 lanes the
same measurement needs five passes (20,520 cycles of the loop alone) and
with 4 lanes six, so both miss the bound whatever their size. That leaves
6, 7 and 8 lanes. At 7 lanes 48 tones still take four passes, and at 8
lanes three.

We synthesised the full RTL at 6, 7 and 8 lanes with the flow's own
settings (area script, slow corner) to see what each lane costs, and carried
each netlist through the first floorplan step, which removes the ABC
buffers, inserts the tie cells and swaps in the scan flops (runs
``synth-lanes6``, ``synth-lanes7`` and ``synth-lanes8``). Commands at 6 and 7
lanes, and likewise at 8::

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
3,500. Every count is above the specification's estimate of about 33,000
cells, and 6 lanes, the fewest that meet the analysis time, is also the
smallest of the three. We kept the planned 6 lanes. Most of the
ties (7,243 at 6 lanes) hold the RESET_B pin of a flop that has no reset,
because every flop of the kit has one.

At 6 lanes the scan-inserted netlist is 0.806 mm2 of cells before any repair,
against the 0.69 mm2 of the first outline estimate, which is why the outline
grew (see *Outline and placement*).

Not run: synthesis at 4 and 5 lanes. Their analysis time rules them out, so
their cell counts are not known.
