slice-eco-r1: the timing ECO on the routed slice (stopped)
==========================================================

The scripted timing ECO (``make slice-eco``, ``flow/slice/eco_timing.tcl``)
on the routed slice of slice-route-r2, eight threads: parasitics extracted
for both corners, fill removed, every routed cell locked, setup and then hold
repair with the HB delay cells freed, a delay cell for each hold endpoint
that repair leaves, the new cells placed, their nets' wires destroyed, and
incremental global and detailed routing.

What the tools said::

    slow setup: worst slack -26.4, total negative slack -1342.1      (as routed)
    fast hold: worst slack -19.3, total negative slack -113.9
    [INFO RSZ-0094] Found 140 endpoints with setup violations.
    [WARNING RSZ-0075] makeBufferedNet failed for driver u_inbound/_8412_/Y
    [INFO RSZ-0051] Resized 74 instances: 3 up, 0 up match, 0 down, 71 VT
    [INFO RSZ-0046] Found 16 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO FLW-0960] 4 hold endpoints given a delay cell
    [INFO FLW-0961] 90 cells added or resized
    Warning: marker bloat 4x width but could not find two grids to add marker cost
    Completing 30% with 682743 violations.
    Completing 40% with 682743 violations.
    elapsed time = 00:12:31

Diagnosis. The repair itself was small (90 cells, most of them threshold
swaps). The detailed router then found 682,743 violations in its first pass.
Incremental global routing printed nothing: a database read from the routed
result carries no global routes, so ``global_route -start_incremental`` and
``-end_incremental`` gave the router no guides, and it treated the routed
wires as unguided. The run was stopped at 40% of its first pass, and no
database was written.

Fix, not yet run: give the ECO session the global route's guides
(``route.guide`` of the slice's global routing) before the incremental
round, or route globally in full while keeping the wires, so that only the
touched nets are rerouted. The same ECO also calls global_connect with the
dont_touch marks taken off, so that the spares' supply pins are joined.
