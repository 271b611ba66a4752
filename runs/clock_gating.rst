Clock gating of the idle units (release 1.1)
============================================

This is an RTL change after freeze. Its reason is the power breakdown of
release 1.0 (``runs/power_release_1_0.rst``, run route-7): 1,216 flops on
the free-running core clock took 8.16 mW, 6.7 uW each, against 0.8 uW for a
flop behind the Goertzel bank's mostly closed gates. About 71% of the
workload run is firmware loading the stimulus and the tones over the ring
while the core waits, and in that time the register file's access path, the
capture and the memory read registers were clocked every cycle for nothing.
The specification asks for clock gating throughout.

Five gates of the existing kind (``frm_clock_gate``, an sg13g2_slgcp_1 that
``test_mode`` holds open) now cover 581 of those flops. Each enable is the
union of its registers' own load conditions, or, for a register that used to
load every cycle, a condition under which every value that is used later is
still loaded. The ports therefore see the same values in the same cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 16 26 8 34

   * - Unit
     - Gate
     - Enable
     - Flops
     - Why the ports can't tell
   * - ``u_regs``
     - ``u_access_gate``
     - ``take_request``, or state DECODE or WAIT
     - 239
     - Every group keeps its own load condition. The held memory words are
       read only in the last WAIT cycle, and the cycle before it is a WAIT
       cycle too, so the word that is read was loaded.
   * - ``u_capture``
     - ``u_capture_gate``
     - ``capture_begin | active | (armed & ~delay_done)``
     - 204
     - A word is taken in cycle c only if ``active`` was high in cycle c - 1,
       so the receive port register holds it. The word stage is read only
       with ``word_valid``, which needs ``active``.
   * - ``u_tone_table``
     - ``u_table_gate``
     - an SRAM access in this cycle or the last
     - 96
     - DOUT changes only at the edge that ends an access, so the read
       register stays one cycle behind it.
   * - ``u_result_store``
     - ``u_read_gate``
     - an SRAM access in the last cycle
     - 32
     - As for the tone table.
   * - ``u_sequencer``
     - ``u_select_gate``
     - ``begin_capture | begin_analysis``
     - 10
     - The set selects and the tone count keep their own load condition.

The open fractions were counted on the workload run (111,374 core cycles)
with a copy of the testbench in a scratch folder: 3.3% for the access gate,
1.1% for the capture, 0.3% for each memory read gate and two cycles for the
sequencer. At the release 1.0 cost per flop this is an estimate of about
3.2 mW saved, before the clock leaves that now sit behind the gates.

Left on the free-running clock are the register file's state machine,
acknowledge, wait count, synchronisers and strobes, the capture's
``rx_valid_port``, ``play_stop`` and ``word_valid``, and the tone table's
read-half pipe. ``periods_minus1`` and ``tones_minus1`` stay ungated because
the late change's RTL patch matches the opening lines of their block. The
accumulator is not changed, since its netlist is where the late change's
ECO script finds its cells.

Checks run on the gated RTL
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make ci-function`` (lock, design, bench, mutants, coverage)
     - bench 16 of 16; mutants 28 of 30 and 20 of 20, the same two
       survivors as route-7 (``frm_ring_node.sv`` and
       ``frm_goertzel_bank.sv``, outside the changed units); coverage
       99.02% of lines and 98.01% of branches
   * - ``make check-xprop`` and ``make eco-xprop``
     - pass
   * - ``make synth``
     - 46 clock gates (41 before), 7,720 flops (two new access flags),
       50,913 cells against 50,935
   * - ``git apply --check eco/rtl.patch``, ``make eco-synth``
     - the patch applies unchanged; 51,027 cells, 7,724 flops

No mutant of the sign-off draw fell on a new gate enable. Fifteen hand
mutations of the enables, and a comparison of every output port in every
cycle of the 12 bench runs against release 1.0's RTL (``make check-ports``),
are in ``runs/gate_enable_checks.rst``: the ports match, and the bench
killed 14 of the 15 mutations. The one left drops a term of the capture
enable that ``active`` already covers, so it changes nothing.
An earlier version had a gate of its own for the capture settings, enabled
by exactly ``capture_begin``. It left the ``if (capture_begin)`` branch
without an else case and lowered branch coverage to 97.68%, so the settings
moved onto the capture gate.
