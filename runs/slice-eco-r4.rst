slice-eco-r4: why the ECO's router worked the whole slice (stopped)
===================================================================

The timing ECO on the routed slice of slice-route-r3, four threads, in a
work folder of its own, with sign-off's parasitics of that database.

Diagnosis. The million violations of slice-eco-r3 came from the ECO's own
extraction, not from the router. When no sign-off parasitics belonged to
the database, the ECO extracted in the routing session, and
``extract_parasitics`` writes every net's wires again in path order and
drops the router's patch shapes: a DEF written before and after it held
57,563 and 0 patch shapes (45.7 and 24.9 MB). The router then read every
net back with violations. With the patches kept, the router leaves a net
that has wires alone and routes only the nets without them.

Fix. The ECO extracts in a separate session (``flow/slice/eco_extract.tcl``)
and reads the parasitics back, writes ``6_1_fill.odb`` before the
extraction after the ECO, and stops if the router leaves violations.

What the tools said::

    [INFO FLW-0963] timing as routed from the parasitics in .../parasitics
    [INFO FLW-0961] 10 cells added or resized
    [INFO FLW-0965] 14 nets to reroute
    iteration 0   28:29   533 violations (M1 spacing 100, M2 spacing 167, shorts 111)
    iteration 1   33:47   267 violations
    iteration 2   stopped at 90% with DRT-1231 on u_snoop/g_entry[8].addr_q[18]$_DFF_P_/SE
                  and u_match/decision_addr[21]$_DFF_P_/SI, pins of nets the ECO did not touch

The repair is the same as in slice-eco-r3 (estimated +12.0 ps setup and
+5.3 ps hold). Each of the router's first passes still visits the whole
slice, 28 to 34 minutes on four threads, and the third stopped on two pins
without an access point, a known trap of the router on a routed block.

Not checked: a finished route, timing after the ECO, its GDS and sign-off.
