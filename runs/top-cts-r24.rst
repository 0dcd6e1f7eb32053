top-cts-r24: wider channels for the eastern TSV registers
=========================================================

The top placed again from synthesis with the channels west of slices 3 and
7 widened from 6 to 11.9 um (the requirements allow 12), because
top-grt-r23 found the register end of the eastern TSV runs to be the
congested one: those two channels hold 1,230 registers and about 1,200
inverters, and the global route took the runs' nets along them and the
die's edge channels. The die grows from 654.72 to 660.6 um wide; the
keep-out follows it (372.9 x 51.84 um, 10.0%, centred at 0.333 of the
width). Everything else is as committed after top-grt-r23: mirrored clock
trunks, scan stitched after placement, and the eastern runs with their
port buffers at the TSV pins.

.. image:: img/top_cts_r24.png

The tree database: the channel registers of slices 3 and 7 (red) stand on
the west side of the wider channels, which leaves their east side free for
the run drivers, hold cells and the routes out of the channel.

What the tools said::

    floorplan     Die 660.6 x 292.6 um around slices of 157.68 x 105.3 um
    4_1_cts       [INFO FLW-0986] slow: slice clock pins 424 to 427 ps, register mean 684 ps
                  clk regions 670 to 701 ps at SS
                  [INFO RSZ-0032] Inserted 2752 hold buffers.
    4_corners     slow setup: worst slack -48.6, total negative slack -644.4
                  slow hold: worst slack 6.1;  fast hold: worst slack -2.2
    own layout check on 3_place.odb: LAYOUT PASS, channel_max_um 11.90,
                  keepout_pct 10.0, slvt_pct 16.3, spare_area_pct 5.50, spare_distance_max_um 15.8

======================================  ===========  ===========  ===========
after the tree                          top-grt-r22  top-grt-r23  top-cts-r24
======================================  ===========  ===========  ===========
setup WNS at SS (ps)                    -440.2       -58.8        -48.6
setup TNS at SS (ps)                    -5,040       -1,000       -644
hold WNS at FF (ps)                     -5.2         -5.9         -2.2
hold buffers                            5,941        2,110        2,752
======================================  ===========  ===========  ===========

The worst setup path after the tree is the scan path from ``scan_in[48]``
into ``u_channel7/slice_rst_n``, which the flow times with the scan enable
left free and which sign-off times in the shift mode at 10 ns; then come
the snoop router's skid registers at the west edge (-37 ps).

Global route. The global route of this tree was started and was ended by
the stop before its last round. Its congestion report after five rounds
lists 115 overflowing gcells, against 283 for top-grt-r21/r22 and 415 for
top-grt-r23 at the same round, and after ten rounds 22, against 86 and 191,
and the channel mouths at x 450 to 500 um,
where top-grt-r23 had most of its overflow, now hold 7 of them; the rest
lie at the field's edges over the fourth column's part (x 250 to 300 um)::

    5_1_grt   congestion-5.rpt   115 gcells (top-grt-r22: 283, top-grt-r23: 415)
              congestion-10.rpt   22 gcells (top-grt-r22:  86, top-grt-r23: 191)

Not run: the rest of that global route, its timing, the detailed route,
and everything after.
