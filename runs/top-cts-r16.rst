top-cts-r15 and top-cts-r16: the snoop router's registers
=========================================================

The top placed again from its floorplan and given its tree, with the views
of the routed slice of slice-route-r3 (four threads). Those views moved 35
slice pins against the views of slice-route-r2 that top-cts-r14 used, among
them the scan, reset, snoop response and status pins, so the top had to be
placed again for its wires to meet the slice's GDS.

* top-place-r15 and top-cts-r15: the router's port and skid registers,
  which take the snoop inputs through their enable and skid muxes, are
  fixed at the west edge beside their pins, as the registers on a port's own
  net already were (150 registers in all, 52 before).
* top-place-r16 and top-cts-r16: as r15, and the router's 49 request
  registers, which drive the slices' snoop pins, are fixed at the centre of
  the slice pins that each one drives, in the strips beside the TSV field.

.. image:: img/top_cts_r16.png

What the tools said::

    top-cts-r14   slow setup: worst slack -171.2, total negative slack -929.7
                  fast hold: worst slack -2.1, total negative slack -7.3
    top-cts-r15   [INFO FLW-0971] 150 port registers fixed at the west edge
                  [INFO RSZ-0032] Inserted 2871 hold buffers.
                  slow setup: worst slack -148.7, total negative slack -5793.5
                  fast hold: worst slack -3.1, total negative slack -24.7
                  Startpoint: u_snoop_router/slice_req_addr[304]$_DFF_P_
                  Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
    top-cts-r16   [INFO FLW-0964] 49 snoop router registers fixed at the centre of their slice pins
                  slow setup: worst slack -26.6, total negative slack -371.0
                  fast hold: worst slack -1.8, total negative slack -3.1
                  Startpoint: snp_req_addr[25] (input port clocked by clk)
                  Endpoint: u_snoop_router/skid_addr[25]$_DFFE_PP_

==========================  ===========  ===========  ===========
after the tree, at SS       top-cts-r14  top-cts-r15  top-cts-r16
==========================  ===========  ===========  ===========
setup WNS (ps)              -171.2       -148.7       -26.6
setup TNS (ps)              -929.7       -5,793.5     -371.0
hold WNS at FF (ps)         -2.1         -3.1         -1.8
register regions at SS      684 ps       653 ps       653 ps
==========================  ===========  ===========  ===========

Diagnosis. In top-cts-r14 the snoop address crossed 250 um twice between
its pin and the router's port registers, because only registers on a
port's own net were fixed at the edge and the muxes in front of these went
with the router. Fixing those registers too (r15) pulled the router west,
and synthesis had merged its eight request registers of each bit into one,
since they load the same value. One register at the west edge then drove
every slice's pin, and the request to slice 3 crossed the die after a
region clock of 734 ps, against the slice's clock pin at 362 ps and its
input setup. Fixed at the centre of their slice pins, about 300 um from
the farthest slice, the request registers take that wire out of the
critical path, and the router's own registers feed them with a whole
cycle.

What is left in r16 is on the snoop inputs again, now from the hold
buffers that the fast corner's input window asks for: two HB4 cells of
115 ps each in front of the skid register.

Own checks on the tree of top-cts-r16 with the slice of slice-eco-r5
(``make checks-scan-top checks-layout-top``)::

    FIGURE scan_chains 58
    FIGURE scan_flops 60657
    FIGURE scan_shift_mismatches 0
    SCAN SHIFT PASS
    FIGURE channel_max_um 6.00
    FIGURE keepout_instances 0
    FIGURE keepout_nets_on_m1_m5 0
    FIGURE slvt_pct 15.1
    FIGURE spare_area_pct 4.79
    FIGURE spare_distance_max_um 16.7
    LAYOUT PASS

Next. The input hold and setup windows of the snoop port share one
budget; the hold repair's delay cells sit in front of the registers at the
edge. The top's detailed routing starts from top-cts-r16.
