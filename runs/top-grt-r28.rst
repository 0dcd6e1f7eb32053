top-grt-r28: the register block spread into the strips (not kept)
=================================================================

The placement of top-grt-r27 again from its global placement, with one
change (67117e8): the register block drawn into the spine's west end and
the first 40 um of the strips beside the keep-out, to relieve the west end
where top-grt-r27 overflowed. Command: ``make top-grt
TOP_WORK=build/flow/swe_top_r28`` from top-grt-r27's floorplan.

.. image:: img/top_grt_r28.png

The tree's database with the gcells that overflowed after five rounds in
magenta: the strips' west ends and the slices beside them.

What the tools said::

    3_5_place_dp   spare groups: 203 (14 in u_apb_regs/*), 134 SDFHx1, 5.24% of the cells
    4_1_cts        region apb0north: feed of 33 um, apb0south: 92 um
                   [INFO RSZ-0032] Inserted 2654 hold buffers.
    4_corners      slow setup: worst slack -65.2, fast hold: worst slack -3.7
    5_1_grt        congestion after 5 rounds: 12705 gcells (top-grt-r27: 1223)
                   most named nets: tsv_tx_beat (10,564 mentions), scan_in and scan_out,
                   the router's and the register block's nets

=====================================  ===========  ===========
                                       top-grt-r27  top-grt-r28
=====================================  ===========  ===========
setup WNS after the tree (ps)          -62.5        -65.2
hold WNS at FF after the tree (ps)     -5.0         -3.7
gcells overflowing after 5 rounds      1,223        12,705
=====================================  ===========  ===========

Diagnosis. The strips hold the port buffers of the western channels' TSV
pins, beside the field's first column. The block's cells took their place,
the buffers were legalized away from their pins, and the channels' wires
went round over slices 0 and 4, where only M6 and M7 are free. The route
was stopped after five rounds, and the script went back to the west end
alone (the change of top-grt-r27), whose global route was then run again
to its end.
