slice-eco-r2 and slice-eco-r3: the timing ECO with the router's state kept (stopped)
====================================================================================

The scripted timing ECO (``flow/slice/eco_timing.tcl``) again on the routed
slice of slice-route-r2, three threads, in a work folder of its own. Changes
against slice-eco-r1:

- Timing before the repair is read from sign-off's parasitics when they
  belong to the routed database. Sign-off writes the tree's escaped names
  with a plain slash and ``|`` as divider, so the ECO reads a copy named as
  the database names them; read as they are, the clock nets had no
  parasitics and setup read -70 ps.
- The stage applies the flow's dont-use list, with the HB delay cells freed.
- ``global_route -start_incremental`` comes before the repair and
  ``-end_incremental`` after the placement of the new cells, so only the
  nets that the repair touched are routed again. Setup repair does not
  rebuffer and the slew repair works from Steiner trees, because buffer
  trees built on the kept guides stopped two runs with RSZ-0074.
- Only nets whose pins changed, or whose cells moved or took a master with
  other pins, lose their wires; a threshold voltage swap keeps them.

What the tools said::

    slow setup: worst slack -26.4, total negative slack -1342.1      (before, sign-off's parasitics)
    fast hold: worst slack -19.3, total negative slack -113.9
    [INFO RSZ-0064] Unable to repair all hold checks within margin.   (u_staging_in/g_bank[1].u_macro/wen_in)
    [INFO FLW-0960] 4 hold endpoints given a delay cell
    slow setup: worst slack 8.1, total negative slack 0.0               (after repair, estimated)
    fast hold: worst slack 5.2, total negative slack 0.0
    [INFO GRT-0014] Routed nets: 73
        Completing 30% with 911 violations.                             (detailed route, first pass)
        Completing 50% with 911 violations.
        elapsed time = 00:29:13

Diagnosis. The record of slice-eco-r1 blamed missing guides; the routed
database does hold guides for every net, and slice-eco-r1 had simply not
asked the router to report what it rerouted. The repair is small (81
threshold swaps and resizes, 8 hold buffers, 4 delay cells, 4 buffers for
slew), and the incremental global route handles 73 nets. The detailed
router's first pass still visits the whole slice, and after pin access
(16 minutes) it needed about an hour on three threads for that pass. The run
ended, without a database, when the session that ran it stopped.

Not checked: the router's later passes and final count, extraction after the
ECO, the ECO's GDS and sign-off. The ECO has since to be run on the slice of
slice-route-r3.

slice-eco-r3: the same ECO on the slice of slice-route-r3 (stopped)
-------------------------------------------------------------------

``make slice-eco`` on the routed slice of slice-route-r3, eight threads. The
sign-off parasitics were older than the database, so the ECO extracted its
own::

    slow setup: worst slack -10.4, total negative slack -21.0      (as routed)
    fast hold: worst slack -0.2, total negative slack -0.2
    [INFO FLW-0964] 17 max slew misses as routed
    [INFO RSZ-0051] Resized 4 instances: 1 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    slow setup: worst slack 12.0, total negative slack 0.0         (after repair, estimated)
    fast hold: worst slack 5.3, total negative slack 0.0
    [INFO FLW-0965] 14 nets to reroute
    [INFO GRT-0014] Routed nets: 14
    [INFO DRT-0157] Number of guides:     347832
        Completing 20% with 0 violations.
        Completing 30% with 593973 violations.
        Completing 80% with 1307944 violations.

Diagnosis. The repair needed ten cells, and the incremental global route
fourteen nets, but the detailed router's first pass reported over a million
violations once it reached the middle of the slice, as in slice-eco-r1. The
router read guides for every net of the routed database and routed the
whole slice again over its existing wires, so the count says nothing about
the fourteen nets. The run was stopped. The next attempt follows the
closing notes of the sign-off help: destroy every signal wire, keep the
guides, and route the slice again from them, or make the untouched nets'
wiring fixed before the router runs.
