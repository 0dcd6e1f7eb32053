top-closure-r44: the top laid out again for the core reset's marker
==================================================================

The top's RTL changed (the core reset's marker rises a ``clk`` cycle after
the reset, the ``pclk`` side takes it through a third flop, the counts are
cleared 20 cycles after the reset and the marker falls 3 cycles after that),
so the top ran again from synthesis through both ECO rounds, then the slice's
and the top's sign-offs of both revisions, from the slice's unchanged tree
(slice-route-r13, its abstract as before)::

    make top-closure
    signoff run signoff/swe_slice.toml -j 3 --record --out build/signoff/swe_slice
    signoff run signoff/swe_slice_b0.toml -j 3 --record --out build/signoff/swe_slice_b0
    signoff run signoff/swe_top.toml -j 6 --record --out build/signoff/swe_top
    make b0-synth-top
    make top-b0 B0_TOP_THREADS=8
    signoff run signoff/swe_top_b0.toml -j 7 --record --out build/signoff/swe_top_b0
    make checks

.. image:: img/top_closure_r44.png

The database after the closure ECO: slices blue, flops red, logic green,
the TSV keep-out pink.

Why
---

A poisoned line that L3 takes shortly before a core reset was lost in B0:
its count change and the marker reached ``pclk`` together, the flag's set
term was masked by the marker, and the count was cleared before the marker
ended. The B0 run ``b0_reset`` now sweeps 40 such lines, 1 to 10 ``clk``
cycles before a core reset at every ``pclk`` phase, and on the B0 RTL before
the change it lost 6 of them (resets 1 to 3 cycles after the line). The
change touches only top modules, so the slice keeps its layout.

Runs
----

=================  ==========================================================
run                result
=================  ==========================================================
top-route-r44      synthesis to detailed route; global route -52.4 ps setup
                   at SS (snoop router), -18.9 ps hold at FF; detailed
                   route 22 min 26 s on twelve threads, 0 markers
top-eco-r44        1,732 cells added or resized, 3,366 nets routed again,
                   1,180 clock nets keep their wires; -64.0 ps setup
                   (``u_snoop_router/slice_req_valid[7]``, then the
                   counters' clear into 384 count flops, about -20 ps) and
                   -24.2 ps hold at FF after its route, 1 marker
top-closure-r44    41 threshold-voltage swaps and 510 delay cells (544 cells,
                   1,039 nets): +2.5 ps setup at SS and -21.5 ps hold at FF
                   by the flow's extraction, 1 marker as before
top-b0-r7          the B0 ECO on top-closure-r43's successor: 27 spare cells
                   (8 flops, 8 keep, 8 next, 3 buffers for
                   ``apb_pwdata[3]``; this netlist reads no compare's
                   complement, so no inverter), 1 marker, A0's
=================  ==========================================================

Sign-off
--------

slice-signoff-r13 and slice-b0-signoff-r4, with the bench as it now is:
SIGNOFF PASS with 27 and 29 checks, figures as before (setup +22.9 and
+23.2 ps at SS, hold +3.1 and +2.3 ps at FF).

top-signoff-r6 (``--record``), on top-closure-r44: SIGNOFF OPEN, 24 checks
passing (DRC, LVS, equivalence, RTL comparison, bench, coverage, mutants,
gatesim with 24 runs, crossings, power, levels, goals and the constraint
checks). Open, each under its pending row::

    setup/func/SS   -12.6 ps, 7 endpoints: l3_req_valid[6] into u_slice6 the
                    worst, l3_req_valid[7] into u_slice7 among them
    hold/func/FF    -13.7 ps, 36 endpoints: tsv_rx_beat[429] to
                    u_channel1/slice_rx_beat[141] the worst
    hold/func/TT    -4.3 ps, 2 endpoints
    slew/func/SS    370 pins (u_channel3/slice_rx_beat[87]/D 0.53 ns the worst)
    capacitance     output9266/Y 105 fF against 92.2
    drop            7.55% VDD, 7.83% VSS (u_channel3/_0703_, 504.9, 184.1 um)
    routing         1 M2 spacing marker at (410.35, 165.59) um
    clock slew/TT   83.6 ps at u_stat_counters/uncorrectable_gray[6]/CLK

Against top-signoff-r5 the worst setup went from -35.8 ps (``scan_in[48]``)
to -12.6 ps and the worst hold at FF from -5.2 to -13.7 ps; the hold misses
are on TSV receive inputs, which neither ECO round touches. Mutants: caught
within both bars; survivors 14 (the count clear's age compare inverted: no
bench run sees the early clear now that no fill can end under the marker),
27, 91 and 106.

Own checks (``make checks``): reset, scan shift at both levels (58 chains,
0 mismatches), scan isolation and the top's layout (12.1% SLVT, 5.67%
spares, 14.6 um farthest) pass; layout_slice is its listed 53.3%. Flat
timing on top-signoff-r6 with slice-signoff-r13: setup -27.6 ps at SS in the
functional mode (25 endpoints, 15.0 ps worse than the levels alone) and hold
-12.6 ps at FF (162 endpoints), listed; the shift mode's setup +408 ps.

top-b0-signoff-r3 (``--record``), on top-b0-r7: SIGNOFF OPEN, 25 checks
passing, among them equivalence with the B0 synthesis, the RTL comparison,
frozen, bench and gatesim with the twelve B0 runs, coverage, mutants
(survivors 7, 27, 29, 32; control 91, 101, 105), LVS and DRC. Open: A0's
slack (-12.2 ps setup, -14.2 ps hold at FF), drop, marker and clock pin,
and slew on 378 pins at SS: A0's, and the keep cells' ``apb_pwdata[3]``
pins at 0.40 ns, which three repeaters at each quarter of the way did not
bring under 320 ps; their ``apb_reset`` pins, on the nearest buffered copy,
now pass.
