top-route-r43: the top with a scan enable tree, at the present RTL
====================================================================

``swe_top`` from synthesis of the present RTL (the count clear's age held in
reset, 8d652c7), with the scan enable built as a tree after global
placement, ties at the constant outputs' pins and the flow's enable budget
at five functional cycles (42fc09f), then its timing ECO::

    make top-eco
    signoff run signoff/swe_top.toml -j 6 --record --out build/signoff/swe_top

.. image:: img/top_eco_r43.png

The database after the timing ECO: slices blue, flops red, logic green, the
TSV keep-out pink.

Scan enable
-----------

The tree takes the 9,037 loads behind the port buffer in three levels: 512
``BUFx4`` leaves (at most 24 loads each), 64 and then 8 ``BUFx8``. The 204
spare flops hang on their nearest leaf. On the global routes, timed with the
shift mode's constraints, the enable reaches ``u_slice3/scan_en`` at 6.81 ns
against 9.32 ns required (+2.50 ns); top-signoff-r4 read -2.364 ns on the
chain of 55 buffers that repair had built::

    5890.91 ^ scan_en (in)
    5923.26 ^ input3537/Y (BUFx5_ASAP7_75t_L)
    ... 5 wire repeaters ...
    6567.28 ^ scan_enable_2_7/Y (BUFx8_ASAP7_75t_R)
    6645.27 ^ scan_enable_1_61/Y (BUFx8_ASAP7_75t_R)
    6796.52 ^ scan_enable_0_511/Y (BUFx4_ASAP7_75t_R)
    6814.57 ^ u_slice3/scan_en (swe_slice)       2501.51 slack (MET)

Seven constant ``apb_prdata`` bits now come from a tie at their pin, where a
``BUFx2`` in the register block drove 500 um of wire (680 ps of slew).

Route
-----

Global route left no overflow (1,411,131 um). The detailed route ended with
0 markers after 21 min 38 s on twelve threads.

Timing ECO
----------

A first ECO (top-eco-r43a) repaired hold to a 20 ps margin and kept the
wires of the clock nets that it did not touch. Hold repair stuck at
``l3_req_valid[7]`` into ``u_slice7`` and spent 9,372 cells on paths within
the margin, two of them ``HB4xp67`` in series on TSV inputs, which after the
reroute missed setup by 95.8 ps. It was dropped. The ECO kept at a 5 ps
margin (top-eco-r43) holds the register block's paths, which the clock
wires kept in place now leave at -1.5 ps (top-eco-r41: -24.9 ps):

==============================  ===========  ===========  ============
figure (flow's constraints)     top-eco-r41  top-eco-r43a top-eco-r43
==============================  ===========  ===========  ============
cells added or resized          1,106        9,372        1,427
setup at SS                     -32.1 ps     -95.8 ps     -27.0 ps
hold at SS / FF                 -13.0/-24.9  -17.2/-44.1  +2.1/-29.1
worst hold at FF, register blk  -24.9 ps     n/a          -1.5 ps
slew and load misses            444          331          349
routing markers                 1            2            1
==============================  ===========  ===========  ============

The worst hold at FF is on the L3 inputs behind their port buffers into the
slices (``l3_req_valid[7]`` to ``u_slice7``, whose Liberty hold is 107 ps),
which hold repair does not mend. Most slew misses are channel 3's and 7's
receive beat flops along the spine's edge.

Not done
--------

Sign-off of this database was started and had not ended at this record's
commit. No B0 top ECO was run on it.
