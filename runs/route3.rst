Third routed revision (route-3)
===============================

Route-3 is the first ``make signoff`` run of the base revision in one pass:
a clean checkout of commit c41b438 with an empty ``build/``, from synthesis
to the sign-off command and the project's own checks, with no restart. Its
saturating revision was not completed: the ECO branch of the run was stopped
25 minutes in, once the ECO script had been reworked (see the ECO trials
below), so route-3 has no sign-off of the saturating revision.

What changed from route-2
-------------------------

- Synthesis maps the accumulator as a module of its own and flattens it back
  (``flow/synth.tcl``). In one mapping with the whole block, ABC's area
  recovery let the four 24-bit adders grow to the longest path of the
  Goertzel lanes, about 24 gates of carry; on their own they keep about 13
  levels. The write-data path read 3.80 ns against 4.80 ns without wires at
  slow, with every register name unchanged (7,759 registers compared).
- The result store keeps a 5.12 um gap from the odd sandwich
  (``flow/macros.tcl``), as the accumulator seam does.
- The second repair round on the routed wires also runs ``repair_design``
  at 10% margins and hold repair.

Timing by stage
---------------

Slow corner, flow mode, as route-2's record gives it::

  3_6 placement repair       setup -0.205 ns   hold +0.007 ns (ideal clocks)
  4 clock tree, repaired     setup -0.047 ns   hold +0.084 ns
  5_1 global route + hold    setup -0.306 ns   hold -0.196 ns   overflow 0
  5_2 first detailed route   setup -0.898 ns   hold -0.047 ns   (extracted)
  first round, before route  setup +0.003 ns   92 hold buffers, 615 nets rerouted
  first round, rerouted      setup -0.563 ns   hold +0.072 ns   (extracted)
  second round, before route setup +0.004 ns   2 resized, 2 hold buffers, 14 nets rerouted
  final (make final-timing)  setup +0.039 ns   hold +0.252 ns slow, +0.101 ns fast

Route-2 read -2.154 ns at global routing and -2.243 ns on its first detailed
route; route-3 read -0.306 and -0.898 ns, and the worst endpoints after the
first route were Goertzel lane registers, not the accumulator's.

Sign-off
--------

``signoff run signoff/maesteg_frm.toml --record`` on route-3 gave SIGNOFF
FAIL on two checks, with every other check passing:

- clocks: port register skew at slow 0.526 ns against 0.5 ns (1 of 145 port
  registers). The register is ``u_goertzel_bank.g_lane[4].u_lane.
  real_part[2][24]``, the last flop of scan chain 0, so a port register
  through ``scan_out[0]``. Its clock passes the lane's clock gate, a split
  buffer of ``flow/clock_fanout.tcl`` and a branch buffer, and arrives at
  2.84 ns against a mean of 2.314 ns. The chain stitcher had ended five of
  the seven core chains on gated Goertzel lane flops.
- electrical: one net over the slew limit at slow, ``_40179_`` from
  ``_83015_`` (sg13g2_o21ai_1, a cell with one size) to ``_83016_/B2``,
  332 um long, 2.555 ns against 2.507 ns. The second round's
  ``repair_design`` listed it among its 8 nets and changed nothing.

Passing figures: setup +0.039 ns at slow, +2.195 ns at typical and +2.616 ns
at fast; hold +0.252, +0.160 and +0.101 ns; shift setup +3.988 ns at slow;
DRC 0 markers with the kit's deck (the result store seam is clean); LVS
clean; 0 router violations; static IR drop 0.123%; power 38.88 mW on the
workload; 41,116 logic cells and 62,479 placed cells at 57.17%
utilisation; bench 16 of 16 items, gate-level 24 of 24, mutants 28 of 30 and
20 of 20 in control, 98.99% of lines and 97.92% of branches. The project's
checks passed: floorplan, scan (7,718 of 7,718 flops on chains), four-state
reset and TopMetal2 (0 shapes).

The final layout carries 2,353 hold cells (sg13g2_dlygate4sd3_1), counted in
the netlist written by ``make views``; by unit they were not counted.

What route-4 changes for these
------------------------------

- ``flow/scan_stitch.tcl`` starts and ends every chain on a flop of the
  ungated tree. Chains 1 to 5 hold only gated flops, so each takes its two
  ends from the nearest ungated flops of another chain. On route-3's
  placement stage database the restitched chains passed the scan check
  (7,718 of 7,718 flops, every pattern back).
- The second repair round buffers each net still over the slew limit after
  ``repair_design``, halfway between driver and loads. On route-3's
  round-two input it put one buf_4 on ``_40179_``. Without its own names,
  ``insert_buffer`` stopped on signal 11 in ``makeNewInstName``.
- The flow-mode SDC gives the 96 write-data registers 1.2 ns of extra setup
  uncertainty, for the saturating revision's clamp (``runs/eco_route3.rst``).

A run of commit 8a9cf31 (route-3b), the first with the ECO room, was stopped
after global routing (setup -0.952 ns, hold -0.324 ns there). Its SDC chose
the room's pins with ``is_clock``, which before the tree matched each
register's SCE pin, so placement repair never saw the room; the tree stage
read the SDC again and matched the CLK pins. The SDC now names the CLK pins.
