Power breakdown of release 1.0 (route-7)
========================================

Release 1.0 is signed off at 38.65 mW on the workload, and release 1.1 must
reach the specification's goal of at most 29.0 mW. To see where the power
goes we split the sign-off figure of run route-7 (``make signoff`` of commit
393a5ed, base revision) by clock tree, register unit and group. The figures
are those of the sign-off command's own power check: typical corner (1.20 V,
25 C), functional mode, with the pin activity of the whole workload run. No
power was computed again.

``scripts/power_breakdown.tcl`` reads the routed database, the check's
per-instance table and the activity it was computed with, walks the clock
network from ``core_clk`` and ``ring_clk`` through buffers, inverters and
clock gates to the register and SRAM clock pins, and prints its tables. With
``B`` standing for route-7's ``build/`` folder::

  S=$B/signoff/maesteg_frm
  POWER_DB=$B/flow/results/ihp-sg13g2/maesteg_frm/base/6_final.odb \
  POWER_TABLE=$S/power/instances.tsv \
  POWER_ACTIVITY=$S/activity/activity.tcl \
  POWER_LIBERTY="/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $S/power/macro0.lib $S/power/macro1.lib $S/power/macro2.lib" \
  taskset -c 0,1 openroad -no_splash -threads 2 -exit scripts/power_breakdown.tcl

It took 22 s. ``POWER_LIBERTY`` is optional and only gives the pin part of
each clock net's load. The database is the one that the power check read
(the sign-off copy ``layout/final.odb`` is byte for byte the flow's
``6_final.odb``).

Totals
------

The groups add up to the table, and the figures agree with the sign-off
report (clock 19.90 mW is the tree plus the gates, sequential 13.15 mW,
macro 1.18 mW, combinational 4.42 mW)::

  group         cells      mW  percent  internal_mW  switching_mW  leakage_mW
  clock tree     2906  19.797     51.2       13.138         6.655       0.004
  registers      7718  13.153     34.0       11.986         1.162       0.005
  clock gates      43   0.102      0.3        0.097         0.005       0.000
  SRAMs            14   1.175      3.0        1.171         0.002       0.002
  other logic  175711   4.418     11.4        1.425         2.987       0.007
  all          186392  38.646    100.0            -             -           -

  Check: groups 38.6457 mW, power table 38.6457 mW, difference -0.0000 mW (0.00000%)

"Other logic" holds every cell that is neither on the clock tree nor a
register, gate or SRAM, including tie, fill and antenna cells.

Clock tree
----------

Almost all of the tree is sg13g2_buf_16 (2,222 cells), and it splits by whether a cell's output toggles at the port's rate:

========  ==============  =====  ======  ===========  ============  =======  ======  =======
Clock     Cells           Count  mW      Internal mW  Switching mW  Load fF  Pin fF  Wire fF
========  ==============  =====  ======  ===========  ============  =======  ======  =======
core_clk  buf_16, full    471    15.092  9.757        5.335         55.4     27.4    28.0
core_clk  buf_16, gated   1714   4.001   2.745        1.253         49.3     30.4    18.9
core_clk  buf_8, full     23     0.236   0.236        0.000
core_clk  buf_8, gated    63     0.093   0.093        0.000
core_clk  slgcp_1         43     0.102   0.097        0.005         18.9     17.3    1.5
ring_clk  buf_16, full    37     0.201   0.134        0.067         50.4     27.2    23.3
========  ==============  =====  ======  ===========  ============  =======  ======  =======

Every ungated cell toggles at the full rate and every cell below a gate
toggles below it. The inverters (596 cells, 0.171 mW) are left out of the
table. The loads are the mean over a group's cells. The script derives each
cell's load from its switching power and output toggle rate as
2 P / (V² f), takes the pin part from the Liberty pin capacitance of its
loads, and calls the rest wire. As a spot check, ``delaybuf_44_core_clk``
gives 28.3 fF, of which 17.3 fF is the A pin of the buf_16 it drives. That
leaves 10.9 fF of wire, which is what the typical SPEF gives for its net
(``*D_NET *3292 0.0109336``, computed by hand from the table's line).

The ``core_clk`` cells by level (cells from the port), summed from the
script's table by level, master and position. All of the buf_8, buf_1 and
inverter cells in the tree are the tree builder's dummy loads:

=====  ===================  ===================  ===========  ========================
Level  buf_16 ungated (mW)  buf_16 gated (mW)    Gates (mW)   buf_8, buf_1, inv (mW)
=====  ===================  ===================  ===========  ========================
1-5    15 (0.449)
6-11   71 (2.294)           35 (0.163)           28 (0.068)   1 (0.001)
12     7 (0.248)            101 (0.435)          7 (0.016)
13     8 (0.291)            445 (1.273)          8 (0.018)
14     16 (0.631)           560 (0.899)                       151 (0.047)
15     36 (1.286)           280 (0.432)                       193 (0.041)
16     69 (3.147)           155 (0.399)                       67 (0.007)
17     241 (6.581)          125 (0.361)                       41 (0.015)
18     8 (0.163)            13 (0.039)                        220 (0.389)
=====  ===================  ===================  ===========  ========================

Registers are 14 to 18 cells from ``core_clk`` (median and most often 15)
and SRAMs 12 to 17. The ``ring_clk`` tree is 4 cells deep to its 117
registers. One antenna diode (``ANTENNA_5``) also sits on a clock net.

The tree builder's dummy loads (``clkload*``, 763 cells, 0.884 mW) and the
49 ``clkbuf_split*`` buf_16 cells that drive nothing but such a load (0.182
mW) have no register or SRAM below them, 812 cells and 1.066 mW in all. The
45 delay buffers (``delaybuf_*``, all buf_16, 1.436 mW) are on the ungated
trunk. The script finds 19 chains of single-fanout buffers (53 cells, 1.415
mW). The longest are the delay buffers::

  first                 last                    first_level  cells  position  mW
  delaybuf_40_core_clk  clkbuf_0_core_clk_regs            2      7   ungated  0.205
  delaybuf_17_core_clk  delaybuf_22_core_clk              5      6   ungated  0.155
  delaybuf_29_core_clk  clkbuf_leaf_1_core_clk            8      5   ungated  0.156
  delaybuf_37_core_clk  clkbuf_1_1_0_core_clk             3      4   ungated  0.136
  delaybuf_34_core_clk  delaybuf_36_core_clk              4      3   ungated  0.134

The other 14 chains are pairs of 2 cells, 0.002 to 0.067 mW each.

Registers
---------

A register is gated when its clock pin is below a clock gate. The clock-pin
rate is the mean over the unit's flops, in millions of toggles a second:

=================  =====  ======  =========  =======  ======  =====  ======  ============  ==========
Unit               Flops  mW      uW/flop    Ungated  mW      Gated  mW      Ungated rate  Gated rate
=================  =====  ======  =========  =======  ======  =====  ======  ============  ==========
u_accumulator      873    3.801   4.35       425      3.664   448    0.137   284.01        11.95
u_capture          207    1.759   8.50       207      1.759   0      0.000   284.01
u_core_reset_sync  2      0.012   6.23       2        0.012   0      0.000   284.01
u_goertzel_bank    5798   4.804   0.83       0        0.000   5798   4.804                 21.02
u_regs             274    1.504   5.49       274      1.504   0      0.000   284.01
u_result_store     32     0.191   5.97       32       0.191   0      0.000   284.01
u_ring_node        115    0.128   1.11       115      0.128   0      0.000   50.00
u_ring_reset_sync  2      0.002   1.10       2        0.002   0      0.000   50.00
u_sequencer        23     0.130   5.66       23       0.130   0      0.000   284.01
u_stimulus         294    0.290   0.99       38       0.235   256    0.055   284.01        5.81
u_tone_table       98     0.532   5.43       98       0.532   0      0.000   284.01
all                7718   13.153  1.70       1216     8.158   6502   4.996
=================  =====  ======  =========  =======  ======  =====  ======  ============  ==========

Every register is reached from a clock port.

What dominates
--------------

The ungated part of the ``core_clk`` tree is the largest single item. Its
471 buf_16 cells toggle at the full 284 million times a second and take
15.09 mW, 39% of the block. Of that, 9.76 mW is the cells' own internal
power (20.7 uW a cell) and 5.34 mW is switching power into a mean load of
55 fF, about half pin and half wire. The 1,714 gated
buf_16 cells take only 4.00 mW although there are more than three times as
many. Most of the ungated power is at levels 16 and 17 (310 cells, 9.73
mW), where the leaf buffers feed the register tree's flops. A flop's clock
passes 14 to 18 cells from the port, and the trunk includes the 45 delay
buffers of the balancing (1.44 mW). The tree builder's dummy loads and their
split buffers add 1.07 mW without clocking anything.

Registers come next at 13.15 mW, of which 11.99 mW is internal power.
The 1,216 ungated flops take 8.16 mW (6.7 uW each) against 5.00 mW for the
6,502 gated ones (0.77 uW each). The ungated flops are in the accumulator
(425 flops, 3.66 mW), capture (207 flops, 1.76 mW), the register file (274
flops, 1.50 mW), the tone table, the result store, the sequencer and the
stimulus. Their leaf buffers are the full-rate ones above.

Combinational logic (4.42 mW), SRAMs (1.18 mW) and leakage (0.017 mW) are
small beside these. The 9.65 mW that release 1.1 must recover is therefore
to be found in the full-rate buf_16 cells and in the ungated flops behind
them.

Checks and limits
-----------------

The script exits 1 on a missing or unreadable input, on a line of the power
table or the activity file that it cannot parse, on an instance that is in
the database but not in the table (or the reverse) or whose cell differs,
on a clock pin without activity, and when the groups differ from the table
by over 0.1%. On a copy of ``instances.tsv`` cut after 5,000,000 bytes it
stopped with::

  Error: power_breakdown.tcl: build/instances_cut.tsv line 45190: 2 fields, expected 6

and exit status 1. A copy cut at a line boundary (100,000 lines) stopped on
the first instance it lacks, and a copy of ``activity.tcl`` without its
closing loop stopped as cut short.

The load split rests on the check's switching power being 0.5 C V² f at
1.20 V, which the spot check above supports for one net only. Internal power
is not split into the input and output pins' parts. The saturating revision
was not analysed (its sign-off power is 38.81 mW).
