ECO trial on the route-1 base
=============================

Before the rebuilt base existed, we ran the late change's ECO stage on a copy
of the ``route-1`` database, so that the script and the checks could be
tried end to end. That database comes from the frozen RTL as it was before
the register stage in ``frm_regs``. The patch's ``frm_regs`` hunks apply to
it with an offset, and its accumulator is the same. The saturating RTL was
the ``route-1`` RTL (commit efb5df4) with ``eco/rtl.patch`` applied and
synthesised with the base's ORFS settings (26 s). The ECO itself ran with::

  make eco FLOW_WORK=$PWD/build/h_eco_pd/flow ECO_START=build/h_eco_pd/base

which runs ``eco/eco.tcl`` on 4 threads and then the flow's ``do-6_report``
and ``do-gds``. It took about 40 minutes, of which four detailed routes took
most.

The netlist change
------------------

The change is built from new cells rather than copied from the resynthesised
netlist. A copy of the adders' fan-in cones would have replaced the four
24-bit adders (several hundred cells), while the patch keeps them and adds
logic only after them. For each of the four sums the script finds the
sign bit's write register, takes its D net as the wrapped sum's sign, and
rebuilds the base sign from the four bank read registers with a mux4 and
``add_first``. One mux2 a bit then sits ahead of every D pin of
``even_write_data`` and ``odd_write_data``. The ``frm_regs`` side reads
``access_address``, ``access_write``, ``access_wdata[0]`` and the DECODE
bit of the one-hot state register, which the script recognises as the only
state bit loaded from one other state bit and the two synchronisers.

The flag flop ``u_accumulator.overflow`` went on
``clknet_leaf_98_core_clk_regs`` (a leaf of the ungated tree in the odd
band that had room) and on chain 4, just ahead of
``u_accumulator.odd_write_data[22]``, which hangs on the same leaf. Its
reset and scan enable come from nets of the existing trees that had room::

  [INFO FLW-0976] 159 cells added, 309 nets touched, flag on clknet_leaf_98_core_clk_regs ahead of u_accumulator.odd_write_data\[22\]$_DFFE_PP_
  Total Placement Failures:          0
  max displacement           31.1 u
  [INFO DRT-0199]   Number of violations = 0.
  [INFO GRT-0015] Inserted 7 diodes.
  [INFO ANT-0002] Found 0 net violations.
  [INFO DPL-0001] Placed 128413 filler instances.

The 159 cells are 157 of the change and 2 buffers that the script added
where a source net already had eight loads (``add_data`` bits 47 and 63).

Checks
------

The checks ran on the trial's ``6_final.odb`` with a copy of the ECO
configuration whose paths point at the trial (``build/h_eco_pd``), and whose
``[frozen]`` table also keeps ``placement``::

  signoff run build/h_eco_pd/maesteg_frm_eco.toml --only equiv,rtl,frozen,routing,placement,antenna -j 4 --out build/h_eco_pd/so_1
  make check-scan SCAN_DB=build/h_eco_pd/flow/results/ihp-sg13g2/maesteg_frm/eco/6_final.odb CHECK_WORK=build/h_eco_pd/checks

==============  ======  ==========================================================
Check           Result  Note
==============  ======  ==========================================================
equiv           pass    6 of 6, against the resynthesised saturating netlist
rtl             pass    7 of 7, 2 of 25,797 points on random cycles (as the base)
frozen          pass    11 of 11, the flag flop the one new clock sink
placement       pass    check_placement clean
routing         pass    0 opens, 0 shorts, 0 violations
antenna         pass    0 nets
scan shift      pass    chain 4 has 1,073 flops, the others 1,072 and 117
==============  ======  ==========================================================

The same equivalence check on the unchanged base failed on 97 registers
(the 96 write-data bits and ``response_rdata[0]``), so it does see the
change. The frozen check's figures are 159 cells added, 0 removed, 0
resized, 0 moved and 605 nets rerouted. The router rerouted more nets than
the 309 that the script touched, because it also moves neighbouring wires.

Timing
------

Timing was read with the flow's own extraction (``6_final.spef``) in
OpenSTA, before and after:

=================================  ===============  ===============
Figure                             route-1          ECO trial
=================================  ===============  ===============
Setup WNS, slow (ns)               -1.028           -3.996
Setup TNS (ns)                     -23.29           -302.99
Hold WNS, slow (ns)                +0.051           +0.040
Hold WNS, fast (ns)                +0.019           +0.012
Write-data D pins, worst (ns)      -0.454 (9 fail)  -3.690 (96 fail)
``response_rdata[0]`` (ns)         -0.135           -0.387
``u_accumulator.overflow`` (ns)                     -3.996
=================================  ===============  ===============

The trial fails setup by far. The worst path starts at
``u_sequencer.capture_set``::

  6    0.269    0.709    0.880    3.222 v u_sequencer.capture_set$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
  4    0.091    1.280    0.992   11.263 ^ eco_even_q_flipped_cell/X (sg13g2_xor2_1)
  1    0.124    0.788    0.969   12.231 ^ eco_even_q_saturate_3_cell/X (sg13g2_and2_1)
  1    0.004    0.076    0.450   12.681 ^ eco_saturated_cell/X (sg13g2_or4_1)

Three things cost most of it. The four mux4 selects were hung on the
``capture_set`` register itself, far from both bands, so its output now
drives 0.27 pF and every adder path starts 0.5 ns later. Each ``xor2_1``
that compares the wrapped and base signs drives the four select gates that
are spread along 24 bits. The even band's flag terms cross to the or4 in the
odd band round the east end of the sandwich, on a single ``and2_1``. The
next version will take the mux4 selects from buffered nets in each band,
drive the selects through a ``buf_4``, and combine each band's flag terms
in that band before one strong driver crosses. Even then the even Q adder
fails by 0.45 ns in the base on the flow's extraction, so a timing repair
held to the change's fan-in cones (every other cell kept) will be needed.
That repair has not been written or run.

Sign-off's own timing (``signoff run build/h_eco_pd/maesteg_frm_eco.toml
--only timing -j 4 --out build/h_eco_pd/so_2``) agrees. Against the
sign-off of ``route-1`` it reads:

==========================  ===============  ===============
Figure                      route-1          ECO trial
==========================  ===============  ===============
Setup, func, slow (ns)      -1.731           -4.571
Failing endpoints           125              206
Setup TNS (ns)              -79.81           -395.3
Hold, worst corner (ns)     +0.026           +0.014
Slew misses, slow           163              166
Capacitance misses, slow    80               81
Fanout misses               5                5
Clock slew, typical (ps)    413.3            414.7
==========================  ===============  ===============

The worst sign-off path runs from ``u_sequencer.capture_set`` to
``u_accumulator.overflow``. The clock slew and fanout misses are those of
the base.

Not done or not checked
-----------------------

- The antenna loop of this run went on routing after the repair had found
  nothing, because ``repair_antennas`` returned true with 0 violations. The
  script now checks with ``check_antennas`` first, and that version has not
  been run yet.
- DRC, LVS, power and static drop were not run on the trial.
- ``make eco-synth`` was not run. Its ``eco-src`` step patches the current
  RTL, which has the register stage, so the trial's netlist was made with
  the same flow target (``do-yosys-canonicalize do-yosys``) on a patched
  copy of the ``route-1`` RTL in ``build/h_eco_pd/src``.
- The trial starts from ``route-1``, not from the rebuilt base, so its gate
  names differ. The script finds every object by query and register name,
  but it has run on one base only.

Second trial: the change rebuilt for timing
===========================================

The first trial loaded the adders' own nets and sent slow, weakly driven
selects across the band, so we rebuilt the edit in ``eco/eco.tcl`` and added
a repair held to the change. It ran twice more on a fresh copy of the
``route-1`` database (``build/h_eco_pd2/base``), with the RTL of commit
efb5df4 plus the current ``eco/rtl.patch`` (which now carries ID version
0x02) resynthesised into ``build/h_eco_pd2/flow``::

  make eco FLOW_WORK=$PWD/build/h_eco_pd2/flow ECO_START=build/h_eco_pd2/base      # trial 2a
  make eco FLOW_WORK=$PWD/build/h_eco_pd2/flow_b ECO_START=build/h_eco_pd2/base    # trial 2b

The netlist edit
----------------

- Each band has its own buffers of ``add_index[0]``, ``capture_set``,
  ``add_first`` and ``add_valid``, each tapped once on the net of its tree
  nearest the band. The base's registers and adder nets see one small input
  at most.
- Both operands carry the sample's sign whenever a sum can overflow, so the
  limit value comes from the ``add_data`` sign bit. The base sign (mux4 and
  ``add_first``) only forms two early cases, both positive and both
  negative, and the late wrapped sign picks one of them in a ``mux2_2``.
  That select reaches its 23 muxes through three ``buf_4``, one for each
  eight bits. The sign bit's own mux is selected early, since a sum that can
  overflow always keeps the sample's sign there.
- The even band's two selects are combined in that band and sent to the flag
  through a ``buf_8``. The flag's next state is two levels of nor and nand.
- Register 0x0000 reads version 0x02. On a register read of address 0 the
  script clears the D of ``response_rdata[8]`` and sets that of
  ``response_rdata[9]``, sharing the address decode of register 0x0005.
  Equivalence on the edited netlist before placement passed
  (``build/h_eco_pd2/so_edit``, 6 of 6).

That is 181 new cells. After placement the script reads the base's
``6_final.spef`` (scaled per corner) over placement estimates, marks every
cell and net outside the fan-in cones of the 100 changed endpoints
don't-touch, takes every other endpoint out of the session's timing and runs
``repair_design`` and ``repair_timing``::

  [INFO FLW-0978] repair on 2276 cells and 2889 nets of the change
  worst slack max -1.899

Along the way ``repair_timing`` stopped with ODB-0372 whenever a pin swap or
buffer touched a don't-touch net, so the cells that load a cone net stay
touchable. It also ignored ``-max_buffer_percent``, inserting 845 buffers in
one call.

Trial 2a let repair buffer in rounds until the cell count was used up. It
reached -0.509 ns on placement estimates, but the routed paths hold chains
of more than 30 ``buf_1`` in series, and the legaliser moved 46 resized base
cells. Trial 2b, which is the script as it stands, only sizes cells, and it
undoes every resize that no longer fits in place::

  [INFO FLW-0979] 13 cells added by repair, 15 resized, 30 resizes undone for lack of room
  [INFO FLW-0980] 0 base cells moved, 387 nets routed again

Results
-------

Sign-off timing (``--only timing``) on the routed databases, func mode, out
``build/h_eco_pd2/so_timing`` (2a) and ``so_timing_b`` (2b). The base
figures are from the sign-off of ``route-1``.

===============================  =========  ===========  =========  =========
Figure                           route-1    first trial  trial 2a   trial 2b
===============================  =========  ===========  =========  =========
Setup WNS, slow (ns)             -1.731     -4.571       -2.101     -2.414
Failing endpoints, slow          125        206          194        201
Setup TNS, slow (ns)             -79.81     -395.3       -124.4     -208.2
Hold WNS, slow (ns)              +0.072     +0.059       +0.058     +0.068
Hold WNS, fast (ns)              +0.026     +0.014       +0.016     +0.015
Setup WNS, fast (ns)             +2.937     +2.528       +2.940     +2.939
Changed D pins, worst (ns)       -0.879     -4.571       -2.101     -2.414
Changed D pins failing           20 of 99   100 of 100   96 of 100  98 of 100
Cells added                                 159          398        194
Cells moved                                 0            46         0
Cells resized                               0            63         15
Nets rerouted                               605          1151       866
===============================  =========  ===========  =========  =========

The cell figures are sign-off's frozen check (2a in ``so_frozen_a``). On
trial 2b the other checks
all pass (``--only equiv,rtl,frozen,routing,placement,antenna``, out
``build/h_eco_pd2/so_checks_b``): equiv 6 of 6, rtl 7 of 7 (the same 2 of
25,797 points on random cycles as the base), frozen 11 of 11, routing,
placement and antenna clean.

The response bits gained from the resizing of their cones. ``response_rdata``
bits 0, 8 and 9 read +0.033, +0.179 and +0.438 ns in trial 2a and -0.098,
+0.019 and +0.099 ns in trial 2b, against -0.70 to -0.88 ns in the base.

Neither trial meets the goal. Trial 2a is below the base's -1.731 ns at
three write-data bits only (``odd_write_data[6]``, ``[5]`` and
``even_write_data[35]``), but it breaks the specification's 400 cells added
or moved. Trial 2b is below it at 24 changed endpoints.
Read with OpenSTA on the flow's extraction, the adders of trial 2b are back
at their base delay, since most of the useful resizes had no room, and the
select adds about 1.6 ns after the wrapped sign. Its ``mux2_2`` drives
0.125 pF (three group buffers that repair grew to ``buf_16``, plus the
flag's or2) in 0.55 ns. In trial 2a the even band's flag term still went
round the east end of the sandwich, and its ``buf_8`` drove 0.265 pF.

Next, we plan to drive each group's select from its own mux next to the
group, and to repair on extracted wires after a first route, as the flow's
own routed-wire repair does, since the placement estimates of the new nets
misled the buffering.

The rebuilt base
----------------

The rebuilt base (``6_final.odb`` of the current RTL) appeared after these
trials, and the same script ran on a copy of it (``build/h_eco_pd2/base_new``)
with the current RTL and patch resynthesised by ``make eco-synth``::

  make eco FLOW_WORK=$PWD/build/h_eco_pd2/flow_new ECO_START=build/h_eco_pd2/base_new
  [INFO FLW-0976] 182 cells added, flag on clknet_leaf_78_core_clk_regs ahead of u_accumulator.odd_write_data\[23\]$_DFFE_PP_
  [INFO FLW-0979] 1 cells added by repair, 3 resized, 4 resizes undone for lack of room

Equiv, frozen, routing, placement and antenna pass (out
``build/h_eco_pd2/so_checks_new``). The base column below is read with
OpenSTA on the base's own extraction, as sign-off reads it, and was not
signed off.

==============================  =============  =============
Figure                          rebuilt base   ECO on it
==============================  =============  =============
Setup WNS, slow (ns)            -1.365         -2.630
Setup TNS, slow (ns)            -11.82         -130.1
Hold WNS, slow (ns)             -0.195         -0.195
Hold WNS, fast (ns)                            -0.076
Changed D pins, worst (ns)      -1.365         -2.630
Changed D pins failing          12 of 99       97 of 100
Cells added, moved, resized                    183, 0, 3
Nets rerouted                                  552
==============================  =============  =============

The hold misses are the base's own, on ``u_stimulus`` SRAM inputs. Here the
even adders and the odd I adder meet timing in the base, and all the new
misses come from the select and the flag path (-2.498 ns), so the next
version of the select is the main fix for both bases.

Not done or not checked
-----------------------

- DRC, LVS, power, static drop and the scan shift check were not run on
  either trial, and the sign-off checks other than timing only on trial
  2b. The trial copy of the ECO configuration keeps placement in
  ``[frozen]``, which trial 2a fails with 46 moved cells.
- ``make eco-synth`` was run on a clean copy
  (``ECO_SRC=build/h_eco_pd2/src_new``). It now lists the sources when the
  recipe runs and synthesised the current RTL with the patch. That netlist
  has not been used by a trial.
