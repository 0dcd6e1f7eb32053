top-grt-r23: mirrored clock trunks, scan stitched after placement, eastern runs without port buffers
=====================================================================================================

The top placed again from synthesis on the views of the ECO'd slice
(slice-eco-r7), in a work folder of its own, with three changes made from
the diagnosis of top-grt-r22:

- Clock. The trunk splits at the spine's axis west of the TSV field into
  two mirrored trunks, one in each strip, so that no feed of a slice tap or
  a register region crosses the field (flow/top/clock_trunk.tcl).
- Scan. The top's chains are stitched after the global placement with its
  pins placed (POST_GLOBAL_PLACE_TCL), no longer after the placement
  without them, so that chain neighbours no longer pull registers away from
  their logic.
- Eastern TSV runs. The port buffer of each run of channels 3 and 7 was
  removed, so that the run went from the TSV pin straight to its register
  (1,208 port buffers). This change is taken back after this run.

.. image:: img/top_grt_r23.png

The global route database with its last overflowing gcells in magenta.
The snoop router's queues now stand as five clusters in the spine east of
the field, beside the slice pins they serve.

What the tools said::

    4_1_cts    [INFO FLW-0986] slow: slice clock pins 423 to 425 ps, register mean 691 ps
               regions 683 to 701 ps at SS (clk), 458 to 475 ps at FF
               [INFO RSZ-0032] Inserted 2110 hold buffers.          (top-grt-r21: 5941)
    4_corners  slow setup: worst slack -58.8, total negative slack -1000.3
               slow hold: worst slack 5.4;  fast hold: worst slack -5.9
    5_1_grt    congestion reports: 415 / 191 / 177 / 191 / 155 after rounds 5 to 25
               [INFO GRT-0096] Total 98 (M6 80, M4 13)
               [INFO GRT-0303] Global routing runtime = 02:55:32
    5_1_corners  slow setup: worst slack -1337.9, total negative slack -123750.2
                 slow hold: worst slack -245.1;  fast hold: worst slack -204.7

======================================  ===========  ===========
                                        top-grt-r22  top-grt-r23
======================================  ===========  ===========
setup WNS at SS after the tree (ps)     -440.2       -58.8
setup TNS at SS after the tree (ps)     -5,040       -1,000
hold WNS at FF after the tree (ps)      -5.2         -5.9
hold buffers                            5,941        2,110
overflow after 30 rounds (tracks)       0            98
global route time                       1 h 17 min   2 h 56 min
setup WNS at SS, global route (ps)      -632.5       -1,337.9
hold WNS at SS, global route (ps)       -279.6       -245.1
======================================  ===========  ===========

What each change did.

- The stitch after placement fixed the snoop router's queue 7: its count
  registers stand at x 453 to 455 um beside their queue, where one of them
  stood at x 32 um in top-grt-r22. The path into it no longer appears
  among the worst.
- The mirrored trunks bring all eight slice clock pins within 2 ps of each
  other at the tree (423 to 425 ps) and all clk regions within 18 ps.
  After the tree the worst setup path is a snoop input into the router's
  port registers at the west edge, as in top-cts-r16.
- Without their port buffers the eastern runs did not route any shorter.
  The worst output runs have guides of 1.1 to 1.3 mm (``tsv_tx_beat[2209]``,
  ``tsv_tx_beat[944]``): they wander along the die's edge channels and up
  and down the 6 um channel where their registers stand. The register end
  is the congested one: the two 6 um channels beside slices 3 and 7 hold
  1,230 registers and about 1,200 inverters of those channels, and every
  TSV run and every net to the slice's pins must climb out of a channel or
  run along it to its mouth.
  The overflow that was left sits at those channel mouths (x 450 to 500 um,
  y 100 to 120 and 180 to 200 um).
- Hold. The worst misses are channel 3's TSV inputs. Their register region
  is fed from the north trunk at x 409 um over a wire to its root at the
  channel's mouth that the route detours, and its first delay buffer takes
  240 ps where the tree's estimate gave 20. Without its port buffer the
  input arrives about 30 ps earlier too, and the run is dont_touch, so no
  hold repair reaches it.

Decision. The port buffers of the eastern runs come back (flow/top/
tsv_buffers.tcl as in top-grt-r22), because removing them made hold worse
and did not shorten the routes. The mirrored trunks and the later stitch
stay. The next placement of the top must give channels 3 and 7 more room
than the 6 um channel at the register end, for example by placing their
registers in the spine under their slice and keeping their runs over the
slices with an M6 blockage at the field's east edge, and the channel
regions' feeds must not cross congested ground.

Not run: detailed routing of this global route (98 tracks left, timing far
from met).
