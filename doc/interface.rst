Maesteg-FRM interface
=====================

This is what chip integration and firmware see of ``maesteg_frm``: its ports,
the register ring protocol, the register map and the memory windows, and the
outcome wherever two requests can meet on one address or resource. The
arithmetic behind the results is in the plan (``doc/plan.rst``), sections
*Averaging* and *Goertzel recurrence*. Everything here is what the testbench
checks against.

Ports
-----

Every input is sampled by a register next to its pin, and every output comes
from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 6 56

   * - Port
     - Dir
     - Clock
     - Edge
     - Meaning
   * - core_clk
     - in
     -
     - west
     - Core clock, 160 MHz (142 MHz up to release 1.1)
   * - core_rst_n
     - in
     - async
     - west
     - Core reset, active low
   * - ring_clk
     - in
     -
     - west
     - Register ring clock, 25 MHz, asynchronous to core_clk
   * - ring_rst_n
     - in
     - async
     - west
     - Ring reset, active low
   * - ring_in_data[15:0]
     - in
     - ring_clk
     - west
     - Ring beat from the previous node
   * - ring_in_valid
     - in
     - ring_clk
     - west
     - ring_in_data holds a beat
   * - ring_in_sop
     - in
     - ring_clk
     - west
     - The beat is the first of a packet
   * - ring_out_data[15:0]
     - out
     - ring_clk
     - west
     - Ring beat to the next node
   * - ring_out_valid
     - out
     - ring_clk
     - west
     - ring_out_data holds a beat
   * - ring_out_sop
     - out
     - ring_clk
     - west
     - The beat is the first of a packet
   * - seq_start
     - in
     - core_clk
     - west
     - Start request from the test sequencer
   * - seq_done
     - out
     - core_clk
     - west
     - One-cycle pulse when a measurement's results are ready
   * - tx_data[63:0]
     - out
     - core_clk
     - south
     - Two stimulus samples per cycle
   * - tx_valid
     - out
     - core_clk
     - south
     - tx_data holds samples
   * - rx_data[63:0]
     - in
     - core_clk
     - south
     - Two loopback samples per cycle
   * - rx_valid
     - in
     - core_clk
     - south
     - rx_data holds samples
   * - scan_en
     - in
     -
     - west
     - Scan shift enable
   * - test_mode
     - in
     -
     - west
     - Scan test mode
   * - scan_in[7:0]
     - in
     -
     - west
     - Scan chain inputs
   * - scan_out[7:0]
     - out
     -
     - west
     - Scan chain outputs

In functional use ``scan_en`` and ``test_mode`` are tied to 0 and ``scan_in``
is held at any fixed level. There are eight scan chains, each from
``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 hold the core_clk flops and
chain 7 the ring_clk flops, so no chain crosses a clock.

Stream words
~~~~~~~~~~~~

A 64-bit stream word holds two complex samples, each a 16-bit two's-complement
I and Q.

=======  ===============
Bits     Field
=======  ===============
15:0     I of sample 2k
31:16    Q of sample 2k
47:32    I of sample 2k+1
63:48    Q of sample 2k+1
=======  ===============

Pin order
~~~~~~~~~

The front end sits directly south of the block and sets the order of the
stream pins, from west to east at one pitch. Every other signal port is on the
west edge, from south to north, and the supplies are TopMetal1 straps over the
core. Positions are pin centres in um from the die's lower-left corner (die
2,355.84 x 1,481.76 um), the same in both revisions, as read from the routed
database of route-2. Pin n of a group lies at the first position plus n times
the pitch.

====================================  ======  ==========  ===========  ======
Pins                                  Edge    Layer       First        Pitch
====================================  ======  ==========  ===========  ======
``tx_data[0]`` to ``[63]``            south   Metal2      x 125.28     16.32
``tx_valid``                          south   Metal2      x 1,169.76
``rx_valid``                          south   Metal2      x 1,186.08
``rx_data[0]`` to ``[63]``            south   Metal2      x 1,202.40   16.32
``scan_in[0]`` to ``[7]``             west    Metal3      y 250.32     5.04
``scan_out[0]`` to ``[7]``            west    Metal3      y 290.64     5.04
``ring_rst_n``                        west    Metal3      y 330.96
``ring_clk``                          west    Metal3      y 336.00
``ring_in_sop``                       west    Metal3      y 341.04
``ring_in_valid``                     west    Metal3      y 346.08
``ring_in_data[0]`` to ``[15]``       west    Metal3      y 351.12     5.04
``ring_out_sop``                      west    Metal3      y 431.76
``ring_out_valid``                    west    Metal3      y 436.80
``ring_out_data[0]`` to ``[15]``      west    Metal3      y 441.84     5.04
``seq_start``                         west    Metal3      y 522.48
``seq_done``                          west    Metal3      y 527.52
``core_rst_n``                        west    Metal3      y 532.56
``core_clk``                          west    Metal3      y 537.60
``scan_en``                           west    Metal3      y 542.64
``test_mode``                         west    Metal3      y 547.68
``VDD``, ``VSS``                      top     TopMetal1   straps       75.6
====================================  ======  ==========  ===========  ======

Measurement sequence
--------------------

A measurement is started by ``seq_start`` and ends with a ``seq_done`` pulse.
It has two phases: capture, which plays the stimulus and averages the
loopback into one accumulator set, and analysis, which runs the Goertzel
lanes over that set and writes the result store.

Starts
~~~~~~

Every core cycle in which ``seq_start`` is high counts as one start request,
so the sequencer gives one-cycle pulses. A measurement counts as
*outstanding* from its accepted start until its ``seq_done``.

* With fewer than two measurements outstanding, the start is accepted. If the
  capture side is idle, its capture begins; otherwise it is held as the
  *pending* start and its capture begins as soon as the previous capture ends.
  At most one start is ever pending, because with one measurement outstanding
  the other accumulator set is always free.
* With two measurements outstanding, the start is dropped and
  ``STATUS.start_dropped`` is set. No ``seq_done`` will follow for it.
* Both ports are registered, so a start that arrives up to two cycles before
  a ``seq_done`` is already counted after that done. A start three or more
  cycles before it still sees the measurement outstanding.
* A start during core reset, or in the first two core cycles after
  ``core_rst_n`` rises, is ignored without setting the flag.

``seq_done`` pulses exactly once for every accepted start, in the order of the
starts.

Capture
~~~~~~~

When a capture begins, it takes the free accumulator set (A and B alternate,
and the first capture after reset takes A) and latches ``CONTROL.periods`` and ``CAPTURE_DELAY``. The stimulus player
starts at sample 0 and plays two samples per cycle, with ``tx_valid`` high in
every cycle, wrapping from sample 1023 to sample 0, so one period is 512
cycles. The first ``tx_valid`` cycle comes at most 8 cycles after the cycle
in which ``seq_start`` was high at the port, or, if that is later, 16 cycles
after the cycle in which the previous capture's last word was at the ``rx``
port.

Call the first cycle in which ``tx_valid`` is high at the port cycle 0, and
let D be the latched ``CAPTURE_DELAY``. The capture takes the first
P x 512 words that arrive with ``rx_valid`` high at the port in cycle D or
later, where P is the number of periods. Captured word w carries samples
2w mod 1024 and 2w+1 mod 1024 of period w / 512. ``rx_valid`` may drop at any
time and for any number of cycles. With a loopback of latency L cycles and
``rx_valid`` following ``tx_valid``, D = L makes averaged sample n the
response to stimulus sample n, and D = L + 512 m leaves m periods for the
path to settle.

The player keeps playing until the cycle in which the last captured word is at
the ``rx`` port, and the first cycle with ``tx_valid`` low comes at most 8
cycles after it. While no capture runs, ``tx_valid`` is 0, and ``tx_data``
is 0 in every cycle in which ``tx_valid`` is 0.

Analysis
~~~~~~~~

Analysis of a measurement begins when its capture has ended and
``STATUS.results_free`` is 1. Beginning an analysis clears
``results_free`` and latches ``CONTROL.tones``. Note that the tone count is
taken here and not at the start, so a CONTROL write during the capture
changes the tone count of that same measurement. Firmware sets it again by
writing ``RELEASE`` once it has read the results and loaded the tone table
for the next analysis. Reset sets it.

With T tones and LANES lanes, the analysis makes ceil(T / (2 LANES)) passes
over the averaged period. Pass p gives lane l the tones 2 LANES p + 2l and
2 LANES p + 2l + 1. Each tone's four result words are written to the result
store, and ``seq_done`` pulses after the last one is written. With T tones,
``seq_done`` comes at most 184 + 4,104 ceil(T / (2 LANES)) cycles after the
later of the cycle in which the last captured word was at the ``rx`` port and
the previous ``seq_done``, if ``results_free`` was already 1. For 48 tones at
6 lanes that is 16,600 cycles.

The capture of the next measurement may run during an analysis. It uses the
other accumulator set, which is free once its own analysis has ended.

Register ring
-------------

The ring is a chain of nodes. Each node stores a whole packet and then
forwards it, and the controller keeps one transaction outstanding. Beats are
16 bits, one a ``ring_clk`` cycle while ``valid`` is high, and ``sop`` marks
the first beat of each packet. Beats of one packet may have gaps between them.

Packets
~~~~~~~

A request packet:

====  =====================================================================
Beat  Content
====  =====================================================================
0     [15:12] hop count, [11:8] opcode, [7:0] tag
1     Address (16-bit address of a 32-bit word)
2     Write data [15:0] (writes only)
3     Write data [31:16] (writes only)
====  =====================================================================

Opcodes are 1 (read, two beats) and 2 (write, four beats). A request with a
hop count of 0 is for this node. A request with any other hop count is
forwarded with the hop count one lower and every other bit unchanged. A
request with another opcode below 8 is two beats long, whether it is
forwarded or answered.

A response packet:

====  =====================================================================
Beat  Content
====  =====================================================================
0     [15:12] 0, [11:8] 8 for a read response or 9 for any other, [7:0] tag
1     [3:0] status, [15:4] 0
2     Read data [15:0] (read responses only, 0 unless the status is OK)
3     Read data [31:16] (read responses only, 0 unless the status is OK)
====  =====================================================================

A response is forwarded unchanged by every node. The tag is the request's.

======  ============  ===================================================
Status  Name          Meaning
======  ============  ===================================================
0       OK            Done
1       NOT_READY     The core side is in reset; nothing was done
2       BUSY          The resource is in use by the measurement; nothing was done
3       BAD_ADDRESS   Unmapped address, or a write to a read-only location
4       BAD_OPCODE    An opcode other than 1 or 2; the response is two beats
======  ============  ===================================================

Malformed input
~~~~~~~~~~~~~~~

* A beat with ``sop`` high always starts a new packet, and a packet cut short
  by it is dropped.
* Beats with ``sop`` low outside a packet are dropped.
* A packet with an opcode of 8 or more is forwarded unchanged as a response
  of two beats, or of four beats for opcode 8.
* A request with hop count 0 and an opcode other than 1 or 2 is two beats long
  and answered with BAD_OPCODE.
* Beats that arrive while the node holds a packet to forward, executes a
  local request or sends a packet are dropped up to and including the second
  cycle before the cycle in which the node sends its last beat. A packet
  whose first beat arrives in the cycle before that last beat, or later, is
  taken. The one-outstanding rule of the controller keeps this from
  happening.

Timing
~~~~~~

The node starts to send a forwarded packet at most 4 ``ring_clk`` cycles after
its last beat arrives, and sends its beats on consecutive cycles. The last
beat of the response to a local request is sent within 16 ``ring_clk``
cycles of the request's last beat. On the
core side a register access takes 3 ``core_clk`` cycles from the synchronised
request to the acknowledge, a tone-table or result read 7 and a stimulus read
8, because the read data passes a register of its own before the response
mux. No bound stated at the ports depends on these counts. After
``ring_rst_n`` rises, the node accepts packets whose first beat comes 3 or
more ``ring_clk`` cycles later; earlier beats are dropped.

Register map
------------

Addresses are 32-bit word addresses on the ring. Bits not listed read 0 and
are ignored on write.

======  =============  ====  ========================================================
Addr    Name           Acc   Fields
======  =============  ====  ========================================================
0x0000  ID             RO    [31:16] 0x4D46, [15:8] version (0x01 base revision,
                             0x02 saturating revision), [7:0] LANES
0x0001  CONTROL        RW    [9:0] periods - 1 (1 to 1,024), [21:16] tones - 1 (1 to 64)
0x0002  CAPTURE_DELAY  RW    [15:0] D, in core cycles
0x0003  STATUS         RO    see below; bit 8 is write-one-to-clear
0x0004  RELEASE        WO    writing 1 to bit 0 sets STATUS.results_free; reads 0
0x0005  OVERFLOW       RW1C  [0] saturated (saturating revision only, see below);
                             the base revision reads 0 and ignores writes
======  =============  ====  ========================================================

A write to ID or to the results window returns BAD_ADDRESS, even while
analysing. Writes to STATUS and OVERFLOW return OK. Reset values are 0 for
CONTROL and CAPTURE_DELAY.

STATUS:

====  ===============  ==========================================================
Bit   Name             Meaning
====  ===============  ==========================================================
0     capturing        A capture runs
1     analysing        An analysis runs
2     start_pending    A start waits for the capture side
3     results_free     An analysis may begin (set by reset and by RELEASE)
5:4   outstanding      Measurements between accepted start and seq_done
6     capture_set      Set of the running or last capture, 0 for A, 1 for B;
                       0 after reset
8     start_dropped    A start came with two measurements outstanding;
                       sticky, cleared by writing 1
====  ===============  ==========================================================

OVERFLOW, in the saturating revision:

====  ===============  ==========================================================
Bit   Name             Meaning
====  ===============  ==========================================================
0     saturated        An accumulator write-back was clamped; sticky, cleared by
                       writing 1, 0 after core reset
====  ===============  ==========================================================

Overflow flag
~~~~~~~~~~~~~

Both revisions are delivered, and firmware tells them apart by the ID version
(0x01 for the base revision, 0x02 for the saturating one). In the base
revision the 24-bit sums wrap, and OVERFLOW reads 0 and ignores writes. In the saturating revision every
write-back that would pass +8,388,607 or -8,388,608 is written as that limit,
on the I and the Q sum of the even and the odd lane alike, and sets
``saturated``. A sum that lands exactly on a limit is not clamped and does not
set the flag.

The flag is set in the cycle of the clamped write-back, so it can read 1
while the capture is still running and before its ``seq_done``. It then stays
set until firmware writes 1 to bit 0. A write with bit 0 at 0 changes nothing,
and a write of 1 in the same core cycle as a clamped write-back leaves the
flag set. A read therefore covers every capture since firmware last cleared
the flag, or since the last core reset, including one that is still running.
With two measurements outstanding the
second capture runs during the first analysis, so firmware that wants the
flag of one measurement clears it before that measurement's start and reads
it after its ``seq_done``, with no other capture in between. For example,
after a 1,024-period average of a steady sample of +8,192 (one step past the
limit, see the plan, section *Averaging*) the flag reads 1, and at +8,191 it
stays 0.

If the response to a clear is lost (to a ring reset, for example), firmware
reads the flag before it writes 1 again, because a saturation that came after
the first write would otherwise be cleared unseen.

Core reset clears the flag. Ring reset alone leaves it as it was.

Memory windows
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 14 8 60

   * - Range
     - Memory
     - Acc
     - Word
   * - 0x1000-0x13FF
     - Stimulus
     - RW
     - sample n at 0x1000 + n: [15:0] I, [31:16] Q
   * - 0x2000-0x207F
     - Tone table
     - RW
     - tone t at 0x2000 + 2t (bits 31:0) and 0x2000 + 2t + 1 (bits 63:32)
   * - 0x3000-0x30FF
     - Results
     - RO
     - tone t at 0x3000 + 4t + r, r = 0 direct I, 1 direct Q, 2 image I, 3 image Q

A tone-table entry is 64 bits, but the ring writes 32. A write to the low word
of any entry is held in one staging register, and a write to the high word of
entry t writes entry t with the staged low word. Firmware therefore writes
each entry low word first. Reads return the stored entry's half.

Tone-table entry:

======  ==========  ===================================================================
Bits    Field       Meaning
======  ==========  ===================================================================
17:0    coef        Recurrence coefficient, two's complement
35:18   sine        Sine term of the final step, two's complement
39:36   coef_shift  Extra right shift of the coefficient product (offset forms)
43:40   sine_shift  Extra right shift of the sine product
47:44   in_shift    Right shift of the averaged sample at the recurrence input
49:48   form        0 plain, 1 offset near bin 0, 2 offset near bin 512, 3 as 0
63:50   reserved    Stored and read back, no effect
======  ==========  ===================================================================

How firmware derives each field from the tone's bin is in the plan, section
*Tone-table fields*.

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - Ring access to stimulus while a capture runs
     - BUSY, nothing done; playback unaffected
   * - Ring access to tone table while analysing
     - BUSY, nothing done (staging register unchanged)
   * - Ring read of results while analysing
     - BUSY
   * - Ring write to CONTROL or CAPTURE_DELAY during a measurement
     - Takes effect for the next capture or analysis to begin; a running one keeps its latched values
   * - RELEASE while an analysis runs
     - Sets results_free; the next analysis may then begin as soon as this one ends, overwriting its results
   * - RELEASE in the cycle an analysis begins
     - The analysis takes the release, so results_free ends at 0
   * - seq_start with one measurement outstanding
     - Accepted; pending while its capture waits
   * - seq_start with two outstanding
     - Dropped, start_dropped set
   * - seq_start in the same cycle as a seq_done
     - Counted after the done, so it is accepted
   * - Write to STATUS bit 8 and a drop in one cycle
     - The flag stays set
   * - Write of 1 to OVERFLOW bit 0 and a clamped write-back in one cycle
       (saturating revision)
     - The flag stays set

Resets
------

Both resets assert asynchronously and release on the second edge of their own
clock. Cycle counts after a reset rises start at the first rising edge of
the clock after the rise, which ends cycle 1. Each must be held low for at least 8 ``ring_clk`` cycles (320 ns),
which covers both synchronisers, the ring handshake and the core pipelines.
SRAM contents and the tone-table staging register are kept through either
reset.

Core reset alone
~~~~~~~~~~~~~~~~

Every measurement ends without ``seq_done``: the capture and analysis stop,
``tx_valid`` goes to 0, no start is pending and nothing is outstanding,
``results_free`` is 1, and ``start_dropped``, CONTROL and CAPTURE_DELAY are 0,
as is ``OVERFLOW.saturated`` in the saturating revision.
The ring node keeps forwarding packets, and answers requests for this node
with NOT_READY (whatever the address; a request with an opcode other than 1
or 2 still gets BAD_OPCODE) while the core side is in reset and until it has seen the core
come out of reset (at most 4 ``ring_clk`` cycles after ``core_rst_n`` rises).

Ring reset alone
~~~~~~~~~~~~~~~~

The ring outputs go to 0 and a packet held in the node is lost. The
measurement carries on, and in the saturating revision ``OVERFLOW.saturated``
keeps its value. A request that has crossed to the core side is
dropped there, but a write may already have been done.

A transfer cut by a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

A local request crosses to the core side and back by a four-phase handshake.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Reset comes
     - Outcome
   * - Core reset before the core side has issued the access
     - NOT_READY; nothing done
   * - Core reset after the access, before the acknowledge
     - NOT_READY; a write may have been done
   * - Core reset with the acknowledge already raised
     - Either OK with the right read data, or NOT_READY; a write may have been done
   * - Ring reset at any step
     - No response; a write may have been done
   * - Both together
     - No response; a write may have been done

Read data is never wrong: a response with status OK carries the data that the
core side read.
