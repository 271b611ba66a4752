Run route-9: release 1.1 candidate
==================================

Route-9 is ``make signoff`` of commit 356a4fa in a clean clone with an empty
``build/`` (base flow at 8 threads, the saturating revision's ECO at 4
threads, both sign-off runs with ``--record``). It is the first full run of
release 1.1: the gated RTL (``runs/clock_gating.rst``), the tree from small
buffers with the sizing session after the tree stage
(``runs/clock_tree_power.rst``), data edges repaired to 1.5 ns, and the
saturating revision's frozen check keeping placement. Route-8 (commit
9eca5b7) was stopped at the tree stage, where the in-stage sizing had left
three SRAM clock pins on one buf_2 at 0.62 ns, and 356a4fa moved the sizing
into a session of its own.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage (flow's own read, slow corner)
     - Setup (ns)
     - Hold (ns)
     - Route-7 at the same point
   * - tree stage, after its repair
     - -0.403
     - +0.066
     - (not recorded)
   * - after the sizing session (98 buffers sized up)
     - -0.602
     - -0.054
     - (no such step)
   * - global route, after repair and hold repair
     - -0.601
     - -0.298
     - -0.775, -0.218
   * - first detailed route, extracted
     - -0.956
     - -0.297
     - -1.329, -0.051
   * - third repair round (``5_2_route_mended``)
     - +0.018
     - +0.064
     - -0.063, +0.068
   * - final (``make final-timing``)
     - +0.018
     - +0.095
     - see ``runs/route7.rst``

The sizing session's loss of 0.2 ns came from the worst path's launch: the
``add_valid`` register's leaf got slower against its capture register (3.198
against 2.646 ns of clock), on the same add_valid fan-out as release 1.0's
worst path. The routing repairs recovered it. Detailed routing took 35
minutes (26 on route-7).

Base sign-off
-------------

``signoff run signoff/maesteg_frm.toml --record``: SIGNOFF FAIL, 27 checks
passed. ``goals`` failed only on the power goal's pending row, under which
nothing failed any more (the row is removed since), and ``clocks`` failed on
four items::

  fail port_skew/func/slow_1p08V_125C/core_clk: 0.66541 ns (at most 0.5),
       u_accumulator.bank_enable[6]$_DFF_PN0_/CLK at 3.362, mean 2.696;
       6 of 145 port registers over
  fail slew/func/typ_1p20V_25C: 167.38 ps (at most 150),
       u_stimulus.g_sram[1].address[1]$_DFFE_PP_/CLK; 1 of 7720 pins over
  fail port_skew/shift/slow_1p08V_125C/core_clk: 0.66541 ns (at most 0.6), ...
       1 of 145 port registers over
  fail slew/shift/typ_1p20V_25C: 167.38 ps (at most 150), ...

Every other check of the base passed, among them setup and hold at every
corner and mode, electrical, equivalence, gate-level simulation, bench,
mutants, coverage, IR drop (0.132%), routing, DRC (0 markers), LVS and the
power check. The project's checks in the same target passed: floorplan,
scan (7,720 of 7,720 flops on chains), four-state reset and TopMetal2.

Worst paths
~~~~~~~~~~~

The worst setup path at slow (+0.018 ns) is a stimulus SRAM's read into its
register at the macro edge. The SRAM's clock pin is reached at 2.500 ns
through a delay chain, and the register at 2.249 ns, so the SRAM is clocked
0.25 ns after its reader instead of 0.35 ns before it. From the sign-off
report (``timing/func/slow_1p08V_125C/setup.rpt``, trimmed)::

  Startpoint: u_stimulus.g_sram[3].u_sram.u_macro
  Endpoint: u_stimulus.g_sram[3].dout[0]$_DFF_P_
     4  250.2325    0.1358    2.3932 ^ delaybuf_29_core_clk/X (sg13g2_buf_16)
                    0.1064    2.4996 ^ u_stimulus.g_sram[3].u_sram.u_macro/A_CLK
     1    8.9413    5.5053    8.0048 ^ u_stimulus.g_sram[3].u_sram.u_macro/A_DOUT[0]
     1   47.8060    0.1941    8.1990 ^ wire16193/X (sg13g2_buf_4)
     1   49.6336    0.2328    8.4318 ^ wire13427/X (sg13g2_buf_4)
     1   48.2158    0.1700    8.6018 ^ wire13426/X (sg13g2_buf_8)
     1   48.8208    0.2039    8.8058 ^ wire13425/X (sg13g2_buf_4)
                              8.8147   data arrival time
     8   50.4530    0.2763    9.2886 ^ clkbuf_leaf_31_u_stimulus.player_clock/X (sg13g2_buf_2)
                              9.2908 ^ u_stimulus.g_sram[3].dout[0]$_DFF_P_/CLK
                             -0.3171    8.8324   library setup time
                                        0.0177   slack (MET)

Release 1.0's worst path, ``add_valid`` into ``g_bank[4].address[5]`` through
an a21o_1 driving 0.269 pF with a 1.69 ns edge, is gone: the repair of data
edges to 1.5 ns after the tree buffered 271 nets (354 buffers, on 336 slew
violations), and the worst data edge at
slow is now 0.548 ns (an SRAM address pin, against Liberty's 0.595 ns with
the flow's margin). The ``add_valid`` fan-out is still the worst path family
during the flow (the sizing session's -0.602 ns above).

The worst hold path at fast (+0.095 ns) is a Goertzel lane's scan path
(``operand_s2[17]`` to ``real_part[0][20]`` SCD through one hold cell),
between two gated branches of the same lane::

  u_goertzel_bank.g_lane[5].u_lane.operand_s2[17]$_DFF_P_/CLK   0.9597
  u_goertzel_bank.g_lane[5].u_lane.operand_s2[17]$_DFF_P_/Q     1.1023
  hold18600/X (sg13g2_dlygate4sd3_1)                            1.3472
  u_goertzel_bank.g_lane[5].u_lane.real_part[0][20]$_DFF_P_/SCD 1.3475 arrival
  u_goertzel_bank.g_lane[5].u_lane.real_part[0][20]$_DFF_P_/CLK 1.3206
  required 1.2527 after uncertainty, CRPR and hold time         slack 0.0948

Power
~~~~~

The power check's table (typical corner, whole workload run, the activity
of route-9's own gate-level workload run) adds up to 20.46 mW, against
38.65 mW for release 1.0. ``scripts/power_breakdown.tcl`` on route-9's
sign-off outputs gives:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Group
     - Release 1.0 (mW)
     - Route-9 (mW)
     - What changed
   * - clock tree
     - 19.80
     - 7.21
     - 894 buf_2, 71 buf_4, 1,311 buf_8, 13 buf_16, against 2,906 buf_16
   * - registers
     - 13.15
     - 8.26
     - 637 flops on the free-running clock (1,216 before) at 3.1 mW
   * - clock gates
     - 0.10
     - 0.11
     - 48 gates (43)
   * - SRAMs
     - 1.18
     - 1.18
     -
   * - other logic
     - 4.42
     - 3.71
     -
   * - all
     - 38.65
     - 20.46
     - 47% less

The breakdown of route-9 is in ``runs/route9_power.txt`` (the script's
output, trimmed to its tables).

The tree
~~~~~~~~

From the same breakdown: registers sit 12 to 24 cells below ``core_clk``
(median 17), and the 520 registers of the free-running register tree are the
ones at level 24. The tree builder put a chain of 15 buf_8 delay buffers
(``delaybuf_59`` to ``clkbuf_0_core_clk_regs``) ahead of that tree, and 72
delay buffers in all (45 in release 1.0), to balance it against the gated
branches, which are deeper now that five more gates hang from the macro
tree. So the release has more levels and longer delay chains than release
1.0, not fewer, and the register clock arrives 2.24 to 3.59 ns after the
port at slow (2.05 to 3.11 ns in release 1.0), as ``flow/clock_skew.tcl``
reads it on the sign-off extraction.

The port skew miss comes from that chain. The scan chains begin and end on
registers that are port registers (``scan_in`` and ``scan_out``), and six of
the chain ends are on the delayed free-running tree, up to 3.36 ns against a
mean of 2.70 ns. The slew miss is a buf_2 leaf of the stimulus SRAM 1
address registers, 0.167 ns at typical after routing, which the sizing at
placement estimates had left just inside its 0.18 ns at slow.

The SRAMs' early clock did not hold on the new tree. The flow's report of
the final database (``flow/clock_report.tcl``) gives the SRAM clock from
0.33 ns late to 0.31 ns early against its read registers, where the plan
asks for 0.35 ns early. The read paths still met setup.

The saturating revision (eco-route9)
------------------------------------

``eco/eco.tcl`` on route-9's base at 4 threads. Its structure checks found
the base as before (FLW-0995 for the four sign registers, DECODE found), and
every flag went on a free-running leaf of its band::

  FLW-0976 flag u_accumulator.overflow_even_i on clknet_leaf_61_core_clk_regs
  FLW-0976 flag u_accumulator.overflow_even_q on clknet_leaf_39_core_clk_regs
  FLW-0976 flag u_accumulator.overflow_odd_i on clknet_leaf_56_core_clk_regs
  FLW-0976 flag u_accumulator.overflow_odd_q on clknet_leaf_47_core_clk_regs
  FLW-0989 304 cells added
  first repair                setup +0.078 ns, hold +0.181 ns (placement estimates); 3 cells added
  FLW-0980 476 nets routed again
  second read (extracted)     setup -0.319 ns; 91 endpoints within 0.05 ns of zero or below
  second repair               setup +0.051 ns on its own read; 1 cell added, 23 base cells resized,
                              13 resizes undone for lack of room
  FLW-0991 68 nets routed again
  FLW-0992 0 base cells moved, 308 cells added in all

``signoff run signoff/maesteg_frm_eco.toml --record``: SIGNOFF FAIL, 25 checks passed; failed slack, clocks, power and ir; goals open. The frozen
check, which now keeps placement, passed 11 of 11 items with the 23 resized
cells, so the check itself holds the macros and the base cells. Setup at
slow missed on two endpoints::

  fail setup/func/slow_1p08V_125C: -0.013329 ns (at least 0),
       u_accumulator.add_index[0]$_DFF_P_/Q to u_accumulator.even_write_data[38]$_DFFE_PP_/D;
       2 of 16256 endpoints miss, by 0.02381 ns in all

The second repair read +0.051 ns on its own estimate, and sign-off's read of
the routed change is 0.064 ns worse. The clock
items fail as on the base, on the same tree (port register skew 0.674 ns,
the same leaf at 167.4 ps). Setup +2.052 and +2.703 ns at typical and fast,
hold +0.187, +0.152 and +0.091 ns, shift +3.885 ns; DRC 0, LVS clean;
equivalence and the RTL match against the resynthesised patched RTL; gate
simulation 24 of 24; mutants 28 of 30 and 20 of 20; coverage 99.04% and
98.08%; 41,122 logic cells, 63,262 placed. Scan (7,724 of 7,724 flops on
chains), four-state reset and TopMetal2 passed.

The power and drop checks stopped with an error::

  error: power.workload is plusargs, or one of the bench's runs:
         test=workload,cases=cases, test=back_to_back,then=overlap,cases=cases, ...

The locked power measurement names the run ``test=workload``, and the
revision's bench runs carried ``+cases=build/eco/src/tests/cases`` in their
plusargs and so in their names. ``eco/tb.patch`` now makes that folder the
bench's default and ``eco/design.json`` drops the plusarg, so the runs keep
the base's names. ``make eco-src`` and ``signoff run
signoff/maesteg_frm_eco.toml --only bench,power,ir --out
build/signoff/eco_power`` in route-9's checkout, on the same database: bench
16 of 16, power 20.51 mW, IR drop 0.133%. The full configuration has not run
again with the change.

Clock skew
~~~~~~~~~~

OpenSTA's own reading at slow on the sign-off extraction
(``flow/clock_skew.tcl``): latency 2.029 ns (an accumulator SRAM's clock pin)
to 3.589 ns (``even_write_data[21]``), skew 1.559 ns; the largest setup skew
pairs a register at 3.397 ns with the Goertzel bank's control gate, whose
clock pin sits 1.120 ns down the tree. On route-7 the same script read
register arrivals from 2.05 ns (Goertzel lane registers) to 3.11 ns
(accumulator bank enables and even write data), which is the 1.0 ns figure
of release 1.0: the spread of register clock arrivals at slow, with the
accumulator's free-running registers at its late end.
