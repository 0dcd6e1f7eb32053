slice-grt-r4: scan chains along clock branches
==============================================

``swe_slice`` again from global placement, with two changes to the flow:
the scan stitch now orders the flops by clock branch (the root or one clock
gate's output) and cuts the chains along that order, and the spare cells
join the supply nets (the fix found in slice-route-r2). Synthesis and the
floorplan are those of slice-route-r2. Six threads.

.. image:: img/slice_grt_r4.png

Macros are blue, flops red, clock buffers yellow, logic green.

What the tools said::

    [INFO FLW-0926] 6357 flops in 39 clock branches
    [INFO FLW-0925] scan chain 0 on clk: 1060 flops           (chains 1 to 4 the same, 5: 1057)
    spare area: 124.1 um2, 2.60% of 4770.8 um2 of cells
    largest distance from a cell to a group: 13.9 um
    [INFO RSZ-0046] Found 2308 endpoints with hold violations.   (clock tree)
    [INFO RSZ-0032] Inserted 2079 hold buffers.
    slow setup: worst slack 1.0, total negative slack 0.0
    fast hold: worst slack 8.9, total negative slack 0.0
    M2              351646        123834           35.22%             0 /  0 /  0
    M3              482542        212408           44.02%             0 /  0 /  0
    Total          1565395        512311           32.73%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 3 hold buffers.                      (global route)
    Design area 7877 um^2 49% utilization.
    slow setup: worst slack -0.4, total negative slack -0.4
    fast hold: worst slack -2.7, total negative slack -3.3

Diagnosis. Stitched by location, the chains stepped between flops of
different gated branches thousands of times, and the tree's skew between
branches made each step a hold miss at FF. Along branches, a chain leaves a
branch only where the branch ends or the chain is cut, and the tree's hold
repair needed half the cells. The remaining hold cells sit mostly on the
spare flops' scan inputs, which join the chains by location after detailed
placement, and at the SRAM inputs. With 2,079 fewer cells the slice holds
49% instead of 51%, M3 carries 44% of its capacity instead of 51%, and
setup and hold at global route come within 3 ps (-16.8 and -22.1 ps in
slice-grt-r3).

==========================  ============  ============
figure                      slice-grt-r3  slice-grt-r4
==========================  ============  ============
hold cells from the tree    4,158         2,079
utilization                 51%           49%
M3 usage                    51%           44%
setup at SS (global route)  -16.8 ps      -0.4 ps
hold at FF (global route)   -22.1 ps      -2.7 ps
==========================  ============  ============

Not checked here: detailed routing and sign-off (slice-route-r3).
