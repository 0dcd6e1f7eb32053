top-signoff-r2: the second whole sign-off of the top
====================================================

``swe_top`` after its timing ECO (top-eco-r39) on the routed database of
top-route-r39, with the slice of slice-route-r12 inside, at a1ca2d5::

    make top-eco
    signoff run signoff/swe_top.toml -j 8 --out build/signoff/swe_top

.. image:: img/top_signoff_r2.png

The signed-off database: slices blue, flops red, logic green, the TSV
keep-out pink.

What the command said::

    SIGNOFF FAIL swe_top (not signed off): 22 passed; failed: routing, drc,
    lvs, record; open: ir, slack, clocks, electrical
    fail pending/*: nothing fails under the pending row swe_top:routing
    fail pending/*: nothing fails under the pending row swe_top:lvs
    fail pending/*: nothing fails under the pending row swe_top:drc
    fail setup/func/SS: -0.049825 ns, scan_in[48] to u_channel7/slice_rst_n$_SDFFE_PP0P_/SI
    fail hold/func/FF: -0.017757 ns, l3_req_valid[1] to u_slice1/l3_req_valid; 4 endpoints
    fail slew/func/SS: 230 pins over; worst u_apb_regs/_5979_/Y 0.6864 ns
    fail capacitance/func/SS: 1 pins over; worst output9239/Y 93.99 fF (at most 92.16)
    fail slew/func/TT: 87.892 ps (at most 60), spare_186_sdfhx1_0/CLK
    fail drop/VDD: 8.0874 %, 56.6 mV at u_channel3/_0804_ (505.224, 184.95)
    fail drop/VSS: 8.1141 %, 56.8 mV at u_channel3/_0735_ (505.008, 185.22)

Routing, DRC and LVS have nothing left to fail: they failed only on the
pending rows of top-signoff-r1, which have left the list. The record check
failed because the run was made without ``--record``.

Results
-------

==============================  ===================  ===================
figure                          top-signoff-r1       top-signoff-r2
==============================  ===================  ===================
setup at SS                     -594 ps              -49.8 ps (18 endpoints)
hold at FF                      -351 ps              -17.8 ps (4 endpoints)
slew pins over 320 ps (SS)      1,882                230
load pins over limit            9                    1
clock pins over slew limit      1 (554 ps)           1 (87.9 ps at TT)
port skew                       59.6 ps against 46.9 passes
static drop VDD / VSS           25.1% / 20.1%        8.09% / 8.11%
routing markers (router)        414                  0
DRC rules beyond a stock block  9 (141 markers)      none
LVS shorts                      66                   0
levels (the slice's run)        fails                passes
die area                        193,292 um2          195,050 um2
power                           1,010 mW             1,019 mW
cell area                       7,449 um2            8,157 um2
==============================  ===================  ===================

The drop map at VDD, white to red at 8% (56 mV), shows the drop in the two
12 um channels that hold channel 3's and channel 7's registers:

.. image:: img/top_signoff_r2_drop_vdd.png

Remaining misses and their causes
---------------------------------

- **Setup.** The first flop of chain 48 is channel 7's reset register, 500 um
  east of its port, and its scan input runs through five repeaters.
- **Hold.** Four slice inputs behind their port buffers (``l3_req_valid``),
  whose Liberty hold is 107 ps, were left by the ECO's hold repair.
- **Slew.** The seven constant ``apb_prdata`` bits leave the register block
  through one BUFx2 each for 500 um, and channel 3's and channel 7's
  inverters into the slices' ``tsv_rx_beat`` pins were routed up to 117 um
  along the spine's edge on M2 and M3, where the placement's estimate saw no
  miss.
- **Clocks.** One spare flop's clock pin.
- **Drop.** The worst nodes stand among channel 3's and channel 7's
  registers, whose own current the grid in those channels has not been
  reworked for. The floorplan's estimate left the top's cells out.

Mutant survivors 27, 92 and 106 passed the bar but still want better tests.

top-signoff-r3
--------------

The same database run again with ``--record``, after the stale rows had
left ``signoff/pending``::

    signoff run signoff/swe_top.toml -j 6 --record --out build/signoff/swe_top-record
    SIGNOFF OPEN swe_top (not signed off): 25 passed; open: ir, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

Routing, DRC and LVS now pass, and every figure equals top-signoff-r2's.
Its figures are in ``runs/signoff.csv``.
