Maesteg-FRM plan
================

Maesteg-FRM measures the frequency response of a transceiver's loopback path.
It plays a sparse multitone stimulus of 1,024 complex samples into the
transmit stream, averages the received loopback coherently over 1 to 1,024
stimulus periods, and then runs one Goertzel recurrence per tone and per
quadrature rail over the averaged period. Each tone gives a direct response
(at bin +k) and an image response (at bin -k), from which firmware solves
gain, phase and IQ leakage. The block is one flat level, ``maesteg_frm``, in
IHP SG13G2 at 160 MHz (142 MHz up to release 1.1). The ports, registers and ring protocol are in
``doc/interface.rst``.

Data flow
---------

The stimulus period lives in four 256x32 SRAMs: sample n is word n / 4 of
SRAM n mod 4. The player reads two samples a cycle, SRAMs 0 and 1 in one
cycle and 2 and 3 in the next, so a period takes 512 cycles.

The averaged period lives in one of two accumulator sets, A and B, each of
four 256x48 banks. Sample n is word n / 4 of bank n mod 4, with I in bits
23:0 and Q in bits 47:24. A received word carries an even and an odd sample,
which go to banks 0 and 1 or to banks 2 and 3 by the word count. There are two
read-modify-write lanes (even: banks 0 and 2, odd: banks 1 and 3). A bank is
read in one cycle, its word is registered at the macro edge in the next, the
sum is formed and registered in the third and written in the fourth. Banks 0
and 1 are read only on even cycles and written only on odd ones, banks 2 and 3
the other way round, so each single-port bank carries one read and one write
every two cycles. A word that reaches the accumulator on the wrong cycle
parity after a gap in ``rx_valid`` waits one cycle in a skid register. One
entry always suffices, because a gap only lowers the arrival rate.

The Goertzel bank has ``LANES`` lanes. Each lane holds two tones and runs four
recurrences (tone 0 I, tone 0 Q, tone 1 I, tone 1 Q) round-robin through one
30x18 multiplier, in a loop of exactly four stages: state register, two
multiplier stages and the add. The accumulator sends one averaged sample every
four cycles through a registered fan-out tree to every lane. A pass is 1,025 turns of
the recurrence, the last with a zero input, and four sine products, so it
takes 4,104 cycles of the loop (see *Analysis time*).

Averaging
---------

For captured period p (p = 0 to P - 1) and sample n (n = 0 to 1023), let
I_p[n] and Q_p[n] be the 16-bit two's-complement fields of the received word.
The accumulator set holds, for I and for Q separately,

  S[n] = wrap24( sum over p of I_p[n] )

where wrap24 keeps the low 24 bits as two's complement. The first period
writes the sample without adding, so a set needs no clearing. Sums wrap in
the base revision.

In the saturating revision (the late change) each write-back is clamped, so
the sum saturates step by step rather than once at the end:

  S_0[n] = I_0[n],   S_p[n] = sat24( S_(p-1)[n] + I_p[n] )

where sat24 limits to +8,388,607 and -8,388,608. The two readings differ once
the sign of the input changes. With +32,767 in periods 0 to 299 and -32,768
in periods 300 to 599, the clamped sum ends at -1,441,793 and the unclamped
one at -300. An addition overflows when both operands have one sign and the
wrapped sum the other. The first period adds nothing, so it never saturates,
and a stale word left in a set from an earlier capture can't set the flag.

A 16-bit input can't saturate in 256 periods or fewer: 256 x 32,767 is
8,388,352, and 256 x -32,768 lands exactly on the negative limit. For P
periods of a steady sample x, the sum stays in range while x lies within
floor(8,388,607 / P) above zero and -8,388,608 / P below. At P = 1,024 that is
+8,191 and -8,192, about 12 dB below full scale. Above that level the base
revision wraps and the saturating revision clamps and sets
``OVERFLOW.saturated`` (``doc/interface.rst``).

Goertzel recurrence
-------------------

Each recurrence runs over one rail (I or Q) of the averaged period with the
fields of its tone's table entry (``doc/interface.rst``, *Memory windows*).
All values are two's complement, and ``>>>`` is an arithmetic right shift,
which rounds toward minus infinity.

Input:

  x[n] = S[n] >>> in_shift, for n = 0 to 1023, and x[1024] = 0

Recurrence, from s[-1] = s[-2] = 0, for n = 0 to 1024:

  p[n] = (s[n-1] * coef) >>> (16 + coef_shift)

  s[n] = wrap30( x[n] + K * s[n-1] - s[n-2] + p[n] )

The product is exact (48 bits). K is 0 for form 0 (and 3), +2 for form 1 and
-2 for form 2, so the plain form is s[n] = x[n] + c s[n-1] - s[n-2] with
c = 2 cos w, and the offset forms carry the large part of the coefficient as
K and only the small remainder through the multiplier.

Final step, from the last three states:

  re = (s[1024] - s[1022]) >>> 1, with the difference formed exactly in 31 bits

  im = (s[1023] * sine) >>> (17 + sine_shift)

Since s[1024] = 2 cos w s[1023] - s[1022], re is cos w s[1023] - s[1022] and
re + j im is e^(jw) s[1023] - s[1022], which equals the DFT of the rail at +w
for an integer bin. The cosine term therefore comes from one more turn of the
recurrence and needs no table field.

Results, from the I rail (re_I, im_I) and the Q rail (re_Q, im_Q), each kept
to 32 bits (wrap32):

============  ===================
Word          Value
============  ===================
direct I      re_I - im_Q
direct Q      im_I + re_Q
image I       re_I + im_Q
image Q       re_Q - im_I
============  ===================

Tone-table fields
-----------------

For bin k, with w = 2 pi k / 1024. Bins 1 to 511 are allowed; bins 0 and 512
are their own image and are not. The image response of bin k is at bin -k.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Field
     - Value
   * - form
     - 1 for k = 1 to 170, 0 for k = 171 to 341, 2 for k = 342 to 511
   * - coef
     - form 0: round(2 cos w 2^16), with coef_shift 0.
       Form 1: -round(d 2^(16 + coef_shift)) with d = 2 - 2 cos w.
       Form 2: +round(e 2^(16 + coef_shift)) with e = 2 + 2 cos w.
   * - coef_shift
     - forms 1 and 2: the largest value from 0 to 15 that keeps round(...) at most 131,071
   * - sine
     - min(131,071, round(sin w 2^(17 + sine_shift)))
   * - sine_shift
     - the largest value from 0 to 15 that keeps round(...) at most 131,071, or 0 where
       none does (bin 256, whose sine is then 131,071)
   * - in_shift
     - min(15, ceil(4 + log2(1 / sin w)))

The input shift keeps every state within 30 bits for any input. For a
recurrence, \|s[n]\| is at most the sum of \|x[m]\| \|sin((n - m + 1) w) / sin w\|.
Since \|sin\| averages 2 / pi over a period, that sum is at most about
0.64 x 1,025 x 2^(23 - in_shift) / sin w, which is 2^28.35 at bin 256 with
in_shift 4 and smaller elsewhere. Bin 1 gets in_shift 12. The model's
worst-case input reaches 2^28.34 (table below).

Residual error
~~~~~~~~~~~~~~

The table below comes from the bit-exact model, which runs a full-scale tone
at each bin through the arithmetic above and compares the direct response
with a floating-point DFT. It is written by ``model/error_table.py``.

.. include:: error_table.rst

Analysis time
-------------

A pass runs 1,024 turns of the recurrence, one turn with a zero input and the
four sine products, so 4,104 cycles of the four-stage loop. The bank starts
pass 0 nineteen cycles after the analysis begins, and the last result words
of the last pass take about 50 cycles after it. For 48 tones at 6 lanes, that
is 19 + 4 x 4,104 + 52 = 16,487 cycles from the start of the analysis. The
workload run of the testbench measures 16,496 cycles from the last captured
word at the ``rx`` port to ``seq_done``, within the 16,600 that the
specification's requirements allow. Fewer than 6 lanes would need a fifth
pass (20,520 cycles), which is why the lane count is chosen among 6, 7 and 8.

Floorplan
---------

The macros set the floorplan. The IHP SRAMs block Metal1 to Metal4 and have
every signal pin on their bottom edge, so each is placed in R0 (pins south)
or MX (pins north) with its pins facing logic, and no signal crosses a macro
north to south. Their areas are:

=========================  ===================  =====  ===========
Macro                      Size (um)            Count  Area (mm2)
=========================  ===================  =====  ===========
256x48 accumulator bank    596.48 x 118.78      8      0.567
256x32 stimulus, results   416.64 x 118.78      5      0.247
64x64 tone table           784.48 x 64.36       1      0.050
=========================  ===================  =====  ===========

That is 0.865 mm2 of macros. The logic is larger than first planned. At 6
lanes synthesis gives 39,396 cells without buffers and ties, and the placed
scan design about 41,000 logic cells (runs/synth_lanes.rst, run
``synth-lanes6``). Each lane is about 5,000 cells, where the first estimate,
33,000 cells in all, assumed 3,500. The scan-inserted netlist at 6 lanes placed
with 0.909 mm2 of cells, so 52% utilization needs a core of
1.773 / 0.52 = 3.41 mm2, which at 1.6:1 is 2,335.68 x 1,459.08 um (4,866
sites by 386 rows). The die adds a margin of 10 um on each side. The first
estimate of 2,190 x 1,370 um assumed 0.69 mm2 of cells and read 57.3% once
placed (``runs/place_outline.rst``). Release 1.2's RTL adds 425 flops and the
Goertzel lanes' prefix adders (``runs/rtl_160.rst``) in the same core, and
its placed scan design reads 0.970 mm2 of cells, 53.8%, which misses
the specification's 52% by 1.8 points. The outline stays frozen, so the
miss is listed as ``floorplan-utilization`` in ``signoff/pending``.
``scripts/check_floorplan.tcl`` holds the design to 52% within a point and
reads OPEN, not PASS, while that row is listed.

The accumulator stands in the north-west as two sandwiches, one per
read-modify-write lane. The even sandwich has banks 0 of set A and set B in
R0 on the north edge, a logic band of 120 um, and banks 2 in MX below it. The
odd sandwich under it has banks 1 in R0 and banks 3 in MX, and the two meet
at their non-pin edges. Each band holds its lane's read registers at the
macro edges, the adders and the write registers, and opens east toward the
Goertzel lanes. Set B sits 20 um east of set A, so a sandwich is 1,213 um
long. The tone table is in R0 against the north edge at the east end, with
the lanes below its pins. The four stimulus SRAMs are one R0 row 50 um above
the south edge, 40 um apart, with the transmit registers between them and the
pins. The result store is back to back with the odd sandwich's lower row.
The rest of the core, east and middle, holds the six lanes, the capture path
from the receive pins in the south-east up to the east ends of the bands, the
registers, the sequencer and the ring node by its west pins.

The south edge carries the 130 stream pins in the front end's order at a
pitch of 16.32 um on Metal2 (34 Metal2 tracks). The accumulator covers the
north of the west edge, so the ring, sequencer, clock, reset and scan pins
sit on Metal3 on its southern half.

Power grid
----------

Metal1 rails follow the rows. TopMetal1 straps of 2.2 um at a pitch of
75.6 um run north to south over the whole core and are the block's supply
pins. Over every SRAM, Metal5 stripes of 2 um at a pitch of 20.16 um cross
the macro's Metal4 supply pins (VDD!, VDDARRAY! and VSS!) and the TopMetal1
straps. The stripes take a fifth of Metal5, which is the only signal layer
over a macro. TopMetal2 belongs to the chip and holds nothing of the block.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 15 40

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Serves
   * - core_clk
     - 6.25 ns (7.042 ns up to release 1.1)
     - 0.21 ns
     - 0.05 ns
     - every SRAM and the datapath
   * - ring_clk
     - 40 ns
     - 1.0 ns
     - 0.05 ns
     - the ring node only
   * - both, in shift
     - 20 ns
     - as above
     - 0.05 ns
     - scan shift

The modes are ``func`` (``scan_en`` and ``test_mode`` at 0) and ``shift``
(both at 1, and both reset ports held inactive). Clock gates sit on each
lane, on each accumulator set, on the stimulus player and on the bank's
control. Release 1.1 adds gates on the register file's access path, the
capture, the tone table, the result store's read register and the
sequencer's set selects. Each is open in every cycle in which its registers
take a value that is used later, so the ports see no change of timing.
``test_mode`` holds every gate open. The only crossing is the ring
node's request and acknowledge, each through a two-stage synchroniser, with
payloads held stable while they cross, and each reset's state seen from the
other domain. These paths are bounded at one core period by
``set_max_delay -ignore_clock_latency``, with their hold unchecked.

Timing budgets
--------------

The SRAM read path binds. At the slow corner DOUT comes 5.26 to 5.61 ns after
the macro's clock, so DOUT goes straight into a register placed beside the
pin, and the tree clocks each SRAM about 0.45 ns before the registers that
take its read data (*Speed grade of 160 MHz* gives the budget). The
macros' input setup takes that lead from the address and write paths,
which start at a register and have ns to spare.

The Goertzel loop has no slack stage, so each multiplier stage and the add
must fit in one period with scan flops, 5% derates and the uncertainty, and
the lane splits the multiply into a Booth partial-product stage and a
carry-select sum stage to balance them. Capture data crosses the block from
the south-east and each averaged sample fans out to every lane, so both go
through registered stages in the RTL.

The port budgets count from the mean clock arrival at the registers: 2.8 ns
each way for the streams, 3.5 ns for the sequencer and 18 ns for the ring.
Every port has a register next to its pin.

Power recovery
--------------

Release 1.0 drew 38.65 mW on the workload (run route-7, typical corner,
whole workload run), and the specification's goal for release 1.1 is at most
29.0 mW. Half of that was the clock tree. The tree builder chose sg13g2_buf_16
for every one of its 2,906 cells, and the 471 of them on the free-running
core_clk tree took 15.1 mW, two thirds of it internal power. The 1,216
registers on the free-running clock took another 8.2 mW, although for about
71% of the run the core waits while firmware loads the stimulus and the
tones over the ring (``runs/power_release_1_0.rst``). Release 1.1 attacks
both, and keeps the rest of the design as it is.

The tree is built from the small buffers and then sized to its loads:

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Level
     - Cell
     - Load
   * - root
     - buf_8
     - the trunk toward the register tree and the gates
   * - trunk, branches, balancing
     - buf_2 to buf_8, the tree builder's choice
     - 2 to 4 buffer inputs and up to 200 um of wire
   * - leaf
     - buf_2
     - at most 8 registers, about 23 fF of clock pins and 5 to 10 fF of wire
   * - any level
     - one size up, to buf_16
     - while its slowest sink edge is over 0.18 ns at the slow corner

An edge of 0.18 ns at the slow corner is about 0.12 ns at typical, inside the
150 ps clock-pin limit with room for the routed wires. A buf_2 leaf loads its
parent with 2.6 fF against 17 fF for a buf_16, and draws about a third of its
internal power.

The SRAMs' early clock is kept as it is. Each SRAM goes on the net of the
free-running tree whose arrival comes nearest 0.35 ns before its read
registers, and the sizing then treats the SRAM's clock pin as one more sink
of that net. The gated branches are still balanced by the tree builder. A
gate's subtree is a binary tree of six or seven levels below the gate, and
the gates hang from a trunk of their own, so the register tree is given
delay buffers at its root to match them. Without those buffers
(``-no_insertion_delay``) a trial on route-7's placement read a hold miss of
4.15 ns before repair, so they stay, now as buf_8 cells. Fewer levels would
need gates cloned down to the leaves, which adds a gate's internal power at
every cloned leaf, and is not part of this release.

The tree builder places those delay buffers on the delays of the unsized
tree, so the sizing leaves them balancing branches that it has since sped
up by different amounts (route-9: 72 delay buffers, registers 2.24 to
3.59 ns at sign-off, the free-running register tree the latest). The sizing
session therefore balances again after sizing (``flow/clock_balance.tcl``):
a delay buffer is taken out when every register below it stays at or after
the earliest register that no delay buffer delays, and the SRAMs are then
hung on the balanced tree again and the new loads sized. The clock-pin slew
is checked once more on the first routed extraction, where the clock buffers
are sized again before the data repairs (``flow/route_repair.tcl``).

Gates are added where the registers clock every cycle for nothing. Each
enable is the union of its registers' own load conditions, or a condition
under which every value that is used later is still loaded, so the ports see
the same values in the same cycles:

.. list-table::
   :header-rows: 1
   :widths: 20 20 45 15

   * - Unit
     - Gate
     - Enable
     - Registers
   * - ``u_regs``
     - ``u_access_gate``
     - a request taken, or the access in DECODE or WAIT
     - 239
   * - ``u_capture``
     - ``u_capture_gate``
     - ``capture_begin``, ``active``, or the capture delay counting
     - 204
   * - ``u_tone_table``
     - ``u_table_gate``
     - an SRAM access in this cycle or the last
     - 96
   * - ``u_result_store``
     - ``u_read_gate``
     - an SRAM access in the last cycle
     - 32
   * - ``u_sequencer``
     - ``u_select_gate``
     - a capture or an analysis beginning
     - 10

The accumulator keeps its free-running registers, because the late change's
ECO works on its netlist, and so do the ring node and the synchronisers.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Expected saving
     - Basis
   * - Tree from small buffers, sized to its loads
     - 10.4 mW
     - estimate at the tree stage of route-7's placement, with route-7's
       activity (37.6 mW for the buf_16 tree, 27.2 mW sized)
   * - Gates on the idle units
     - 3.2 mW
     - release 1.0's power per register and the open fraction of each gate
       on the workload
   * - Both
     - about 13.5 mW, to about 25 mW
     - the sum, before the sign-off run

The figures of the release itself are those of its sign-off run
(``runs/route10.rst``).

Late change
-----------

The saturating revision is built on the base's routed database and changes
nothing frozen: macros, pins, the power grid and the clock tree except for
the new sinks. ``eco/rtl.patch`` gives its RTL. The write-data registers
(``even_write_data`` and ``odd_write_data``) keep the wrapped sums exactly as
in the base revision, and the clamp sits in the write cycle, between those
registers and the banks' A_DIN pins, which has several nanoseconds of slack
because the SRAMs' data setup is negative at slow. The add stage has no room
for it at 6.25 ns: with the clamp ahead of the D pins, the saturating revision
kept 4 ps of setup slack at 142 MHz.

Each sum gets a clamp register (``u_accumulator.clamp_even_i``, ``_even_q``,
``_odd_i`` and ``_odd_q``) that loads with the write data under ``add_valid``
and holds whether that sum overflowed. An addition overflows when both
operands have one sign and the wrapped sum the other, and the wrapped sign is
then the opposite of the limit's sign. With ``w`` the registered 24-bit sum
and ``s`` its clamp register, the word written to the banks is therefore

  bit i = s ? w[23] : w[i] for i = 0 to 22, and bit 23 = w[23] ^ s

For example, +8,388,000 plus +1,000 wraps to -8,388,216 (``w[23]`` = 1), and
the clamp gives 0x7FFFFF, which is +8,388,607. Every bank of a lane takes the
same clamped word. The overflow itself is formed from the operands' signs, known
early (the positive and negative cases, gated by ``add_valid``), and the
sum's sign, which comes last. The base gates the sum's sign with
``add_valid`` in a weak nand3 ahead of the sign register's hold gate, so a
nand2 beside that nand3 reads the same two nets and gives the inverted sign
at the same time. The next states of the sum's flag and its clamp register
are each formed twice from the early cases and the held value, once for
each value of the sign, and a mux2 on the inverted sign picks one. The
sum's sign therefore meets one gate on its way to the new flops, about
0.15 ns at slow, and the sign register's own D net takes no new load.

The sticky flag is held as one flop for each sum,
``u_accumulator.overflow_even_i``, ``_even_q``, ``_odd_i`` and ``_odd_q``,
and the register file reads their OR, so the ring sees one flag with the
behaviour that the interface gives. The flags and the clamp registers lie
beside their sum's sign register, since a single flag flop in the odd band
took the even band's term over 628 um and missed setup by 0.587 ns
(``runs/eco_route4.rst``). Each is clocked from a free ungated ``core_clk``
leaf of its band near that register (``flow/band_leaves.tcl`` checks that
each band has free leaves), the latest within 40 um of the nearest, and is
stitched into the scan chain just ahead of a flop on the same leaf. The
register file reads the flag at 0x0005 and clears it on a write of 1, and
reads ID version 0x02.

This departs from the size that the specification's requirements expect for
the late change, about 120 gates and one flop. The change adds eight flops
(a flag and a clamp register for each sum), and each joins an existing clock
leaf and scan chain as the requirements ask of the new flop. Most of the
other cells are the 96 clamp gates (a mux2 for each of bits 0 to 22 and an
xor2 for the sign bit) and, for each sum, the buffers that take the clamp
register and the wrapped sign to the three groups of eight bits along the
band, which keep every net at eight inputs or fewer.

``eco/eco.tcl`` builds that logic from new cells rather than copying the
fan-in cones of the resynthesised netlist, because a copy would replace the
adders (several hundred cells) and break the limit of 400 cells added or
moved. Each band taps its own copies of ``add_first`` and ``add_valid``
near the band, and each sum its own copies of the pair select and the
capture set that select its read data in the RTL (``add_pair[s]`` and
``capture_set_sum[s]``), so that the new registers' next states read the
same registers as the resynthesised patched RTL's: the equivalence check
matches registers by name, and on route-15 the clamp and flag registers,
built on ``add_index[0]`` and ``capture_set``, which hold the same values
but are other registers, failed it. Each tap takes the nearest net of the
signal's buffer tree with room whose paths keep 0.15 ns of setup slack (else
the net with the most), since route-15's tap on ``add_valid``'s own net took
two bank address registers from +0.012 ns to -0.077 ns. The base's adder
nets see one small input at most; the two nets of each sum's sign take one
nand2 input each. The script checks that each sign register
is mapped as it expects (a nand2 hold gate on a nand3 with ``add_valid``)
and stops where it is not.

The base drives each bank's A_DIN pins from the write register's output
through hold delay cells and buffers, and the register's own hold gate and
the next flop's scan input sometimes hang on that tree, up to four cells
deep. The script moves every branch that reaches no bank back onto the
register's output, so that the hold gate and the scan chain keep the wrapped
value, and moves the rest of the tree onto the clamp gate's output. The
hold delay cells therefore stay between the clamp and the banks, and every
new path into A_DIN is longer than the base's. The script then checks that
all 384 A_DIN pins of the accumulator banks reach their bit's clamp gate
through buffers and delay cells alone.

The new cells are placed in the free rows of the bands with every base cell
locked, and a sizing-only repair held to the fan-in cones of the changed
endpoints runs first on placement estimates for the changed nets (the
base's extraction for the rest), then on the routed change's own
extraction, each followed by routing of the nets it touched. The routed
change is extracted again after each reroute, in a session of its own on a
copy of the database (an extraction in the ECO's session drops the router's
patches), and a further repair runs while that extraction misses setup at
slow, at most four repairs on extractions, since the resizer times the nets
that its moves touch on its own estimates and read 0.15 ns better than the
routed result on route-10's ECO. These repairs size cells up and down and
swap pins. Endpoints within 0.05 ns of zero or below before the change are
judged against zero where their base slack is positive, and against their
base slack less 5 ps where it is negative, because no repair held to the
change can mend a base miss; that happens only on a base built for a longer
period than the SDC's, such as route-12's base at 6.25 ns. Such an endpoint
joins the repairs once the change has taken more than 5 ps of its slack.
Route-15's ECO left them out of both, and two bank address registers that
met by 0.012 ns on the base missed by 0.077 ns at sign-off.

Sizing needs room beside a cell, which the base's full rows seldom give,
and on route-16 the repairs stopped at -0.018 ns on one endpoint that the
change's rerouting had slowed (``sample_select_low[6]`` to
``sample_hold[11]``, +0.024 ns on the base): its worst stage was an
``a221oi_1``, which has no larger size, driving 0.048 pF with a slew of
1.0 ns. ``eco/fix.tcl`` therefore runs after the repairs (``make eco-fix``,
part of ``make eco``): on the routed change's own extraction, each endpoint
that still misses setup at slow gets a ``buf_4`` at the output of the logic
cell with the longest stage delay on its worst path (output slew above
0.4 ns), placed beside that cell with every other cell locked, and the
buffer's two nets are routed again. Where nothing misses it changes
nothing. The same stage closes the base's routing (``make route-fix``, after
the antenna stage), since neither the third repair round nor the antenna
stage's reroute is extracted before fill: on route-21 the third round left
+0.008 ns at slow, and the antenna stage's reroute of 33 diode nets and
their neighbours took the base's worst path to -0.008 ns, an ``o21ai_1``
driving 0.067 pF with a slew of 1.0 ns (``runs/route21.rst``).

Each repair is one round of sizing up and down and pin swaps. A second
round, which held the resizes undone for lack of room, stopped at its first
command in every run from route-10 to route-12 (RSZ-0074, the resizer
finding a changed net's global route short of a pin after an undone
resize), and was taken out.

The base flow leaves room for the change in its own SDC
(``constraints/maesteg_frm.sdc``, *Room for the late change*). The new
flops sit 0.19 to 0.30 ns behind their sum's sign register at sign-off, and
the change costs that register up to 0.09 ns (``runs/eco160_route12.rst``),
so the flow closes the four sign registers 0.5 ns early. Release 1.1 gave
all 96 write-data registers 1.2 ns, for a clamp ahead of their D pins.

Speed grade of 160 MHz
----------------------

Release 1.2 runs ``core_clk`` at 6.25 ns with the die, pins, SRAMs, function
and port budgets of release 1.1. Release 1.1's routed base (run route-12),
timed by sign-off at 6.25 ns, misses setup at slow on 472 endpoints by up to
0.774 ns (``runs/speed_grade.rst``). 301 of them are SRAM reads, whose
macro clocked late or whose register sat up to 750 um from its pin. The rest
are selects with a large fanout and the multiplier's first stage. Its tree
also put registers 11 to 19 cells below the port at a mean arrival of
2.32 ns, which the 5% OCV acts on, and needed 43 delay buffers and 524 dummy
loads to balance its gated branches against the free-running one.

Budgets at slow
~~~~~~~~~~~~~~~

A scan flop (``sg13g2_sdfrbpq_1``) takes about 0.41 ns from clock to Q and
0.34 ns of setup at slow, and the uncertainty is 0.21 ns. That leaves 5.29 ns
of a period for logic and wire, 5.04 ns once the 5% late derate is taken
off. Two registers under one level-3 buffer share about 1.1 ns of tree,
so the OCV on the rest costs about 0.05 ns, and each class below gets about
5.0 ns of nominal delay. Across the core they share only the trunk and the
root (about 0.55 ns), so a path between level-2 parts also pays about
0.1 ns of OCV and the spread of the tree, up to 0.4 ns, and gets about
4.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Class
     - Path at slow
     - Budget and design
   * - SRAM read
     - clock-to-output 5.61 ns x 1.05 = 5.89 ns, wire to the register 0.05 ns,
       setup 0.34 ns
     - needs 6.28 ns against 6.04 ns, so a lead of at least 0.24 ns. Each
       SRAM is clocked one SRAM buffer and one leaf stage (about 0.45 ns)
       ahead of its read registers, which sit beside its pins
   * - SRAM inputs
     - register to A_ADDR, A_DIN, A_MEN, A_WEN, setup up to 0.85 ns
     - 6.25 - 0.21 - 0.45 (lead) - 0.41 - 0.85 = 4.3 ns for one wire, met
       with room. Hold at fast: SRAM hold up to 0.42 ns, less the lead at
       fast (about 0.2 ns), met by the wire and delay cells
   * - Accumulator add stage
     - bank read register, pair select, 24-bit add, write-data register
     - 5.0 ns. Each lane's pair select has its own copy of the pair bit.
       The late change's clamp moves after the write-data registers
       (*Late change*), so the stage carries only its overflow test
   * - Bank address
     - skid and issue selects to the address registers
     - 5.0 ns. The read select takes ``phase`` instead of the muxed index
       parity, and the index muxes have their own copy of ``skid_valid``
   * - Multiplier stage 1
     - operand registers, Booth rows, carry-save tree
     - 5.0 ns. The Booth digits are decoded before the operand register and
       the multiplicand has two copies, one for rows 0 to 3 and one for 4 to 8
   * - Multiplier stage 2 and the loop add
     - carry-save sum, shift, four-term add into the state
     - 5.0 ns. The sum is a carry-select add split at bit 34, and the offset
       term is registered one stage before the add
   * - Control fan-out
     - ``analysis_start`` and ``running`` to every lane's enables
     - 5.0 ns, buffered by repair. Synthesis merges copies of such a
       register, and a kept copy per lane was left out (``runs/rtl_160.rst``)
   * - Ring crossing
     - synchroniser first stages and qualified payloads
     - one core period, 6.25 ns, ignoring clock latency. Each path is one
       wire of about 1 ns
   * - Ports
     - streams 2.8 ns, sequencer 3.5 ns, ring 18 ns
     - unchanged in ns. The registers beside the pins keep the 0.5 ns port
       register skew

The RTL changes are internal retimings and copies of registers, with the
ports equal in every cycle to release 1.0's RTL (``make check-ports``). Each
is recorded with the report line that asked for it in ``runs/rtl_160.rst``.

Clock tree
~~~~~~~~~~

The tree is built by ``flow/clock_build.tcl`` before the tree builder runs,
which then builds only the ``ring_clk`` tree. Every clock gate is cloned
toward the leaves. A gate's registers are split into groups of at most 16
registers within 200 um of each other, and each group gets its own copy of
the gate (``sg13g2_slgcp_1``) at its centre, with the gate's enable and test
enable. The clone drives its group through ``buf_2`` leaf buffers, one for
each part of at most 8 registers within 100 um. The free-running registers
get a ``buf_2`` leaf driver for each such group, with leaf buffers in the
same way. A group never mixes the read registers of two SRAMs. Every
register is therefore exactly two cells below the last level of the tree,
and the gates need no trunk of their own and no delay buffers on the other
branches. The gate cell has one size, and driving eight registers itself it
gave edges of 0.35 ns at slow, over the 150 ps clock-pin limit at typical,
which the ``buf_2`` and the sizing keep to about 0.18 ns at slow.

Each gate's clock pin toggles in every cycle whether its group is enabled or
not (about 2.6 uW at 160 MHz), and loads the levels above, which toggle in
every cycle too. Route-14 cloned the gates into groups of 8 within 100 um,
and its 1,499 gates and the 332 level buffers above them took 17.6 mW of the
32.6 mW on the workload. Groups of 16 within 200 um take that to about 700
gates and 180 level buffers.

Each SRAM forms a group with the leaf drivers of its read registers, which
sit beside its pins (``flow/sram_registers.tcl``, run after global
placement and before the scan chains are stitched). Those leaf drivers hang
on SRAM buffers (``clksram``, ``buf_16``, at most four each) that stand in
for the last level, and the SRAM buffers' inputs and the SRAM's clock pin
share a level-3 net. Every read register then comes one SRAM buffer and one
leaf stage after its SRAM (the lead), at the same depth as every other
register.

The leaf drivers and the SRAM groups are split top down into parts by
position, each SRAM group weighing as many last-level nets as it has pins.
Where a macro row parts a set, the cut follows the row, because only Metal5
crosses a macro and it runs east to west. Each part gets a buffer at its
centre, which detailed placement moves to the nearest legal site, and every
leaf driver is the same number of buffers below the root.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Level
     - Cell
     - Count
     - Drives
   * - trunk
     - buf_16
     - 2
     - from the west-edge pin (0, 537.6 um) to the root, one for each 800 um
   * - root
     - buf_16
     - 1
     - 4 buffers, one for each quadrant
   * - 2
     - buf_16
     - 4
     - up to 8 buffers over a quadrant
   * - 3
     - buf_16
     - about 26
     - up to 8 buffers or SRAM pins
   * - 4 (or SRAM buffer)
     - buf_8 (buf_16)
     - about 150 (14)
     - about 5 leaf drivers (at most 4)
   * - leaf driver
     - slgcp_1 clone, or buf_2
     - about 690 and 80
     - buf_2 leaf buffers for up to 16 registers within 200 um
   * - leaf buffer
     - buf_2
     - about 1,640
     - at most 8 registers within 100 um

Registers sit 8 cells below the port. The clock nets are routed on Metal4
and Metal5, at a quarter of Metal2's resistance. A buffer whose slowest edge
at slow is over 0.18 ns is sized up, as in release 1.1. The figures are read
by ``scripts/tree_report.tcl`` at slow over every ``core_clk`` register clock
pin in the functional mode, SRAMs apart, from sign-off's extraction on the
routed database (``make tree-report``, run by ``make signoff-base`` and
``make signoff-eco``). A trial on route-14's placement (``runs/speed_grade.rst``,
t13) read on the global routes a mean arrival of 1.65 ns, arrivals 1.40 to
1.87 ns, and a least SRAM lead of 0.53 ns, against the targets of at most
1.6 ns and 0.4 ns.

The lead costs the read path's hold and helps the SRAM inputs' hold. At fast
the SRAM's DOUT comes at least 1.9 ns after its clock, far beyond a lead of
about 0.2 ns there. The inputs (address, enables, write data) are launched
by registers that come after the SRAM's clock, so the SRAM's hold time of
up to 0.42 ns at fast is met, less that lead, by the wire and delay cells.

Cloned gates have three hazards. Every clone of a gate must open in the same
cycles, which holds because each takes the gate's own enable net, and the
clock gating check times that net to each clone at slow and fast. The
enable net has one load for each clone, buffered by repair, and must settle a
leaf stage before the registers' edge. In shift, ``test_mode`` holds every
clone open, so the chains see the same edges as with one gate. The eight
new flops of the late change need free-running leaves with room in the
accumulator bands, four in each, which ``flow/band_leaves.tcl`` checks.

Hold is repaired to 0.05 ns past the 0.05 ns hold uncertainty at both
corners (0.1 ns past it up to release 1.1), with the scan controls free so
that shift paths are repaired too. Of route-12's hold cells, traced on its
final database as 2,444 chains of 2,840 cells, 1,571 chains end on scan
inputs (SCD), 528 on D pins, 140 at SRAM inputs and 697 on other logic. A
scan path is one wire from Q to the next flop's SCD, so it misses hold
wherever the next flop's branch is later than the first one's by more than
the clock-to-Q at fast, and with the margin of 0.1 ns nearly every such pair
between two branches took a cell.

Antennas at gate inputs
-----------------------

Exposure. The kit's rule Ant.b holds the cumulative metal ratio of a gate
without a protection diode to 200 on each layer. The kit's deck counts the
wiring that a pin holds inside its cell together with the top's routes, on
every layer: an SRAM input's wiring, which its LEF gives as the pin's
ANTENNAMAXAREACAR (up to 62.7 on Metal2 for the 256x32 SRAM, against a gate
area of 0.20 um2), and a standard-cell input's Metal1 pin (0.59 for the
``A`` pin of ``sg13g2_buf_4``, 0.18 um2 of Metal1 over 0.31 um2 of gate).
The flow's antenna checker and repair count only the routes, and they pass
any pin under 200 by that count. Route-20's base before the stage had 39
cell pins between 180 and 200 with their own Metal1 added. A driver's drain protects a
gate only from the layer where it joins upward, so a pin is exposed when its
side of the net reaches the driver only through a higher metal. The
checker's per-layer report already takes that into account, and its figures
for route-20's ``wire16228/A`` (0.46, 51.12 and 147.85 on Metal2 to Metal4)
equal the deck's. The deck adds that pin's own Metal1 ratio of 0.59, which
takes the sum on Metal4 from 199.43 to 200.01.

Query. The stage (``flow/antenna_gates.tcl``) runs the flow's checker once
over the whole block with its per-layer report. For every gate pin it lists,
it takes the cumulative ratio on each metal layer and the required ratio
there (200, or the diode-protected figure where a diode already joins at or
below the layer), and adds the pin's own ratio. That is an SRAM pin's
ANTENNAMAXAREACAR from the LEFs that the flow reads, or a cell pin's Metal1
area over its ANTENNAGATEAREA from the cell LEF. A pin is exposed when the
sum comes within 10% of the required ratio (180 against 200). No net is
named in the flow. The stage fails if the checker leaves out an SRAM input
or prints a pin line that it cannot read.

Repair. Each exposed pin gets one ``sg13g2_antennanp`` (``ant_pin_N``). A
cell pin's diode is put on the cell's own row at the pin, and an SRAM pin's
on the rows beyond the macro's 10 um keep-out on the side that the pin
faces. The diodes are legalised alone with every other cell locked. Fill
cells come out first where the database has them and go back after. Only
the nets that received a diode lose their wires and are routed again
(incremental global route, then detailed route), and the flow's own antenna
check and repair follow on the whole block. The count is then repeated on
every gate input, and the stage fails if any pin is still over the rule,
the flow's check finds a violation, a diode lands in a macro's keep-out or
more than 60 um from its pin, or a net is unrouted.

Where it runs. In the base flow, after the third repair round on the routed
database and before fill (``make route-antenna``, 5_2_route_mended to
5_2_route_antenna). The base's fix stage follows it (``make route-fix``,
5_2_route_antenna to 5_2_route_fixed): ``eco/fix.tcl``, as in the late
change, on the stage's own extraction, and where it buffers a stage, this
antenna stage runs once more on the result. In the saturating revision, after the ECO and its fix
on 6_1_fill (``make eco-antenna``), so that the change's own reroutes are
counted too. A diode added there counts into the change's limit of 400
cells.

Left alone. SRAM outputs drive gates through the macro's drain, which the
LEF declares (ANTENNADIFFAREA) and the flow counts. Supply pins carry no
gate. The via ratios (Ant.d) have no part inside a cell to add. The SRAM
clock pin (``A_CLK``) is a signal input in the LEF, so it is counted like
the others. The margin of 10% is the plan's choice and is not derived from
the kit's documents.

Check. ``make check-antenna`` runs the kit's antenna deck with each diode
counted only where it joins at or below the layer on the final GDS of each
revision, derived at run time into the build folder. Its bar is the kit's
200, with no exception, and any marker fails it. Sign-off's own antenna
check does not see this class of violation.

Resets
------

See ``doc/interface.rst``, *Resets*. The minimum length of either reset is 8
``ring_clk`` cycles (320 ns). The longest chain that a reset must clear is the
ring handshake: the core side's acknowledge must fall and be seen through the
ring side's two-stage synchroniser, about 2 core cycles plus 2 ring cycles,
and the core pipelines clear within one core cycle of the asynchronous
assertion.

RTL freeze
----------

The RTL is frozen at commit efb5df4. The outline is fixed from the placed,
scan-inserted netlist of that commit before clock tree synthesis (run
``place-outline3`` in ``runs/runs.csv``, 52.04% utilization): a core of
2,335.68 x 1,459.08 um inside a die of 2,355.84 x 1,481.76 um, 1.60:1. Any
later RTL change needs a reason from a report, a review finding or a failing
test, and is recorded with it in ``runs/``.

One change followed (commit 37ed638). Sign-off of the first routed layout
found the ring read path of ``frm_regs`` 1.73 ns short at the slow corner,
because the three memory read registers sit across the block from the read
mux (``runs/signoff_route1.rst``). Each read word now passes a register of
its own before the mux, and the access waits one core cycle more, well
inside the ring's 16-cycle bound (``doc/interface.rst``, *Timing*).
