top-route-r24: the top's first detailed route to its end
=========================================================

The detailed route of top-grt-r24 (the placement and tree of top-cts-r24,
global route without overflow), with the committed scripts of c027eeb:
13 passes (``DETAILED_ROUTE_END_ITERATION = 12``), twelve threads
(``make top-route TOP_WORK=build/flow/swe_top_r24``). It is the first top
database with wires, and the one that the top's first GDS and sign-off run
take.

.. image:: img/top_route_r24.png

The routed database, with the 414 markers left in magenta (small: they
lie along the TSV field's north and south edges at x 225 to 325 um).

What the tools said::

    5_2_route  [INFO DRT-0199] Number of violations = 31374.  (pass 0, 28 min 38 s)
               7316 / 6611 / 2450 / 1694 / 1403 / 1268 / 1162 / 1069 / 932 / 671 / 563
               [INFO DRT-0199] Number of violations = 414.    (pass 12)
               Total wire length = 1290784 um.  Total number of vias = 699367.
               [INFO DRT-0267] cpu time = 16:27:23, elapsed time = 02:30:12
               Elapsed time: 2:36:55. Peak memory: 11970904KB.
    5_route_drc.rpt  414 markers: Short 123, Metal Spacing 98, Lef58EolKeepOut 89,
               Lef58SpacingEndOfLine 60, Lef58CutSpacingTable 35, Cut Short 6, Recheck 3;
               M7 182, M6 79, M5 72, M4 31, V6 28, others 22;
               x 225 to 325 um, y 100 to 175 um (all but 5)

==============================  =============  =============
after pass                      top-route-r22  top-route-r24
==============================  =============  =============
0                               33,213         31,374
4                               1,674          1,694
8                               838            1,069
12                              324            414
time to the end of pass 12      2 h 50 min     2 h 30 min
==============================  =============  =============

The route converges as top-route-r22's did (8 threads, 15% to 30% of the
markers a pass after the fourth), and stops by its setting after pass 12.
The markers left sit where the TSV wires come down into the field's fourth
part: on M7 and M6 over the field's edges, and on M5 against the field's
obstruction (66 name an obstruction). They are for the timing ECO's route,
which runs more passes on the touched nets and their neighbours, or for a
later pass of the route itself.
