Outline and placement
=====================

The first placement of the full design (6 lanes) used the plan's first
outline, a core of 2,189.76 x 1,368.36 um. Detailed placement passed, and the
floorplan check then failed on utilization::

  core 2189.76 x 1368.36 um, cells 851082 um2, macros 864731 um2, utilization 57.26%
  FAIL: utilization 57.26% is not within 1.0 points of 52.0%

The cells take 0.851 mm2 once scan flops, ties and the slew and fan-out
repair are in, against the 0.69 mm2 that the first outline assumed. For 52%
the core must hold 1.716 mm2 / 0.52 = 3.30 mm2, which at 1.6:1 is 4,788 sites
by 380 rows, 2,298.24 x 1,436.40 um. With that core the same netlist placed
at 51.98%, and the check passed::

  core 2298.24 x 1436.40 um, cells 851273 um2, macros 864731 um2, utilization 51.98%
  even band 120.20 um
  odd band 119.78 um
  scan chain 0: 981 flops on core_clk, ends at scan_out[0]
  ...
  scan chain 7: 117 flops on ring_clk, ends at scan_out[7]
  FLOORPLAN CHECK PASS

The outline is fixed only at RTL freeze, so it will be sized again from the
frozen netlist in the same way.

The same run found two faults of the flow, which the placement gate caught.
The port buffers that global placement inserts had no supply connections
(``FAIL: supply pin output8810/VDD is not on a POWER net``, 342 pins), which
a ``global_connect`` after global placement and after detailed placement now
fixes. And sign-off's early run failed the scan ports in the functional mode,
which had no budget (``no [[timing.port]] gives input_ns``) until the
sign-off configuration was given one for them, and no delay at all
(``8 inputs have no set_input_delay``) when the budget was removed.

=================  ========================  ========================
Figure             First outline             Second outline
=================  ========================  ========================
Core (um)          2,189.76 x 1,368.36       2,298.24 x 1,436.40
Utilization        57.26%                    51.98%
Placer's overflow  519.8 (23.4% of tiles)    458.6 (21.5% of tiles)
Setup at 3_5 (ns)  -4.682                    -3.953
=================  ========================  ========================

The overflow is the global placer's own estimate (GPL-0041) and the slack at
3_5 is before any timing repair. The second figure is in the flow's mode,
with the scan controls free.

Each check was also run on damaged copies of the database and the SDC, and
failed as it should: a set_max_delay on a misspelt port, a missing output
delay, a stimulus macro in R180, the tone table pushed past the core edge,
tx_valid and rx_valid swapped, a scan chain cut, a halo of 30 um,
MAX_ROUTING_LAYER at TopMetal1, and a missing database.

After the lane change of the RTL (commit efb5df4), which gives each lane its
own copies of the bank's controls, the same outline placed the new netlist
at 53.71% and the check failed again::

  core 2298.24 x 1436.40 um, cells 908459 um2, macros 864731 um2, utilization 53.71%
  FAIL: utilization 53.71% is not within 1.0 points of 52.0%

For 52% the core must now hold 1.773 mm2 / 0.52 = 3.41 mm2, which at 1.6:1
is 4,866 sites by 386 rows, 2,335.68 x 1,459.08 um, with the same margins to
the die (``place-outline3``)::

  core 2335.68 x 1459.08 um, cells 908606 um2, macros 864731 um2, utilization 52.04%
  FLOORPLAN CHECK PASS

Not checked here: routing, IR drop and clock tree, which come in later stages.
