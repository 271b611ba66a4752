Integration notes
=================

These notes are for the chip team that places two ``maesteg_frm`` blocks, one
per RF port. The block is hard, flat and self-contained. Its ports, registers
and protocol are in ``doc/interface.rst``.

Placement and pins
------------------

The block is placed in R0 with the front end directly south of it. The
transmit and receive streams and their valids leave on the south edge in the
front end's order, ``tx_data[0]`` to ``tx_data[63]``, ``tx_valid``,
``rx_valid``, ``rx_data[0]`` to ``rx_data[63]`` from west to east, at a pitch
of 16.32 um on Metal2. The clocks, resets, ring, sequencer and scan ports are
on the west edge, on Metal3. Both
engines use the same layout, because the ring node selects its packets by a
hop count and not by an address of its own.

The block routes signals on Metal1 to Metal5 and uses TopMetal1 for its power
straps. TopMetal2 over the block belongs to the chip, and the block puts
nothing on it.

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS, 2.2 um wide
and 75.6 um apart for each net, running north to south. The chip's TopMetal2
grid feeds them where it crosses them. The block's static IR drop target is
3% of the supply, measured from those crossing points. The block's sign-off
takes the chip's TopMetal2 straps as running east to west every 100 um, from
50 um above the die's south edge (``signoff/maesteg_frm.power.toml``, written
by ``make power-sources``). A chip grid with fewer crossings gives a larger
drop inside the block. In a
hierarchy the drops of the levels add, so the chip's own grid drop must be
budgeted on top of the block's figure.

Clocks and resets
-----------------

``core_clk`` runs at 160 MHz (142 MHz up to release 1.1) and ``ring_clk`` at 25 MHz, asynchronous to each
other. In scan shift both run at 50 MHz. Each reset asserts asynchronously
and is released on the block's own synchronisers, so the resets need no
timing relation to the clocks, but each must be held low for at least 8
``ring_clk`` cycles. The port budgets in the block's SDC are the chip's
allowance for its side of each interface: 2.8 ns for the streams, 3.5 ns for
the sequencer and 18 ns for the ring, counted from the mean clock arrival at
the block's registers.

Test
----

The block is full scan with eight chains, seven on ``core_clk`` and one on
``ring_clk``, from ``scan_in[i]`` to ``scan_out[i]``. ``test_mode`` holds
every clock gate open and drives the block's flops from the reset ports, so
``core_rst_n`` and ``ring_rst_n`` must be held high while shifting.
``scan_en`` and ``test_mode`` are tied low in functional use. Every chain
starts and ends on a flop of the ungated clock tree, so the registers behind
``scan_in`` and ``scan_out`` keep the port register skew of the streams
(route-4: 0.245 ns at slow over 146 core port registers).

Memory test
~~~~~~~~~~~

The block holds 14 SRAM macros. Their BIST ports are tied inactive inside
the SRAM wrappers and none of them reaches a pin, and the pins are frozen in
both revisions, so the chip's memory BIST can't reach them. What the chip
can test goes through the register ring, one 32-bit word per transaction,
using the windows in *Maesteg-FRM interface*, section *Memory windows*.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 22 32

   * - Memory
     - Macros
     - Window
     - Ring access
     - Test from the chip
   * - Stimulus
     - 4 of 256x32
     - 0x1000-0x13FF
     - Read and write, BUSY while a capture runs
     - Any march pattern on all 32 bits of every word
   * - Tone table
     - 1 of 64x64
     - 0x2000-0x207F
     - Read and write, BUSY while analysing
     - Any march pattern on all 64 bits of every entry, written low word
       first
   * - Result store
     - 1 of 256x32
     - 0x3000-0x30FF
     - Read only, BUSY while analysing
     - Read back what an analysis wrote
   * - Accumulator
     - 8 of 256x48, sets A and B
     - None
     - None
     - Only through a capture and its analysis

The stimulus and the tone table can be tested like bare memories, at the
ring's pace. Sample n of the stimulus is word n/4 of macro n mod 4, so walking
the window from 0x1000 to 0x13FF steps through the four macros in turn. A
tone-table entry is 64 bits. A ring write of a low word only fills one
staging register, and a write of a high word stores the entry with
whatever low word was staged last, so a test writes each entry low word
first. The reserved bits 63:50 are stored and read back, so every bit of
the macro can be tested. Note that these are single accesses several core
cycles apart, so they check contents and addressing but not back-to-back
access at 160 MHz. SRAM
contents are kept through both resets and nothing clears them, so a test
writes every word before it reads any.

The result store is written only by the analysis, and a ring write to it
returns BAD_ADDRESS. An analysis of T tones writes words 0 to 4T - 1, so
one with 64 tones writes the whole macro. Reading those words back tests the
macro with the data of that measurement and nothing else. A bit that holds
the same value in every result of the chosen measurement is not tested.

The accumulator banks are never read by the ring. Every capture writes
every word of its set (the first period overwrites, each later one adds),
and the analysis reads every word into the Goertzel lanes. Captures take set
A first after a core reset and then alternate, so two measurements cover
both sets. A capture with a known stimulus and a known receive stream, such
as the front end in loopback with ``CAPTURE_DELAY`` set to its latency,
gives results that the block's bit-exact model predicts. A match shows
that the stimulus reads, the accumulator set's reads and writes, the tone
table and the result store all worked on that data. A mismatch shows a
fault but not which memory or word holds it. An error in one averaged
sample changes the result of every tone, because each tone's recurrence
runs over the whole period, unless the input shift below drops it. The
stimulus is also read at speed during the
capture and appears on ``tx_data``, where the front end can see it.

How much of each 48-bit word a capture exercises depends on the data. A
one-period capture writes each 16-bit sample sign-extended to 24 bits, so
the upper bits of each sum only see its sign. With 256 periods of a
full-scale square wave (+32,767 and -32,768) the sums end at +8,388,352 and
-8,388,608, and a second capture with the wave inverted gives every word
the other sign. The tone fields derived
in the plan (section *Tone-table fields*) give every tone an ``in_shift`` of
4 or more, so the low bits of each sum never reach the recurrence and a
fault there doesn't show. The field takes any value from 0 to 15 and the
model follows it, so a test table can set ``in_shift`` to 0 to reach them.

Revisions
---------

Two revisions are delivered, and both have the same outline, pins, pin
order, macros, power grid and clock tree. The base revision wraps its 24-bit
accumulator sums and reads ID version 0x01. The saturating revision clamps
them, records any clamp in ``OVERFLOW.saturated`` and reads ID version 0x02
(``doc/interface.rst``, *Register map*). It was made by an ECO on the base's
routed database (``eco/``), so the two GDS files differ only by its added
cells, their wiring and the fill around them, and one view of either can
stand in for the other during floorplanning. In the saturating revision the
flag's four flops (one for each sum) each go onto the chain of a flop on
their clock leaf, so which chains grow follows from the base's layout: on
route-6 and route-7, chains 4 and 6 have 1,088 flops instead of 1,086
(7,722 flops on chains). The chip's test program must take the lengths from the delivered
revision's scan check.

Views
-----

``make views`` builds the hand-off views of a revision from its routed
database into ``build/views/base`` and, with ``FLOW_VARIANT=eco``, into
``build/views/eco``: GDS, LEF, Liberty for the slow and fast corners (each
written in a session of its own), the netlist, a SPEF for each corner and the
SDC of each mode. The SPEF of each corner is the typical extraction with the
capacitance scaled by 1.12 at slow and 0.88 at fast, as the block's sign-off
reads it.
