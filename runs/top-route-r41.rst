top-route-r41: the top with the timed scan enable and the delayed count clear
===============================================================================

``swe_top`` from synthesis of the RTL of f931264 (the count clear 16 cycles
after the marker rises, the B0 flag's nets kept, the scan enable timed with
ten functional cycles in the flow), from the slice's tree abstract, then its
timing ECO on the slice's final views (top-eco-r41) and a whole sign-off
(top-signoff-r4)::

    make top-final SLICE_ABSTRACT_DB=.../swe_slice/base/4_cts.odb
    make slice-abstract
    make top-eco
    signoff run signoff/swe_top.toml -j 6 --record --out build/signoff/swe_top

.. image:: img/top_eco_r41.png

The database after the timing ECO: slices blue, flops red, logic green, the
TSV keep-out pink.

Route
-----

The floorplan and scripts are those of top-route-r39. Global route left no
overflow (1,421,150 um). The detailed route ended with 3 markers, M2 spacing
between a net and the slice abstract's obstruction at x = 410.35 um, after
24 min 8 s on twelve threads.

Timing ECO
----------

The ECO added or resized 1,106 cells and touched 2,041 nets. Its first
detailed route stopped on DRT-1231 at
``u_channel5/slice_rx_beat[196]/SE``, a scan enable pin of channel 5's
registers, and a route started again in the same session left 6,255 markers
that no pass could mend. The next run rerouted that pin's net too and
stopped at another scan enable pin of the same registers in its third pass.
The ECO now routes every signal net again from its guides, as the first
route did: 20,616 markers after pass 0, one after pass 4 (the same M2
spacing at x = 410.35 um).

==============================  ===================  ===================
figure (flow's constraints)     routed (6_final)     after the ECO
==============================  ===================  ===================
setup at SS                     -74.9 ps             -32.1 ps
hold at SS / FF                 -70.6 / -48.6 ps     -13.0 / -24.9 ps
slew and load misses            690                  444
routing markers                 3                    1
==============================  ===================  ===================

Sign-off
--------

What the command said (cut to the failing items)::

    SIGNOFF FAIL swe_top (not signed off): 22 passed; failed: rtl, routing,
    levels; open: ir, slack, clocks, electrical

    fail setup/func/SS: -0.02625 ns, u_core_reset_sync/u_sync/q to
      u_channel3/slice_rx_valid; 7 of 24506 endpoints miss
    fail hold/func/FF: -0.024861 ns, u_apb_regs/u_swaps_sync/q[6] to
      u_apb_regs/swaps_reference[0][6]; 1076 of 24161 endpoints miss
    fail setup/shift/SS: -2.364 ns, scan_en to u_slice3/scan_en;
      4283 of 33815 endpoints miss
    fail slew/func/SS: 443 pins over; worst u_apb_regs/_5910_/Y 0.68 ns
    fail capacitance/func/SS: 1 pins over; worst output9236/Y 93.26 fF
    fail drop/VDD: 7.4106 %, 51.9 mV at u_channel3/_0759_ (505.17, 184.95)
    fail drop/VSS: 8.0553 %, 56.4 mV at u_channel3/_0758_ (504.846, 185.22)
    fail rules/Metal_Spacing/M2: 1 ... net20677 and obstruction at 410.352 164.925 um
    fail registers: 832 of 8923 registers' next states differ from the RTL
    fail slew/func/TT: 86.423 ps (at most 60), spare_187_sdfhx1_0/CLK
    fail swe_slice: build/signoff/swe_slice/report.json says PASS, but changed
      since: rtl/top/swe_stat_counters.sv

The scan enable's setup, now timed, misses by 2.364 ns at SS in the shift
mode. Repair built the enable's net of about 9,000 loads as one chain of 55
buffers, each driving some 60 pins, so the slices at the chain's end see the
enable 5.9 ns after the port::

    5.7642 v scan_en (in)
    5.9534 v hold21815/Y (HB4xp67_ASAP7_75t_R)
    6.0606 v input3535/Y (BUFx12_ASAP7_75t_R)
    ... 53 more BUFx16f and BUFx24 in series ...
    11.7044 v u_slice3/scan_en (swe_slice)
    9.3404   data required time       -2.3640 slack (VIOLATED)

The flow gives the enable ten functional cycles (9.4 ns), in which the chain
fits; sign-off gives half of the shift period (5 ns). A tree for the
enable, and a flow budget no looser than sign-off's, are the next steps.

The rtl check compares the layout with the present RTL, in which the count
clear's age is held at zero during a core reset (8d652c7), one change after
this layout's RTL: 832 registers, 8 read data outputs and 287 slice inputs
follow from it. Equivalence of the layout with its own synthesis passes.
top-route-r42 is the layout of the present RTL.

DRC, LVS, equivalence with the layout's own synthesis, bench (16 runs),
coverage, mutants, gatesim, crossings, the constraint checks and the goals
pass. Power is 1,019 mW, cell area 8,062 um2, the die 195,047 um2.

==============================  ===================  ===================
figure                          top-signoff-r2       top-signoff-r4
==============================  ===================  ===================
setup at SS, functional mode    -49.8 ps (18)        -26.3 ps (7)
setup at SS, shift mode         not timed (enable)   -2,364 ps (4,283)
hold at FF                      -17.8 ps (4)         -24.9 ps (1,076)
slew pins over 320 ps (SS)      230                  443
clock pins over slew limit      1 (87.9 ps at TT)    1 (86.4 ps at TT)
static drop VDD / VSS           8.09% / 8.11%        7.41% / 8.06%
routing markers                 0                    1
==============================  ===================  ===================

The levels check fails because the slice's passing run (slice-signoff-r9)
read the RTL before 8d652c7, which changed a top file.

Not done
--------

No B0 top was built on this database: its ECO (24 spare cells, 48 nets)
reached the detailed route and was stopped once the RTL had changed
(top-b0-r2).
