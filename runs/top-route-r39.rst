top-route-r39: the register block spread by rank, and the top's detailed route converges
========================================================================================

``swe_top`` placed again from its global placement with the register block
drawn by rank, then routed globally and in detail with the committed flow,
the slice's abstract written from its tree database (slice-route-r12)::

    make top-route SLICE_ABSTRACT_DB=.../swe_slice/base/4_cts.odb

.. image:: img/top_grt_r39.png

The global route database (``5_1_grt.odb``): slices blue, top flops red,
logic green, the TSV keep-out pink. The register block fills its 80 um box
at the spine's east end.

Cause
-----

top-route-r38 reran the scripts of top-grt-r37 on a new machine. Its
detailed route fell from 24,704 markers after pass 0 to 1,742 after pass 6,
as slowly as top-route-r37's, and was stopped there. The report after pass
5 placed every one of its 2,204 markers between x 500 and 600 um and y 100
and 200 um, on the register block's nets (``u_apb_regs``)::

    Lef58EolKeepOut 1,009   Short 582   Lef58SpacingEndOfLine 224
    Lef58CutSpacingTable 173   Metal Spacing 163   Cut Short 34

The block's drawing hook mapped its cells linearly from the 2nd to the 98th
percentile of their global placement, which kept that placement's dense core:
10 um tiles with up to 539 of the block's cells at 0.73 cell density, while
the rest of the 80 um box stood nearly empty.

Fix
---

Each cell of the block takes its rank in x and in y, spread evenly over the
box. The order of the cells in x and in y is kept, and the box is filled at
about one seventh of its area.

Results
-------

======================================  =================  =================
figure                                  top-route-r38      top-route-r39
======================================  =================  =================
register block, fullest 10 um tile      539 cells, 0.73    232 cells, 0.45
global route overflow                   0                  0
global wire length                      1,393,240 um       1,408,164 um
global route, setup at SS (TNS)         -39.7 (-91.4) ps   -24.7 (-72.4) ps
global route, hold at SS / FF           -62.6 / -53.4 ps   -58.9 / -45.9 ps
global route, hold TNS at SS / FF       -1,202 / -1,650    -322 / -526 ps
detailed route, markers after pass 0    24,704             20,510
detailed route, markers after pass 4    2,401              4
detailed route, end                     1,742 after pass   0 after pass 7
                                        6 (stopped)
time, twelve threads                    stopped at 40 min  19 min 46 s
======================================  =================  =================

Markers after each pass of top-route-r39: 20,510, 2,026, 1,154, 43, 4, 3,
3 and 0. The routed top has 1,309,404 um of wire and 604,389 vias, with
521,306 um on M6. It is the first top route with no marker since the first
routed top (top-route-r24 left 414 after pass 12).

The global route's setup misses lie in the snoop router
(``slice_req_valid[7]``), and most of its hold misses end on scan enable
pins, which sign-off's two modes hold by case analysis. Both go to the timing
ECO (top-eco-r39).
