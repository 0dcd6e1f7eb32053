top-grt-r37 and top-route-r37: the grid's pin pieces, the block spread by percentile, and a detailed route to iteration 12
==========================================================================================================================

``swe_top`` rebuilt from its synthesis with the slice's abstract of
slice-route-r11, and routed globally and then in detail to iteration 12::

    make top-route        # DETAILED_ROUTE_END_ITERATION=12 on the command line

Changes against top-grt-r35 and top-grt-r36
-------------------------------------------

- **Supply pins in pieces.** The slice's abstract writes each supply pin as
  abutting pieces (6 VDD, 5 VSS) in place of one long shape, and the top's
  M6 straps over the slices stand on those pieces' pitches (0.576 um VDD
  straps every 17.193 um, VSS every 20.637 um) in place of 21.6 um straps
  and a 1.2 um pair along the pins' middle.
- **Register block.** The drawing hook maps the block's placement from the
  2nd to the 98th percentile of its cells' coordinates into an 80 um box, and
  clamps the outliers (top-grt-r35 had 14 cells 200 um west, which squeezed
  the block into a quarter of the box).
- **Clock trunk** as in top-grt-r36: repeated half runs and channel regions
  fed at the channel's mouth.

Results
-------

=================================  ===============  ===============
figure                             top-grt-r35      top-grt-r37
=================================  ===============  ===============
overflow after global route        0                0
global wire length                 1,425,743 um     1,394,581 um
setup at SS (TNS)                  -16.8 ps         -31.9 (-31.9) ps
hold at SS / FF                    -83.5 / -59.5    -72.4 / -54.4 ps
hold TNS at SS / FF                -2,107 / -2,226  -447 / -835 ps
register block's M2-M4 tiles       0.84 - 0.89      0.82 at most
grid drop estimate VDD / VSS       14.4 / 13.5 mV   3.55 / 4.43 mV
=================================  ===============  ===============

The drop estimate is ``make top-grid-estimate`` on the floorplan, each slice
at its sign-off power; it leaves out the top's own cells' current and is not
sign-off's analysis. The hottest global-route tiles are now the channel bands
of the spine (about 0.75), no longer the register block.

Detailed route (top-route-r37)
------------------------------

The route ran to its end iteration of 12 on eight threads, in 1 h 24 min.
Markers after passes 0 to 12: 25,020, 5,790, 4,852, 2,466, 2,005, 1,813,
1,696, 1,653, 1,467, 1,283, 1,171, 1,071 and 947.

947 markers remained after the last pass (top-route-r34 had 23,412 after
its fourth pass and was stopped). The route does not converge by iteration 12. The databases of this run were not kept, so it has no picture; the
same scripts are run again as top-grt-r38.
