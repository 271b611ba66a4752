Port trace check and hand mutations of the release 1.1 clock gates
==================================================================

Release 1.1 puts five units of ``maesteg_frm`` behind new clock gates
(``u_access_gate``, ``u_capture_gate``, ``u_table_gate``, ``u_read_gate`` and
``u_select_gate``), and ``runs/clock_gating.rst`` states that the ports see
exactly the same values in the same cycles as release 1.0 in every bench run.
Until now that rested on a digest taken with a scratch copy of the bench, and
no mutant of the sign-off draw had fallen on a new gate enable. This run adds
a committed check of the claim and breaks each enable by hand.

Everything below was run on the RTL of commit
9eca5b700a9ee6f9842da9cdc05105211debb98c (9eca5b7), the head of the main
repository when it was cloned. The bench and its cases are the same as at
release 1.0 (393a5ed).

Port trace check
----------------

``make check-ports`` runs ``scripts/check_ports.sh``. It takes ``rtl/`` and
``design.json`` of 393a5ed with ``git archive`` into
``build/checks/ports/base`` and builds the locked bench twice in Verilator,
once on that RTL and once on ``rtl/`` (or ``RTL_DIR``). Both builds use the
kit's SRAM models with ``FUNCTIONAL``, the behavioural ``sg13g2_slgcp_1`` of
``tests/scan`` and the sign-off bench's X settings (``--x-initial unique``,
``+verilator+seed+1``). The module in ``tests/ports/frm_port_monitor.sv`` is
bound into ``maesteg_frm``, so the bench itself is not edited. It writes every
output port at each falling edge of ``core_clk`` and of ``ring_clk``, which is
where the bench reads them, into one file per clock.

Every entry of the bench's plusargs in ``design.json`` is run on both trees
with the first clock's period added, as sign-off does. The traces are compared
run by run, and the check stops at the earliest difference in time with the
run, clock, cycle, port and both values. It also fails when a build or a run
exits with an error or leaves an empty trace.

On 9eca5b7 all 12 runs are equal, 1,340,798 port samples in all. The whole
check took 70 s on 3 threads, so no run is left out::

  run test=workload: 130980 port samples equal, BENCH PASS
  run test=edge_bins: 613017 port samples equal, BENCH PASS
  run test=reset_crossing: 215204 port samples equal, BENCH PASS
  ...
  PORT CHECK PASS: 12 runs equal to 393a5ed

The first bad copy tried had ``| (armed & ~delay_done)`` dropped from the
capture enable. That copy passes (see the finding below), so the failing
example is the access gate with its WAIT term narrowed to the last WAIT cycle
(``access_last_wait`` in the table). The check exits 1::

  run test=workload: ring cycle 12327 (493081.700 ns): ring_out_data is 0000, release gives ca74
  bench verdict on the working tree: BENCH FAIL: stopped after 25 errors
  ports differ from 393a5ed
  PORT CHECK FAIL

Hand mutations of the enables
-----------------------------

Each mutation is one edit of one file in a scratch copy of the sources
(``git archive HEAD`` into ``build/mut/NAME/src``), so ``rtl/`` was never
touched. The bench column gives the sign-off command's bench on that copy, as
the number of the 12 runs that fail. The port check column gives the first
difference that ``check_ports.sh`` reported.

.. list-table::
   :header-rows: 1
   :widths: 12 18 34 14 22

   * - Gate
     - Name
     - Change of the enable
     - Bench
     - Port check
   * - ``u_access_gate``
     - access_no_wait
     - ``(state == WAIT)`` dropped
     - killed, 12
     - killed, workload, ring 12327, ``ring_out_data``
   * -
     - access_last_wait
     - ``(state == WAIT)`` narrowed to ``(state == WAIT) & (wait_count == 3'd0)``
     - killed, 12
     - killed, workload, ring 12327, ``ring_out_data``
   * -
     - access_no_decode
     - ``(state == DECODE)`` replaced by ``1'b0``
     - killed, 12
     - killed, workload, ring 26, ``ring_out_data``
   * - ``u_capture_gate``
     - capture_no_delay
     - ``(armed & ~delay_done)`` dropped
     - survived, 0
     - survived, 12 runs equal
   * -
     - capture_no_begin
     - ``capture_begin`` dropped
     - killed, 11
     - killed, workload, core 80588, ``tx_data``
   * -
     - capture_take
     - ``active`` replaced by ``take``
     - killed, 11
     - killed, workload, core 80588, ``tx_data``
   * - ``u_table_gate``
     - table_no_accessed
     - ``sram_accessed`` dropped
     - killed, 12
     - killed, workload, ring 13687, ``ring_out_data``
   * -
     - table_no_enable
     - ``sram_enable`` dropped
     - killed, 12
     - killed, workload, ring 13687, ``ring_out_data``
   * -
     - table_late
     - ``sram_accessed`` one cycle late (an extra flop in front of it)
     - killed, 6
     - killed, workload, ring 13687, ``ring_out_data``
   * - ``u_read_gate``
     - read_current
     - ``sram_accessed`` replaced by ``sram_enable``
     - killed, 11
     - killed, workload, ring 17102, ``ring_out_data``
   * -
     - read_late
     - ``sram_accessed`` one cycle late (an extra flop in front of it)
     - killed, 11
     - killed, workload, ring 17102, ``ring_out_data``
   * -
     - read_off
     - enable replaced by ``1'b0``
     - killed, 11
     - killed, workload, ring 17102, ``ring_out_data``
   * - ``u_select_gate``
     - select_no_capture
     - ``begin_capture`` dropped
     - killed, 7
     - killed, back_to_back, ring 593, ``ring_out_data``
   * -
     - select_no_analysis
     - ``begin_analysis`` dropped
     - killed, 11
     - killed, workload, core 84722, ``seq_done``
   * -
     - select_registered
     - ``begin_capture`` replaced by its registered copy ``capture_begin``
     - killed, 7
     - killed, back_to_back, ring 593, ``ring_out_data``

The bench kills 14 of the 15, and the port check gives the same verdict on
every one. The bench's first message matches the port check's first
difference one ring cycle later, for example for access_no_wait::

  BENCH FAIL at 493141.7 ns, core cycle 70029, ring cycle 12328: stimulus word at 1122 reads 00000000, expected 13c6ca74 (mask ffffffff)

Finding: the capture enable's third term is redundant
-----------------------------------------------------

capture_no_delay survives both, and no bench can kill it, because it does not
change the enable at all. ``armed`` is set only in a cycle with ``active &
play_first``. ``active`` falls only on ``take & take_last``, and ``take``
needs ``delay_done``. ``capture_begin`` sets ``active`` while it clears
``armed`` and ``delay_done``, and reset clears all three. So ``armed &
~delay_done`` implies ``active``, and the gate never opens on that term
alone. This is not a hole in the bench. The term can stay as a statement of
the delay counter's own load condition, or be removed. The RTL is left as
it is.

Commands
--------

::

  make check-ports
  RTL_DIR=build/mut/NAME/src/rtl scripts/check_ports.sh build/mut/NAME/ports
  cd build/mut/NAME/src && signoff run signoff/maesteg_frm.toml --only bench --out <folder> -j 2

The bench runs took 26 s to 31 s each. A port check of a mutant took about a
minute, less when it stopped early.

What was not checked
--------------------

Verilator is two-state, so the check cannot see an unknown that the gated RTL
might show where release 1.0 had a value (``make check-xprop`` covers reset
only). It compares only the 12 bench runs, so it shows the claim for those
runs and is not a proof of equivalence. The bench holds ``test_mode`` at 0,
so the gates' test pin was not exercised, and no netlist was compared. The
mutants were run through the bench alone, not through the sign-off mutant
draw, gate-level simulation or coverage, and the scratch script that made the
copies is not committed (each edit is given in the table). ``make
check-ports`` is not part of ``make ci`` or ``make signoff``.
