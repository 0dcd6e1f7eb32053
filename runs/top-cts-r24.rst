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

Global route. The global route of this tree ran to its end (top-grt-r24,
eight threads, 42 min for the stage) and left no overflow after 13 of its
30 rounds; its congestion report after five rounds listed 115 overflowing
gcells, against 283 for top-grt-r21/r22 and 415 for top-grt-r23 at the same
round, and after ten rounds 22, against 86 and 191::

    5_1_grt   [INFO GRT-0102] Start extra iteration 13/30
              M6 21.54%, M7 9.62%, M4 31.01%; Total overflow 0
              [INFO GRT-0018] Total wirelength: 1418556 um
              [INFO GRT-0303] Global routing runtime = 00:32:48
    5_1_corners  slow setup: worst slack -640.9, total negative slack -10955.3
                 slow hold: worst slack -275.6, total negative slack -48107.6
                 fast setup: worst slack -491.5, total negative slack -2357.8
                 fast hold: worst slack -429.6, total negative slack -147199.8

.. image:: img/top_grt_r24.png

The global-routed database (no overflow left, so nothing in magenta).

Diagnosis of the timing at global route.

- Worst setup, ``u_channel7/tsv_tx_loc[13]`` to the port ``tsv_tx_loc[125]``:
  the register's inverter drives 119 fF, and the wire to the port buffer in
  the field takes 1,045 ps at SS; the run's guide wanders as in
  top-grt-r23. The stage repairs nothing after global routing, so this is
  left to the timing ECO on the routed database.
- Worst hold, pclk: the pclk feed. Each pclk region's root stands at its
  registers' centre with its delay buffers beside it, so the one buffer at
  the pclk port drives six feeds spread over 360 um. The global route took
  that net 825 um, 116 um of it on M2 (x 54 to 170 um along the keep-out's
  south edge), and region apb1north's first delay buffer comes 783 ps after
  the pclk buffer at FF, so a scan path from ``u_apb_reset_sync`` (region
  apb0north) into a spare flop of apb1north misses hold by 430 ps.
- clk hold at FF (-89 ps) is in the TSV inputs of channel 1, and the
  feeds of the channel regions show the same effect on a smaller scale:
  region 2southchannel's first delay buffer is 144 um from its trunk buffer
  and takes 82 ps at SS.

Fix for the next pass: each region's delay chain gets at least one buffer
for every 60 um of its feed and stands evenly along it, so that no clock
feed runs unbuffered across the die (flow/top/clock_tree_repair.tcl). The
detailed route of this database goes on meanwhile (top-route-r24).
