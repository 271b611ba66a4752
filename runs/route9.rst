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

``signoff run signoff/maesteg_frm.toml --record``: SIGNOFF FAIL, with one
check failing, ``clocks``, on four items::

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
mutants, coverage, IR drop, routing and LVS, and the power check.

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
