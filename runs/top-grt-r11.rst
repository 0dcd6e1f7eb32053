top-grt-r11: overflow where the eastern channels enter the TSV field (stopped)
=============================================================================

Global routing of ``swe_top`` from the tree of top-cts-r11 (TSV pins spread
over their parts). The flow's stage (four threads) was stopped after 9 of its
30 rounds and about 35 minutes, still with overflow and no database written.
For the map, a separate OpenROAD session (two threads) routed the same tree
with the stage's layer settings, two rounds and ``-allow_congestion``, and
wrote the router's congestion report.

.. image:: img/top_grt_r11.png

The placement of top-place-r6 with every overflowing gcell of the separate
session in magenta.

What the tools said (separate session)::

    M6         Horizontal    2724527       2217250          18.62%
    M7         Vertical      4646400       4081664          12.15%
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1059972        346763           32.71%             6 /  0 / 3721
    M4             1068314        375485           35.15%             9 /  0 / 3536
    M6             2217250        604818           27.28%             4 /  0 / 14615
    M7             4081664        250712            6.14%             1 /  5 / 313
    Total         10892897       1903951           17.48%            21 / 16 / 22548
    [WARNING GRT-0115] Global routing finished with congestion.

Diagnosis. 14,544 of the 15,211 overflowing tracks are horizontal, all of
them between x 270 and 420 um and within about 60 um of the spine: over the
eastern half of the TSV field, where the channels of slices 2, 3, 6 and 7
end, and over the slices' spine edges beside it. M7 carries 6% of its
capacity. Every wire of those four channels (4 x 610 pins), and the snoop,
scan and status nets of the same slices (about 75 each), must cross the
field's east edge at x 403 um from registers further east, and the only
horizontal layer over the slices is M6. Across the whole die height M6 has
about 4,570 tracks there, about 3,600 after the straps and the router's
reserve, for about 2,800 such wires. The wires can only fit if most of them
run far north or south over the slices before turning into the field on M7;
the router keeps them near the spine, where the demand is several times the
capacity. The pin spread of top-place-r6 moved the overflow (22,548 tracks
after two rounds, against 13,505 after ten in top-grt-r8) but not the cause.

What would change it, not yet run: less of M6 taken by the grid (its straps
are 5.4 um apart and take about 13% of the layer), no reserve on M6 and M7,
and a pin assignment in the field that lets the eastern channels' wires fan
out vertically before they cross x 403 um. The requirements fix the field a
third of the way from the west edge and the slices to M1 to M5, so the cut
at the field's east edge is a property of the floorplan; it is listed as an
open item of the plan.

Not checked: timing after global routing, detailed routing, the GDS and
sign-off of the top.
