Route-19: the mended sequencer, first layout
============================================

Route-19 is ``make signoff`` of commit 1b71b54 in a clean clone with an
empty build folder. It is the first layout of the mended sequencer, which
takes a start that arrives up to two port cycles before a ``seq_done`` with
two measurements outstanding, and the first of the head's flow on that RTL.
It stopped after 2 h 15 min in the second routing repair round, on a fault
of the repair script. The run was then resumed from that round with the
mended script, and it had not reached sign-off when it was stopped.

The testbench and the mend
--------------------------

The locked testbench's ``collisions`` run starts a measurement two port
cycles before a ``seq_done`` with two outstanding. On the RTL before the
mend (0509e9b) it fails in both revisions:

.. code-block:: text

   start in core cycle 43317, seq_done in 43319
   BENCH FAIL at 270787.5 ns, core cycle 43326, ring cycle 6770: no playback within 8 cycles of its start
   fail run/test=collisions,then=overflow: BENCH FAIL at 270787.5 ns, core cycle 43326, ... (saturating revision)

The sequencer registered ``seq_start`` into ``start_request`` and took a
start only while fewer than two measurements were outstanding. A start at
port cycle d-2 is in ``start_request`` during cycle d-1, the cycle in which
``analysis_done`` is high, and it still saw a count of 2. It now also takes
a start when ``analysis_done`` is high, so the done of the same cycle is
counted. With 1b71b54 the bench passes 16 of 16 runs in each revision, and
``make check-ports`` passes with the same mend applied to release 1.0's RTL
(``tests/ports/sequencer_start_window.patch``). Without the patch it fails
at core cycle 43,324 in ``collisions``. CI (``HOME= CI=true bash .ci/run``)
passed on a clean clone of 1b71b54, with mutants and coverage passing.

The floorplan check
-------------------

The floorplan check holds utilization to 52% within one point again. On
route-19's placement it reads:

.. code-block:: text

   core 2335.68 x 1459.08 um, cells 973233 um2, macros 864731 um2, utilization 53.93%
   OPEN: utilization 53.93% is not within 1.0 points of 52.0% (floorplan-utilization in the pending list)
   FLOORPLAN CHECK OPEN: floorplan-utilization

With ``PENDING_LIST=/dev/null`` on the same placement (the CI clone) it
fails with ``FAIL: utilization 53.93% is not within 1.0 points of 52.0%``.

The stop in the repair round
----------------------------

Global routing and the first detailed route finished with 0 violations.
Setup at slow on each routed extraction read -0.948 ns after the first
detailed route and -2.142 ns after the first repair round. The second round
then stopped:

.. code-block:: text

   [INFO RSZ-0034] Found 15 slew violations.
   [INFO RSZ-0039] Resized 11 instances.
   [INFO RSZ-0038] Inserted 1 buffers in 14 nets.
   Error: route_repair.tcl, 177 invalid command name "NULL"

A net left over the slew limit by ``repair_design`` goes to the script's
own slew mend, which looked the net up in the database by its STA name.
That net was ``u_accumulator.g_bank[2].dout[9]``, an SRAM output. The
database spells its name with escaped brackets, so ``findNet`` returned
``NULL``. No earlier run had a bus-bit net left over the limit at this
point. Commit 6dba956 takes the net's driver and loads as STA objects and
maps each pin with ``sta::sta_to_db_pin``. The setup mend and the ECO's fix
stage had the same lookup for instances and now use
``sta::sta_to_db_inst``.

The resumed run
---------------

The clone was brought to 6dba956 and resumed at the second repair round,
from the first round's saved database (the first round runs none of the
changed procedures). The round then buffered the net (``FLW-0977 slew net
u_accumulator.g_bank[2].dout[9]: buf_4 at (314.92, 1202.04) for 3
loads``), repaired setup from -0.820 ns to under -0.1 ns on the estimates
and routed 93 nets again with 0 violations. The third round started at
+0.015 ns setup and +0.051 ns hold at slow on its extraction, and it
changed no net. The SRAM antenna stage then found three exposed inputs and
put a diode beside each. The worst was stimulus SRAM 3's ``A_ADDR[4]``,
which the flow counted with the pin's own ratio at 227.01 against 200.
Route-18 had found stimulus SRAM 2's ``A_ADDR[7]`` on release 1.2's RTL,
and this layout routes differently:

.. code-block:: text

   antenna_macro.tcl before: 2764 SRAM input pins counted, 3 exposed, worst unprotected sum 227.01 (u_stimulus.g_sram[3].u_sram.u_macro/A_ADDR[4] Metal4)
   antenna_macro.tcl: ant_macro_0 at (162.24, 45.36) um on u_stimulus.g_sram[0].u_sram.u_macro/A_DIN[13] (net11500)
   antenna_macro.tcl: ant_macro_1 at (1595.04, 41.58) um on u_stimulus.g_sram[3].u_sram.u_macro/A_ADDR[4] (net11523)
   antenna_macro.tcl: ant_macro_2 at (2049.60, 1383.48) um on u_tone_table.u_sram.u_macro/A_DIN[37] (net11560)
   antenna_macro.tcl after: 2764 SRAM input pins counted, 0 exposed, worst unprotected sum 166.06 (u_stimulus.g_sram[3].u_sram.u_macro/A_ADDR[2] Metal4)

The detailed route of the three nets ended with 0 violations. The run was
stopped in the flow's finish step, before the GDS.

What was run and what was not
-----------------------------

Run: ``make signoff`` of 1b71b54 up to the second repair round, then that
round and the stages after it by hand with 6dba956's scripts (the route
target's steps, the finish, the views and both sign-off runs as ``make
signoff`` orders them). The resumed run is not a clean ``make signoff``, so
its figures do not count for a release. It was stopped in the finish step.
Not run: sign-off of either revision, the own checks on the routed
databases, the antenna check, and the ``--release`` runs. Both revisions
of the mended RTL still need one ``make signoff`` of the head from an
empty build folder.
