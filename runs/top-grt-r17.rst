top-grt-r15 to top-grt-r17: the stage's incremental routes
==========================================================

Three global routes of ``swe_top`` with the flow's stage on eight threads,
ten rounds and the route kept with what overflow is left. Each now repairs
slew and load from the placement's estimate before routing and skips the
repair after it (SKIP_INCREMENTAL_REPAIR), since that repair's incremental
reroute had run for over 45 minutes in top-grt-r14.

* top-grt-r15 started from the tree of top-cts-r14, which was placed with
  the views of slice-route-r2.
* top-grt-r16 started from the tree of top-cts-r15, placed with the views
  of slice-route-r3 and the snoop router's port and skid registers fixed at
  the west edge.
* top-grt-r17 started from the tree of top-cts-r16 (the router's request
  registers fixed as well), with the stage's incremental routes skipped.

.. image:: img/top_grt_r17.png

The tree of top-cts-r16 with every overflowing gcell of top-grt-r17 in
magenta.

What the tools said::

    top-grt-r15
    Took 397 seconds: pin_access
    Total         12346848       2273851           18.42%             5 /  8 / 984
    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion.

    top-grt-r16
    [INFO RSZ-0034] Found 123 slew violations.
    [INFO RSZ-0038] Inserted 74 buffers in 120 nets.
    M5             1050188        129490           12.33%             1 /  2 / 74
    M6             3107859        690999           22.23%             1 /  0 /  3
    M7             4646400        493920           10.63%             0 /  3 / 161
    Total         12347811       2216086           17.95%             4 /  6 / 253
    estimate_parasitics -global_routing
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

    top-grt-r17
    M5             1050188        125677           11.97%             1 /  2 / 93
    M6             3107859        731131           23.53%             2 /  0 / 39
    M7             4646400        521660           11.23%             0 /  3 / 175
    Total         12347718       2284430           18.50%             5 /  6 / 365
    [INFO FLW-0968] global_route -end_incremental ... skipped
    Repair antennas...
    [INFO ANT-0002] Found 0 net violations.
    estimate_parasitics -global_routing
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

==========================  ===========  ===========  ===========  ===========
overflow (tracks)           top-grt-r14  top-grt-r15  top-grt-r16  top-grt-r17
==========================  ===========  ===========  ===========  ===========
after ten rounds            1,014        984          253          365
of it on M7                 486          504          161          175
of it on M6                 115          85           3            39
database written            no           no           no           no
==========================  ===========  ===========  ===========  ===========

Diagnosis. After its route, the stage opens and closes an incremental
route around power recovery, whether or not anything changed, and it passes
neither -allow_congestion nor a round count. With overflow left, that
incremental route runs the default 50 rounds and then stops the stage with
GRT-0116, which is also why the repair of top-grt-r14 did not end. Given
-allow_congestion, the incremental route ends, but the routes are dropped,
and the parasitics estimate after it stops the stage with EST-0005. Each
run lost its database after about 35 minutes.

The overflow of top-grt-r16 is a quarter of top-grt-r15's. The two
placements differ in the slice's views (slice-route-r3 moved 35 slice pins,
among them the scan, reset and snoop response pins) and in the snoop
router's fixed registers (top-cts-r15); this run does not separate the two.

In top-grt-r17 the incremental routes were skipped, and the estimate that
had just run after the route was refused again after the stage's antenna
repair. That repair found nothing, since this kit has no diode cell, but it
left the router without routes, as the incremental route had in r16.

The overflow of r17 lies where that of r14 did, in a band along the
field's north edge at x 247 to 298 um, where the fourth column's runs come
down to their pins.

Fix. The top's global route hook skips the stage's incremental routes,
since nothing is repaired between them at this level (no repair after the
route, no power recovery), and the top skips the antenna repair
(SKIP_ANTENNA_REPAIR). The stage then keeps its first route
(top-grt-r18).

Not run: timing after global routing, detailed routing.
