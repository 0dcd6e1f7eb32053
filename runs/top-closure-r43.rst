top-closure-r43: the closure ECO on top-eco-r43
==============================================

A second ECO round on the timing ECO's routed top (top-eco-r43), which
changes only the cells on the paths that miss and routes only their nets
again, then the top's sign-off and B0's ECO on its result::

    make top-closure
    signoff run signoff/swe_top.toml -j 6 --record --out build/signoff/swe_top
    make top-b0 B0_TOP_THREADS=10
    signoff run signoff/swe_top_b0.toml -j 12 --record --out build/signoff/swe_top_b0

.. image:: img/top_closure_r43.png

The database after the closure ECO: slices blue, flops red, logic green,
the TSV keep-out pink.

Why
---

The first round's hold repair left the L3 request valid inputs at -10.4 to
-29.1 ps of hold at FF into the slices (flow extraction), where each
reaches its slice through one port buffer and the slice's view asks for up
to 107 ps of hold at the pin. The same pins had 77 to 92 ps of setup slack
at SS. Setup missed on nine endpoints, eight of them in the snoop router's
merge (-18.9 ps at ``merge_valid``).

What it did
-----------

Setup repair by threshold voltage alone, which keeps every pin and wire,
swapped 7 cells and cleared the snoop router's endpoints. A first try that
could also size and buffer stopped with RSZ-0074, since a resized net takes
its parasitics from guides that need not reach all its pins. The one setup
miss left is ``scan_in[48]`` into the scan input of
``u_channel7/slice_rst_n`` (-27.0 ps), a port path whose wire already runs
through five ``BUFx16f`` repeaters.

Each slice input pin and register block flop that missed hold got the
smallest chain of ``HB1`` to ``HB4`` delay cells that brings its hold to
8 ps while its setup keeps 15 ps (sign-off had read the L3 inputs about
7 ps better in hold and 9 ps worse in setup than this extraction). 72 cells:

=============================  ================  ==================  ========
pins                           hold at FF (ps)   setup at SS (ps)    cells
=============================  ================  ==================  ========
``l3_req_valid``, slices 0-5   -18.3..-10.4 to   76.9..83.5 to       HB2/HB3
                               +10.0..+15.5      17.9..34.2
``l3_req_valid``, slice 6      -24.7 to +6.2     87.8 to 27.2        HB3
``l3_req_valid``, slice 7      -29.1 to +1.4     92.1 to 32.5        HB3
63 L3 data bits, slices 4, 5   -1.8..-0.0 to     about 285 to 254    HB1
                               +10.4..+13.6
register block, 1 flop         -1.5 to +9.8      3,688 to 3,661      HB1
=============================  ================  ==================  ========

For slices 6 and 7 the next size (``HB4``) would have left setup under
15 ps, so their hold stops short of the margin. ``u_slice7/l3_fill_ready``
(-1.3 ps) got no cell, since the smallest broke the setup margin.

Route
-----

79 cells were added or resized and 144 nets routed again. The first
detailed route stopped on pin access (DRT-1231) at
``u_snoop_router/gen_queue[6].u_queue/entry[0][25]``'s scan input, the
pin that stopped the first B0 ECO on top-eco-r43 as well; the second, with
that net's wires taken off too, ended in 15 min 50 s on eight threads with
the one marker that top-eco-r43 had.

==============================  ===========  ===============
figure (flow's extraction)      top-eco-r43  top-closure-r43
==============================  ===========  ===============
setup at SS                     -27.0 ps     -27.0 ps
setup TNS at SS                 -67.6 ps     -27.0 ps
hold at SS                      +2.1 ps      +3.4 ps
hold at FF                      -29.1 ps     -12.5 ps
routing markers                 1            1
==============================  ===========  ===============

The worst hold at FF by this extraction is now on channel 5's and 4's
receive beat flops (-12.5 ps), which the first round left to itself since
delay cells on the TSV input wires broke their slew (top-eco-r41).

Sign-off
--------

top-signoff-r5 (``--record``), on top-closure-r43 with slice-signoff-r12:
SIGNOFF FAIL, 23 checks passing, among them DRC, LVS, equivalence with
the top's synthesis, bench (16 items), coverage, mutants, gatesim (24 runs,
the backpressure run with its longer credit delay among them), crossings,
exceptions, levels and the goals::

    SIGNOFF FAIL swe_top (not signed off): 23 passed; failed: rtl; open:
    routing, ir, slack, clocks, electrical

- rtl failed only on its pending row, which no longer had a miss under it:
  the layout is of the present RTL. The row is removed.
- slack: setup -35.8 ps at SS in the functional mode on one endpoint
  (``scan_in[48]`` to ``u_channel7/slice_rst_n``'s scan input, 616 um from
  its port); hold -5.2 ps at FF on 6 endpoints in each mode, TSV receive
  inputs into channel 5's and 4's receive flops. The shift mode's setup,
  the scan enable's included, and hold at SS and TT pass. The L3 inputs'
  hold, -22.2 ps at FF in a sign-off of top-eco-r43 that was stopped before
  its end, passes.
- electrical: 347 slew pins at SS, 35 at TT, 27 at FF; two output buffers
  at 97.7 and 94.0 fF against 92.2. The worst runs are TSV receive runs of
  channels 3 and 7, each driven from its repeater at x = 330 um by one
  ``BUFx6f`` over about 165 um to its flop (509 ps).
- ir: 7.76% on VDD, 7.72% on VSS, at channel 3's registers.
- routing: one M2 spacing marker at the slice abstract's edge
  (410.35, 128.21 um).
- clocks: ``spare_100_sdfhx1_0/CLK`` at 78.9 ps of slew at TT against 60.

The mutants run's survivors are 27, 91 and 106; mutant 14 (the count
clear's age compare) is now caught.

Own checks (``make checks`` parts on these databases): scan shift of the top
(58 chains, 0 mismatches), scan isolation (0 differing flops) and the top's
layout (57,802 cells, SLVT 13.0%, spares 5.33% and 15.0 um at most,
channels 12.00 um) pass.

B0 on this database
-------------------

top-b0-r4, the B0 ECO as it stood (24 spare cells, 48 nets), routed with
A0's one marker. Its sign-off (top-b0-signoff-r1, the first of a B0 top)
was stopped once it had shown three failures: equivalence
(``u_apb_regs.apb_prdata[0]`` differs from the B0 synthesis), the RTL
comparison, and the gate-level ``b0_flag`` and ``b0_flag_clear`` runs, in
which ``IRQ_STATUS`` bit 0 never read the flag. A0's netlist reads bit 0
through an OR3 of the two inputs of the NOR that makes the compare, so the
ECO's rewiring of the compare's loads left that read on the compare. The
unread ``apb_pwdata[3]`` reached the flag's cells from its west-edge port
with 1.35 ns of slew.

top-b0-r5 rewires every OR that reads both inputs of a compare's NOR to the
flag's complement from a spare ``INVx1`` and repeats ``apb_pwdata[3]`` with
two spare ``BUFx2``: 27 spare cells, 55 nets, 14 min of detailed route on
ten threads, A0's one marker. Its sign-off, top-b0-signoff-r2::

    SIGNOFF FAIL swe_top_b0 (not signed off): 24 passed; failed: mutants,
    routing, ir, slack, clocks, electrical

Equivalence with the B0 synthesis, the RTL comparison, gatesim (20 runs),
bench, coverage, frozen, LVS and DRC pass. Slack, drop and the marker are
A0's. Slew has 364 pins at SS, the flag's keep cells on ``apb_reset``
among them (0.59 ns). Mutants catch 25 of 30 against 85%; the survivors 7
and 25 are caught in A0's sign-off by runs that the B0 list leaves out.
