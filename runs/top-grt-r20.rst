top-grt-r20: no M7 straps over the TSV field
============================================

The top built again from synthesis to global route (``make top-grt``, four
threads to the tree and eight for global routing) with the grid's M7 straps
stopped at the field's edges, on views of the new slice of this pass
(placed slice, slice-grt-r5) and with the TSV pins on the track grids. It
took 1 h 12 min from the top's synthesis to its global route database.

.. image:: img/top_grt_r20.png

The global route database with the overflowing gcells in magenta: slices
blue, the TSV keep-out pink with its pin columns in black, the top's flops
red and logic green.

What the tools said::

    [INFO FLW-0980] slice clock pins at 390 to 394 ps, slice tree 300 ps, register target 692 ps (slow)
    [INFO RSZ-0032] Inserted 6100 hold buffers.
    4_corners    slow setup: worst slack -326.7, total negative slack -9630.5
                 fast hold: worst slack -2.5, total negative slack -24.5
    GRT-0096     M5  0 /  2 /  53
                 M7  0 /  2 / 129
                 Total  3 / 5 / 204
    5_1_corners  slow setup: worst slack -578.0, total negative slack -20622.8
                 slow hold: worst slack -88.7;  fast hold: worst slack -76.3

=========================  ===========  ===========  ===========
global route, 10 rounds    top-grt-r18  top-grt-r19  top-grt-r20
=========================  ===========  ===========  ===========
overflow (tracks)          365          312          204
on M7                      175          157          129
setup WNS at SS (ps)       -454.0       -530.0       -578.0
hold WNS at FF (ps)        -96.3        -141.5       -76.3
=========================  ===========  ===========  ===========

Overflow fell by a third. What is left lies in two spots, both vertical:
x 240 to 300 um, y 120 to 140 um (the field's south half) and y 160 to 180
um (across its north edge at 172.3 um). That is the fourth column's part
of the field (x 218 to 310 um), where the IO placer packed the 1,220 pins
of slices 3 and 7 into about 60 um next to their registers, up to 268 pins
in 10 um of x, and left x 218 to 250 um empty. The M7 wires that leave
those columns for the field's edges run out of tracks there. The third
column's pins are packed the same way (x 340 to 400 um).

Timing is no guide yet. The worst setup path is an eastern TSV run, whose
port buffer drives 117.5 fF with a slew of 2.4 ns at the register
(``tsv_rx_error[3]`` into ``u_channel3``), as in top-grt-r18. The snoop
router's head registers miss by 316 ps through a string of 20 rebuffer
cells that setup repair left after the tree. These wait for the timing ECO
on the routed top.

The detailed route of this database was started at seven threads and
stopped during its pin access, because the overflow and the setup misses
call for another global route first; it wrote nothing. The next run takes
rows 1.152 um apart in the pin pattern (18 M6 tracks, 22 rows to half the
field), so that each channel's 610 pins need 28 of the 30 columns in its
part (top-grt-r21).
