Verification
============

The testbench (``tb/maesteg_frm_tb.sv``) was written from the specification,
apart from the RTL. It drives the block only at its ports: a ring controller
with random gaps between beats, tags and time-outs, a test-sequencer driver,
and a front-end model that loops the transmit stream back or plays a
receive stream from ``tests/cases/``. Every result word is compared with the
bit-exact model (``model/frm_model.py``), whose expected values
``model/gen_cases.py`` writes into ``tests/cases/``. The sign-off command runs
the bench on the RTL and on the netlists, and draws mutants from the RTL.

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it covers
   * - ``test=workload``
     - A sustained 48-tone measurement over two periods of a loopback
       response, with the stimulus loaded over the ring, the transmit stream
       checked word by word, sparse ``rx_valid`` gaps and all 192 result
       words checked. It prints ``FIGURE analysis_cycles`` and gives the
       activity for power.
   * - ``test=back_to_back``
     - DR-1 and DR-13: a second capture during the first analysis, slow
       result reads, a new tone table, ``RELEASE``, both result sets; two
       outstanding, one pending and a third start dropped.
   * - ``test=gaps``
     - DR-2: gaps of every length at every phase of the bank schedule,
       across period boundaries, over three periods.
   * - ``test=edge_bins``
     - DR-6: full-scale tones at bins 1, 2, 8, 256, 504 and 511, over 256
       periods without wrapping and over 260 with wrapping.
   * - ``test=passes``
     - DR-7: 64 tones in five passes with different tones in each, every
       table half read back, form 3 and arbitrary fields.
   * - ``test=loopback``
     - DR-12: a loopback of latency 37 with ``CAPTURE_DELAY`` 37 and 549,
       the transmit stream against the stimulus, and when ``tx_valid`` falls.
   * - ``test=reset_core``
     - Core reset alone during a capture and an analysis, at the minimum
       length, starts and ring reads in the first cycles after it, reset
       values, and memories kept.
   * - ``test=reset_ring``
     - Ring reset alone in capture and analysis, a held packet lost, beats
       after the release, and both resets together.
   * - ``test=reset_crossing``
     - DR-4: core, ring and both resets asserted in steps of one core cycle
       across a read and a write of the crossing, judged against the
       interface's outcome table.
   * - ``test=reset_random +seed=7``
     - Six rounds of random reset kind, moment and length under traffic,
       then reset values and a measurement.
   * - ``test=ring``
     - Register map, staging register, bad opcode and address, forwarding at
       hop counts 1 to 15, responses forwarded, packets cut short, stray
       beats, and packets that arrive behind a local request.
   * - ``test=collisions``
     - Every row of the interface's *Meeting requests* table that the ports
       can show, and a start two port cycles before a ``seq_done`` with two
       measurements outstanding, which is counted after that done.

Mutants and coverage
--------------------

The figures below come from ``signoff run signoff/maesteg_frm.toml --only
lock,design,bench,mutants,coverage`` on the RTL with the register stage in
the ring read path (commit 37ed638, the only change after freeze). All 12
runs pass. Lines are 99.00% covered (789 of 797) and branches 97.92% (283 of
289). Of 30 mutants drawn over all modules, 28 were caught (2 more proved
equivalent and 3 set aside by the command's rule), and 20 of 20 in control
logic. The four-state reset check (``make check-xprop``) passes on the same
RTL. The frozen RTL (efb5df4) gave the same mutant counts, 98.99% of lines
(785 of 793) and the same branch figure. An earlier draw, on commit df1eea8 before the lanes'
timing change, caught 26 of 30 and 19 of 20, and its survivors are traced
below. The survivors of the frozen RTL's draw are the ring node's request
guard and the bank's ``real_enable``, both in the table.

These survivors were traced to the ports, and none can change what the ports
show:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no port sees it
   * - ``frm_ring_node`` request guard on ``acknowledge_seen`` stuck at 1
     - The guard matters only if a new request reaches the issue state while
       the previous acknowledge is still seen. The core drops its acknowledge
       within 3 core cycles of the request falling, and the ring side sees it
       low 2 ring cycles later, while the node is still sending its reply.
   * - ``play_out_valid`` in ``frm_stimulus`` and ``capture_done`` in
       ``frm_accumulator`` without reset
     - Each loads from a register that is reset, and the reset synchroniser
       keeps the domain in reset for two more edges, so both are 0 before
       anything that reads them leaves reset.
   * - ``real_enable`` in ``frm_goertzel_bank`` three cycles early
     - It adds edges to a four-deep shift register whose contents at the final
       step depend only on its last edges.
   * - A clock gate's test pin stuck at 0
     - It shows only in scan mode, which the bench never enters. The scan
       shift check (``make check-scan``) fails on it.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - What it covers
   * - ``make check-scan``
     - Traces the eight chains in the database, counts the flops on them and
       shifts pseudo-random bits through every chain in Verilator. A flop off
       the chains fails it, and only the clock-gate latches, which
       ``test_mode`` holds open, are left off. The database of run route-1
       gives ``flops on chains: 7,621 of 7,621`` with 43 latches off. Copies
       of it with one link cut and with one flop taken out of an intact chain
       failed at 7,555 and 7,620 of 7,621. On route-4, whose chains start
       and end on ungated flops, it gives ``flops on chains: 7,718 of
       7,718`` with 43 latches off.
   * - ``make check-tm2``
     - TopMetal2 space of at least 5 um between lines over a parallel run of
       more than 50 um where one of them is wider than 5 um (the PDK's
       TM2.bR), power straps included, on the final GDS. A line of exactly
       5 um is not wide, and inductor areas are left out as in the PDK's deck.
       The GDS of run route-1 has no TopMetal2 shapes and passes with a count
       of 0. ``make check-tm2-bad`` adds two lines 6 um wide, 100 um long and
       3 um apart to a copy and passes only if the check fails, which it did
       on that GDS.
   * - ``make check-antenna``
     - The kit's antenna deck, derived at run time with each diode counted
       only where it joins the gate at or below the layer being checked, on
       a final GDS. Any marker fails it (Ant.b's 200 with no exception), and
       so do a missing GDS, a derivation that no longer matches the kit's
       deck, a KLayout error and a report without the deck's rule sections.
       Each marker is named by the SRAM that holds it. On release 1.2's GDS
       (route-17) it failed with ten markers in each revision, all on one
       gate behind stimulus SRAM 2's ``A_ADDR[7]`` (``runs/antenna_route17.txt``),
       and on a missing GDS it failed at once. On route-20 it fails both
       revisions with twelve markers on one standard-cell gate, the input
       of ``wire16228`` at 200.01 on Metal4 (``runs/route20.rst``), an open
       miss (``antenna-gate-cumulative``). On a copy of route-20's base
       re-finished after the antenna stage at every gate input it read 0
       markers (``runs/mend_trials.rst``), and on route-21's base, the
       first layout with that stage, 0 markers (``runs/route21.rst``).
   * - ``make check-floorplan``
     - Utilization (the specification's 52% within one point), core aspect,
       legal placement, keep-outs, pin sides and order, macro places and
       orientations, the eight scan chains, routing layers and supplies, on
       the placed database. A miss whose key is in ``signoff/pending`` reads
       OPEN and passes, so only utilization (``floorplan-utilization``) can.
       On the placement of a clean clone of 1b71b54 it reads ``FLOORPLAN
       CHECK OPEN: floorplan-utilization`` at 53.93%, and with an empty
       pending list (``PENDING_LIST=/dev/null``) it fails with ``FAIL:
       utilization 53.93% is not within 1.0 points of 52.0%``.
   * - ``make check-ports``
     - Every bench run on release 1.0's RTL and on ``rtl/``, with each
       output port compared in every core and ring cycle. The release's
       RTL first takes the function mends in ``tests/ports``, so only
       changes that keep the ports pass. The sequencer's start window is
       the one mend (``tests/ports/sequencer_start_window.patch``). Without
       it the check fails in ``test=collisions`` at core cycle 43,324, where
       the mended RTL plays back the start that the release drops.

Saturating revision
-------------------

The late change is verified on a patched copy of the tree, and the base
sources stay as they are. ``make eco-src`` copies ``rtl/``, ``model/``,
``tb/`` and ``tests/`` to ``build/eco/src``, applies ``eco/rtl.patch``,
``eco/model.patch`` and ``eco/tb.patch`` with no fuzz, runs the patched
model's self-test, and regenerates every case there with
``model/gen_cases.py --revision saturating``. The revision's cases are
therefore generated at build time and not committed. The patched generator
adds two header words, the expected flag (word 6) and a split period (word 7).
With a split of S, the first half of a case's rx words is played for the
first S periods and the second half after that, and 0 means no split. Apart
from those words, every base case comes out equal to the committed one except
``wrap``, whose peaks now saturate, so its expected results change. The model
clamps each write-back at +8,388,607 and -8,388,608 and raises the flag, and
its self-test also checks the plan's example of a clamped sum (-1,441,793).

The patched RTL reads ID version 0x02, and every run of the patched bench
checks that when it reads ID after its first reset. The base bench still
expects 0x01.

The sign-off command takes at most twelve runs, so each new test runs in the
same simulation after a base test, named by ``+then=``. Every run of the
revision also gets ``+cases=build/eco/src/tests/cases``. The configuration is
``signoff/maesteg_frm_eco.toml`` with ``eco/design.json``, and
``make eco-function`` runs its function checks.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - What it adds
   * - ``test=edge_bins +then=saturation``
     - The edge bins as in the base, where the 260-period tone now saturates
       and sets the flag. Then six measurements against the model, each
       followed by a read and a clear of the flag. In ``limit_inside`` every
       rail (I and Q of the even and the odd lane, with samples in all four
       banks) ends exactly at +8,388,607 and -8,388,608 after 257 periods, and
       the flag stays 0. In each ``limit_past_*`` case one rail alone goes one
       step past both limits, and the flag is set. ``full_scale`` averages
       1,024 periods of full-scale square waves in which some samples fall
       back from a limit every other period and saturate again.
   * - ``test=collisions +then=overflow``
     - The flag read while the analysis of a saturating capture runs, kept
       through a clean measurement and through writes that leave it alone
       (bit 0 at 0, and bit 0 at 1 to STATUS and to a tone word whose address
       ends in 5), cleared by writing 1, kept through a ring reset, and
       cleared by a core reset alone, by both resets, and by a core reset in
       a capture where every add saturates. A clear in that stretch, where
       every cycle saturates, leaves it set. Last come the aimed clears below.
   * - ``test=back_to_back +then=overlap``
     - DR-14. An overlapped pair in which only the second capture saturates.
       The first measurement (``short``, one period) is captured, and the
       second (``square_257``, square waves at +32,767 and -32,768 over 257
       periods) starts during its analysis. The flag reads 0 at the first
       ``seq_done`` and again after the first results are read, and 1 in the
       second capture once it is past period 257. The first results match
       the model unclamped and the second match it clamped.
   * - ``test=passes +then=limits``
     - DR-15, DR-16 and DR-18. Five measurements, each captured with no
       analysis running, so the other set's clock gate is closed throughout.
       ``square_256`` ends exactly on -8,388,608 (and +8,388,352) with the
       flag at 0, and ``square_257`` saturates and sets it. A clear with no
       capture or analysis running then reads back 0. ``reused_set`` writes
       square waves of +1,000 and -1,000 over two periods into the set that
       still holds the sums of ``square_256``, and the flag stays 0.
       ``level_8191`` (1,024 periods at +8,191 and -8,192) leaves the flag at
       0, and ``level_8192`` (+8,192 and -8,192) sets it, in the other set
       from ``square_257``. A second clear with both sets idle reads back 0.
   * - ``test=gaps +then=per_step``
     - DR-19. ``per_step`` plays full-scale square waves for 300 periods and
       their inverse for 300 more (a split of 300). A clamp at every
       write-back ends at -1,441,793 and +1,441,492, where a clamp of the
       final sum, and the base revision's wrap, would end at -300, so the
       results tell them apart. The flag reads 1.

A ring write's core cycle can't be set from the ports, but it can be matched
to a read. In the ``aimed`` case one sample saturates once a period, and the
bench holds its word and releases it d core cycles after the core cycle in
which the node takes a request's last beat. The beat is sent mid-cycle, so a
read and a write at the same d reach the register stage in the same cycle.
The read sees the flag when the saturation came first, and the clear leaves
it set when the saturation came in the clear's cycle or later, so with the
set taking priority the two outcomes are opposite at every d. Both cycle
parities are swept over d = 0 to 15. In ``build/h_eco_fn2/eco_function``
every one of the 32 offsets gave opposite outcomes, with the saturation
passing the request at d = 9 and d = 8:

::

  aimed clears, parity 0, read and clear outcome by offset: 10 10 10 10 10 10 10 10 10 01 01 01 01 01 01 01
  aimed clears, parity 1, read and clear outcome by offset: 10 10 10 10 10 10 10 10 01 01 01 01 01 01 01 01

Results of the revision:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Command
     - Out folder
     - Result
   * - ``signoff run`` of ``signoff/maesteg_frm_eco.toml`` (lock, design,
       bench, mutants, coverage), with a copy of ``eco/design.json`` that
       points at its own patched tree
     - ``build/h_eco_fn2/eco_function``
     - 16 of 16 bench items pass. Lines 99.01% (799 of 807), branches 98%
       (294 of 300). Mutants 28 of 30 (2 proved equivalent, 3 set aside) and
       20 of 20 in control logic.
   * - ``signoff run signoff/maesteg_frm.toml --only lock,design,bench``
     - ``build/h_eco_fn2/base_bench``
     - The base revision still passes, 16 of 16 bench items, with ID
       version 0x01.
   * - The revision's bench on the base RTL
     - ``build/h_eco_fn2/mut/base_rtl``
     - Fails as it must, 0 of 12 runs pass. Every run fails its ID check
       (version 0x01), and the three new runs also fail on their results and
       on the flag. The results of ``per_step`` are those of the model with
       every sum at -300.
   * - ``RTL_DIR=build/h_eco_fn2/src/rtl scripts/check_xprop.sh``, the
       same check as ``make eco-xprop``
     - ``build/h_eco_fn2/xprop``
     - XPROP CHECK PASS, 0 unknown outputs.

The twelve runs took 23.6 s of simulation together
(``rtl_simulation_s`` in ``build/h_eco_fn2/eco_function``), under the 40 s
that the command allows for all runs. The longest are
``test=edge_bins +then=saturation`` (7.3 s), ``test=collisions +then=overflow``
(5.3 s) and ``test=passes +then=limits`` (5.3 s). The figure is wall time and
depends on the machine's load, and an earlier run of the same bench
(``build/h_eco_fn2/bench1``) took 28.3 s. Before the three new tests the
revision's runs took 15.0 s (``build/signoff/eco_function``).

The mutant draw put none of its mutants in the new logic, and its two
survivors are the ring node's request guard and the bank's ``real_enable``,
the same as the base revision's draw and traced in the table above. So that
the new logic is tested too, we ran the revision's bench on copies of the
patched RTL, each with one change in the clamp, the flag, its clear or the
ID. The copies were made of the RTL that ships, ``eco/rtl.patch`` applied
to ``frm_accumulator.sv``, which holds the flag as four flops
(``overflow_even_i``, ``overflow_even_q``, ``overflow_odd_i`` and
``overflow_odd_q``) read as their OR. ``make eco-src`` prepared the patched
tree, and for each change one edited file replaced its patched copy in
``build/eco/src/rtl`` for a run of::

  signoff run signoff/maesteg_frm_eco.toml --only bench --out build/mut/CHANGE/so_bench -j 4

with the patched file put back afterwards. The unchanged patched RTL passed
the same command first (16 of 16 items, ``build/so_bench_eco``). A change to
the flag's update was made in all four flops unless the table names one.
All 29 changes fail the bench, and none survives. The table replaces an
earlier one whose copies were made of a version of the change with a single
flag flop. The revision's bench, mutant draw and coverage ran on the
four-flop RTL too (``make eco-function``: 5 of 5 checks pass).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Failing runs
   * - One flop left out of the flag's OR (each of the four in turn)
     - ``saturation`` for each, ``overflow`` too for even I and odd Q
   * - Flag set without ``add_valid``
     - ``saturation``, ``limits`` and ``overflow``
   * - Flag not sticky
     - ``overlap``, ``per_step``, ``saturation``, ``limits`` and ``overflow``
   * - Clear taking priority over a saturation in its cycle
     - ``overflow`` (two aimed offsets agree)
   * - Flag flops without their core reset
     - ``overflow`` (the flag survives a core reset)
   * - Wrong clamp value on odd Q (the limit of the other sign)
     - ``overlap``, ``per_step``, ``saturation``, ``limits`` and ``overflow``
   * - No clamp on even I
     - ``overlap``, ``per_step``, ``saturation``, ``limits`` and ``overflow``
   * - Bit 22 in place of the sign bit in odd I's overflow test
     - ``overlap``, ``per_step``, ``saturation``, ``limits`` and ``overflow``
   * - Clear on any write data, at every odd address, or on a write that
       skips the decode (three changes)
     - ``overflow`` for each
   * - Clear on bit 1
     - ``saturation``, ``limits`` and ``overflow``
   * - Clear at any register address
     - ``saturation`` and ``overflow``
   * - Flag read at bit 1
     - ``overlap``, ``per_step``, ``saturation``, ``limits`` and ``overflow``
   * - Flag flops on set A's gated clock
     - ``overlap``, ``per_step``, ``saturation``, ``limits`` and ``overflow``
       (a clear with both sets idle is lost)
   * - Flag flops on set B's gated clock
     - ``saturation``, ``limits`` (``square_257`` in set A is missed) and
       ``overflow``
   * - Even Q's flop set from its sum before the first period's select, with
       the clamp left as it is
     - ``limits`` (``reused_set``) and ``overflow``
   * - The same sum used for even Q's clamp too
     - ``saturation``, ``limits`` and ``overflow``
   * - Flag also set by a sum that lands exactly on a limit
     - ``saturation`` (``limit_inside``) and ``limits`` (``square_256`` and
       ``level_8191``)
   * - Flag set only when a capture ends
     - ``overlap``, ``per_step``, ``saturation`` and ``overflow``
   * - One flop without its clear (each of the four in turn)
     - ``saturation``, ``limits`` and ``overflow`` for each
   * - Even Q's flop set by odd Q's saturation
     - ``saturation`` (``limit_past_even_q``)
   * - ID version left at 0x01
     - all twelve runs

Not tested in the saturating revision: the bench sees the sums only through
the results and the flag, and the netlist side (gate simulation,
equivalence, the frozen check and the cell count) belongs to the physical
ECO's sign-off.

Not tested
----------

- Beats that the ring node drops up to and including the second cycle
  before the cycle in which it sends its last beat, and a packet whose first
  beat arrives in the cycle before that last beat, or later, which is taken.
  The bench sends nothing once a reply beat has appeared.
- ``RELEASE`` in the exact cycle an analysis begins, and a write of
  ``STATUS`` bit 8 in the exact cycle of a drop. A ring write's core cycle
  can't be placed from the ports, so the second is approximated with drops
  in every cycle around the write, and the first is not run.
- Three branches of ``frm_regs`` that handle a request falling before its
  access completes. A ring reset drops the request and the ring-ready flag on
  the same core edge, so they appear unreachable.
