top-grt-r30: the register block in the spine's east end, through its tree
==========================================================================

``swe_top`` from synthesis with the top RTL and scripts of ac82d7e (the
register block drawn into a 40 um box at the spine's east end, the pclk feed
repeated in both strips, two spare flops in the register block's groups),
on a new machine, with slice views written from the tree database of
slice-route-r8::

    make top-place SLICE_ABSTRACT_DB=.../swe_slice/base/3_2_place_iop.odb
    make slice-abstract SLICE_ABSTRACT_DB=.../swe_slice/base/4_cts.odb
    make top-grt TOP_ROUTE_THREADS=6

Four threads to the tree and six for global route, beside the slice flow.
An earlier run of the same top (top-grt-r29, views from an older routed
slice) reached the end of its global route iterations and was stopped by
the end of its session before any timing was reported; its build folder
was lost with its machine. Its congestion figures, read from its log
during that session, are quoted below. This run's global route ended
with no overflow after 20 extra rounds.

.. image:: img/top_cts_r30.png

The tree database (``4_cts.odb``).

Placement and tree
------------------

::

    [INFO FLW-0991] register block: 4771 cells drawn into the spine's east end
    [INFO FLW-0990] eastern TSV runs: 1208, 4502 repeaters removed, 1826 cells placed at their ends, 1208 run repeaters
    spare groups: 218 (185 on the grid, 4 to cover gaps, 29 in u_apb_regs/*)
    spare cells: 5413 (181 SDFHx1)
    spare area: 415.6 um2, 5.68% of 7318.6 um2 of cells
    largest distance from a cell to a group: 14.7 um
    [INFO FLW-0988] region apb0north: feed of 32 um, at least 0 buffers
    [INFO FLW-0986] slow: slice clock pins 425 to 427 ps, register mean 614 ps
    [INFO RSZ-0032] Inserted 2415 hold buffers.
    slow setup: worst slack -26.2, total negative slack -26.2
    fast hold: worst slack -2.3, total negative slack -4.9
    u_channel7/slice_rst_n$_SDFFE_PP0P_/SI   -26.17 (VIOLATED)

The pclk feeds to the register block's regions are 27 to 32 um, against
825 um in top-signoff-r1. The one setup miss after the tree is a scan link
(the SI pin of ``u_channel7/slice_rst_n``), and the next clk endpoint has
+0.08 ps.

=====================================  ===============  ==============  ==============
figure                                 top-grt-r27      top-grt-r29     top-grt-r30
=====================================  ===============  ==============  ==============
register block                         west end         east end        east end
tree: SS setup / FF hold               not recorded     -60.8 / -0.9    -26.2 / -2.3
overflowing gcells after 5 / 10 / 15   1,223/548/313    395/122/6       see below
=====================================  ===============  ==============  ==============

Moving the register block out of the west end cut the global route's
overflow by a factor of 3 to 50 at each round. In top-grt-r29 the last
hot spots lay in the south strip at x 300 to 500 um, where channel 7's
runs pass over slice 6.

Global route
------------

The route took 1 h 8 min on six threads and ends with no overflow::

    M6             3155811        783423           24.82%             0 /  0 /  0
    M7             4780574        469238            9.82%             0 /  0 /  0
    Total         12912077       2613157           20.24%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1651446 um

The stage repairs nothing after global route at the top, so its timing is
that of the tree on the global routes::

    slow setup: worst slack -505.4, total negative slack -14183.4
    fast hold: worst slack -52.2, total negative slack -6826.8
    tsv_tx_beat[2069] (output)                 -505.44 (VIOLATED)
    tsv_tx_beat[2050] (output)                 -387.97 (VIOLATED)
    spare_186_sdfhx1_0/SE                       -52.09 (VIOLATED)
    u_channel5/slice_rx_beat[125]$_DFF_P_/D     -51.73 (VIOLATED)

The worst setup endpoints are TSV output ports, so the eastern runs still
miss their 330 ps budget on the global routes with one repeater each; the
path of each port was not read in this session. Hold misses by 52 ps at FF
on spare flops' scan enables and channel 5's inbound beat registers.

Not run
-------

The paths of the TSV output misses, detailed routing and sign-off of the
top; the top has not been routed since top-route-r24.
