Repair on the routed wires, tried on route-1
============================================

The new post-route stage (``flow/extract.tcl`` and
``flow/route_repair.tcl``) was first run on route-1's detailed route
(``5_2_route.odb`` of flow 866b2e0, RTL efb5df4) as flow variant ``rrtest``
on 3 threads, and the result was timed by sign-off (``--only timing``).
The frozen RTL still had the long ring read path, so its setup miss was
expected to stay.

The stage's own lines::

  [INFO RSZ-0034] Found 76 slew violations.
  [INFO RSZ-0036] Found 76 capacitance violations.
  [INFO RSZ-0038] Inserted 60 buffers in 158 nets.
  [INFO RSZ-0094] Found 123 endpoints with setup violations.
  [INFO RSZ-0046] Found 104 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 102 hold buffers.
  [INFO FLW-0972] 1192 nets routed again
  [INFO ANT-0002] Found 35 net violations.    (then 1, then 0)

Detailed routing of the 1,192 nets took 10 minutes, and two antenna rounds
cleared every antenna net.

================================  =========  ====================
Sign-off at slow                  route-1    route-1 + repair
================================  =========  ====================
Setup (ns)                        -1.731     -2.152
Slew misses                       163        90
Capacitance misses                80         57
Fanout misses (clock)             5          5
Clock-pin slew at typical (ps)    413        411
================================  =========  ====================

The worst setup path after repair runs from ``u_goertzel_bank.slot[0]`` to
``coef_enable[1]`` through ``fanout17071`` (sg13g2_buf_1), which the repair
inserted for a fanout miss and which then drove 397 fF at 2.04 ns of slew
once the new net was routed. Repair sizes a new buffer for the wire it
estimates, and the detailed route of a long net comes out longer. The same
holds for most of the slew and capacitance misses that remain, which had
been met with little room before routing.

Fix: slew and capacitance are now repaired 30% inside their limits at every
stage (``SLEW_MARGIN`` and ``CAP_MARGIN``), so that the routed nets keep
room, and the full flow runs with the tree, tie and scan-port fixes that
route-1 lacked. The fanout, clock-slew and SRAM tie misses in this table
come from route-1's tree and placement, which this trial did not change.
