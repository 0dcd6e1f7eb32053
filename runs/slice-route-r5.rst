slice-route-r5: blocked macro gaps, pins from a table, 16 ps hold margin
=========================================================================

``swe_slice`` built from synthesis in a build folder of its own
(``make slice-route FLOW_BUILD=build/flow-slice-h2 FLOW_THREADS=4
ROUTE_THREADS=4``), with three changes to the floorplan and the settings
against slice-route-r4:

- The 0.08 um gaps between stacked staging macros are blocked on M1 to M4.
  M4 keeps 0.072 um from a macro's wide obstruction, so no wire fits in
  such a gap, and slice-route-r4 left two M4 spacing markers on a via stack
  that the router had put into the gap between inbound banks 3 and 4. The
  macros keep their places. Abutting them would need a 28 um pitch, which
  the placement check rejects (off the row grid) and which puts the upper
  macro's M4 pins 0.016 um off their tracks. The same gap stands between
  all six stacked pairs, and all six are blocked.
- Every port is placed from a pin table that was written from the routed
  A0 slice, in place of the pin placer's regions. The top's pin plan and
  the slice's abstract rest on these places.
- Hold is repaired with a margin of 16 ps instead of 10 ps, because hold
  inside the slice reads 4 to 6 ps worse in flat timing than alone.

The synthesized netlist is the same file as A0's (RTL at c7464da). Four
threads throughout. The ownership table's RTL changed while the global
route ran (DR-14), and make then began the slice again from synthesis. That
was stopped, and the detailed route ran on this run's global route through
the flow's own ``do-5_2_route`` target, so the whole run is on A0's netlist.

.. image:: img/slice_route_r5.png

The picture is of the global route. Macros are blue, flops red, clock
buffers yellow, logic green.

Pins
----

All 1,521 signal pins of the placed slice (``3_2_place_iop.odb``) have
the layer and rectangle that they have in the abstract
(build/flow/abstract/swe_slice.lef) and in A0's ``6_final.odb``, with no
exception. The abstract itself matches A0's database. The placer still
runs after the table and finds nothing left to place::

    [INFO PPL-0002] Number of I/O             0
    [INFO PPL-0012] I/O nets HPWL: 0.00 um.

The table's script stops on a port that the table lacks (FLW-0922) and on
a row that names no port (FLW-0921). Both were tried on a table with one
row taken out and one made up.

Global route
------------

What the tools said::

    spares           spare area: 124.1 um2, 2.60% of 4768.8 um2 of cells
    4_1_cts          [INFO RSZ-0046] Found 4754 endpoints with hold violations.
                     [WARNING RSZ-0064] Unable to repair all hold checks within margin.
                     slow setup: worst slack 0.4;  fast hold: worst slack 13.9
    5_1_grt          M3    482542    219811    45.55%    0 /  0 /  0
                     Total 1566271   551338    35.20%    0 /  0 /  0
                     [INFO GRT-0018] Total wirelength: 385902 um
                     [WARNING RSZ-0062] Unable to repair all setup violations.
                     slow setup: worst slack -37.5, total negative slack -391.9
                     fast hold: worst slack 13.2, total negative slack 0.0
                     Design area 8155 um^2 50% utilization.

The global route has no overflow. The higher hold margin added about 3,500
cells (4,270 hold cells and 5,129 ``HB4xp67`` against 1,378 and 2,459 in
slice-grt-r5), 277 um2 of area and 7% of wire, and the tree's repair
took 1,418 s instead of 243 s (on four threads instead of six, on a loaded
machine). Hold at FF is +13.2 ps against -2.9 ps.

Setup at SS is -37.5 ps against +1.0 ps. The worst paths run from the
``l3_fill_ready`` input (430 ps of budget) through the fill logic to the
enables of the three inbound skid clock gates (-37.5, -35.3 and -34.6 ps).
The gates take their clock at 129 ps, where the input budget counts from
the registers' 347 ps. The rest are the inbound order queue (-21.0 ps and
less). No hold cell is on them, so the placement and
tree of this run made them, and they belong to the timing ECO.

Detailed route
--------------

The detailed route ran on four threads and had not ended when this record
was written. Pin access took 12 minutes, and the first three passes 41, 68
and 37 minutes, about twice slice-route-r4's on eight threads. After those
passes it stood close to slice-route-r4, a little higher with the added
hold cells::

    [INFO DRT-0199]   Number of violations = 14390.      (pass 0; 13,879 in slice-route-r4)
    [INFO DRT-0199]   Number of violations = 2948.       (pass 1; 2,575)
    [INFO DRT-0199]   Number of violations = 2287.       (pass 2; 2,091)
    (pass 1 by layer)
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing        6     51      0    257      0    113      0      5
    Short                0    169     10    150      0    177      0      0
    eolKeepOut           0    753      0    222      0    249      0      9

Whether the blocked gaps clear the two markers is therefore not yet shown.
In slice-route-r4 they were what was left from pass 5 on. The flow writes
the markers' places only every fifth pass, so no place was read here.

=========================  ===============  ===============
                           slice-route-r4   slice-route-r5
=========================  ===============  ===============
overflow (global route)    0                0
setup WNS at SS (GRT)      +1.0 ps          -37.5 ps
setup TNS at SS (GRT)      0                -391.9 ps
hold WNS at FF (GRT)       -2.9 ps          +13.2 ps
design area (GRT)          7,878 um2        8,155 um2
wire (GRT)                 359,247 um       385,902 um
pins placed by             pin placer       A0's table
DRT markers after pass 1   2,575            2,948
DRT markers after pass 2   2,091            2,287
markers at the end         2 (M4 spacing)   not reached
=========================  ===============  ===============

Not reached or not run: the end of the detailed route and its marker
count, the final report and GDS, ``signoff run signoff/swe_slice.toml
--only routing,drc`` on this database (through a copy of the configuration
outside the repository whose files name this build), the timing ECO, and
the layout picture of the routed slice (the picture above is of this run's
global route). The ``swe_slice:routing`` row in signoff/pending stays until
that check passes. The setup miss at global route is the ECO's to close,
and the ECO's own hold margin (5 ps) is below the 6 ps that flat timing
takes.
