RTL timing changes for 160 MHz
==============================

Release 1.2 runs core_clk at 6.25 ns with the ports, SRAMs, function and
cycle behaviour of release 1.1. Route-12's routed base, timed by sign-off at
6.25 ns at the slow corner (1.08 V, 125 C, 5% OCV, 0.21 ns setup
uncertainty), misses setup on 472 endpoints. The SRAM DOUT paths (-0.774 ns)
and the stimulus reads (-0.471 ns) depend on the clock lead of the macros and
are left to the clock tree. The logic paths below have structural causes in
the RTL, either one register with a large fanout or two multiplier stages of
unequal depth. Every change is an internal retiming or restructuring, so the
block's ports behave exactly as before in every cycle.

Route-12 at 6.25 ns
-------------------

Worst slack and failing endpoints per class, from the setup report of that
run:

===================================================================  ========  =========
Class (start to end)                                                 Slack ns  Endpoints
===================================================================  ========  =========
``u_accumulator.skid_valid`` to ``g_bank[].address[]``                 -0.719          8
``g_lane[].u_lane.operand_s1[]`` to ``product_low[]``                  -0.556          3
``u_accumulator.sample_select_out[]`` to ``sample_hold[]``             -0.363          8
``g_lane[].u_lane.product_carry[]`` to ``shifted_p[]``                 -0.223         32
``g_lane[].u_lane.offset_negate`` to ``state_s2[]``, ``state_s1[]``    -0.211         13
``u_accumulator.add_valid`` to ``g_bank[].address[]``                  -0.151          1
``u_accumulator.add_index[]`` to ``even_write_data[]``                 -0.038          1
===================================================================  ========  =========

Accumulator
-----------

``skid_valid`` drove the 64 data muxes, the nine index muxes, the issue
decision and, through the muxed index parity, every bank's read select and
address enable. A read only issues when its index parity equals ``phase``, so
the read select now takes ``phase`` directly. The skid's issue is decoded
when the skid loads (the phase turns in the same edge), and the index muxes
take a copy of ``skid_valid`` of their own (``skid_select``). The copies sit
in blocks with keep, and the synthesised netlist holds ``skid_valid``,
``skid_select`` and ``skid_issue``.

``add_index[0]`` selected both lanes' DOUT muxes (96 bits) besides the write
selects and the address muxes. Each lane's mux now has its own copy of the
pair bit (``add_pair_even``, ``add_pair_odd``), which also puts the late
change's clamp behind a lighter select.

The analysis output was an 8:1 mux of 48 bits on the three bits of
``sample_select_out``. The select is now decoded to one-hot a stage earlier,
in one copy for bits 23:0 and one for bits 47:24, so no select bit drives more
than 24 AND gates.

Goertzel lane
-------------

The multiplier's first stage decoded the Booth digits from ``operand_mult``
and then drove 32 row muxes with each decoded select, while every bit of
``operand_s1`` had 19 loads. The digits are now decoded before the operand
register (``digit_one``, ``digit_two``, ``digit_high`` replace
``operand_mult``), and the multiplicand is held in two kept copies, rows 0
to 3 on ``operand_s1`` and rows 4 to 8 on ``operand_upper``. Both copies,
like the accumulator's pair and select copies, are still separate registers
in the synthesised netlist.

The second stage added the 28-bit carry-save pair as one ripple chain and then
shifted it. Writing a parallel-prefix adder in the RTL did not help, because
technology mapping rebuilt one chain from it. The sum is now a carry-select
add split at bit 34, with keep on the three partial sums so that the split
survives mapping.

The loop's add stage took ``offset_add`` and ``offset_negate`` into 30 muxes
and XOR gates before a four-term add. The offset term is now formed in the
stage before and registered (``offset_term``), so the add starts from
registers. The loop stays four cycles from state to state.

Saturating revision
-------------------

The late change's clamp tested the wrapped sum's sign, so its select came at
the end of the 24-bit carry chain. The sample is sign-extended from 16 bits,
so a sum can only overflow when the base and the sample have one sign,
bits 22:16 of the base are all ones (all zeros for a negative sum) and the
carry out of bit 15 agrees. The patch now splits each sum at bit 16 and
detects overflow from that carry, eight bits before the sum's sign. A Yosys
SAT proof of the old and the new clamp over every base, sample and
first-period input gives the same sum and the same flag. The gate-level
clamp that ``eco/eco.tcl`` builds on the routed database still starts from
the wrapped sign, so the ECO's routed timing does not change until that
script follows the patch.

Synthesis-only estimate
-----------------------

We ran ``make synth`` on cf10f9a and on this change and timed each
``1_2_yosys.v`` with OpenSTA at the slow corner, with the slow Liberty files
of ``flow/config.mk`` and ``constraints/maesteg_frm.sdc`` in func, ideal
clocks and no wires. This is only an estimate. It sees fanout only as pin
load and says nothing about placement or routing, which is where route-12
lost most of its slack.

==============================================  ======  ======
Worst slack in ns, class                        Before  After
==============================================  ======  ======
skid registers to ``g_bank[].address[]``        +3.863  +3.989
``add_valid``, ``add_index`` to addresses       +1.865  +4.071
any register to ``g_bank[].address[]``          +1.865  +2.115
pair select to ``*_write_data[]``               +1.850  +1.982
sample select to ``sample_hold[]``              +4.324  +4.521
multiplier first stage to ``product_*``         +1.037  +1.396
``product_*`` to ``shifted_p[]``                +0.521  +0.829
any register to ``state_s1[]``, ``state_s2[]``  +1.176  +1.435
clamp to ``*_write_data[]`` (saturating)        +1.410  +1.340
==============================================  ======  ======

Address paths now start from ``capture_set`` (+2.115 ns), whose fanout from
the sequencer can't be split without a new port. The mapping also moves paths
that were not changed, by up to 0.5 ns. With the multiplier changes alone,
the untouched add stage went from +1.176 to +0.682 ns, and it came back to
+1.435 ns only when its offset term was registered. So differences of a few
tenths are noise. In the saturating revision (synthesised through
``eco-synth``'s settings) the clamp path is set by the select fanout before
the adder, and the estimate does not show the shorter overflow test.

The netlist holds 8,145 flops against 7,720 and 41,657 cells without
buffers against 40,995 (1.6% more).

Verification
------------

Every figure below comes from the final RTL. The accumulator commit was
checked with the same targets on its own first.

==================================  ==========================================
Check                               Result
==================================  ==========================================
``make ci-function``                PASS: 12 of 12 bench runs, mutants 27 of
                                    30 and 20 of 20 in control, coverage
                                    99.05% lines and 98.04% branches
``make check-ports``                PASS, 12 runs equal to release 1.0
``make check-xprop``                PASS
``make eco-src``                    applies without fuzz
``make eco-xprop``                  PASS
``make eco-function``               FAIL, bench 15 of 16, mutants and
                                    coverage not run
==================================  ==========================================

The saturating bench was then changed to take its aimed ring beats 0.3 to
0.7 of the way into a core cycle, and ``make eco-function`` passed: 16 of 16
bench runs, mutants and coverage (commit 9a8e175). The failure it had before
is described here as it was seen.

The synthesised netlist has 8,145 flops against 7,720, most of them in the
lanes: the offset terms (180, for the 6 of ``offset_add``), the second
multiplicand copy (180) and the Booth digits (162, for the 108 of
``operand_mult``). Placed before the clock tree, the scan design takes
0.953 mm2 of cells against 0.908 mm2, 53.3% of the frozen core.

The ``eco-function`` failure was in ``test=collisions,then=overflow``, which
hangs after its pinned measurement and ends on the watchdog at 30 ms. The
same run hangs in the same place with cf10f9a's RTL and the old patch, and
passes with this RTL and the new patch at 7.042 ns. The aimed clears wait for
a ring edge that falls 0.45 to 0.55 of a core cycle into a core cycle of a
chosen parity. At 40 ns against 6.25 ns the ring edges take only five core
phases, 0.2 apart, and none may land in that window, so the bench loops
forever. That is a testbench matter of the new period and is not changed here.
Every other saturating run passes, and the failing run checks its earlier
saturating measurements against the model before it hangs.

The mutants that survive are 17 and 18, as before, and one new one,
``u_accumulator.skid_select`` without its reset. Its D input is
``skid_load``, which is 0 while ``word_valid`` is held in reset, so the
register takes 0 on the first core edge of any reset. A core reset lasts far
longer than one core cycle, so no run can see the difference.

Not done or not measured
------------------------

Routed timing of the changes was not measured, and no layout was run past
synthesis. The high fanout of ``u_sequencer.analysis_start`` and
``u_goertzel_bank.running`` (to the lane enables, ``tone_index`` and the lane
controls), ``word_odd_imag`` to ``operand_imag[]``, ``u_regs.state[]`` to
``capture_delay[]`` and the ``capture_set`` fanout are not changed.
No equivalence proof was run between the old and the new RTL. The port
comparison over the 12 runs stands in for it.

Prefix adders in the Goertzel lane
----------------------------------

Route-13's global routes, timed at 6.25 ns at the slow corner, still missed
setup in all three combinational stages of the lane's loop. The worst
endpoints, all in ``u_goertzel_bank.g_lane[].u_lane``, were these:

=========================================================  ========  =========
Class (start to end)                                       Slack ns  Endpoints
=========================================================  ========  =========
``product_sum[]`` to ``shifted_p[]``                         -0.630        122
``digit_two[]`` to ``product_sum[]``                         -0.577         17
``digit_two[]`` to ``product_low[]``                         -0.568         20
``digit_two`` to ``product_low_carry``                       -0.536          1
``product_s2[]`` to ``input_term[]``                         -0.548          5
``shifted_p[]`` to ``state_s2[]``                            -0.503         12
``digit_two`` to ``product_carry[]``                         -0.464
``shifted_p`` to ``state_s1[]``                              -0.270
=========================================================  ========  =========

The reports show the cause. Every carry-propagate add had been mapped as a
ripple chain. The carry-select sum in the shift stage ran through about 30
nand2, nand3 and o21ai cells (5.6 ns of logic) before the select's fan-out
buffers. The same paths met 6.25 ns at placement with ideal clocks by only a
few ps, so each needs about 0.7 ns more.

The adds are now instances of ``frm_prefix_adder``, a Sklansky adder with
carry in and carry out. Its carry in sits at position 0 of the tree, so a
30-bit add takes five levels of and-or cells between two XOR rows.

=====================  =====  ========================================================
Instance               Width  Add
=====================  =====  ========================================================
``u_low_adder``        20     low part of the carry-save pair (``product_low``, carry)
``u_product_adder``    28     upper part with the low carry, replaces the carry-select
``u_input_adder``      31     ``x_q`` minus ``product_s2`` (inverted, carry in 1)
``u_state_adder``      30     loop add after a 3:2 compression, ``offset_negate`` as carry in
=====================  =====  ========================================================

The loop add keeps its carry-save compression, now written out as one row of
full adders in front of the prefix adder. Only combinational structure
changed, so every register holds what it held before in every cycle.

The structure has to be protected through synthesis. We tried this first
with a Kogge-Stone tree. With keep on the tree's generate and propagate
levels alone, ABC mapped the flattened lane with a buffer after nearly every
cell (95,410 cells, and -1.511 ns into ``product_low_carry`` without wires).
With ``keep_hierarchy`` on the module alone, ABC rebuilt a chain of about 20
nand2 cells inside each adder. Both together give a tree that survives, but
the Kogge-Stone form cost 7,029 cells more than the ripple adders. The
Sklansky form costs 3,633, so we kept it.

The synthesised netlist shows the shorter paths. Counting cells after the
launching flop on the worst path of each class, ABC's buffers included, we
get these:

==============================  ======  =====
Worst path into                 Before  After
==============================  ======  =====
``shifted_p[]`` (with shifter)      44     24
``state_s2[]``                      41     20
``input_term[]``                    43     16
``product_low_carry``               36     36
==============================  ======  =====

Synthesis-only estimate
~~~~~~~~~~~~~~~~~~~~~~~

We measured as above, with ``make synth`` on 0320fdd and on this change and
OpenSTA on each ``1_2_yosys.v`` at the slow corner, in func, with ideal clocks
and no wires. This is an estimate only, and it says nothing about routing.

=============================================  ======  ======
Worst slack in ns, endpoints                   Before  After
=============================================  ======  ======
``shifted_p[]``                                +0.829  +2.499
``product_sum[]``                              +1.796  +2.194
``product_carry[]``                            +2.024  +2.333
``product_low[]``                              +1.396  +1.104
``product_low_carry``                          +1.411  +1.103
``state_s1[]``                                 +1.435  +2.979
``state_s2[]``                                 +1.435  +3.006
``input_term[]``                               +0.909  +3.831
=============================================  ======  ======

The low part is the exception. Its carry-save bits arrive early at the bottom
of the tree, which a ripple chain follows bit by bit and a prefix tree does
not. Boxed into its own module the 20-bit tree also cuts ABC off from the last
compressor row. With the old ``+`` for that add and the other three adders
unchanged, the estimate gives +1.246 ns into ``product_low`` and +1.414 ns
into ``product_low_carry``. The prefix adder stays there because the routed
miss came from the chain's length, which this estimate does not see, and the
difference is within the noise of a few tenths noted above.

The netlist holds 45,290 cells without buffers against 41,657 (8.7% more)
and the same flops. With ABC's buffers, which the floorplan removes, it holds
57,234 cells against 51,916, and Yosys's area rises from 1,672,248 um2 to
1,702,175 um2 with the macros.

Verification
~~~~~~~~~~~~

==================================  ==========================================
Check                               Result
==================================  ==========================================
``make ci-function``                PASS: 12 of 12 bench runs, mutants 27 of
                                    30 and 20 of 20 in control, coverage
                                    99.05% lines and 98.04% branches
``make check-ports``                PASS, 12 runs equal to release 1.0
``make check-xprop``                PASS
``make eco-src``                    applies without fuzz
==================================  ==========================================

The surviving mutants are the three of the section above, on
``frm_ring_node.sv`` line 159, ``slot_next[8]`` in ``frm_goertzel_bank.sv``
and ``skid_select`` without its reset. No new mutant survives. The late
change's function (``make eco-function``, ``make eco-xprop``) was not run
on this change.

Not measured
~~~~~~~~~~~~

No layout was run past synthesis, so the routed slack, the placed area and
the floorplan check's utilisation with the added cells are not known. The
Booth rows and the carry-save tree into ``product_sum`` and ``product_carry``
are unchanged, and their estimate moved only through the new mapping. The
low part's prefix adder is slower than the old ripple add in the estimate,
and whether it gains after routing is open. No
equivalence proof was run between the old and the new lane. The port
comparison over the 12 runs stands in for it.

Select copies and sample requests
---------------------------------

Route-14's base (a00d707), timed by the flow's final report at 6.25 ns at
the slow corner, missed setup by up to 0.096 ns on six endpoints in three
classes. Each comes from a select register with a large fanout or from a
decode behind the slot counter's next-state logic, and each is changed in
the RTL as below.

========================================================  ========  =========  ==================================
Class (start to end)                                      Slack ns  Endpoints  Change
========================================================  ========  =========  ==================================
``u_sequencer.capture_set`` to ``odd_write_data[]``         -0.096          2  four set copies
``u_goertzel_bank.sample_index[0]`` to ``sample_read``      -0.072          1  requests decoded from ``slot``
``u_accumulator.add_pair_even`` to ``even_write_data[]``    -0.042          1  four pair copies
``u_sequencer.capture_set`` to ``even_write_data[]``        -0.022          2  four set copies
========================================================  ========  =========  ==================================

The worst path leaves ``capture_set`` at 2.272 ns and spends about 0.9 ns
in fanout buffers before the first mux gate::

    2.2724 ^ u_sequencer.capture_set$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
    2.4444 ^ fanout11447/X (sg13g2_buf_16)
    ...
    3.1787 v fanout10646/X (sg13g2_buf_16)
    3.2680 ^ _76005_/Y (sg13g2_a21oi_2)

Accumulator selects
~~~~~~~~~~~~~~~~~~~

``capture_set`` drove the read and write selects, both set clock gates and
the 96 bits of the two DOUT muxes. The sequencer now keeps four more copies
(``capture_set_sum[3:0]``), one for each sum (even I, even Q, odd I, odd Q).
Each has the select clock gate, reset, enable and next value of
``capture_set``, sits in a kept block of its own and reaches the accumulator
on a new internal port. ``capture_set`` itself still serves the register
readback, the bank selects, the set clock gates and the late change's band
buffers in ``eco/eco.tcl``. Its block carries keep as well, because without
it Yosys merged ``capture_set`` into the first copy. Likewise the two pair
select copies (``add_pair_even``, ``add_pair_odd``), which drove 48 mux bits
each, are now four kept copies of ``fetch_index[0]`` (``add_pair[3:0]``), one
for each sum. Every select bit of a DOUT mux now drives 24 mux bits. The
block's ports do not change.

Sample requests
~~~~~~~~~~~~~~~

``sample_index[0]`` and ``slot[2]`` have the same next state, so Yosys merged
them. The request path then ran from the slot counter through ``slot_next``
(the increment, the wrap at ``LAST_SLOT`` and the start mux) into the
compares of ``sample_request`` and ``computing_next``, 22 cells deep. Both
the slot counter's block and the ``sample_index`` block now carry keep. With
keep on one side only, Yosys still merged the other register into the kept
one. The requests are also decoded from the current state. A request can
only fall where ``slot_next`` is ``slot + 1``: on a start ``slot_next`` is ``PROLOGUE_SLOT`` (4086 at six
lanes) and ``computing_next`` is 0, after ``LAST_SLOT`` it is 0, and while
the bank is idle ``running_next`` is 0. So every compare moves down by one:

===============================================  ==============================================
Before (on ``slot_next``)                        After (on ``slot``)
===============================================  ==============================================
``slot_next[1:0] == 3``, ``slot_next <= 4087``   ``slot[1:0] == 2``, ``slot <= 4086``
``slot_next == 4099`` (sample 0)                 ``slot == 4098``
``slot_next == 4103`` (sample 1)                 ``slot == 4102``
``computing_next``                               ``computing``, no start, no ``finish``
``following_next > 0``                           ``following > 0``, no start, no ``finish``
===============================================  ==============================================

``following`` is the same signed 8-bit ``remaining - PAIRS`` (or
``remaining`` in the prologue) as ``following_next``, taken from the current
``prologue`` and ``remaining``, which change only at ``LAST_SLOT`` or on a
start. ``sample_request_index`` still counts from ``slot_next``, since it is
not on the failing path.

Equivalence
~~~~~~~~~~~

We proved the old and new RTL equal with Yosys (``equiv_make``,
``equiv_simple -seq 2``, ``equiv_induct``, ``equiv_status -assert``). For
``frm_goertzel_bank`` alone, with the lanes and the clock gate cell as black
boxes, all 1,134 ``$equiv`` cells are proven. For the whole block, with the
SRAM wrappers and the lanes cut out to free ports (``expose -evert``) and the
clock gate cell as a plain AND, all 7,774 are proven. There ``equiv_add``
pairs each set copy with ``capture_set`` and each pair copy with the old
copy of its lane, so that induction can use them. Both runs take under 30 s.
The proof holds from any state in which the paired registers agree, which
both resets give. As a control, a request slot moved by one and a set copy
reset to 1 each left unproven cells.

Results
~~~~~~~

=================================  ===========================================
Check                              Result
=================================  ===========================================
``make check-ports``               PASS, 12 runs equal to release 1.0
``make ci-function``               PASS: bench 16 of 16 items (12 runs),
                                   mutants 27 of 30 and 20 of 20 in control,
                                   coverage 99.05% lines and 98.06% branches
``make check-xprop``               PASS, 0 unknown outputs
``make eco-src``                   PASS, every hunk applies at its line
``make eco-function``              PASS after the fix below: bench 16 of 16,
                                   mutants 27 of 30 and 20 of 20, coverage
                                   99.08% lines and 98.14% branches
``make eco-xprop``                 PASS, 0 unknown outputs
=================================  ===========================================

The surviving mutants are the three of the sections above (``frm_ring_node.sv``
line 159, ``slot_next[8]`` into ``real_enable`` in ``frm_goertzel_bank.sv``
and ``skid_select`` without its reset). No new mutant survives.

The saturating patch's last hunk in ``maesteg_frm.sv`` was rebased, because
the accumulator's instance is aligned to the new port's name, and the patch
was regenerated so that every hunk applies at its line. The first
``make eco-function`` failed in mutants, where Yosys could not read the
saturating RTL: ``eco/design.json`` did not list ``frm_prefix_adder.sv``,
which the lanes have instantiated since the prefix adders. The file is now
listed, and the second run passed.

Synthesis-only estimate
~~~~~~~~~~~~~~~~~~~~~~~

We ran ``make synth`` on 41c7ba4 (route-14's RTL) and on this change and timed each
``1_2_yosys.v`` with OpenSTA at slow, in func, with ideal clocks and no
wires. The netlist has no fanout buffers yet, so the estimate shows the
shorter request decode but hardly the select fanout, which cost about 0.9 ns
of buffers only after placement.

=============================================  ======  ======
Worst slack in ns, class                       Before  After
=============================================  ======  ======
``capture_set`` (or a copy) to write data      +1.781  +1.998
pair select to write data                      +1.796  +1.911
any start to ``sample_read``                   +1.947  +3.934
=============================================  ======  ======

The arrival at ``sample_read`` falls from 3.87 ns to 1.90 ns. The netlist
holds ``capture_set``, ``capture_set_sum[0]`` to ``[3]``, ``add_pair[0]`` to
``[3]``, ``add_index[0]``, ``slot[2]`` and ``sample_index[0]`` as separate
registers. It has 57,263 cells against 57,248 and 8,152 flops against
8,145, the four set copies, two more pair copies and ``slot[2]``.

Not measured
~~~~~~~~~~~~

No layout was run, so the routed slack of the three classes is not known,
and neither is the effect of the new registers on placement. The sign-off
checks past the function group (netlist equivalence, timing) and the late
change's layout script were not run on this change. The equivalence proofs
above were run by hand and are not part of ``make``.
