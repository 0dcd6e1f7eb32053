top-place-r5: TSV pins in columns, spare cells, no timing-driven placement
===========================================================================

top-place-r4 again with global placement that is not timing-driven. The first
attempt stopped in the spare-cell script: its check that every chain still
reaches its port followed a chain through eight buffers at most, and at the
top a link between distant flops runs through more (chain 52, from the
statistics counters, through a repeated net). The check now follows 64.
Four threads.

.. image:: img/top_place_r5.png

Slices are blue, the keep-out pink, flops red, logic green; the black columns
are the TSV pins.

What the tools said::

    [INFO FLW-0971] 51 port registers fixed at the west edge
    [INFO GPL-1001] Global placement finished at iteration 387
    [ERROR FLW-0943] chain 52 does not reach scan_out[52]       (first attempt)
    spare groups: 191 (174 on the grid, 1 to cover gaps, 16 in u_apb_regs/*)
    spare cells: 4584 (191 SDFHx1)
    spare area: 359.2 um2, 5.09% of 7057.6 um2 of cells
    largest distance from a cell to a group: 14.5 um

Diagnosis. The die follows the slice: 654.72 x 292.6 um, with the keep-out at
10% of it (368 x 52 um). Without timing-driven placement the router's core,
the merge and the register block sit at the west end, as the plan draws
them; in top-place-r3 they had been pulled east of the keep-out. The TSV
pins gather at the edge of each channel's part nearest its registers. The
spare groups take 5.1% of the cell area, more than the 3% asked, because the
grid puts a group in every 24 um square that holds any cell, and the top's
cells are spread along the strips and the slice edges.

Not checked: timing at placement (the tree follows at once, top-cts-r10).
