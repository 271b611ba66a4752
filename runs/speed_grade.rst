Speed grade of 160 MHz: release 1.1 at 6.25 ns, and the tree trials
=====================================================================

Release 1.1 at 6.25 ns
----------------------

Route-12's base databases (release 1.1, built for 7.042 ns) were timed by
sign-off with the release 1.2 limits and constraints (commit cf10f9a's
sources), in a scratch checkout whose build folder held route-12's results:
``signoff run signoff/maesteg_frm.toml --only sdc,constrained,exceptions,slack,clocks``.
The constraints, clocks and exceptions passed, and setup at slow failed::

    FAIL  slack        35 of 36 items passed, 86 s
            fail setup/func/slow_1p08V_125C: -0.77356 ns (at least 0),
            u_accumulator.g_bank[5].u_sram.u_macro/A_DOUT[45] to
            u_accumulator.g_bank[5].dout[45]$_DFF_P_/D; 472 of 16248 endpoints
            miss, by 79.17 ns in all
    PASS  sdc          23 of 23 items passed, 158 s

The worst path clocks bank 5 0.226 ns after its read register, through a
``buf_2`` leaf that ``flow/clock_fanout.tcl`` had put in front of the SRAM
because it took the macro for a register, and reaches the register through
three ``buf_4`` repeaters (0.66 ns of wire). Misses by class, from the setup
table of that run:

=============================================================  ========  =========
Start to end                                                   Worst ns  Endpoints
=============================================================  ========  =========
accumulator bank A_DOUT to ``g_bank[].dout``                    -0.774       276
``skid_valid`` to ``g_bank[].address``                          -0.719         8
``analysis_start`` to lane enables (sine, coef)                 -0.573        12
``operand_s1`` to ``product_low``                               -0.556         3
``word_odd_imag`` to ``operand_imag``                           -0.500         6
stimulus SRAM A_DOUT to ``dout``                                -0.471        17
``sample_select_out`` to ``sample_hold``                        -0.363         8
``product_carry`` to ``shifted_p``                              -0.223        32
``offset_negate`` to ``state_s1``, ``state_s2``                 -0.211        24
``u_regs.state`` to ``capture_delay``                           -0.102        10
tone table A_DOUT to ``data``                                   -0.042         8
=============================================================  ========  =========

Hold cells of route-12
----------------------

An OpenROAD script traced every ``sg13g2_dlygate4sd3_1`` of route-12's
``6_final.odb`` from the head of its chain to the pins it ends on: 2,444
chains of 2,840 cells. 1,571 chains end on scan inputs (SCD), 528 on D pins
(490 of them in the Goertzel bank), 140 on SRAM inputs, 29 on scan enables
and 697 on other logic. The scan paths are single wires between neighbours
on a chain, which miss hold wherever the second flop's branch is later than
the first's, and the flow repaired hold to 0.1 ns past zero.

Tree trials
-----------

Each trial ran the tree stage without timing repair on route-12's
``3_place.odb`` (the release 1.1 netlist, so 7,603 core_clk registers and
46 clock gates), then the sizing session and global routing, and
``scripts/tree_report.tcl`` read the tree at slow. Every trial put every
register 7 cells below the port, with no delay buffers.

=====  ===========================================================  =============  ==================
Trial  Tree                                                         Placement est  Global routes
=====  ===========================================================  =============  ==================
t1     leaf groups of 8 by count, 962 leaf drivers, root of 6       2.157 mean,    not routed
                                                                    1.79 to 3.48
t2     leaf groups of 8 within 60 um (2,187 clones), root of 8      2.077 mean,    1.763 mean,
                                                                    1.84 to 2.42   1.53 to 2.29
t3     groups within 100 um (1,457 clones), root of 4, buf_16       2.067 mean,    1.735 mean,
       levels 1 to 3 and buf_8 level 4                              1.72 to 2.48   1.43 to 3.80
t4     t3 with cuts along macro rows, SRAM pins as leaf drivers     2.030 mean,    1.716 mean,
                                                                    1.74 to 2.25   1.43 to 2.08
t4     the same tree, clock nets on Metal4 and Metal5               as above       1.614 mean,
                                                                                   1.40 to 1.84
=====  ===========================================================  =============  ==================

In t1 the groups were cut by count alone, and 388 of 962 leaves spanned more
than 100 um, one 866 um. t2 cut a group at its widest gap once it was
within 8 registers, at a cost of 2,187 clones. In t3 five level-4 nets in
the accumulator bands came 0.45 to 0.52 ns late, because each part of the
split straddled a bank row and its net was wired round the row's end. t4
cuts along the rows. The remaining late stages in t4 were the quadrant
buffers (0.34 ns) and level 3 (0.32 ns), whose nets lay mostly on Metal2
and Metal3. With the clock nets on Metal4 and Metal5 the stages fell to
0.33, 0.26 and 0.17 ns.

Two further ideas were tried and dropped. Sizing each level's buffers up or
down by the mean arrival of their registers, on the global routes, moved
the spread from 0.445 to 0.453 ns, since the spread is in single leaves,
not in subtrees. Hanging the SRAMs one level higher, for a lead of two
stages, found no level-3 net with room within 500 um for most of them.

On the sizing trial's database the gated registers arrived at 1.47 to 1.72 ns (1st to 99th
percentile) and the free-running ones at 1.41 to 1.64 ns behind ``buf_2``
leaves, so the free-running leaves are ``buf_1`` from then on. The earliest
registers are those on leaves of one or two registers.

The design review (``doc/design_review.rst``, R12-1 and R12-2) then showed
two faults of t4 that the tree report confirmed on its global routes: read
registers on other last-level nets than their SRAM came as little as
0.02 ns after it (0.24 ns needed), and the gates, driving up to eight
registers, gave clock edges of 0.346 ns at slow. Every gate and free leaf
now drives its group through a ``buf_2``, and each SRAM is grouped with the
leaf drivers of its read registers.

=====  ==============================================================  ===============================
Trial  Tree                                                            Global routes, at slow
=====  ==============================================================  ===============================
t6     leaf buffers behind the gates, SRAM groups on a branch of        1.626 mean, 1.32 to 2.17 ns,
       their own under the root                                         least lead 0.34 ns
t7     t6 with at most four read leaves to an SRAM buffer, two-stage    1.661 mean, 1.46 to 2.19 ns,
       free leaves                                                      least lead 0.12 ns (bank 6)
t8     t7 with the SRAM branch on the root's input net                  1.726 mean, 1.29 to 2.18 ns
t9     SRAM groups in the main split, on a last-level net of their      1.637 mean, 1.47 to 1.96 ns,
       own (read registers one level deeper)                            least lead 0.40 ns
t10    SRAM groups on level-3 nets, weighted by the sinks they take     1.696 mean, 1.36 to 1.86 ns,
                                                                        least lead 0.42 ns, 8 cells
t12    t10 with one trunk buffer instead of two                         1.856 mean, 1.39 to 2.09 ns
=====  ==============================================================  ===============================

t10 is the tree of release 1.2. Every register is 8 cells below the port,
the slowest register clock edge at slow is 0.175 ns (``buf_2``), and the
tree has no delay buffer and no dummy load. Its mean and spread on the
global routes miss the targets of 1.6 ns and 0.4 ns by 0.10 ns. A root of
four quadrants, as in t4, left no room in some level-3 parts for the SRAM
groups (FLW-0939), so the root takes seven parts. The separate SRAM branch
of t6 to t8 came 0.2 ns late or early against the rest wherever it was
tapped, and a single trunk buffer (t12) made the whole tree 0.16 ns later.

Route-14 then read 32.59 mW on the workload against the goal of 29.0 mW,
and the clock tree with its 1,499 gates took 17.56 mW of it. Every gate's
clock pin toggles in every cycle, and so does every level buffer above the
gates. Trial t13 ran the tree stage and global routing on route-14's own
placement (``3_place.odb`` of a00d707) with gate groups of at most 16
registers within 200 um, each clone feeding its registers through ``buf_2``
leaves of at most 8 within 100 um. The power figures come from
``flow/clock_power.tcl`` with route-14's sign-off activity on the tree
stage's database, at typical with placement wires. On route-14's own tree
stage that script read 32.80 mW, against the 32.59 mW from sign-off's table
on the final database.

==============================  ===================  ===================
Figure                          route-14 tree stage  t13
==============================  ===================  ===================
gates and clones                1,499                692
level buffers (buf_8, buf_16)   332 + 39 SRAM        182 + 14 SRAM
leaf drivers and leaf buffers   1,767 buf_2          1,639 buf_2
clock tree power                17.78 mW             10.79 mW
total power on the workload     32.80 mW             25.65 mW
mean arrival                    1.878 ns (final)     1.651 ns (global)
arrivals                        1.654 to 2.235 ns    1.401 to 1.872 ns
least SRAM lead                 0.414 ns (final)     0.530 ns
==============================  ===================  ===================

The SRAM lead grows by about 0.12 ns, because each clone now drives up to
five leaf buffers. Route-14's sign-off shows every SRAM input with at least
2.0 ns of setup at slow, and its read registers with 0.49 ns, so the larger
lead costs nothing that binds. t13 is the tree of the third run.

What was not run: none of the trials was routed in detail or extracted, and
none repaired timing, so their slack figures are not comparable with a run.
