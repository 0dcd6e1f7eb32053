top-grt-r27: grid, eastern run repeaters and the register block in one placement
===============================================================================

The top again from its floorplan (``make top-grt
TOP_WORK=build/flow/swe_top_r27``, the netlist of top-grt-r25), with the
changes of 24a553c to b80f4b6:

- the die is 6 um wider (666.6 x 292.6 um, 195,047 um2), for a 12 um
  channel west of slices 2 and 6
- every eastern TSV run of slices 3 and 7 gets one BUFx6f repeater in that
  channel at its register's height
- the grid has no halo round the slices, so every rail beside a slice joins
  the M5 straps, and a pair of 1.2 um M6 straps lies along the middle of the
  slice pins; the M7 straps stop 1.5 um short of the field's north and south
  edges
- the register block is drawn into the spine's west end after global
  placement
- spare groups with no scan flop within 20 um keep no flop; the top's scan
  outputs get port buffers

.. image:: img/top_grt_r27.png

The tree's database with the gcells that still overflowed after ten rounds
of global routing in magenta: the spine's west end, where the register block
was drawn.

What the tools said::

    2_grid_estimate   VDD worst 14.4 mV (2.05%), VSS worst 13.5 mV, at the slices' pins
                      (make top-grid-estimate; the grid alone with 119 mW a slice)
    3_3_place_gp      with the register block in a placement region:
                      [WARNING GPL-0302] Target density 0.5500 is too low for the available
                      free area. Automatically adjusting to uniform density -0.0400.
                      [ERROR GPL-0307] RePlAce divergence detected (twice, also with the
                      region over the whole west end)
    3_4_place_resized [INFO FLW-0990] eastern TSV runs: 1208, 4584 repeaters removed,
                      1826 cells placed at their ends, 1208 run repeaters
    3_5_place_dp      [ERROR ODB-0372] Attempt to disconnect iterm spare_52_sdfhx1_0/D of
                      dont_touch net spare_52_low   (fixed in the spare script)
                      spare groups: 196, spare cells: 4637 (129 SDFHx1), 5.05% of the cells
    4_1_cts           [INFO FLW-0988] region apb0north: feed of 17 um, apb0south: 61 um
                      (top-grt-r25: pclk regions apb0 to apb2, feeds up to 408 um)
                      [INFO RSZ-0032] Inserted 2492 hold buffers.
    4_corners         slow setup: worst slack -62.5, fast hold: worst slack -5.0
    5_1_grt           congestion after 5 rounds: 1223 gcells (top-grt-r25: 100),
                      after 10 rounds: 548 (top-grt-r25: 34), 439 of them at x 0 to 50 um

=====================================  ===========  ===========
after the tree                         top-grt-r25  top-grt-r27
=====================================  ===========  ===========
setup WNS at SS (ps)                   -69.7        -62.5
hold WNS at FF (ps)                    -1.8         -5.0
hold buffers                           2,098        2,492
longest pclk feed (um)                 408          61
spare flops                            196          129
gcells overflowing after 10 rounds     34           548
=====================================  ===========  ===========

Diagnosis. A placement region for the register block cannot be used: the
placer takes the area of the fixed port registers and its own target density
against the region and diverges. Drawn into the west end after global
placement instead, the block's 4,822 cells (781 um2) shorten its pclk feeds
from up to 408 um to 61 um, and no eastern TSV run is among the worst paths
after the tree, where the snoop router's skid registers (-49 ps) and one scan
link (-62 ps) lead. But the west end, 33 x 74 um with the router's front end
and every west-edge port, cannot route the block packed there: after ten
rounds 439 of the 548 overflowing gcells lie in it.

The global route was first stopped in its eleventh round, and the block was
drawn into the west end and the first 40 um of the strips beside the keep-out
(top-grt-r28). That was worse, so the script went back to this placement,
and its global route was run again from the tree's database. It clears the
west end slowly:

=====================================  ======  ======  ======
after round                            5       10      15
=====================================  ======  ======  ======
gcells overflowing                     1,223   548     313
of them in the west end (x 0 to 50)    \       439     269
total overflow (tracks)                \       940     397
=====================================  ======  ======  ======

The session ended before the route did, so this placement has no timing at
global route and no routed database. Packed at this density the west end
takes more rounds than the whole top did before (top-grt-r25: none left
after 11). The next attempt needs more room there or a block split between
the west end and its sync stage beside the counters.
