Flow timing against sign-off
============================

On the routed database of run ``route-1`` the flow's last report read
-1.03 ns of setup at the slow corner, and sign-off read -1.731 ns. To find
why, the same database was timed in OpenSTA three times with the project's
SDC, changing one input at a time (``runs/correlation/sta_cmp.tcl``, slow
corner Liberty only)::

  SPEF                                  mode   setup (ns)  TNS (ns)  hold (ns)
  flow's 6_final.spef                   flow   -1.028      -23.291   +0.051
  flow's 6_final.spef                   func   -1.028      -23.287   +0.051
  sign-off's parasitics/slow SPEF       func   -1.731      -79.811   +0.072

The mode and its case analysis change nothing on this path, and the SPEF
accounts for the whole gap. Both extractions use the same rules (the
platform's ``rcx_patterns.rules`` is byte for byte the rules file that
sign-off names) and give the same resistance and capacitance values on all
11,532 nets compared. Sign-off's slow SPEF differs only in its unit line,
``*C_UNIT 1.12 PF``, and the fast one has ``*C_UNIT 0.88 PF``: sign-off
scales every capacitance by the corner's factor. The flow's final report
reads one unscaled SPEF for both corners, and its estimates on placement and
global routes use the platform's RC values, which are fitted to typical
extraction.

Fix
---

* ``flow/layer_rc.tcl`` (``LAYER_PARASITICS_FILE``) sets the slow and fast
  corners' wire capacitance to 1.12 and 0.88 times the platform's values,
  so every repair before routing sees sign-off's loads. On route-1's final
  database the placement estimate at slow moved from -0.075 to -0.563 ns.
* ``flow/corner_spef.tcl`` writes a scaled copy of an extraction for each
  corner and reads each with ``read_spef -corner``. The repair on the routed
  database (``flow/route_repair.tcl``) and the flow's last report
  (``flow/final_timing.tcl``, ``make final-timing``) both use it.
* Extraction runs in a session of its own (``flow/extract.tcl``), because
  ``extract_parasitics`` drops the router's patches from the database in
  memory.

The agreement of the new last report with sign-off is recorded with the
next full run.
