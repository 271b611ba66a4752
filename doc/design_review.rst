Design review
=============

The plan was reviewed against the specification's requirements before any
design work. Each finding below is a failing case worked through the plan,
with the fix that the design carries and the test or run that shows it. Later
findings of the same kind are added at the end of the table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Measurement N+1 with a one-period average finishes its capture during
       N's analysis, and its first pass overwrites N's result words while
       firmware is still reading them over the ring (192 reads take 11,000 to
       17,500 core cycles). The tone table can't change between the two.
     - serious
     - N+1's capture may overlap, but its analysis waits for
       ``STATUS.results_free``, which firmware sets by writing ``RELEASE``
       after reading the results and loading the table.
     - bench run ``test=back_to_back``
   * - DR-2
     - Banks 0 and 1 read at cycle t, banks 2 and 3 at t+1, a gap at t+2 and
       the next 0/1 word at t+3 puts bank 0's write-back and its next read on
       the same edge.
     - serious
     - The bank pair follows the word count, and a one-entry skid register
       holds a word that arrives on the wrong cycle parity.
     - bench run ``test=gaps``
   * - DR-3
     - With the SRAMs clocked 0.5 ns late, DIN hold rises to 1.3 ns on about
       760 pins and the DOUT path loses 0.5 ns of its 0.85 ns of slack.
     - serious
     - The SRAM clocks are built about 0.3 to 0.4 ns early against their
       registers, which the macros' negative input setup absorbs.
     - routed timing at slow and fast (runs/route.rst and
       runs/clock_tree.rst): SRAMs lead their read registers by 0.21 to
       0.58 ns at slow, with 1,703 hold cells in all
   * - DR-4
     - A core reset between the ring side's two acknowledge flops clears the
       read data with the acknowledge, so the ring samples 0 with an OK
       status.
     - serious
     - Only the request, the acknowledge and the state machines are reset.
       Crossing payloads have no reset, and the outcome of a transfer cut at
       each step is specified.
     - bench run ``test=reset_crossing``
   * - DR-5
     - Shifting a 0 into a reset synchroniser on a scan chain clears every
       core flop mid-shift.
     - serious
     - A mux after each synchroniser selects the reset port while
       ``test_mode`` is 1.
     - scan shift simulation through every chain (``make check-scan``), with
       random bits that put 0 into every synchroniser flop
   * - DR-6
     - At bin 1 an 18-bit 2 cos w moves the pole by about 0.1 bin (30% gain
       error), and an input of 2^13 drives the state past 30 bits.
     - serious
     - Offset forms of the recurrence near bin 0 and bin 512 with a per-tone
       coefficient shift, a per-tone input shift that bounds every state, and
       bins 0 and 512 not allowed.
     - bench run ``test=edge_bins`` and the model's error table
   * - DR-7
     - The final step of pass p uses the multiplier in slots 4,096 to 4,103,
       and twelve single-port table reads can't fit before pass p+1 starts.
     - minor
     - Each lane fetches the next pass's entries into shadow registers
       during the pass.
     - bench run ``test=passes``
   * - DR-8
     - Sized from the pre-scan area, the first outline would read 57.5% once
       scan flops are in.
     - minor
     - The outline is fixed at RTL freeze from the placed, scan-inserted area.
     - floorplan check on the placed design (``make check-floorplan``), and
       runs/place_outline.rst, where the first outline read 57.3%
   * - DR-9
     - If 6 lanes synthesise to 38,000 cells, "nearest 33,000" would pick 5
       lanes and 48 tones would take 20,480 cycles.
     - minor
     - The lane count is chosen among 6, 7 and 8 only.
     - first synthesis at 6, 7 and 8 lanes (runs/synth_lanes.rst): 6 lanes,
       the fewest whose four passes meet 16,600 cycles
   * - DR-10
     - With every leaf at 8 sinks and the tree frozen, the late change's flop
       would make a leaf of 9.
     - minor
     - The base tree leaves one leaf with fewer than 8 sinks in each
       accumulator band.
     - the flow's leaf check on the tree (route-2: 35 ungated ``core_clk``
       leaves under 8 sinks in each band), and the late change's sign-off on
       route-2 and on route-4, whose frozen check passes with the flag as the
       one new sink (route-4: ``clknet_leaf_70_core_clk_regs``), and on
       route-6 (eco-route6) and route-7 (eco-route7), whose clock-tree
       item passes with the flag's four flops as its four new sinks, each on
       a different free leaf (``clknet_leaf_99``, ``_102``, ``_71`` and
       ``_73_core_clk_regs``)
   * - DR-11
     - Spare cells serve no function in the base revision.
     - minor
     - No spare cells, and free area in both accumulator bands.
     - the late change's sign-off on route-2 (183 cells added, none moved)
       and on route-4 (217 added, none moved), against the limit of 400
   * - DR-12
     - Capture and playback both start at ``seq_start``. With a loopback
       latency of 64 cycles the first 128 of 1,024 averaged samples hold no
       stimulus and every tone reads about 12.5% low.
     - serious
     - ``CAPTURE_DELAY`` sets the cycle, counted from the first transmitted
       word, from which received words are captured, and playback runs until
       the last captured word has arrived.
     - bench run ``test=loopback``
   * - DR-13
     - With one-period averages, a third ``seq_start`` arrives while both
       sets are full and the port has no ready signal.
     - serious
     - At most two measurements are outstanding. A start with one
       outstanding is held pending until the capture side is free, a start
       with two is dropped and flagged in ``STATUS``, and every accepted start
       gets exactly one ``seq_done``.
     - bench run ``test=back_to_back``

Review of the late change
-------------------------

The saturating accumulator and its overflow flag were reviewed in the same
way before the change was built, against the specification's requirements
and the plan alone. The seven failing cases and their cover follow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - Measurements N and N+1 at 1,024 periods overlap, and N+1 first
       saturates 131,072 cycles into its capture. Firmware that reads N's
       192 result words before it reads and clears the flag can see N+1's
       saturation and reject N, and its clear then hides N+1's.
     - serious
     - The interface states that a read of the flag covers every capture
       since the last clear, including one still running, so it can be tied
       to one measurement only when the next ``seq_start`` waits until the
       flag has been read and cleared.
     - ECO bench run ``test=back_to_back +then=overlap``
   * - DR-15
     - A leaf with fewer than 8 sinks also exists behind each set's clock
       gate. A flag flop there misses a saturation in the other set while its
       own set is idle, and loses a clear made while both sets are idle.
     - serious
     - The flag is clocked by ``core_clk`` without a gate, and the base
       tree's leaf check counts only ungated ``core_clk`` leaves under 8
       sinks in each band.
     - the flow's band leaf check (``flow/band_leaves.tcl``) and ECO bench
       run ``test=passes +then=limits``, which saturates each set with the
       other idle and clears while no capture runs
   * - DR-16
     - A set holds 8,388,352 from an earlier 256-period capture, and the
       next capture into it at P = 2 writes +1,000 in its first period. An
       adder that is not qualified still forms 8,389,352 and would set the
       flag.
     - minor
     - Saturation is detected only on a write-back that adds, which the
       first period never does.
     - ECO bench run ``test=passes +then=limits`` (case ``reused_set``)
   * - DR-17
     - Both revisions read ID version 0x01, and the saturating one reads 0 at
       0x0005 until a saturation, so firmware can't tell a wrapped base
       result from a clean clamped one.
     - minor
     - The saturating revision reads ID version 0x02.
     - the ID check at the start of every ECO bench run, which expects
       0x02 (the base bench still expects 0x01)
   * - DR-18
     - The plan gave no input level for long averages. At P = 1,024 a steady
       +8,192 already saturates in the last period.
     - minor
     - The plan derives the level, floor(8,388,607 / P) above zero and
       -8,388,608 / P below, and that 256 periods or fewer never saturate.
     - ECO bench run ``test=passes +then=limits`` (P = 256 at -32,768
       exactly on the limit with no flag, P = 257 with the flag, P = 1,024 at
       +8,191 and +8,192)
   * - DR-19
     - With +32,767 for 300 periods and then -32,768 for 300, a clamp on the
       final sum gives -300 and a clamp on each write-back -1,441,793.
     - minor
     - The plan writes the sum as sat24 of each step, and the model does the
       same.
     - ECO bench run ``test=gaps +then=per_step`` and the model's self-test
   * - DR-20
     - A clear whose response a ring reset drops is retried, and a
       saturation between the two writes is erased.
     - minor
     - The interface states that after a lost clear response firmware reads
       the flag before writing it again.
     - none (a firmware rule, stated in ``doc/interface.rst``)

The power recovery of release 1.1 (``doc/plan.rst``, *Power recovery*) was
reviewed the same way, from the specification and the plan only. Its
findings follow as PR-1 to PR-25.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - The tree is sized to a 0.18 ns edge at the slow corner, which lets a clock pin sit between 0.15 and 0.18 ns at slow.
     - serious
     - The limit is sign-off's clock-pin slew at typical (150 ps), and the SDC sets no clock-path slew. The finding held: route-9 read 167 ps at typical on one pin after routing. The clock buffers are now sized again on the first routed extraction (``flow/route_repair.tcl``, 18 buffers on route-10), and route-10 reads 111.8 ps at typical, no pin over.
     - sign-off check ``clocks`` (clock-pin slew at typical) of route-9 and route-10, both revisions
   * - PR-2
     - The late change's flag flops go on existing free-running leaves, which are now buf_2 cells sized to their loads, and a ninth sink or 40 um of wire may push a leaf past its limits.
     - moderate
     - ``flow/band_leaves.tcl`` keeps free-running leaves under 8 sinks in each band, and the ECO's frozen check allows only the four flag sinks on the tree.
     - route-9's ``FLW-0955`` lines, and the saturating revision's sign-off checks ``clocks``, ``electrical`` and ``frozen``
   * - PR-3
     - A flag flop's leaf is chosen late for setup, which costs hold, and the ECO repair adds no delay cells.
     - moderate
     - None in the plan. The ECO is judged at every corner.
     - the saturating revision's sign-off ``slack`` (hold at slow, typical and fast) and ``make check-scan`` on its database
   * - PR-4
     - The late change's figures come from release 1.0's base, and the new tree and gates change its rows, leaves and timing.
     - moderate
     - The ECO runs again on route-9's base under its own configuration, with the placement of every base cell frozen.
     - ``make signoff`` of route-9 (``eco-signoff``), goal ``eco_cells_added_or_moved``
   * - PR-5
     - The plan does not say whether the flags reset, or which wins when a clear meets a saturation.
     - minor
     - Stated in the interface since release 1.0 (the flags reset with core reset, and a saturation in the clearing cycle sets the flag).
     - ``make eco-xprop`` and the ECO bench runs of release 1.0 (DR-13 to DR-20), run again on route-9
   * - PR-6
     - If the access state machine, the acknowledge or a one-cycle strobe sat behind the access gate, it would freeze when the gate closes after WAIT.
     - serious if so
     - They stay on the free-running clock. Only the request payload, the decode results and the held read words are gated.
     - bench runs (every ring test, back to back from reset) and ``make check-ports`` (``runs/gate_enable_checks.rst``)
   * - PR-7
     - Capture words still in the stages toward the accumulator when ``active`` falls would freeze.
     - serious if so
     - The skid register and the accumulator's stages are on the free-running clock. The capture's word stage loads at the edge that ends the last taken cycle, while ``active`` is still high.
     - bench runs ``gaps`` and ``passes`` and ``make check-ports``
   * - PR-8
     - A start that arrives while the capture gate is closed might not load the capture-delay counter.
     - moderate if so
     - The counter loads when ``active`` and the first transmit word meet, and ``active`` holds the gate open from the cycle after ``capture_begin``, which itself opens it.
     - bench runs ``edge_*`` and ``back_to_back`` and ``make check-ports``
   * - PR-9
     - A gated register with no reset or a synchronous one keeps its power-up value through reset.
     - serious if so
     - Every gated control register (sequencer selects, capture counters and flags, access state) has the asynchronous core reset. Only data registers are gated without a reset, and they load before use.
     - ``make check-xprop`` and ``make eco-xprop`` (four-state, no control output unknown after reset)
   * - PR-10
     - The sequencer's select gate saves about 0.05 mW and puts a gate on the selects of every bank.
     - minor
     - Kept, because the selects reset asynchronously. The saving is small.
     - route-9's power breakdown (``scripts/power_breakdown.tcl``)
   * - PR-11
     - A reset synchroniser in a scan chain could assert an internal reset in mid-shift.
     - moderate
     - Unchanged since release 1.0. The shift mode holds both reset ports inactive, and the synchronisers' outputs are bypassed in test mode.
     - ``make check-scan`` on both revisions' databases, all chains
   * - PR-12
     - Chains that mix core_clk and ring_clk in shift need hold between the domains.
     - moderate
     - Unchanged since release 1.0. The links between the domains are timed in shift mode.
     - sign-off ``slack`` in shift mode at slow and fast, and ``make check-scan``
   * - PR-13
     - ``test_mode`` holds the gates open, so scan capture never exercises the new enables, and no sign-off mutant fell on them.
     - minor
     - Hand mutations of each enable are run against the bench and the port comparison.
     - ``runs/gate_enable_checks.rst``
   * - PR-14
     - The gated branches are deep, so paths between gated and free-running registers carry more OCV, and hold at fast changes with the new tree.
     - moderate
     - Setup and hold are repaired at both corners from the tree on, with a hold margin of 0.1 ns.
     - sign-off ``slack`` of route-9 (setup at slow, hold at slow, typical and fast)
   * - PR-15
     - Sizing after the tree builder's balancing, and the SRAMs' early clock on smaller buffers, change the SRAM leads.
     - moderate
     - The finding held: on route-9 the SRAM clock ran from 0.33 ns late to 0.31 ns early against its read registers. The SRAMs are now hung again after the sizing and the balance. On route-10 the stimulus SRAMs, the result store and the tone table come 0.30 to 0.45 ns ahead at slow; the accumulator banks, hung on nets 440 to 800 um away, come 0.005 to 0.20 ns ahead on the flow's final report, and sign-off's timing puts bank 5 0.226 ns late, which is the worst setup path (+0.018 ns). The plan's 0.35 ns lead is not held for the accumulator banks; the read paths meet setup.
     - route-9's and route-10's ``6_final_clock.rpt`` (``flow/clock_report.tcl``) and sign-off ``slack``
   * - PR-16
     - Each gate's clock pin is earlier than its registers, which shortens the time for its enable.
     - minor
     - None needed beyond timing.
     - sign-off ``slack`` (gating checks) of route-9
   * - PR-17
     - The receive registers are now behind the capture gate, on a subtree of their own, and the plan does not say which tree serves each port register.
     - moderate
     - The finding held in another form: on route-9 six scan chain ends (port registers through ``scan_in`` and ``scan_out``) sit on the free-running tree behind a 15-cell delay chain, 0.665 ns from the port registers' mean. The cause was delay buffers that the sizing left balancing nothing; the balance after sizing (``flow/clock_balance.tcl``) takes out those that no register needs, and route-10 reads 0.443 ns at slow, no port register over.
     - sign-off ``clocks`` (port skew at every corner) of route-9 and route-10
   * - PR-18
     - No check shows that the ports see the same values in the same cycles as before the gates.
     - moderate
     - A port-trace comparison of release 1.0's RTL against the current RTL on every bench run.
     - ``make check-ports`` (``runs/gate_enable_checks.rst``)
   * - PR-19
     - Reset length and the recovery of a reset release at gated registers.
     - minor
     - The minimum reset length is unchanged. Recovery and removal are timed.
     - sign-off ``slack`` (recovery, removal) and the bench's reset runs
   * - PR-20
     - A reset that changes an enable while the clock is high or low.
     - no failure
     - The gate's latch makes its output glitch-free.
     - none needed
   * - PR-21
     - The first ring access after reset, and read data held while the acknowledge crosses.
     - no failure
     - The request synchroniser is free-running and opens the access gate.
     - bench runs of the first access after each reset
   * - PR-22
     - The read registers of the tone table and result store while the analysis writes results.
     - no failure
     - Each read gate opens on the edge after any access.
     - bench runs ``back_to_back`` and ``workload``
   * - PR-23
     - A capture and an analysis that begin in the same cycle.
     - no failure
     - The select gate opens for either.
     - bench run ``back_to_back``
   * - PR-24
     - The flags' OR runs from the accumulator bands to the register file, a long path that the ECO repair can only resize.
     - moderate
     - As in release 1.0, the ECO buffers along the band and the base leaves room on those paths.
     - the saturating revision's sign-off ``slack`` and ``electrical``
   * - PR-25
     - The 29.0 mW goal is measured at typical on the whole workload, and the tree saving is an estimate before routing.
     - minor
     - The goal is the specification's and is judged by sign-off on the routed design.
     - sign-off ``goals`` (``power_mw``) of route-9, both revisions

The 160 MHz speed grade of release 1.2 (``doc/plan.rst``, *Speed grade of
160 MHz*, with the late change moved after the write-data registers) was
reviewed the same way, from the specification and the plan only. Its
findings follow as R12-1 to R12-21, with the fix that the plan then took.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12-1
     - An SRAM's clock pin, as one leaf driver among the rest, shares a
       last-level net with one or two groups of its read registers at most.
       A group on a net 0.1 ns earlier than the SRAM's sees 0.2 ns of lead
       against the 0.24 ns that the read needs.
     - serious
     - Each SRAM and the leaf drivers of its read registers get a branch of
       their own beside the root: the read leaves hang on SRAM buffers and
       the SRAM's pin on their input net, so every read register is one
       SRAM buffer and one leaf stage after its SRAM. The tree report gives
       each SRAM's least lead.
     - ``make tree-report`` (per-SRAM least lead) and sign-off ``slack``
       setup at slow
   * - R12-2
     - A clock gate (``sg13g2_slgcp_1``, the only size) driving eight
       registers gives edges the sizing cannot mend. A trial read 0.35 ns at
       slow, about 0.23 ns at typical, over the 150 ps clock-pin limit.
     - serious
     - Each gate drives its group through a ``buf_2``, which the sizing
       covers. The specification's limit is judged by sign-off at typical.
     - sign-off ``clocks`` (clock-pin slew at typical), tree report's
       slowest edge by driver
   * - R12-3
     - The budgets at slow leave the skew out, and two registers in
       different quadrants share only three stages, so the OCV and the
       skew can cost about 0.5 ns on cross-quadrant paths.
     - moderate
     - The budgets give cross-quadrant classes the spread of the tree as
       well, and the repair times every path with propagated clocks and
       reconvergence pessimism removed.
     - sign-off ``slack`` setup at slow with OCV
   * - R12-4
     - The tree's figures have no stated measurement, and the trial missed
       both targets.
     - moderate
     - ``scripts/tree_report.tcl`` reads the routed database with sign-off's
       slow extraction in func, over every core_clk register clock pin,
       SRAMs apart, and ``make signoff`` runs it. The SDC counts the port
       budgets from the mean arrival that it finds on the built tree.
     - ``make tree-report`` in ``signoff-base`` and ``signoff-eco``
   * - R12-5
     - Gated and free-running registers hang on different leaf cells, so
       equal levels do not give equal arrivals.
     - moderate
     - Every register is two cells below the last level: a gate and its
       ``buf_2``, or a ``buf_2`` leaf driver and a ``buf_2``.
     - tree report (cells from the port, spread)
   * - R12-6
     - A clone latches its enable one leaf stage ahead of the registers,
       through an enable net of up to 140 loads. A late enable at one clone
       would open that group a cycle late.
     - moderate
     - The clock gating check times each clone's enable at slow and fast,
       and the repair buffers the enable nets. Every clone takes the same
       net, so none can differ by a cycle while the check passes.
     - sign-off ``slack`` (gating checks, setup at slow and hold at fast),
       gate-level simulation of both netlists
   * - R12-7
     - Scan chains that cross from core_clk to ring_clk, and capture with
       both clocks, are not covered.
     - moderate
     - The chains are stitched by clock, seven on core_clk and one on
       ring_clk, so no chain crosses. With ``test_mode`` held the clones'
       enables are not tested by scan, as in release 1.1.
     - floorplan check (chain clocks), ``make check-scan``, sign-off
       ``crossings``
   * - R12-8
     - The late change's eight flops need free-running leaves with room
       near their sign registers, and the check asked for one leaf a band.
     - moderate
     - ``flow/band_leaves.tcl`` asks for four free leaves a band, and the
       ECO takes the nearest leaf with room for each flop.
     - tree stage of the base (FLW-0955), the ECO's frozen check and run
       record
   * - R12-9
     - A patch that keeps the clamp before the register would not match the
       ECO's registers under a register-mapped proof.
     - moderate
     - ``eco/rtl.patch`` carries the ECO's structure: wrapped-sum and
       saturation registers, and the clamp in the write cycle.
     - sign-off ``equiv`` of the saturating revision
   * - R12-10
     - The lead helps the SRAM inputs' hold, and costs the read path's.
     - minor
     - The plan's SRAM rows were corrected. The read path's hold at fast
       has DOUT at least 1.9 ns after the SRAM's clock against a lead of
       about 0.2 ns.
     - sign-off ``slack`` hold at fast
   * - R12-11
     - The 400-cell count of the late change is not given.
     - minor
     - The ECO's run record counts added and moved cells, and the sign-off
       goal judges them.
     - sign-off ``goals`` and ``frozen`` of the saturating revision
   * - R12-12
     - The level-3 part size in the tree table is half of what 32 buffers
       give over the quadrants.
     - minor
     - The table was corrected.
     - none needed
   * - R12-13
     - Part centres in the north-west fall on macros.
     - minor
     - Detailed placement moves each tree buffer to the nearest legal site,
       and the tree report reads the result.
     - tree stage's placement check, tree report
   * - R12-14
     - The hold margin does not say whether it adds to the uncertainty.
     - minor
     - The repair works to 0.05 ns past the 0.05 ns hold uncertainty, at
       both corners, with the scan controls free so that shift paths are
       repaired too.
     - sign-off ``slack`` hold in func and shift
   * - R12-15
     - Reset recovery at 6.25 ns has no budget row.
     - minor
     - Recovery and removal are timed by sign-off against the built tree.
     - sign-off ``slack`` (recovery, removal)
   * - R12-16
     - The cloned gates and the always-running upper tree have no power
       figure at 160 MHz.
     - minor
     - The goal of 29.0 mW stands and is judged on the routed design.
     - sign-off ``goals`` (``power_mw``)
   * - R12-17
     - Shift through cloned gates.
     - no failure
     - ``test_mode`` holds every clone open.
     - ``make check-scan`` on both revisions
   * - R12-18
     - The ring crossing and the resets at one core period.
     - no failure
     - none needed
     - sign-off ``crossings`` and ``constrained``, reset bench runs
   * - R12-19
     - The clamp, the overflow test and the flag's set and clear.
     - no failure
     - none needed
     - the saturating revision's bench runs
   * - R12-20
     - The RTL retimings (read select on ``phase``, Booth decode, offset
       register).
     - no failure
     - none needed
     - ``make check-ports``, bench runs
   * - R12-21
     - The port budgets at the new arrivals.
     - no failure
     - none needed
     - sign-off port budgets and port register skew

The antenna repair, when it covered only the SRAM inputs (``doc/plan.rst``,
*Antennas at gate inputs*), was reviewed from the specification and that
section only. Its findings follow as AR-1 to AR-12.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AR-1
     - A pin under 200 in the flow's check (route-17's ``A_ADDR[7]`` read
       192.24) is missing from a report of violations only, or is matched
       by a name spelled with escapes, so it is never counted.
     - serious
     - The stage reads the verbose report of each net, which lists every
       pin, compares names without escapes, and stops if a pin of the net
       is not listed.
     - the stage on route-17's mended database: 2,764 pins counted,
       ``A_ADDR[7]`` at 255.68 and exposed (run ``antenna-stage-base``)
   * - AR-2
     - The macro's own ratio is given per layer, and a figure from Metal2
       added on higher layers can undercount there.
     - minor
     - The SRAM LEFs give ANTENNAMAXAREACAR on Metal2 only. The stage adds
       each pin's largest figure on every layer, which can only overcount.
     - the derived antenna deck on each final GDS (``make check-antenna``)
   * - AR-3
     - Several SRAM pins on one net, each on its own lower-layer island.
     - minor
     - The count is per pin and a diode is placed per exposed pin, beside
       that pin.
     - the stage's recount of every pin after the reroute, and the derived
       deck on each final GDS
   * - AR-4
     - The 10% margin puts diodes on pins between 180 and 200.
     - no failure
     - Kept. Route-17's base has one such pin (the tone table's
       ``A_DIN[36]`` at 199.51).
     - the stage's report (``5_2_route_antenna.rpt``)
   * - AR-5
     - The diode and its branch add load, and a small driver on a long
       SRAM input net goes over its slew, capacitance or fanout limit.
     - minor
     - The diode sits within 60 um of its pin, or the stage stops.
     - sign-off ``electrical`` on both revisions (route-18: 0 pins over in
       each)
   * - AR-6
     - The reroute of an SRAM input net changes setup and hold at the
       macro pin after the last repair round, with nothing left to repair.
     - serious
     - Only nets that receive a diode are rerouted. SRAM inputs have
       nanoseconds of setup slack, and their hold is judged at sign-off.
     - sign-off ``slack`` (setup and hold at every corner and mode) on both
       revisions (route-18: setup +0.011 ns at slow and hold +0.054 ns at
       fast in each)
   * - AR-7
     - In the saturating revision, diodes added after the change, and fill
       taken out and put back, count against the limit of 400 cells.
     - serious
     - The base's diodes stay in the ECO's start database, so the change
       adds one only where its own reroutes expose a pin. Fill is handled
       as the ECO already handles it.
     - sign-off ``eco_cells_added_or_moved`` on the saturating revision
       (route-18: 231, none from the antenna stage)
   * - AR-8
     - The flow's antenna repair and the detailed route in the saturating
       revision move or reroute frozen items (tree, pins).
     - serious
     - Every cell but the new diodes is locked during legalisation, and
       only nets that receive a diode lose their wires.
     - sign-off ``frozen`` and ``equiv`` on the saturating revision
       (route-18: 11 of 11 frozen items, equiv and rtl pass)
   * - AR-9
     - No legal site near the pin, a site in another macro's keep-out, or
       a row without a tap.
     - minor
     - The stage stops if a diode lies in any macro's keep-out or more
       than 60 um from its pin. Every row has its taps from the floorplan.
     - the stage's keep-out and distance test, sign-off ``drc`` and ``lvs``
       (route-18: diodes 19.5 and 20.7 um from their pins, drc and lvs pass)
   * - AR-10
     - Routing violations at the macro's pin edge left by the reroute.
     - minor
     - The stage stops on any violation in the detailed route's report.
     - the stage's route report, sign-off ``drc`` on both revisions
       (route-18: 0 router violations, drc passes on both)
   * - AR-11
     - SRAM clock pins left out of the count.
     - minor
     - ``A_CLK`` is a signal input in the SRAM's LEF, so it is counted with
       the other inputs.
     - the stage's count (2,764 pins, clock pins included)
   * - AR-12
     - The derived deck is not run by sign-off, so a miss reaches hand-off.
     - minor
     - ``make signoff`` runs ``make check-antenna`` on both final GDS, and
       a missing GDS, deck or report fails it.
     - ``make signoff`` of 08dd995, both revisions (route-18: 0 markers
       in each)
