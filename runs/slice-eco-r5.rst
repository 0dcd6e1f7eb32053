slice-eco-r5: the timing ECO on the routed slice
================================================

The timing ECO (``make slice-eco``) on the routed slice of slice-route-r3,
with sign-off's parasitics of that database, and then sign-off's
layout checks on its result. Against slice-eco-r4, the tree's non-default
rules (double spacing) are taken off its 86 nets for the route and put
back after it.

Diagnosis. Of the 533 violations after slice-eco-r4's first pass, 267
were M1 and M2 spacing on the tree's nets, mostly to the rails beside
their pins, all over the slice. The first route wrote those pin
connections with the default rule (TAPER in the DEF), and the router
checked them under the net's own rule when it read them back. Its first
three passes visit the whole slice but never reroute a net that keeps its
wires, so they could not clear. Sign-off holds these nets to the LEF's
spacing and found none. With the rules off, the router's first pass left
268 violations around the touched nets, and the fourth pass none.

What the tools said::

    [INFO FLW-0963] timing as routed from the parasitics in .../parasitics
    [INFO FLW-0964] 17 max slew misses as routed
    [INFO RSZ-0051] Resized 4 instances: 1 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    [INFO FLW-0960] 2 hold endpoints given a delay cell
    [INFO FLW-0961] 10 cells added or resized
    [INFO FLW-0965] 14 nets to reroute
    iteration 0 268, iteration 1 3, iteration 2 1, iteration 3 0 violations
    [INFO FLW-0967] 0 max slew misses after the ECO

    signoff run signoff/swe_slice.toml --only (every layout check) -j 6
    PASS  lvs, drc, routing, grid, ir, equiv, clocks, sdc, constrained, exceptions, power, corners
    FAIL  slack        fail pending/*: nothing fails under the pending row swe_slice:slack: remove the row
    FAIL  electrical   fail pending/*: nothing fails under the pending row swe_slice:electrical: remove the row
    OPEN  rtl          18 of 6453 registers' next states differ from the RTL: u_scheduler.order_tag[1][0], ...
    figures: ... setup_slack_ns=0.012978 hold_slack_ns=0.005329 timed_endpoints=28768

==============================  ================  ================
                                slice-route-r3    slice-eco-r5
==============================  ================  ================
setup WNS at SS (sign-off)      -10.4 ps          +13.0 ps
hold WNS at FF (sign-off)       -0.2 ps           +5.3 ps
slew misses (flow)              17                0
routing violations              0                 0
ECO run time (4 threads)        n/a               46 min, 43 in routing
==============================  ================  ================

The own scan shift simulation (``make checks-scan-slice``) passes on the
ECO's result. The slack and electrical rows were removed from
``signoff/pending``.
Besides the 14 touched nets and 7 new ones, the router rerouted 5
untouched neighbours; the tree's wires kept their shapes.

This ECO ran on four threads in a work folder of its own, with the
committed scripts, and its results were copied into the flow's ``eco``
variant; ``make slice-eco`` routes on eight, which may give another route.
Not run on it: bench, coverage and mutants, which do not read the layout,
and gate-level simulation of the final netlist, so this is not a whole
sign-off run. The rtl check still finds the 18 order-tag registers.
