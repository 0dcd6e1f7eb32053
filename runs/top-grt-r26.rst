top-grt-r26: repeaters on the eastern TSV runs (not kept)
==========================================================

The placement again from top-cts-r24's global placement (``make
top-resize``, then ``make top-grt``, three threads, in a work folder of its
own), with top-grt-r25's clock change and one more: each eastern TSV run got
a BUFx12f repeater at its channel's mouth, where its register stood more
than 40 um inside the channel, and one in the strip at the field's east
edge, where its pin lay more than 100 um west of the mouth
(flow/top/tsv_buffers.tcl). The aim was top-grt-r25's worst setup paths,
the unrepeated eastern runs (-402 ps).

.. image:: img/top_grt_r26.png

The global-routed database, with the gcells that still overflowed after
ten rounds in magenta (over the northern slices 1 and 2). The repeaters
stand as four green clusters at the field's east corners and at the two
channel mouths.

What the tools said::

    3_4_place_resized  [INFO FLW-0990] eastern TSV runs: 1208, 4531 repeaters removed,
                       1826 cells placed at their ends, 1962 run repeaters
    4_corners   slow setup: worst slack -61.0;  fast hold: worst slack -2.2
                [INFO RSZ-0032] Inserted 3105 hold buffers.
    5_1_grt     congestion: 2061 / 406 / 52 / 6 / 3 gcells after rounds 5 to 25;
                no overflow after 30 rounds
                [INFO GRT-0018] Total wirelength: 1751922 um     (top-grt-r25: 1416610)
                [INFO GRT-0303] Global routing runtime = 02:45:55
    5_1_corners slow setup: worst slack -744.0, total negative slack -309757.0
                slow hold: worst slack -334.8, total negative slack -302382.0
                fast hold: worst slack -279.1, total negative slack -498405.0

=====================================  ===========  ===========
at global route                        top-grt-r25  top-grt-r26
=====================================  ===========  ===========
setup WNS at SS (ps)                   -401.6       -744.0
setup TNS at SS (ps)                   -10,997      -309,757
hold WNS at FF (ps)                    -30.7        -279.1
wire length (um)                       1,416,610    1,751,922
rounds to no overflow                  11           30
=====================================  ===========  ===========

Diagnosis. The repeaters did what they were for after the tree: no
eastern run is among the worst paths there. But 1,962 strong buffers in
four clusters put every eastern run's two segments through the same few
gcells at the field's corners and at the channel mouths, and the global
route needed all 30 rounds and 24% more wire to leave them without
overflow. Everything else was detoured with them: the worst setup is now
the snoop router's requests into slice 3 (-744 ps), and hold at FF misses
by up to 279 ps in the western channels, where the clock and the data took
different detours.

Decision. The repeaters are taken out again (flow/top/tsv_buffers.tcl as in
top-grt-r25); the eastern runs need repeaters that are spread along their
runs, or registers nearer their pins, not two shared points. The detailed
route goes on from top-grt-r25.
