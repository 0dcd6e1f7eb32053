top-grt-r18 and top-route-r18: the top's first detailed route
=============================================================

The tree of top-cts-r16 routed by the flow's stages on eight threads: the
global route with ten rounds (top-grt-r18), with the stage's incremental
routes and antenna repair skipped (top-grt-r17), then detailed routing
with at most 30 passes (top-route-r18). The detailed route was stopped in
its sixth pass, after 2 h 10 min, for this stop to land; it wrote no
database.

What the tools said::

    top-grt-r18
    [INFO RSZ-0034] Found 122 slew violations.
    [INFO RSZ-0038] Inserted 71 buffers in 121 nets.
    M5             1050188        125677           11.97%             1 /  2 / 93
    M6             3107859        731131           23.53%             2 /  0 / 39
    M7             4646400        521660           11.23%             0 /  3 / 175
    Total         12347718       2284430           18.50%             5 /  6 / 365
    slow setup: worst slack -454.0, total negative slack -10682.6
    slow hold: worst slack -114.7, total negative slack -27146.2
    fast setup: worst slack -287.0, total negative slack -1776.0
    fast hold: worst slack -96.3, total negative slack -46560.3

    top-route-r18 (eight threads)
    iteration 0   27:31   46,035 violations, of them 14,640 "Rect Only" on M7
    iteration 1   39:01   23,391
    iteration 2   15:12   23,038
    iteration 3   18:27   19,057, of them 14,640 "Rect Only" on M7
    iteration 4           18,463
    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Rect Only            0      0      0      0      0      0      0      0      0      0  14640
    Short              245      5     50      2    179      3     23      0    289     53    556
    eolKeepOut         261      0    103      0    425      0     92      0    291      0    332

Timing after global routing. The worst setup path is an eastern TSV run,
``tsv_rx_beat[2221]`` into ``u_channel7/slice_rx_beat[205]``: its port
buffer drives 122 fF with a slew of 2.2 ns. At M6's capacitance that is
about 690 um of wire, where the run's ends lie at most about 350 um
apart, so the route most likely detoured around the field's congested
edge. The worst hold path is a TSV input into a channel
register of slice 3, whose region root is fed over a long wire from the
east trunk: the first delay buffer of the channel regions took 79 ps after
the tree and 144 to 173 ps with the route's parasitics, so those regions'
clocks came 65 to 95 ps later than the tree had balanced them. The stage
repairs nothing after the route at this level.

Detailed routing. Without the "Rect Only" markers, the violations fell
from 31,395 to 3,823 in five passes, most of them shorts and end-of-line
keep-outs on M2, M4, M6 and M7. The 14,640 "Rect Only" markers, three for
each of the 4,880 TSV pins, did not move. The pins are 0.064 um squares,
and none of them is centred on an M7 track (tracks at 0.016 + k x 0.064 um;
a pin centred at x 125.640 um) or on an M6 track, since the pattern starts
at the keep-out's corner. M7 wires are 0.032 um wide, so every
wire that reaches a pin makes a shape that is not a rectangle, which the
kit's router rules forbid on M7 (RECTONLY).

==================================  ===========  ===========
                                    top-grt-r14  top-grt-r18
==================================  ===========  ===========
overflow after ten rounds (tracks)  1,014        365
setup WNS at SS, route parasitics   not reached  -454.0 ps
hold WNS at SS / FF                 not reached  -114.7 / -96.3 ps
database written                    no           yes
==================================  ===========  ===========

Next. Place the TSV pins on the M7 track grid with the wire's width (or a
width of the layer's width table), so that wires meet them as rectangles.
Balance the channel regions with the route's parasitics, or buffer their
long root wires, and repair hold after global routing. Give the eastern
runs a route clear of the field's congested edge, or repeaters. Then route
again from the global route.

Not run: fill and GDS of the top, its sign-off, and flat timing.
