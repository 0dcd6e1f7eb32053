top-place-r6 and top-cts-r11: TSV pins spread over their parts
===============================================================

``swe_top`` placed again from the pins on, with the TSV pin sites 3.072 x
0.768 um apart, and its tree as in top-cts-r10. The slice views came from the
slice's clock-tree database (slice-grt-r2's ``4_cts``), because that was the
furthest slice database when the run began, so the top was synthesized again
against them. Four threads.

.. image:: img/top_place_r6.png

The placement (top-place-r6): each channel's pins now cover about half of
its part of the field, where top-place-r5 had packed them into a band.

.. image:: img/top_cts_r11.png

The tree (top-cts-r11).

What the tools said::

    spare groups: 192 (174 on the grid, 0 to cover gaps, 18 in u_apb_regs/*)
    spare area: 361.1 um2, 5.15% of 7012.9 um2 of cells
    largest distance from a cell to a group: 14.3 um
    [INFO FLW-0980] slice clock pins at 382 to 386 ps, slice tree 203 ps, register target 587 ps (slow)
    worst slack max -377.16
    worst slack min -80.55
    [INFO RSZ-0032] Inserted 1772 hold buffers.
    slow setup: worst slack -0.3, total negative slack -0.3
    slow hold: worst slack 6.8, total negative slack 0.0
    fast setup: worst slack 133.2, total negative slack 0.0
    fast hold: worst slack -1.4, total negative slack -4.5

Diagnosis. Setup and hold are within 1.4 ps after the tree's repair, with
1,772 hold buffers. The slice tree that the regions are delayed by (203 ps)
is the middle of the view's clock-tree paths (164 to 243 ps), while the
slice's own report gives a mean register arrival of 298 ps at SS; the view's
paths appear not to count the clock gates' branches. The top's repair works
against the view's arcs, which do carry the slice's full latency, so the
difference moves slack between the paths into and out of the slices rather
than hiding it; flat timing is the check of it.

Not checked here: global routing (top-grt-r11), sign-off.
