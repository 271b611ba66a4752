Run route-10: release 1.1 with the balanced clock tree
======================================================

What ran
--------

``make signoff`` of commit 6bac973 in a clean clone with an empty build
folder (base flow 8 threads, sign-off ``-j 7``), started 07:51 UTC. The
commit adds to route-9's 356a4fa the balance of the clock tree after sizing
(``flow/clock_balance.tcl``, run in the sizing session with the SRAMs hung
on the balanced tree again and sized once more), the clock sizing on the
first routed extraction (``flow/route_repair.tcl``, round 1), the ECO's
repair rounds that hold resizes which found no room, and an empty pending
list. The RTL, the constraints and every stage before the tree are those of
route-9, and so is the tree stage's database (``4_1_cts.odb`` has route-9's
MD5 sum, 452d8d5445f7...); the sizing session printed the same lines as
trial t10 on route-9's database (``runs/clock_tree_power.rst``).

The base flow finished at 10:05 and its sign-off at 10:42 with SIGNOFF PASS.
The saturating revision's ECO in the same ``make signoff`` stopped in the
second repair's second round with ``RSZ-0074`` (a net whose pins an undone
resize had changed under the repair's global routes), so ``make signoff``
did not finish. Commit b4ed46f routes the touched nets globally again before
each later round; the ECO and its sign-off were then run with ``make
eco-signoff`` of b4ed46f in a second clean clone whose build folder holds a
copy of route-10's base results (``build/flow/{results,logs,reports,objects}``
of the base). b4ed46f changes only ``eco/eco.tcl`` against 6bac973, which no
step of the base reads, so the base is the one that ``make signoff`` of
b4ed46f builds; that was not run as one command. The saturating revision's
part of this record is eco-route10.

The base (route-10)
-------------------

``signoff run signoff/maesteg_frm.toml --record``::

  SIGNOFF PASS maesteg_frm: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record

The project's checks in the same target passed: floorplan, scan (7,720 of
7,720 flops on chains), four-state reset and TopMetal2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Route-9
     - Route-10
   * - setup at slow, typical, fast (func)
     - +0.018, +2.054, +2.705 ns
     - +0.018, +2.212, +2.753 ns
   * - hold at slow, typical, fast
     - +0.187, +0.148, +0.095 ns
     - +0.252, +0.160, +0.098 ns
   * - scan shift setup at slow
     - +3.889 ns
     - +3.775 ns
   * - port register skew at slow (func 0.5, shift 0.6 ns)
     - 0.665 ns, 6 of 145 over
     - 0.443 ns (``u_sequencer.analysis_start``), 0 over
   * - clock-pin slew at typical (150 ps)
     - 167.4 ps, 1 pin over
     - 111.8 ps, 0 over
   * - mean register clock arrival at slow
     - 2.696 ns
     - 2.320 ns
   * - clock skew figure
     - 1.222 ns
     - 0.794 ns
   * - power on the workload (typical)
     - 20.46 mW
     - 20.04 mW
   * - IR drop
     - 0.132%
     - 0.120%
   * - logic cells, placed cells
     - 40,973, 62,952
     - 40,973, 63,212
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

Worst paths
~~~~~~~~~~~

Setup at slow (+0.018 ns) is the read of accumulator bank 5 into
``u_accumulator.g_bank[5].dout[45]``: the SRAM's clock pin is at 2.743 ns and
its read register's at 2.517 ns, so this SRAM is clocked 0.226 ns late at
sign-off, and its 5.6 ns clock-to-output then leaves 0.018 ns. Hold at fast
(+0.098 ns) is the capture input ``rx_data[43]`` into
``u_capture.rx_data_port[43]``. The recovery paths from the core reset
synchroniser keep 3.6 ns.

The tree
~~~~~~~~

From ``scripts/power_breakdown.tcl`` on route-10's sign-off outputs
(``runs/route10_power.txt``): registers sit 11 to 19 cells below
``core_clk`` (median 13), against 12 to 24 (median 17) on route-9 and 14 to
18 in release 1.0; the 520 registers of the free-running register tree are
the ones at level 19, behind a chain of eight delay buffers
(``delaybuf_64`` to ``delaybuf_71``) that the balance kept because the
earliest of those registers would otherwise come before the floor. 43 delay
buffers remain (0.94 mW), against 72 on route-9 (1.46 mW) and 45 in release
1.0. The mean register clock arrival at slow is 2.32 ns (route-9 2.70,
release 1.0 2.31).

The SRAMs' early clock holds for the stimulus SRAMs, the result store and
the tone table (0.30 to 0.45 ns ahead of their read registers at slow on the
flow's final database, ``flow/clock_report.tcl``), and not for the
accumulator banks: banks 0 to 3, 5 and 7 come 0.005 to 0.053 ns ahead at
slow on that report and up to 0.020 ns behind at fast, banks 4 and 6 0.18
and 0.20 ns ahead. Sign-off's timing puts bank 5 0.226 ns late (above). The
banks are hung on level-3 and level-4 nets 440 to 800 um away, whose wires
``flow/sram_clock.tcl`` counts at 7 ps per 100 um; the routed wires are
slower than that.

Power
~~~~~

The power check's table (typical corner, the whole workload run, the
activity of route-10's own gate-level workload run) adds up to 20.04 mW:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Group
     - Release 1.0 (mW)
     - Route-9 (mW)
     - Route-10 (mW)
   * - clock tree
     - 19.80
     - 7.21
     - 6.81
   * - registers
     - 13.15
     - 8.26
     - 8.27
   * - clock gates
     - 0.10
     - 0.11
     - 0.11
   * - SRAMs
     - 1.18
     - 1.18
     - 1.18
   * - other logic
     - 4.42
     - 3.71
     - 3.68
   * - all
     - 38.65
     - 20.46
     - 20.04

The clock tree has 891 buf_2, 72 buf_4, 1,269 buf_8 and 28 buf_16 cells,
524 inverters and 48 gates; 637 registers stay on the free-running clock
(3.10 mW) and 7,083 are gated (5.17 mW).

The saturating revision (eco-route10)
-------------------------------------

``make eco-signoff`` of 62ac0b8 on the copy of route-10's base (ECO 8
threads, sign-off ``-j 7``). eco.tcl's structure checks found the base's
sign registers as before; the first repair resized nothing, 304 cells for
the change and 2 from the repair. The second repair, on the routed change's
own extraction, read +0.073 ns, and one resize found no room and was undone
(+0.038 ns after it). Its second round stopped at its first command with
``RSZ-0074`` on ``eco_odd_i_set_9`` (a net whose global route the resizer
found short of its pins) and was reported (``FLW-0998``), so the repair
ended with its first round: 306 cells added, 0 base cells moved or resized.
The commit before (b4ed46f) routed the touched nets globally again before
the second round; that did not mend the net, and the first ECO of route-10
(``make signoff`` of 6bac973, whose eco.tcl had no guard) stopped there.

``signoff run signoff/maesteg_frm_eco.toml --release`` on that database
(started while the ``--record`` run was at work, so that its record check
read the earlier ECO rows of ``runs/signoff.csv``)::

  FAIL  slack   setup/func/slow_1p08V_125C: -0.073025 ns (at least 0),
        u_accumulator.add_index[0]$_DFF_P_/Q to
        u_accumulator.even_write_data[38]$_DFFE_PP_/D;
        13 of 16256 endpoints miss, by 0.3379 ns in all
  FAIL  record  power_mw not in runs/signoff.csv (route-9's ECO rows had
        no power figure)
  SIGNOFF FAIL maesteg_frm_eco (not signed off): 29 passed

Every other check passed: frozen 11 of 11 with placement kept (0 changes),
goals (306 cells added or moved, at most 400; power 20.10 mW, at most
29.0), clocks (port register skew 0.445 ns, clock-pin slew 111.8 ps),
electrical, DRC, LVS, IR drop (0.121%), equivalence and the RTL match
against the resynthesised patched RTL, gate-level simulation 24 of 24,
bench, mutants 28 of 30 and 20 of 20, coverage 99.04% and 98.08%. Setup
+2.206 and +2.752 ns at typical and fast, hold +0.254, +0.160 and +0.098 ns,
shift +3.765 ns; 41,122 logic cells, 63,523 placed.

The miss is the clamp's path of release 1.0's and route-9's ECOs. Its
second repair judges sizes and swaps on the routed change's extraction and
global-route estimates for the nets it touches, and sign-off's read of the
rerouted change is 0.111 ns worse than that estimate here (0.064 ns on
eco-route9). The repair rounds that were to recover undone resizes could not
run. The item is in ``signoff/pending``.

The project's checks of the saturating revision, run by hand on
eco-route10's ``6_final.odb`` and GDS beside the ``--record`` run: ``make
check-scan`` (7,724 of 7,724 flops on chains, SCAN CHECK PASS), ``make
eco-xprop`` (XPROP CHECK PASS) and ``make check-tm2`` (TM2 CHECK PASS). The
``--record`` run of the saturating revision had not finished when this
record landed; ``runs/signoff.csv`` keeps route-9's rows for it.
