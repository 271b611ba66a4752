Release 1.0
===========

Release 1.0 delivers both revisions of ``maesteg_frm`` as run route-7 built
them: ``make signoff`` of commit 393a5ed in a clean clone with an empty
``build/`` (``runs/route7.rst``). In that checkout, after ``make signoff``
had exited 0 and written ``runs/signoff.csv``, the sign-off command ran once
more on each configuration with the release bars::

  signoff run signoff/maesteg_frm.toml --release --out <folder> -j 4
  signoff run signoff/maesteg_frm_eco.toml --release --out <folder> -j 12

``signoff/pending`` was empty in both runs. The verdicts::

  SIGNOFF PASS maesteg_frm: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS maesteg_frm_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check passed in both (the figures lie within its bounds of those that the
``--record`` runs of ``make signoff`` had just written). The base run took
22 minutes, the saturating revision's 15 minutes.

Delivered for each revision, from route-7's ``make views`` (``build/views/base``
and ``build/views/eco``, not committed): GDS, LEF, Liberty at slow and fast
(each corner written in a session of its own), the netlist, SPEF at slow and
fast, and the SDC of each mode. A rebuild from the release commit gives
them again, since both revisions' flows repeat exactly at the stated thread
counts (route-4m, route-5, route-6 and route-7 built the same base netlist,
and route-7's ECO netlist equals that of trial t11). Since a timing view
written with several corners loaded can carry the slow corner's delays at
the fast one, the two Liberty views of the saturating revision were read
after the run: the first entry of ``tx_data[0]``'s clock-to-output rise
table is 3.141 ns in ``maesteg_frm_slow.lib`` and 1.310 ns in
``maesteg_frm_fast.lib``.
