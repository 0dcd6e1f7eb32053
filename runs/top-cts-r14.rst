top-cts-r13 and top-cts-r14: regions for the channel registers
==============================================================

The tree of ``swe_top`` on the placement of top-place-r9, with the channel
registers of slices 3 and 7 in regions of their own. The top reads the views
of the routed slice (slice-route-r2), whose clock tree paths average 290 ps,
so every register region is delayed to 679 ps at SS (587 ps in top-cts-r11,
from the placed slice's views).

What the tools said::

    top-cts-r13 (four threads)
    [INFO FLW-0983] clk region 1southchannel: 55 registers
    [INFO RSZ-0032] Inserted 120 hold buffers.
    slow setup: worst slack -164.7, total negative slack -4702.2
    fast hold: worst slack -262.1, total negative slack -1491.6
     1029.95 source latency u_snoop_router/gen_queue[4].u_queue/entry[2][19]$_DFFE_PP_/CLK ^
     -426.62 target latency u_snoop_router/gen_queue[4].u_queue/entry[0][37]$_DFFE_PP_/CLK ^

    top-cts-r14 (three threads, in a work folder of its own)
    [INFO FLW-0986] slow: slice clock pins 388 to 390 ps, register mean 684 ps
    [INFO FLW-0986] fast: slice clock pins 274 to 276 ps, register mean 452 ps
    [INFO RSZ-0032] Inserted 2583 hold buffers.
    slow setup: worst slack -171.2, total negative slack -929.7
    fast hold: worst slack -2.1, total negative slack -7.3

Diagnosis. In top-cts-r13 every register outside the spine's rows got a
"channel" region. That caught, besides the eastern channel registers, the
cells that the placer had put at the mouths of the other channels between
slices, for example snoop queue 4's entries at x 326 um just below the
spine. Their region's root sat at the centroid of its members, and
legalization moved it to the die's south edge, so those registers were
clocked at 969 to 1,030 ps while their neighbours in the spine were
clocked at about 430 to 680 ps. Hold repair then gave up after 120 buffers,
and setup missed on every path through them.

Fix. Only registers in the channel west of slices 3 and 7 get channel
regions, and each such region's root stands at the channel's mouth in the
spine rather than at its members' centroid. The other registers stay in
the spine's regions as before. All 24 regions then sit at 666 to 693 ps at
SS, hold repair closes to -2.1 ps, and the setup misses fall from 4.7 ns to
0.93 ns in total.

The setup that is left is on the snoop inputs (``snp_req_addr`` into the
router's port and skid registers at the west edge, -171 ps). Each port
register is fixed beside its pin, but the gates before it, which also take
the router's state, were placed 250 um east of it, and the path crosses
that distance twice. Timing-driven placement, which would pull them
back, still stops with RSZ-2008 at this level.

The tree of top-cts-r14 was built with the committed scripts in a separate
work folder on three threads while the flow's own stage had four, and was
then copied into the flow's results; the flow rebuilds it on four threads.

Not checked here: global route, detailed routing and sign-off
(top-grt-r14).
