top-grt-r25: region delay chains as repeaters along their feeds
=================================================================

The tree and global route again from the placement of top-cts-r24, in a
work folder of its own, with one change (flow/top/clock_tree_repair.tcl):
each register region's chain of delay buffers now has at least one buffer
for every 60 um between the feed's driver (a trunk buffer, or the pclk
buffer at the west edge) and the region's root, and its buffers stand
evenly on the straight line between them, each moved out of a slice or the
keep-out to the nearest edge. Before, the chain stood beside the root, and
the feed ran unbuffered up to 408 um (top-grt-r24). The timing ECO keeps
the same minimum when it shortens a chain (flow/top/eco_timing.tcl).

Command: ``make top-grt TOP_WORK=build/flow/swe_top_r25 TOP_THREADS=3
TOP_ROUTE_THREADS=3``, from a copy of top-cts-r24's results up to
``3_place``.

.. image:: img/top_grt_r25.png

The global-routed database (no overflow left). The placement is that of
top-cts-r24; only clock buffers moved.

What the tools said::

    4_1_cts    [INFO FLW-0988] region apb2south: feed of 408 um, at least 6 buffers
               (apb1north 275 um: 4, apb1south 334: 5, apb2north 370: 6,
                2northchannel and 2southchannel 144: 2, 3southchannel 134: 2)
               [INFO FLW-0986] slow: slice clock pins 424 to 427 ps, register mean 689 ps
               pclk regions 500 to 522 ps at SS (top-cts-r24: 606 to 624 ps)
               [INFO RSZ-0032] Inserted 2098 hold buffers.   (top-cts-r24: 2752)
    4_corners  slow setup: worst slack -69.7, total negative slack -1378.4
               fast hold: worst slack -1.8
    5_1_grt    no overflow after 11 rounds; congestion-5: 100 gcells, congestion-10: 34
               [INFO GRT-0018] Total wirelength: 1416610 um
               [INFO GRT-0303] Global routing runtime = 00:29:34
    5_1_corners  slow setup: worst slack -401.6, total negative slack -10997.4
                 slow hold: worst slack -47.7, total negative slack -519.4
                 fast setup: worst slack -265.5, total negative slack -1711.4
                 fast hold: worst slack -30.7, total negative slack -1471.8

=====================================  ===========  ===========
at global route                        top-grt-r24  top-grt-r25
=====================================  ===========  ===========
setup WNS at SS (ps)                   -640.9       -401.6
setup TNS at SS (ps)                   -10,955      -10,997
hold WNS at SS (ps)                    -275.6       -47.7
hold WNS at FF (ps)                    -429.6       -30.7
hold TNS at FF (ps)                    -147,200     -1,472
overflow                               0            0
=====================================  ===========  ===========

What it shows. With the feeds repeated, the global route's clock
arrivals stay where the tree's estimate put them: the hold misses fell by
two orders of magnitude in total, and the worst that is left are the spare
flops' scan enables (-48 ps at SS), three western TSV inputs of channels 1
and 5 (-28 ps) and a few APB scan inputs (-27 ps), all within reach of the
timing ECO's hold repair. Setup is still led by the eastern TSV runs:
``tsv_tx_loc[115]`` (-402 ps) and the inputs into ``u_channel7``'s
``slice_rx_beat`` registers (-374 ps), whose runs have no repeater
between the channel and the field. That is the next change
(top-grt-r26).
