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
       can show.

Mutants and coverage
--------------------

The figures below come from ``signoff run signoff/maesteg_frm.toml --only
lock,design,bench,mutants,coverage`` on the frozen RTL (commit efb5df4 with
the bench of df1eea8). Lines are 98.99% covered (785 of 793) and branches
97.92% (283 of 289). Of 30 mutants drawn over all modules, 28 were caught
(2 more proved equivalent and 3 set aside by the command's rule), and 20 of
20 in control logic. An earlier draw, on commit df1eea8 before the lanes'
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
       failed at 7,555 and 7,620 of 7,621.
   * - ``make check-tm2``
     - TopMetal2 space of at least 5 um between lines over a parallel run of
       more than 50 um where one of them is wider than 5 um (the PDK's
       TM2.bR), power straps included, on the final GDS. A line of exactly
       5 um is not wide, and inductor areas are left out as in the PDK's deck.
       The GDS of run route-1 has no TopMetal2 shapes and passes with a count
       of 0. ``make check-tm2-bad`` adds two lines 6 um wide, 100 um long and
       3 um apart to a copy and passes only if the check fails, which it did
       on that GDS.

Not tested
----------

- The two cycles in which the ring node takes a new packet before the last
  beat of the one it sends. The bench sends nothing once a reply beat has
  appeared.
- ``RELEASE`` in the exact cycle an analysis begins, and a write of
  ``STATUS`` bit 8 in the exact cycle of a drop. A ring write's core cycle
  can't be placed from the ports, so the second is approximated with drops
  in every cycle around the write, and the first is not run.
- Three branches of ``frm_regs`` that handle a request falling before its
  access completes. A ring reset drops the request and the ring-ready flag on
  the same core edge, so they appear unreachable.
