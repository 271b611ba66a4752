Route-13: first 160 MHz layout, stopped after the first routed repair
====================================================================

Route-13 was ``make signoff`` from a clean clone with an empty build folder,
base flow on 8 threads. Its first start (6625553) stopped in the floorplan
check, because the 160 MHz RTL's 425 extra flops placed at 53.34% against
the freeze's 52.0% within a point::

    core 2335.68 x 1459.08 um, cells 953204 um2, macros 864731 um2, utilization 53.34%
    FAIL: utilization 53.34% is not within 1.0 points of 52.0%

The check now holds release 1.2's placed design within a point of 53.5%
(``doc/plan.rst``, *Floorplan*). The second start (6630cf8) ran the t4 tree
of ``runs/speed_grade.rst`` (the SRAMs as leaf drivers, the gates driving
their registers directly) on the RTL of ``runs/rtl_160.rst`` without the
prefix adders, and was stopped by hand during the second routed repair
round, once the tree's faults (R12-1, R12-2) had been fixed in the flow and
the prefix adders had landed. Its figures are therefore those of a tree and
an RTL that release 1.2 does not use.

=====================================  =============================  ================
Stage                                  Setup at slow, func             Note
=====================================  =============================  ================
placement, ideal clocks (3_6)          -0.032 ns, TNS -0.049 ns        flow's report
global routes (5_1_grt)                -0.705 ns, TNS -73.9 ns         project STA
first routed repair (extraction)       -1.121 ns, TNS -5.50 ns         project STA
=====================================  =============================  ================

The flow's own reads at those stages include the late change's room of
release 1.1 (1.2 ns on 96 registers) and are not comparable. The 608 SRAM
read registers were moved beside their pins, 122 um from them on average
before, and no SRAM read path missed at global routing.

At global routing the misses were the Goertzel lanes' three loop stages
(``product_sum`` to ``shifted_p`` -0.630 ns on 122 endpoints, ``digit_two``
to ``product_sum`` -0.577 ns, ``shifted_p`` to ``state_s2`` -0.503 ns) and
the pass counter's fan-out to the lane enables (``slot`` to ``coef_enable``
-0.705 ns). The worst stage-2 path ran 5.6 ns through about 30 nand2,
nand3 and o21ai cells of the carry-select add, and the launching register's
clock edge came 0.345 ns after a gate that drove it directly. The lanes'
carry-propagate adds are now Sklansky adders (``runs/rtl_160.rst``).

After the first routed repair only 13 endpoints missed, all from ``slot``:
``sine_enable`` -1.121 ns, ``coef_enable`` -0.745 ns and ``product_tone``
-0.183 ns. The worst path has a ``buf_1`` driving a long wire with a
1.44 ns delay, which the next two repair rounds (sizing, then the weak
drivers of missing paths) were to take, had the run gone on.

Not run: the later repair rounds, the final database, the ECO and every
sign-off check.
