top-route-r22: detailed route of the first global route without overflow
========================================================================

The top's detailed route (eight threads, at most 30 passes) from the
database of top-grt-r22, the first global route of the top with no
overflow. Its timing at global route was far from met (-632.5 ps setup,
-279.6 ps hold), and it was routed all the same as the first full pass
that the sign-off plan asks for, with the timing left to the routed
top's ECO. The run was started from the committed scripts of 249825f in
the work folder of top-grt-r21 and r22.

.. image:: img/top_route_r22.png

The global route database of top-grt-r22 with the router's markers after
pass 15 drawn in magenta (228, most of them at the TSV field's south edge
at x 225 to 260 um).

What the tool said (pass, violations, elapsed time of the pass)::

    pin access   27,551 groups, 4 min 34 s
    pass 0   33,213   33:22        pass 8    838   9:34
    pass 1    7,116   37:33        pass 9    772  11:32
    pass 2    6,991   14:26        pass 10   524   8:50
    pass 3    2,587   15:07        pass 11   415   9:00
    pass 4    1,674    7:21        pass 12   324  10:10
    pass 5    1,307    6:25        pass 13   296  16:57
    pass 6    1,081    6:33        pass 14   261   7:53
    pass 7    1,000    6:07        pass 15   228  17:26
                                   pass 16   175  18:37
                                   pass 17   493   7:03
                                   pass 18   188  17:35
                                   pass 19   153  11:33
                                   pass 20   106  26:58

    after pass 8: M7 short 110, M7 spacing 117, M7 end of line 60, V6 cut spacing 62

==============================  =============  =============  =============
                                top-route-r18  top-route-r19  top-route-r22
==============================  =============  =============  =============
global route overflow (tracks)  365            312            0
violations after pass 0         46,035         31,275         33,213
violations after pass 4         18,463         3,491          1,674
violations after pass 8         not reached    2,786          838
violations after pass 15        not reached    not reached    228
database written                no             no             no
==============================  =============  =============  =============

Diagnosis. Without the global route's overflow the route converges, where
top-route-r19 stalled at about 2,800 markers: every pass from the third
takes 10% to 35% of what is left. What is left lies where the TSV wires of
the fourth column come down into the field, mostly at its south edge over
channel 7's part (x 225 to 260 um, y 110 to 130 um), on M7 and the V6 cuts
below it. The passes take 6 to 27 minutes each, so at that rate the 30
passes end about 6 h after the start, longer than a stop leaves.

Not run: the rest of the detailed route, fill and GDS of the top, its
timing ECO, its sign-off and flat timing. The route was stopped in its
21st pass for this stop to land, with 106 markers after pass 20.
