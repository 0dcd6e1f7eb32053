top-place-r7, top-cts-r12 and top-grt-r12: more of M6 for the cut (stopped)
=============================================================================

The top from its floorplan again, with the M6 straps of its grid 21.6 um
apart in place of 5.4 um and no router reserve on M6 and M7 (DR-17,
top-grt-r11). Placement and tree are otherwise those of top-place-r6 and
top-cts-r11, and came out the same (the grid does not enter placement).
Four threads, then one for the router's rounds.

What the tools said::

    [INFO FLW-0980] slice clock pins at 382 to 386 ps, slice tree 203 ps, register target 587 ps (slow)
    [INFO RSZ-0032] Inserted 1772 hold buffers.
    slow setup: worst slack -0.3, total negative slack -0.3
    fast hold: worst slack -1.4, total negative slack -4.5
    M6         Horizontal    3107859       3107859          0.00%
    M7         Vertical      4646400       4646400          0.00%
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 28/30

Diagnosis. M6 now offers 3.11 million gcell tracks to the router, against
2.22 million in top-grt-r11 (+40%), and M7 4.65 million (+14%). The router
still found overflow after its first pass and was in its 28th round, about
100 minutes in and four minutes a round, when it was stopped for this stop to
land, so there is no congestion report and no database. More capacity alone
did not let the router's rounds clear the cut quickly; the candidate that
remains is a pin assignment in the field that spreads the eastern channels'
wires north and south before they reach the edge.

Not checked: the result of this global route, detailed routing, the top's
GDS and sign-off.
