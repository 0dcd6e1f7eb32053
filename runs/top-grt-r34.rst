top-grt-r34: M6 over the slices at its full capacity
====================================================

``swe_top`` rebuilt from synthesis with slice views from the tree database
of slice-route-r10, and routed globally::

    make top-grt SLICE_ABSTRACT_DB=.../swe_slice/base/4_cts.odb TOP_ROUTE_THREADS=6

.. image:: img/top_grt_r34.png

The global route database (``5_1_grt.odb``).

Cause
-----

The global router treats M6 as a layer whose up-vias are wide for its
pitch (VIA67's M6 enclosure is 0.054 um on a 0.064 um pitch), and halves its
capacity on every gcell over a block that has an obstruction on M5. The
slice's abstract blocked M5 over its whole area, so over all eight slices
the router counted 4 M6 tracks per gcell where there are 9, and the M6
resources of the whole top came to 3,155,811 against 4,780,574 on M7. The
eastern TSV runs, which cross the slices on M6, were sent round on M7 for
hundreds of um (top-grt-r31). Block obstructions are not halved over.

Fix
---

The abstract keeps its M5 obstruction only in two 1.2 um bands along the pin
edges, and the top's global route hook blocks the rest of each slice on M5
with a block obstruction before the first route. The detailed router sees the
same blocked area as before.

Results
-------

=====================================  ================  ================
figure                                 top-grt-r31       top-grt-r34
=====================================  ================  ================
M6 resources                           3,155,811         5,030,900
extra rounds to no overflow            20                5
wire length                            1,651,446 um      1,431,816 um
global route time                      33 min 48 s       1 min 40 s
setup at SS, global routes             -505.4 ps         -37.1 ps
setup TNS at SS                        -14,183 ps        -488 ps
hold at FF, global routes              -52.2 ps          -82.3 ps
=====================================  ================  ================

The TSV ports now meet setup on the global routes. The worst setup paths
(-37.1 ps) end in the snoop router's head registers. The hold misses are at
channel 3's inbound registers (``u_channel3/slice_rx_beat``): the clock of
their region arrives 771.5 ps at SS against 562.9 ps for the register that
the TSV ports' budgets refer to, since the trunk's north-east branch reads
157.9 ps on its global route. The timing ECO sets each region's delay chain
as routed, which is where this is meant to be closed.

Not run
-------

Repair on the global routes (the installed router cannot route changed nets
alone, top-grt-r32). Detailed routing follows as top-route-r34.
