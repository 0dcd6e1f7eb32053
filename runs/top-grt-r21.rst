top-grt-r21 and top-grt-r22: TSV pins spread over their parts
=============================================================

The top placed again from its floorplan, with the rows of the TSV pin
pattern 1.152 um apart (18 M6 tracks) instead of 0.768 um. Each half part
of the field then holds 22 rows, and a channel's 610 pins need 28 of the 30
columns in its part. Everything else is as in top-grt-r20: the same views
of the placed slice, no M7 straps over the field, four threads to the tree
and eight for global routing, in a work folder of its own.
top-grt-r22 is the global route of the same tree with 30 rounds in place of
ten.

.. image:: img/top_grt_r21.png

The global route database of top-grt-r21 with its overflowing gcells in
magenta: the pins (black) now cover the field.

What the tools said::

    TSV pins in 10 um of x      r20: up to 268      r21: up to 180, none of the field's x left empty
    top-grt-r21 4_corners  slow setup: worst slack -440.2;  fast hold: worst slack -5.2
                [INFO RSZ-0032] Inserted 5941 hold buffers.
    top-grt-r21 GRT-0096   M6 10, M7 16, M4 9, M5 9, M2 4, M3 1;  Total 49
                congestion reports: 316 after round 5, 88 after round 10
    top-grt-r21 5_1_corners  slow setup: worst slack -668.8;  slow hold: worst slack -163.2
                             fast hold: worst slack -131.9

=========================  ===========  ===========  ===========
global route               top-grt-r20  top-grt-r21  top-grt-r22
=========================  ===========  ===========  ===========
rounds                     10           10           30
overflow (tracks)          204          49           0
on M7                      129          16           0
setup WNS at SS (ps)       -578.0       -668.8       -632.5
hold WNS at FF (ps)        -76.3        -131.9       -238.7
=========================  ===========  ===========  ===========

Spreading the pins took the overflow down by three quarters, and what is
left is no longer on M7 inside the field: small spots at the field's
edges over the fourth column's part and in the strips beside the field at
x 260 to 300 um, on M4 to M7. The overflow was still falling quickly
after ten rounds, so top-grt-r22 gave the router 30, and it routed with
no overflow: 316 tracks after round 5, 88 after round 10, 3 after round
15, 1 after round 20 and none at the end, in 1 h 17 min. This is the first
global route of the top without overflow (DR-17). It is not yet routed in
detail, because its timing is far from met::

    top-grt-r22 GRT-0096   Total  0 / 0 / 0
                5_1_corners  slow setup: worst slack -632.5, total negative slack -61887.9
                             slow hold: worst slack -279.6;  fast hold: worst slack -238.7

Timing got worse. The worst paths are the eastern TSV runs of channels 3
and 7, whose port buffer drives the whole run to the register
(``tsv_rx_tag[15]``: 117.8 fF, 2.8 ns of slew at ``u_channel3``), and the
pins of those channels now stand up to 30 um further west. These runs have
no repeaters, to keep the strips beside the field free; with the global
route's detours they are far too slow, and the next placement needs
repeaters or registers nearer the field on them. The snoop router's queue
7 keeps its long path as in top-grt-r20. In top-grt-r22 hold fails too,
by up to 280 ps at SS on the registers of channel 5: the longer routes of
30 rounds make the register regions' clock roots later than the tree's
estimate, the mismatch that the top's timing ECO rebalances after the
route. The overflowing gcells shown above are those of top-grt-r21; the
congestion report of top-grt-r22 is empty.

Diagnosis on the database of top-grt-r22 (an OpenSTA session with its
global route parasitics):

* Eastern TSV runs. Each is one net from a port buffer at the pin to a
  fixed register in the channel at x 489 um, about 320 um apart, routed
  700 to 745 um long (117 fF, 2.2 ns of slew). 170 TSV inputs and 371
  outputs of channels 3 and 7 carry more than 60 fF; no other channel has
  a net above 40.4 fF. The runs are marked dont_touch by the TSV buffer
  script, so no repair reaches them, and 563 of the 1,220 runs have guides
  that reach a die-edge channel. The spine between the field's east edge
  and the channel mouth (x 403 to 488 um) is 12% used, which leaves room
  for a repeater at each end of that stretch.
* Snoop router, queue 7. The path crosses the die between x 190 and 470 um
  four times (about 1,240 um). The capture register stands at the west
  edge beside its scan neighbours while its queue sits at x 480 um, and the
  launch register's region clock is 333 ps later than the capture's.
* Hold. Region 1south's clock arrives at 1,089 ps on average against 821 to
  886 ps for the other register regions. Its feed from
  ``clkbuf_trunk_registers1`` crosses the TSV field and was routed 391 um
  for a 72 um distance, and the first delay buffer then takes 220 ps on the
  slow input slew. ``clkbuf_trunk_column1_out`` is routed 420 um, which
  makes the clock pins of slices 1 and 5 75 to 145 ps later than the other
  six. 1,119 of the hold misses are in region 1south.

The next placement therefore keeps repeaters on the eastern runs at the
field's edge and the channel mouth, keeps each snoop queue's registers
with its logic, and feeds the south register regions and slice taps without
crossing the field, before the top is routed in detail.
