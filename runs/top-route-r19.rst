top-route-r19 and top-grt-r19: TSV pins on the track grid
=========================================================

The global route of top-grt-r18 routed in detail again (eight threads, at
most 30 passes), with every TSV pin brought onto the M7 and M6 track grids
by the detailed route's hook: 4,880 pins, each moved by at most 0.020 um
and cut to a wire's width (0.032 x 0.072 um). The pin hook now places them
so. The route was stopped in its ninth pass, after 3 h 20 min, because
it was converging on a global routing hot spot that more passes cannot
clear; it wrote no database. top-grt-r19 is a global route of the same
tree with the new pins (six threads), run beside it.

.. image:: img/top_route_r19.png

The top's global route database with the router's markers after its fifth
pass in magenta: slices blue, the TSV keep-out pink with its pin columns in
black, the top's flops red and logic green.

What the tools said::

    top-route-r19
    [INFO FLW-0961] M7 pins: 0 on the track grid, 4880 moved to it (at most 0.020 um)
    pass 0   40:31   31,275 violations (top-route-r18: 46,035, 14,640 of them Rect Only)
    pass 1   40:46    8,357
    pass 2   13:22    8,243
    pass 3   15:27    3,970
    pass 4   14:13    3,491
    pass 5   12:35    3,221
    pass 6   12:19    3,071
    pass 7   10:48    2,847
    pass 8   24:56    2,786  (beside top-grt-r19)
    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0     27      0     28      0     12      0    304      0
    Short              116      2     18      0     76      0      5      1    279     41    525
    eolKeepOut          69      0     51      0    156      0     30      0    279      0    276

    top-grt-r19
    M7             4646400        526004           11.32%             0 /  3 / 157
    Total         12347718       2286757           18.52%             4 /  6 / 312
    slow setup: worst slack -530.0, total negative slack -17065.4
    slow hold: worst slack -167.2, total negative slack -53518.6
    fast hold: worst slack -141.5, total negative slack -115025.1

Diagnosis. No Rect Only marker is left, so the pins were their cause.
After the fifth pass, 2,475 of the 3,221 markers lay in a band about
80 um long at the field's north edge, x 240 to 320 um, and most of the
rest at the field's east edge (x about 400 um) and its south edge. The
north band is where the global route overflowed: there the wires of the
fourth TSV column (slice 3's channel) come down into the field's north
half, and M7 is the only vertical layer over the keep-out. The global
route puts its 250 or so tracks of vertical overflow in the gcell rows
just inside the edge (9 tracks each, 10 used), rising from 1 at 167 um to
102 at 171.6 um, that is where every wire of the column still runs before
it turns off to its pin's row. The passes after the fourth took only 2%
to 8% of the markers each, so 22 more would have left a database that
still fails in that band. The new pins changed the global route little
(312 tracks against 365), and its parasitics gave other, not better,
slacks.

==============================  =============  =============
                                top-route-r18  top-route-r19
==============================  =============  =============
violations after pass 0         46,035         31,275
Rect Only at TSV pins           14,640         0
violations after pass 4         18,463         3,491
violations after pass 8         not reached    2,786
database written                no             no
==============================  =============  =============

Next. The field has no cells, and its M7 straps take about 15% of the M7
tracks there, in the band too. The grid now stops its M7 straps at the
field's edges (top-grt-r20). Detailed routing waits for a global route
without that band's overflow.

Not run: fill and GDS of the top, its timing ECO, its sign-off, and flat
timing.
