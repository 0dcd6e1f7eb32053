top-grt-r13 and top-grt-r14: global route after the DR-17 fixes
================================================================

The flow's global route of ``swe_top`` with the stage's own settings (four
threads). top-grt-r13 started from the tree of top-cts-r13 and was stopped
in its eighth round, once that tree's clock regions were found wrong
(top-cts-r14). top-grt-r14 started from the tree of top-cts-r14, with ten
rounds and the route written with what overflow is left.

.. image:: img/top_grt_r14.png

The placement of top-place-r9 with every overflowing gcell of top-grt-r14 in
magenta.

What the tools said::

    top-grt-r13, congestion report after round 5:   1,269 gcells, 1,912 tracks
    top-grt-r14, after round 10:
    M2             1059316        297744           28.11%             2 /  0 / 64
    M4             1068314        344669           32.26%             2 /  0 / 86
    M5             1049818        134565           12.82%             1 /  3 / 245
    M6             3107859        712613           22.93%             1 /  0 / 115
    M7             4646400        516096           11.11%             0 /  3 / 486
    Total         12346848       2271629           18.40%             6 /  8 / 1014
    [WARNING GRT-0115] Global routing finished with congestion.
    [INFO GRT-0303] Global routing runtime = 00:34:39

==================================  ===========  ===========
overflow (tracks)                   top-grt-r11  top-grt-r14
==================================  ===========  ===========
after two rounds (separate run)     22,548       1,902
after the flow's rounds             stopped      1,014
of it on M6                         14,615       115
==================================  ===========  ===========

Diagnosis. The cut at the field's east edge is gone: M6 overflows by 115
tracks in all. Of the 1,004 overflowing tracks in the final congestion
report, 620 are vertical inside the field and 295 in the strips beside it,
in two bands at x 247 to 284 um along the field's north and south edges.
That is where the runs of the fourth column come down from the strips to
their pins. A channel's 610 pins fill about 25 of the 30 pin columns of its
quarter, so about 6.6 wires a micron cross the field's edge there, about
42% of M7. The router also counts each pin's keep-out against the tracks
between the pin columns, which leaves its gcells there about half of M7.
The round count did not settle whether the router would clear it: the
overflow fell from 1,902 to 1,014 in eight rounds.

Next. Spreading each channel's pins over the whole quarter (sites further
apart in x) or letting the eastern quarter's pins use M6 too (the
requirements allow pins on M6 and M7) would lower the density at the edge.
The flow's repair after global routing was still running when this record
was written, so there is no timing after global routing yet.

Not run: detailed routing of the top, its GDS, its sign-off and flat
timing.
