ECO cell count on route-7
=========================

On eco-route7 the ECO script's last line gives 308 cells added, while the
frozen check of the saturating revision's sign-off counts 306, and the goal
``eco_cells_added_or_moved`` is taken from the check. The two extra cells
are the two antenna diodes that the second repair's reroute inserted. The
script counts every instance that the base does not hold, diodes included,
and the check, like the netlist, leaves them out.

The script's lines in eco-route7's ``6_eco.log``, in order::

  [INFO FLW-0989] 304 cells added
  [INFO FLW-0979] 2 cells added by repair, 0 base cells resized, 0 resizes undone for lack of room
  [INFO FLW-0980] 475 nets routed again
  [INFO FLW-0990] second repair: 0 cells added, 2 base cells resized, 0 resizes undone for lack of room
  [INFO GRT-0015] Inserted 2 diodes.
  [INFO FLW-0991] second repair: 12 nets routed again
  [INFO FLW-0992] 0 base cells moved, 308 cells added in all

The partial counts add up to 306. The diodes come from ``repair_antennas``
in the reroute after the second repair (``route_touched``), which runs after
FLW-0990 has been counted, so only the total by name (FLW-0992) sees them.
Fill cells are not the cause, because they are removed before the first
count and placed again only after FLW-0992.

The frozen check in the saturating revision's sign-off report of route-7
gives ``cells_added`` 306, ``cells_removed`` 0, ``cells_resized`` 2,
``cells_moved`` 0 and ``nets_rerouted`` 701, and the goal reads 306 of at
most 400.

We compared the base's and the revision's final databases of route-7 by
instance name. Every instance that the base lacks is counted by its master's
class:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Class
     - New instances
     - Counted by
   * - Core cells (logic, buffers, the four flag flops)
     - 306
     - the script and the check
   * - Antenna cells (``sg13g2_antennanp``, ``ANTENNA_192`` and ``ANTENNA_193``)
     - 2
     - the script only
   * - Fill cells
     - 268
     - neither

The base has 191 antenna cells and the revision 193. No base instance is
missing from the revision apart from fill cells. The two Verilog netlists
differ by exactly 306 instances (61,963 and 62,269), because the netlist
holds no antenna or fill cells. The 2 resized cells keep their names
(``_83702_`` from a21o_1 to a21o_2 and ``fanout14492`` from buf_1 to buf_2),
so neither count takes them as added.

Route-6 had the same cause. Its log shows 300, 2 and 1 cells added (303, the
check's figure) and diodes inserted in both reroutes (GRT-0015, 1 and 4),
which give the script's 308. For route-6 we read only the log and did not
compare the databases.

Fix
---

``count_new`` in ``eco/eco.tcl`` now skips masters of class
``CORE_ANTENNACELL``, so FLW-0992 gives the count that the check holds
against the limit (306 on route-7's base). Nothing that the script builds
changes. The class string was read from route-7's revision database, where
the two diodes report it and the other 306 new instances report ``CORE``.
The ECO was not run again with the fix.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Count on route-7
     - Before the fix
     - After the fix
   * - FLW-0992, cells added in all
     - 308
     - 306 (not run)
   * - Frozen check, ``cells_added``
     - 306
     - 306
