Maesteg-FRM plan
================

Maesteg-FRM measures the frequency response of a transceiver's loopback path.
It plays a sparse multitone stimulus of 1,024 complex samples into the
transmit stream, averages the received loopback coherently over 1 to 1,024
stimulus periods, and then runs one Goertzel recurrence per tone and per
quadrature rail over the averaged period. Each tone gives a direct response
(at bin +k) and an image response (at bin -k), from which firmware solves
gain, phase and IQ leakage. The block is one flat level, ``maesteg_frm``, in
IHP SG13G2 at 142 MHz. The ports, registers and ring protocol are in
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
this revision.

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

Resets
------

See ``doc/interface.rst``, *Resets*. The minimum length of either reset is 8
``ring_clk`` cycles (320 ns). The longest chain that a reset must clear is the
ring handshake: the core side's acknowledge must fall and be seen through the
ring side's two-stage synchroniser, about 2 core cycles plus 2 ring cycles,
and the core pipelines clear within one core cycle of the asynchronous
assertion.
