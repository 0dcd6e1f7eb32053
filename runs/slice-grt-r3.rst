slice-grt-r3: global route of the wider slice
=============================================

Global routing of ``swe_slice`` from the tree of slice-grt-r2 (outline
157.68 x 105.3 um), with a quarter of every layer in reserve as in
slice-grt-r1, and the HB delay cells freed for the stage's hold repair. Six
threads.

.. image:: img/slice_grt_r3.png

Macros are blue, flops red, clock buffers yellow, logic green.

What the tools said::

    M2              351608        146239           41.59%             0 /  0 /  0
    M3              482542        244871           50.75%             0 /  0 /  0
    Total          1565357        600212           38.34%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:04:30
    [INFO RSZ-0094] Found 303 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 1456 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    Design area 8268 um^2 51% utilization.
    slow setup: worst slack -16.8, total negative slack -348.5
    fast hold: worst slack -22.1, total negative slack -148.4

Diagnosis. Global routing has no overflow, with M3 at 51%. The routed
parasitics cost setup and hold against the tree's estimate: setup at SS went
from -17.7 to -16.8 ps after repair (-57 ps before it), and hold at FF from
+8.8 to -22.1 ps. The hold repair ran about 1,500 rounds and kept four cells:
the worst endpoints, such as ``u_slot_table/g_slot[13].hit_addr_q[38]`` and
scan inputs in the intake, also carry setup paths near their limit, so a
delay cell on them breaks setup. The tree's own hold repair had needed 4,158
cells (slice-grt-r2): the scan chains, stitched by location, step between
flops of different gated branches. At FF one such step, from the header
register's gate to the second beat's gate, sees the capture clock 28 ps after
the launch clock (``u_intake/header_die_loc[13]`` to
``u_intake/beat_data[130]/SI``). Stitching each chain within one gated
branch would remove most of those cells; that is a change to the scan
stitch, left for the next pass.

Fix. Detailed routing started from this database (slice-route-r2); the
remaining misses go to the timing ECO on the routed database.

Not checked: detailed routing (slice-route-r2), sign-off.
