Clock tree trials for release 1.1
=================================

Release 1.0's tree was all sg13g2_buf_16, because the tree builder picks
the strongest buffer when it is given no list, and its 471 free-running cells
took 15.1 mW of the 38.65 mW (``runs/power_release_1_0.rst``). We rebuilt the
tree stage on route-7's repaired placement (``3_6_place_repair_timing.odb``
of run route-7, so the RTL of release 1.0) with other buffer lists, and
judged each tree at the end of the tree stage (``4_1_cts.odb``, after its
timing repair) before routing any of them. Each ran at 4 threads beside
the others.

Power is estimated by ``flow/clock_power.tcl``: the typical corner's
Liberty, placement parasitics, and the pin activity of route-7's sign-off
power check, by pin name. Tree cells that route-7 did not have take the
activity of the gate or clock above them. On route-7's own tree stage it
reads 38.10 mW against the sign-off figure of 38.65 mW, so the estimates run
about 1.5% low. Timing and insertion delay are from
``flow/clock_report.tcl`` (slow corner, placement parasitics).

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 10 12 14 12

   * - Trial
     - Buffers (list, root, leaf)
     - Power (mW)
     - Tree at full rate (mW)
     - Setup, hold (ns)
     - Insertion at slow (ns)
     - Hold cells
   * - tC
     - buf_16 only (release 1.0)
     - 37.76
     - 14.56
     - +0.053, +0.209
     - 2.35 to 2.99
     - 1,485
   * - tB
     - buf_4 to buf_16, root buf_16, leaf buf_4
     - 31.22
     - 9.43
     - +0.015, +0.176
     - 2.36 to 3.18
     - 1,609
   * - tA
     - buf_2 to buf_8, root buf_8, leaf buf_4
     - 28.36
     - 7.34
     - +0.068, +0.199
     - 2.49 to 3.25
     - 1,510
   * - tD
     - as tA, 400 um between buffers
     - 28.29
     - 7.39
     - -0.391, +0.163
     - 2.33 to 2.96
     - 1,700
   * - tF
     - buf_2 and buf_4, root buf_8, leaf buf_4
     - 27.66
     - 6.94
     - +0.030, +0.079
     - 2.99 to 3.77
     - 1,635
   * - tE
     - buf_2 to buf_8, root buf_8, leaf buf_2
     - 27.20
     - 6.62
     - +0.024, +0.183
     - 2.47 to 3.30
     - 1,664
   * - tL
     - as tE, sized to a 0.18 ns edge, data edges to 1.5 ns
     - 27.34
     - 6.65
     - +0.016, +0.125
     - 2.47 to 3.30
     - 1,590

The setup and hold figures are those that the tree stage leaves for the
routing repairs, which on route-7 took +0.053 ns here to +0.038 ns at sign-off.
tD's longer buffer spacing left a hold miss of 2.10 ns before repair and
-0.391 ns of setup after it, and tF's trunk of buf_4 cells added 0.5 ns of
insertion, so neither was taken further. tE's buf_2 leaves cost nothing in
timing against tA's buf_4 and saved another 1.2 mW.

tE left 30 clock pins over 0.18 ns at the slow corner, most of them SRAM
clock pins that ``flow/sram_clock.tcl`` hangs on a buf_2 leaf. tL adds
``flow/clock_sizing.tcl``, which sizes such buffers up one step at a time
after the SDC has been read against the tree (35 and then 4 buffers, after
which every edge over 0.18 ns sits behind a buf_16 on a long trunk wire,
0.272 ns at worst at this stage). Sizing before the SDC was read saw ideal
edges on part of the tree and left an SRAM clock pin at 0.72 ns. tL also
repairs data edges to 1.5 ns after the tree (286 slew violations, 251
buffers), for the a21o_1 of release 1.0's worst path.

Three other tries changed nothing or were worse. ``-balance_levels`` is
obsolete in this tree builder (CTS-0132) and ``-delay_buffer_derate 0`` still
inserted the same 47 delay buffers (both stopped during repair).
``-no_insertion_delay`` (tI) left the gated branches unbalanced, with a
4.15 ns hold miss before repair, and was stopped. ``-sink_clustering_levels 2``
gave the same sizing lines as tL's configuration and was not judged further.

The flow takes tL's configuration (``flow/config.mk``, Clock tree). The
estimates above are on release 1.0's RTL. The release's own figures are
those of its sign-off run.

Balance after sizing (trial t10, on route-9's tree stage)
---------------------------------------------------------

Route-9 failed the port register skew (0.665 ns at slow against 0.5 ns) and
kept 72 delay buffers in its tree. Read with a per-gate report of route-9's
``4_cts.odb`` (placement estimates, slow corner), every gated branch and the
free-running register tree carried 0 to 13 delay buffers, and the register
arrivals ran from 2.48 to 3.38 ns: the tree builder balanced its branches on
the delays of the buf_2 to buf_8 tree that it built, and the sizing session
after it sped the branches up by different amounts, so the delay buffers it
had put in no longer balanced anything. The six scan chain ends that failed
sit on the free-running register tree, behind 13 of them.

``flow/clock_balance.tcl`` runs in the sizing session, after the sizing. The
floor is the earliest arrival of a core_clk register with no delay buffer
above it; each round times the tree again and takes out, from the root down,
every delay buffer whose registers all stay at or after the floor without it
and whose driver keeps to the fanout limit of 8. The SRAMs are then hung on
the balanced tree again by ``flow/sram_clock.tcl`` and the sizing runs once
more for the new loads. Trial t10 ran that session on route-9's
``4_1_cts.odb`` (commit d123ba8's scripts, 4 threads):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At the tree stage (placement estimates, slow)
     - Route-9
     - t10
   * - delay buffers
     - 72
     - 43 (29 taken out in 10 rounds)
   * - core_clk register arrivals
     - 2.56 to 3.50 ns after sizing
     - 2.52 to 3.16 ns, mean 2.78 ns
   * - free-running register tree
     - 2.99 to 3.38 ns, 23 cells below the port
     - 2.56 to 2.97 ns, 18 cells below the port
   * - worst setup / hold before repair
     - -0.602 / -0.054 ns
     - -0.439 / -0.091 ns
   * - clock power estimate (``flow/clock_power.tcl``, route-9's activity)
     - 6.97 mW of 20.08 mW
     - 6.62 mW of 19.73 mW

The first version counted the ring_clk registers into the floor (0.77 ns),
took out all 72 delay buffers, and left the registers from 0.77 to 3.48 ns
with SRAM clock nets of up to 1,233 um; the floor is now taken over the
core_clk tree only.

t10 then ran global routing with its repair and the hold session (4
threads). Worst setup -0.598 ns and hold -0.065 ns after them (route-9:
-0.601 and -0.298 ns), with the change's room on the write-data registers;
2,783 clock tree cells and 2,603 hold cells. On the global routes, the 147
port registers (the registers with a path from or to a port in route-9's
sign-off timing table, ``timing/func/slow_1p08V_125C/sta.tsv``) came at most
0.471 ns from the mean register arrival (``u_accumulator.bank_enable[6]``),
where the same estimate on route-9's global-routed database gives 0.734 ns
and route-9's sign-off read 0.665 ns. The SRAMs' clock came 0.08 to 0.62 ns
ahead of their read registers at slow (``flow/clock_report.tcl`` on the
global-routed database), none late, where route-9's final database ran
from 0.33 ns late to 0.31 ns early; the accumulator banks 0 to 4 are hung on
level-3 and level-4 nets 440 to 800 um away, whose wire the selection's 7 ps per
100 um underestimates, and keep only 0.08 to 0.11 ns of the 0.35 ns lead.
