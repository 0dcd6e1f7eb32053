slice-route-r6: the slice on the DR-12 and DR-14 RTL, stopped in global route
=============================================================================

``swe_slice`` built again from synthesis with the RTL of 7ab202d, which holds
the response queue of DR-12 (8248a69) and the ownership table's record
buffer of DR-14 (4df5606), and with the floorplan and settings of 21c606b,
233c468 and 21a85de (gaps between stacked staging macros blocked on M1 to
M4, pins from the committed table, hold repaired with 16 ps to spare). The
run used a build folder of its own::

    make FLOW_BUILD=/work/main/build/flow-slice-r6 FLOW_THREADS=6 ROUTE_THREADS=6 slice-eco

While the run went on, 7f88a28 (DR-22) replaced the eight records by
sixteen, with the newest match picked a cycle later, so the ownership
table's figures here belong to the eight-record buffer of 4df5606 and not
to the RTL now committed. Six threads throughout, on a shared machine (load 25 to 28 on 15 cores).
The run reached global route, whose setup repair made no progress for an
hour, and it was stopped there. Detailed routing, the timing ECO and
sign-off were not run.

.. image:: img/slice_route_r6.png

The clock tree database (``4_cts.odb``), the last one that the run wrote.
Macros are blue, flops red, clock buffers yellow, logic green.

Synthesis and placement
-----------------------

Synthesis gives 29,936 cells without the 12 SRAMs, against 28,179. Almost
all of the 1,757 new cells are in the ownership table (``u_owner``, 1,386
to 2,886 cells), whose eight records are flops with their row compare and
read select. The snoop unit grows from 1,804 to 1,968 cells with its
response queue. Placement and spares pass as before::

    synthesis        29948 cells with the SRAMs, 6,705 um2 (6,538 um2 before)
    scan_stitch      [INFO FLW-0926] 6372 flops in 39 clock branches
    placement_checks [INFO FLW-0931] placement checks passed: constraints, 12 macros, supply grid
    spares           spare area: 129.8 um2, 2.62% of 4947.6 um2 of cells
    3_5_place_dp     Design area 7418 um^2 46% utilization.
    3_timing         worst slack max 10.91   (ideal clocks, SS)

The worst placed paths run from the inbound port registers through ECC
check and correction to ``u_fill/l3_fill_beat`` (+10.9 ps, 21 cells). The
record buffer's path from the snoop decision to the table macro's pin
registers is not among them. Its worst path starts at
``u_match/decision_hit[11]``, runs through the snoop unit's row encoder
and the eight row compares, and ends on ``u_owner/pin_addr[0]``. Its
slack was taken at both stages with the stage's own database, placement
parasitics and the slow corner:

============================================  ===============  ===============
endpoint                                      placed (ideal)   clock tree
============================================  ===============  ===============
``u_owner/pin_addr[0]`` (worst of 6)          +103.9 ps        +88.6 ps
``u_owner/pin_we``                            +148.5 ps        +137.2 ps
``u_owner/pin_ce``                            +178.9 ps        +142.3 ps
``u_owner/buffer_data_q[0]`` (worst of 28)    +54.9 ps         +33.3 ps
============================================  ===============  ===============

Clock tree
----------

The tree's hold repair took 2,372 s (243 s with the 10 ps margin of
slice-route-r4) and did not reach its margin::

    [INFO RSZ-0046] Found 4881 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    slow setup: worst slack 0.6, total negative slack 0.0
    fast hold: worst slack 12.5, total negative slack 0.0
    Design area 7806 um^2 48% utilization.

The tree database holds 5,051 ``HB`` delay cells against 2,106 in
slice-route-r4, and 490 um2 more standard cell area (5,756 um2 against
5,266 um2), of which synthesis accounts for about 170 um2.

Global route
------------

Global routing itself is clean. It needed 6 extra rounds and ended with no
overflow::

    M3              482542        219228           45.43%             0 /  0 /  0
    Total          1564936        546742           34.94%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 386007 um

Setup at SS on the global routes starts at -71.0 ps with 10,811.8 ps of
endpoint TNS over 450 endpoints. The worst path before repair is new
logic. It runs from the intake's header register
(``u_intake/header_victim_addr[15]``) through the new-request match and
the scheduler's allocation into the response queue's row
(``u_snoop/entry_row[1][5]``), which takes ``alloc_row`` when a queued
answer's swap is allocated in that cycle. The repair mended it within 30
rounds. From then on the worst endpoint was ``u_fill/l3_fill_beat[80]``,
on the inbound ECC check and correction, and the repair stayed at its best
state for the rest of the hour::

    [INFO RSZ-0094] Found 450 endpoints with setup violations.
       0* | ... |  -71.003 |    -3123.4 |   -10811.8 |    450 | u_snoop/entry_row\[1\]\[5\]$_DFFE_PP_/D
      30* | ... |  -21.281 |    -2068.8 |    -2619.8 |    450 | u_fill/l3_fill_beat\[80\]$_DFF_P_/D
    1040* | ... |  -21.006 |    -1765.3 |    -1610.4 |    450 | u_fill/l3_fill_beat\[80\]$_DFF_P_/D

The stage was stopped at round 1,040 after 62 min of repair, since it was
not converging and detailed routing (1 h 34 min on eight threads in
slice-route-r4) could not have finished in the time left. No global route
database was written.

Hold was then measured in a session of its own, which read the tree
database, routed it with the slice's layer settings and timed it on the
global routes without any repair. It found the same routes (386,007 um,
no overflow) and the same setup (-71.0 ps, TNS -10,814.1 ps)::

    fast hold: worst slack -32.7, total negative slack -194.7
    spare_25_sdfhx1_0/SI                          -32.72 (VIOLATED)
    u_staging_in/g_bank[1].u_macro/wdata_in[39]   -13.41 (VIOLATED)
    u_owner/pin_addr[0]$_DFF_P_/D                  42.63 (MET)      (SS setup)
    u_owner/buffer_data_q[0][1]$_DFF_P_/D         -17.14 (VIOLATED) (SS setup)

These figures are before the stage's own repair, which would have taken
hold after setup. On the global routes the record buffer's read data
register misses setup by 17.1 ps, while its path to the macro's pin
registers keeps 42.6 ps.

Figures
-------

=============================  ==================  ==================
                               slice-route-r4      slice-route-r6
=============================  ==================  ==================
RTL                            c7464da             7ab202d
synthesized cells              28,179              29,936
design area, placed            7,242 um2 (45%)     7,418 um2 (46%)
spares                         2.60%               2.62%
setup WNS at SS, clock tree    +0.3 ps             +0.6 ps
hold WNS at FF, clock tree     +7.8 ps             +12.5 ps
HB cells, clock tree           2,106               5,051
design area, clock tree        7,617 um2 (47%)     7,806 um2 (48%)
overflow, global route         0                   0
wire, global route             359,247 um          386,007 um
setup WNS at SS, global route  +1.0 ps             -21.0 ps (stopped)
setup TNS at SS, global route  0                   -1,610.4 ps (stopped)
hold WNS at FF, global route   -2.9 ps             -32.7 ps (no repair)
design area, global route      7,878 um2 (49%)     no database
DR markers                     2 (64 rounds)       not run
after ECO (slice-eco-r7)       +5.7 / +5.8 ps      not run
sign-off (slice-signoff-r3)    25 passed           not run
synthesis                      1 min 42 s          1 min 30 s
placement (3 steps)            10 min 4 s          10 min 38 s
clock tree                     8 min 28 s          44 min 38 s
global route                   16 min 19 s         65 min, stopped
detailed route                 1 h 34 min (8)      not run
=============================  ==================  ==================

Not run
-------

- Detailed routing, the final report and the timing ECO (``slice-eco``).
- Sign-off. It was to run as ``signoff run`` on a copy of
  signoff/swe_slice.toml outside the repository whose ``[files]`` paths
  point at build/flow-slice-r6, with the checks unchanged. No check ran,
  because there is no routed database.
- Hold at FF on the global routes after the stage's repair.

The worst setup path that stopped the repair is not in the new RTL. The
new logic's own paths are either positive after the tree (the record
buffer, +33.3 ps at its read data) or mended by the repair (the response
queue's row). The record buffer's read data register is the one that
needs watching, at -17.1 ps on the global routes before repair.
