top-grt-r35: register block in an 80 um box
===========================================

``swe_top`` placed again from its global placement with the register block
drawn into an 80 um box in the spine's east end (40 um before), the rest as
in top-grt-r34, and routed globally::

    make -C $FLOW_HOME ... do-3_3_place_gp ... do-cts do-5_1_grt

.. image:: img/top_grt_r35.png

The global route database (``5_1_grt.odb``).

Cause
-----

The detailed route of top-route-r34 did not converge, and its global route
had the register block's M2 to M4 full over about 20 x 30 um. The block's
drawing hook maps its cells' global placement linearly into the box, from
the extremes of their coordinates.

Result
------

The block moved east but did not spread: its cells stood in 20 um of x
again (3,774 of 5,072 between x 560 and 580 um), where M2 to M4 averaged
0.84 to 0.89 of their capacity over 10 um tiles. The global placement had
14 of the block's cells 200 um west of the rest, and mapped from the
extremes the bulk took a quarter of any box. This is fixed in top-grt-r37.

=====================================  ================  ================
figure                                 top-grt-r34       top-grt-r35
=====================================  ================  ================
overflow after the extra rounds        0                 0
wire length                            1,431,816 um      1,425,743 um
setup at SS, global routes             -37.1 ps          -16.8 ps
hold at SS / FF, global routes         -98.1 / -82.3 ps  -83.5 / -59.5 ps
hold TNS at SS / FF                    n/a               -2,107 / -2,226 ps
=====================================  ================  ================

Its detailed route was started and stopped after its first pass (39,015
markers against 42,270 in top-route-r34), once the cause above was found.
