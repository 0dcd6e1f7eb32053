handoff-r1 and xor-r1: first hand-off views and the layout XOR's trials
=======================================================================

handoff-r1 is ``make handoff HANDOFF_TOP_WORK=build/flow/swe_top_r24`` at
8a4213d, on one thread: the A0 set of views from the slice after its timing
ECO (slice-eco-r7) and the first routed top (top-route-r24). It took
1,097 s, 5 minutes for the slice and 13 for the top. handoff-r2 built the B0
slice's views from the first B0 slice (slice-b0-r1) by the same recipe in
270 s (721d3d5). No B0 top existed, so its views were not made.

xor-r1 and xor-r2 are trials of the layout XOR (scripts/checks/layout_xor.py,
33851a6) on a copy of an A0 layout with one cell moved, which it must fail:

===================================  ============================  =========  ======
comparison                           result                        time       memory
===================================  ============================  =========  ======
A0 slice, one inverter moved          fails on 14 front-end layers  249 s, 1   0.4 GB
                                                                   thread
A0 top, one cell moved                fails on 15 layers            39 min, 2  1.8 GB
                                                                   threads
B0 slice (slice-b0-r1) against A0     passes: nothing below M1      274 s      \
===================================  ============================  =========  ======

The XOR compares the flattened layouts in tiles of 25 um. A first version
that flattened the whole top at once passed 14 GB and was stopped. The self
test (``make checks-selftest``) builds a small layout at test time and needs
the moved-cell copy to fail and a metal-only copy to pass.

Not run: the B0 top's views and its XOR, since no B0 top database exists.
The three SPEF files of a level are the same, since ASAP7 has one set of
extraction rules.
