Clock tree
==========

The tree is built by the flow's tree builder with at most 8 sinks a leaf,
because the kit's fanout limit of 8 binds clock nets too. The SRAMs are then
hung on the built tree about 0.35 ns ahead of the registers that take their
read data, as the plan's timing section asks, and timing is repaired at both
corners after the SDC has been read again against the tree. Figures are at
the slow corner unless a corner is named, on placement parasitics, from
``make cts`` and the report ``reports/.../4_cts_clock.rpt`` (``make
flow-run RUN_SCRIPT=flow/clock_report.tcl REPORT_STAGE=4_cts``).

First tree: SRAMs on the macro tree
-----------------------------------

The first run (``cts-macro-tree``, on the RTL before the lane change) used a
buffer distance of 100 um and left the SRAMs on the clock net. The tree
builder put the 14 SRAMs and the 41 clock gates on one macro tree and
balanced it against the register tree with a string of delay buffers::

  [INFO CTS-0011]  Clock net "core_clk" for macros has 55 sinks.
  [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1002 sinks.
  [INFO CTS-0036]  inserted 142 delay buffers

Insertion delay came out at 3.4 ns, half the period, and the SRAMs were
clocked between 0.05 ns early and 0.55 ns late against the registers'
mean, which is the wrong direction for the SRAM inputs' hold. The gated
branches added 0.6 to 0.8 ns under their gates, and the trunk had one buffer
per 100 um across a 2.3 mm core.

Timing repair after that tree then stalled on paths that only the flow's
own mode has. With ``scan_en`` free and timed from core_clk, its path into
the ring_clk flops falls under the crossing's one-period bound, and the input
delay of 2.8 ns plus the reference register's 3.4 ns of latency left under
1 ns for the fan-out tree of 7,000 pins::

  Startpoint: scan_en (input port clocked by core_clk)
  Endpoint: u_ring_node.in_data[0]$_DFF_P_
      -2.343   slack (VIOLATED)

Repair spent 1,850 iterations at -0.81 ns on those endpoints before the run
was stopped. Both controls are held still while either clock runs, so the
flow's mode of the SDC now leaves out their setup to ring_clk. Sign-off's
modes are unchanged, since they hold both controls by case analysis.

Second tree: SRAMs taken off and hung back early
------------------------------------------------

In the second run (``cts-sram-early``) the SRAM clock pins are taken off the
net before the tree is built (``flow/clock_prepare.tcl``), the buffer
distance is 200 um, and after the tree each SRAM goes on the net of the
ungated core_clk tree whose arrival at its pin comes nearest 0.35 ns before
the mean of its read registers (``flow/sram_clock.tcl``). The macro tree then
holds only the clock gates, and the balancing shrank to 39 delay buffers.

================================  ==============  ==============
Figure                            Macro tree      SRAMs early
================================  ==============  ==============
Register insertion (ns)           0.90 to 3.91    1.85 to 2.70
Mean register arrival (ns)        3.36            2.32
Mean register arrival, fast (ns)  1.73            1.24
SRAM lead on read registers (ns)  -0.55 to 0.05   0.18 to 0.66
Worst setup before repair (ns)    -5.35           -5.18
Worst setup after repair (ns)     stopped         -0.122
Worst hold after repair (ns)      stopped         0.100
Hold cells added at the tree      (none yet)      619
================================  ==============  ==============

The setup that remained was the cosine-term difference of the final step,
which the lane change of the RTL splits. The hold cells serve the margin of
0.1 ns at both corners. Before repair the worst hold endpoints were the
accumulator's write data, scan inputs (``SCD``) and the stimulus SRAMs'
address and enable pins (-0.335 ns at worst).

Every accumulator band keeps leaves with room for the late change's flop::

  [INFO FLW-0955] even accumulator band: 83 clock leaves, 76 under 8 sinks
  [INFO FLW-0955] odd accumulator band: 213 clock leaves, 174 under 8 sinks

The hook stops the flow if a band has none.

After the lane change
---------------------

The lane change's netlist (commit efb5df4) has 7,504 core_clk registers
against 6,871, and the same tree settings gave a mean register arrival of
2.36 ns (1.26 ns at fast) and SRAM leads of 0.21 to 0.36 ns at slow and 0.18
to 0.30 ns at fast, with the SRAM net now picked by its estimated arrival at
the pin. Repair left -0.113 ns on one register path of ``u_regs`` and added
892 hold cells.

Global routing then showed up to 0.97 ns of hold lost where a set gate's tree
crossed the accumulator rows (see *Global and detailed routing*), so each
accumulator set gate is now cloned before the tree is built
(``cts-gate-clone``)::

  [INFO FLW-0958] u_accumulator.g_set_gate[0].u_clock_gate.u_cell: 124 sinks of the odd sandwich on ...u_cell_odd
  [INFO FLW-0958] u_accumulator.g_set_gate[1].u_clock_gate.u_cell: 112 sinks of the odd sandwich on ...u_cell_odd
  [INFO FLW-0955] even accumulator band: 63 clock leaves, 62 under 8 sinks
  [INFO FLW-0955] odd accumulator band: 194 clock leaves, 152 under 8 sinks

That tree's repair ended at 0.000 ns of setup and 0.075 ns of hold, with 859
hold cells.

A look at global routing
------------------------

The second tree was routed globally once (``grt-old-rtl``) before the lane
change landed, with the floorplan's layer adjustment of 0.05. It ended with
no overflow (Metal2 24%, Metal3 32%, Metal4 3%, Metal5 5% used) and 4.20 m of
wire. Slew repair on the routed lengths buffered 82 nets, which took care of
the long capture-control and bank-address nets of the placement look ahead,
and timing repair reached -0.553 ns with 13 endpoints failing, all on the
cosine-term difference. The run was stopped in hold repair when the RTL
changed.

Not checked here: the tree after routing, shift mode, and the clock pin
slew, which the routed runs report.
