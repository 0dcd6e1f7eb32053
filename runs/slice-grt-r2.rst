slice-grt-r2: a wider outline, and more reserve on M2 and M3 (stopped)
=======================================================================

``swe_slice`` from synthesis on the current RTL, with the outline widened from
151.2 x 99.36 um to 157.68 x 105.3 um (slice-grt-r1 had ended at 56% against
the 52% target), and global routing with 45% of M2, 30% of M3 and 20% of M4
and M5 kept in reserve, in place of a quarter of each, to spread the wires
ahead of detailed routing. The stage after routing also frees the HB delay
cells for its hold repair. Six threads.

.. image:: img/slice_cts_r2.png

The picture is the clock tree's database. Macros are blue, flops red, clock
buffers yellow, logic green.

What the tools said::

    Design area 7259 um^2 45% utilization.          (detailed placement)
    spare area: 126.0 um2, 2.63% of 4784.6 um2 of cells
    largest distance from a cell to a group: 13.4 um
    [INFO RSZ-0046] Found 4662 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4158 hold buffers.
    Design area 7646 um^2 47% utilization.          (clock tree, before its repair)
    slow setup: worst slack -17.7, total negative slack -47.1
    fast hold: worst slack 8.8, total negative slack 0.0
    M2         Horizontal     488952        251174          48.63%
    M3         Vertical       649777        443572          31.73%
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 30/30
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_inbound\/g_skid\[0\].entry_clk

Diagnosis. With the larger reserve the router found overflow after all 30
rounds, took the double-spacing rule off a clock root and started the rounds
again. The placement shows why: the placer packs the cells at its density of
0.62 in the middle of the core and leaves its edges empty, so a wider outline
lowers the slice's utilization but not the crowding where the wires are. The
tree's hold repair needed 4,158 cells where slice-grt-r1 needed 592, nearly
all on scan inputs in the intake.

Fix. The run was stopped, and global routing was run again from the same tree
with a quarter of every layer in reserve, as in slice-grt-r1 (slice-grt-r3).

Not checked: timing after global routing, detailed routing, sign-off.
