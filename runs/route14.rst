Route-14: release 1.2's base at 6.25 ns, 0.096 ns short at slow
================================================================

Route-14 is ``make signoff`` of a00d707 in a clean clone with an empty build
folder, base flow on 8 threads, started at 03:41 UTC. It carries the t10
tree (``runs/speed_grade.rst``), the RTL of ``runs/rtl_160.rst`` with the
Goertzel lanes' prefix adders, and the late change with its clamp after the
write-data registers. The base flow ran to the final database and the GDS
(06:16). The saturating revision's ECO stopped at its first check (below),
and the base's sign-off run had not ended when this record was written. Later commits
change comments, documents and records only.

Timing
------

Setup at slow in the functional mode, read by the project's STA on each
saved stage (ideal clocks at placement, the global routes, then each routed
stage's own extraction):

==============================  ==========  ==========  =====================================
Stage                           WNS ns      TNS ns      Worst class
==============================  ==========  ==========  =====================================
placement (3_6, ideal clocks)   -0.032      -0.049      flow's report
global routes (5_1_grt)         -0.587      -7.14       ``capture_set`` to ``even_write_data``
first detailed route            -1.642      -13.26      ``sample_select_high`` to ``sample_hold``
repair round 1                  -1.313      -55.89      ``sample_index`` to the lane enables
repair round 2                  -0.274      -6.34       ``phase`` to set-gate clone enables
final (flow's extraction)       -0.096      -0.272      ``capture_set`` to ``odd_write_data``
==============================  ==========  ==========  =====================================

The flow's last report (``make final-timing``, each corner's extraction read
by that corner alone) gives setup -0.096 ns at slow and +1.987 ns at fast,
and hold +0.247 ns at slow and +0.053 ns at fast, for ``core_clk``. Six
endpoints miss::

    -0.096    2 u_sequencer.capture_set -> u_accumulator.odd_write_data[]
    -0.072    1 u_goertzel_bank.sample_index[] -> u_goertzel_bank.sample_read
    -0.042    1 u_accumulator.add_pair_even -> u_accumulator.even_write_data[]
    -0.022    2 u_sequencer.capture_set -> u_accumulator.even_write_data[]

The worst path (``runs/worst_setup_route14.txt``) runs from the sequencer's
``capture_set`` through the pair select, the bank read mux and the 24-bit
add into a write-data register. ``capture_set`` selects the DOUT mux of
every accumulator bit and cannot be copied inside the accumulator without a
new port (``runs/rtl_160.rst``). None of the Goertzel loop's stages misses
any more, and no SRAM read path misses. At this figure the base would meet
timing with a period of about 6.35 ns (157 MHz), which is an estimate from
the slack, not a run.

Clock tree
----------

``scripts/tree_report.tcl`` on the final database with the flow's slow
extraction (``runs/tree_route14.txt``), beside release 1.1's base read the
same way with sign-off's extraction (``runs/tree_route12.txt``):

==========================================  ==================  ==================  ==================
Figure                                      Target              Route-14 (1.2)      Route-12 (1.1)
==========================================  ==================  ==================  ==================
Mean core_clk register arrival at slow      at most 1.6 ns      1.878 ns            2.436 ns
Cells from the port to a register           at most 12          8 (all registers)   10 to 18
Spread of register arrivals, SRAMs apart    at most 0.4 ns      0.581 ns            0.833 ns
Delay buffers, dummy loads                  none                0, 0                43, 677
Hold cells (``sg13g2_dlygate4sd3_1``)       under 1,452         583                 2,905
Least SRAM lead over its read registers     0.24 ns needed      0.414 ns            0.039 ns, mean
Slowest register clock edge at slow                             0.180 ns            
==========================================  ==================  ==================  ==================

Sign-off's own mean arrival figure for route-12 was 2.32 ns; the project's
script counts only core_clk register clock pins and reads 2.436 ns. Each
free-running group hangs on a ``buf_2`` leaf driver and a ``buf_2`` leaf
buffer in series. They balance the 134 free-running groups against the
1,499 gated ones, whose gate and gate buffer stand in the same place, and
they are the only buffers in series below the last level.

The mean and the spread miss their targets. On the global routes the tree
read 1.758 ns and 0.530 ns, and the trials on route-12's placement 1.70 ns
and 0.50 ns (t10). The latest registers sit on the SRAM buffers and in the
north-west accumulator bands, the earliest on lightly loaded leaves. Three
tree designs were measured on global routes before this run (t4, t9 and
t10, ``runs/speed_grade.rst``), and none met 1.6 ns and 0.4 ns.

The hold cells by the pin that their chain ends on (448 of 583 chains end on
repair buffers, whose unit the script does not trace):

=================  ==================  ======
Unit               End                 Chains
=================  ==================  ======
u_goertzel_bank    register SCD            64
u_accumulator      SRAM A_ADDR             46
u_goertzel_bank    register D              37
u_tone_table       SRAM A_DIN              27
u_result_store     SRAM A_DIN              15
others             register and SRAM       27
(repair buffers)   logic                  448
=================  ==================  ======

Sign-off of the base, as far as it ran
--------------------------------------

The base's sign-off run (``signoff-base``, ``--record``) had passed 21
checks when this record was written, and its slack check read what the
flow read::

    OPEN  slack        35 of 36 items passed, 187 s
            fail setup/func/slow_1p08V_125C: -0.096227 ns (at least 0),
            u_sequencer.capture_set$_DFFE_PN0P_/Q to
            u_accumulator.odd_write_data[45]$_DFFE_PP_/D; 6 of 18549 endpoints miss

Hold at fast is +0.053 ns (``u_regs.memory_wdata[9]`` to the tone table's
``A_DIN[41]``). The setup endpoints by slack band and unit at slow are in
``runs/slack_bands_route14.txt`` (``scripts/slack_bands.py`` on sign-off's
timing table): 6 below zero, 9 within 0.1 ns, 30 within 0.25 ns.

The power check passed its items, but the power on the workload at typical,
summed from its per-instance table (``power/instances.tsv``), is 32.59 mW
against the goal of at most 29.0 mW (release 1.1: 20.04 mW at 142 MHz).
The goals check had not run, so this sum is the project's, not sign-off's
figure:

==============================  ===========  ===========================
Group                           Route-14     Release 1.1 base (route-12)
==============================  ===========  ===========================
Clock tree and clock gates      17.56 mW     6.92 mW
Registers                       9.59 mW      8.27 mW
Other logic                     4.19 mW      3.68 mW
SRAMs                           1.26 mW      1.18 mW
All                             32.59 mW     20.04 mW
==============================  ===========  ===========================

The clock's share grew because the 1,499 gate clones and everything above
them, including the buf_16 levels, now toggle in every cycle, where release
1.1 stopped whole gated subtrees below 48 gates. The 1.13 times faster
clock adds the rest.

The saturating revision
-----------------------

The ECO stopped at its structural check of the base, before adding any
cell::

    [INFO FLW-0965] 11 endpoints within 0.05 ns of zero or below before the change
    [ERROR FLW-0994] eco.tcl: _75794_ gates a sign register's sum and is no nand3

In route-14's netlist one sign register's hold gate takes the sum through
an ``sg13g2_nand3b_1`` (one input inverted), where ``eco/eco.tcl`` expects
the ``nand3`` of ``add_valid`` and the two sum terms that every earlier base
had. The script stops there by design, so there is no saturating revision
of release 1.2 yet. The script must learn the inverted input (its parallel
nand2 of the sum's two terms becomes a nand2b) and run again on this base.

What was not run or not finished
--------------------------------

The base's sign-off run (``signoff-base``) was still in its remaining
checks (DRC, LVS, IR, goals among them) and the project's own checks on the
routed database had not started when this record was written, and no
``--release`` run was started. The saturating revision was not built. The worst hold path was not excerpted.

