top-place-r8 and top-place-r9: the eastern TSV runs leave the spine (DR-17)
============================================================================

Three placements of ``swe_top``, each judged by a separate global route of
two rounds with ``-allow_congestion`` and the stage's layer settings (two
threads, about four minutes), against top-grt-r11 (22,548 tracks after two
rounds). The top now reads the views of the routed slice (slice-route-r2).

.. image:: img/top_place_r9.png

top-place-r9 with every overflowing gcell of its separate global route in
magenta. Macros are blue, flops red, logic green.

What the tools said::

    top-grt-r11 (registers at the spine edge)         Total  22548   M6 14615
    top-place-r8 (eastern registers in the channel)   Total   9737   M6  5122
    top-place-r8 with its buffers moved by hand       Total   9350   M6  4195
    top-place-r9 (quarters swapped, runs unbuffered)  Total   1902   M6   391
    [INFO FLW-0962] u_channel3: 608 registers beside u_slice3 in 390 rows
    [INFO RSZ-0038] Inserted 5910 buffers in 1686 nets.
    [INFO FLW-0990] eastern TSV runs: 1208, 4282 repeaters removed, 1826 cells placed at their ends
    spare area: 370.5 um2, 5.42% of 6839.3 um2 of cells
    largest distance from a cell to a group: 15.3 um

Diagnosis and fixes.

- top-place-r8. The channel registers of slices 3 and 7 moved from the spine
  edge to the 6 um channel on the slice's west side, spread over its 390
  rows, so that each run crosses slice 2 or 6 at its register's height. The
  overflow fell to 9,737 tracks, but the port buffers and about 600
  repeaters of those runs stood in the spine just east of the field, between
  the ends of the runs (image below), and their wires still entered the field
  from the east on M6.
- The same placement with those cells moved to the ends of their runs by a
  separate script gave 9,350 tracks. The congestion report then showed the
  rest of the overflow on M6 over slices 2 and 6 at 12 to 22 um from the
  spine and in the strips: the third column's registers, at slice 2's spine
  edge, ran up to 190 um along the strips to the third quarter of the field.
- top-place-r9. The third column takes the field's eastern quarter, which
  lies under slice 2's west end, and the fourth column the quarter west of
  it. After the placer's repair, each eastern run keeps its port buffer
  beside its TSV pin and its inverter beside its register, with a BUFx12f or
  INVx11 driving the run and no repeater between (4,282 removed), and the
  run is kept from later buffering. The overflow fell to 1,902 tracks after
  two rounds, 391 of them on M6, in small spots at the port buffers of the
  fourth column's runs in the strips.
- The top's scan chains are cut in bands by height, and the topmost band
  held only the channel registers, so that its chain ended 490 um east of its
  scan_out (-452 ps before the tree). The stitch now counts the channel
  registers at the spine edge of their row, and every chain ends near the
  west edge again.

.. image:: img/top_place_r8.png

top-place-r8: the port buffers and repeaters of the eastern runs in the
spine east of the field, and the overflow at the field's east edge.

Not checked here: the tree, the flow's own global route and everything after
it (top-grt-r13).
