top-route-r34: detailed routing of top-grt-r34, stopped
=======================================================

The global route of top-grt-r34 (no overflow, TSV ports meeting setup) was
routed in detail on eight threads::

    make top-route TOP_ROUTE_THREADS=8

The route did not converge, and it was stopped in its sixth pass, 1 h 35
min in, so that the slice's ECO and sign-off could have the machine:

=====  ==========  =========
pass   markers     time
=====  ==========  =========
0      42,270
1      26,151
2      23,974
3      23,609      19 min 34 s
4      23,412      19 min 45 s
=====  ==========  =========

The markers of pass 4, by layer::

    Viol/Layer     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl       0      0      0    805      0    768      0    129      0     67      0
    EOL           562      0    667      0    574      0    279      0     70      0     25
    Metal Spacing 446      0    618      0    295      0    230      0     74      0     25
    Short        2590    212   1913     51   1607     60    530     14    275     10     40
    eolKeepOut   2352      0   2348      0   3736      0   1505      0    429      0     75

Nine tenths of them are on M2 to M5, where only the top's own cells route;
M6, which now carries 539 mm of the 1,331 mm of wire, holds few. The first
routed top (top-route-r24) went from 31,374 markers to 324 in 12 passes.

Where the low layers are full
-----------------------------

The stopped route wrote no marker report, so the markers were not mapped.
The global route's stored usage shows one hotspot that is new since
top-route-r24: the register block at the spine's east end. Of the 559 gcells
outside the slices and the keep-out that are full on M2, M3 and M4 at once,
495 lie there (x 528 to 553 um, y 130 to 160 um). The drawing hook maps the
block's placed positions linearly from their span into its 40 x 71 um box,
and the placed block was clustered, so about 2,800 cells landed in a quarter
of the box at a utilization of 0.9 to 1.0 in 5 um bins and 1,300 to 3,400
pins per 100 um2, against 400 on average. Almost all of those nets have pins
there, so no layer reserve moves the demand. Trials at global route only:

====================================  ====================  ============  ==========
register block                        M2 / M3 / M4 usage    full on all   wire
====================================  ====================  ============  ==========
as drawn                              0.87 / 0.83 / 0.86    495           1,432,573
x offsets doubled (80 um wide)        0.54 / 0.42 / 0.46    314           +3.1%
mapped by rank over the box           0.71 / 0.69 / 0.65    213           +3.4%
====================================  ====================  ============  ==========

The channel register bands beside the slices are also full at 0.90 to 0.97 in
the seven rows nearest the slice edge, as they were in top-route-r24. The
next step is to spread the register block over its box and route again; that
the markers sit where the global route is full was not confirmed.

Not run
-------

The route's later passes, the final report, the ECO and sign-off of the top.
