Sign-off of the first routed revision
=====================================

The first routed database (run ``route-1``, flow at commit 866b2e0, RTL at
its freeze commit efb5df4) was signed off with the project's configuration,
in groups side by side so that the long decks did not hold up the rest::

  signoff run signoff/maesteg_frm.toml --only gatesim
  signoff run signoff/maesteg_frm.toml --only size,equiv,rtl,structure,crossings
  signoff run signoff/maesteg_frm.toml --only timing
  signoff run signoff/maesteg_frm.toml --only layout
  signoff run signoff/maesteg_frm.toml --only decks
  signoff run signoff/maesteg_frm.toml --only lock,design,bench,goals,faults,record,rebuilt,levels,frozen

The function, logic and layout groups pass, with LVS clean, the static drop
at 0.14% of the supply fed at the chip's TopMetal2 crossings, and 33.1 mW on
the workload. Timing fails at one path group, and the electrical checks fail
on slew, capacitance, fanout and port buffers::

  FAIL  slack        35 of 36 items passed
        fail setup/func/slow_1p08V_125C: -1.731 ns (at least 0),
        u_regs.read_source[0]$_DFFE_PP_/Q to u_regs.response_rdata[14]$_DFFE_PP_/D;
        125 of 16045 endpoints miss, by 79.81 ns in all
  FAIL  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 413.33 ps (at most 150), u_regs.tone_enable$_DFF_PN0_/CLK
  FAIL  electrical   0 of 19 items passed
        fail slew/func/slow_1p08V_125C: 163 pins over; worst _65915_/A1 4.869 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 80 pins over; worst u_accumulator.read_data[31]$_DFF_P_/Q 479.1 fF
        fail fanout/func/slow_1p08V_125C: 5 pins over; worst clkbuf_0_u_accumulator.g_set_gate[0].u_clock_gate.gated_clk_odd/X 32
        fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2] ...

The first run of ``rtl`` failed on 163 registers and 16 SRAM inputs that
synthesis had merged (the enables of paired banks, and the select copies that
each lane keeps for fan-out), which the check matched by name. With those
registers under ``[[retimed]]`` it passes, with 2 of 25,809 compare points
resting on 20,000 random cycles.

Cause and next fix
------------------

All 125 failing setup endpoints are the ring read path in ``frm_regs``. The
read-data mux takes the stimulus, tone-table and result read registers, which
sit at the south-west, north-east and middle of the block, and the select
register's fan-out into that mux takes most of the period before the wires
across the block. The ring gives a read 16 ring cycles, about 90 core cycles,
so one more register stage between the sources and the mux costs nothing at
the ports. That is an RTL change after freeze, and this report is its reason.

The slew and capacitance misses sit on nets across the accumulator rows,
which the final reroute lengthened after the last repair, and on the tie
nets of the SRAMs' BIST inputs at the fast corner. The fanout misses are the
first buffer under five clock gates. The flow's next round repairs design
rules after the last reroute, splits the tie nets and clusters the gated
branches at 8.

============================  ============
Figure                        route-1
============================  ============
Setup, func, slow (ns)        -1.731
Setup, func, typical (ns)     +1.931
Setup, func, fast (ns)        +2.937
Hold, worst corner (ns)       +0.026
Clock latency, slow (ns)      2.358
Clock skew (ns)               0.683
Port register skew (ns)       0.269
IR drop                       0.14%
Power (mW)                    33.1
Placed cells                  60,564
Utilization, final            55.7%
Router violations             0
============================  ============

The kit's DRC deck, main and extra rules, took 35 minutes and found 5,116
markers, all on the seam where the two accumulator sandwiches meet::

  FAIL  drc          3 of 6 items passed, 2109 s
        fail rule/M2.b: 3375 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (1071.43, 1112.54) ...
        fail rule/M4.b: 283 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 um.' ...
        fail rule/NW.b1: 1458 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' ...

Rounding each macro row down to the grid left the two rows 0.08 um apart,
so the shapes at their edges broke the spacing rules. The macro placement now
leaves 5.04 um between them (``runs/route.rst``), which has not yet been
through the flow.

The project's own checks passed on the same database: the scan shift through
all eight chains (seven of 1,072 flops on core_clk, one of 117 on ring_clk)
and the four-state reset simulation.
