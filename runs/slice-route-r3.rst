slice-route-r3: the slice routed again, with chains along clock branches
========================================================================

``swe_slice`` from the global route of slice-grt-r4 through detailed routing
(eight threads), fill and GDS, then a whole ``signoff`` run on that database
(``signoff run signoff/swe_slice.toml -D variant=base --record -j 5``),
before any timing ECO. RTL at c7464da (the freeze).

.. image:: img/slice_route_r3.png

Macros are blue, flops red, clock buffers yellow, logic green, fill grey.

What the tools said (detailed routing, then the flow's final report)::

    [INFO DRT-0199]   Number of violations = 13888.      (first pass, 24 min)
    [INFO DRT-0199]   Number of violations = 2568.       (second pass)
    [INFO DRT-0199]   Number of violations = 88.         (fourth pass)
    [INFO DRT-0199]   Number of violations = 1.          (passes 49 to 63, one M4 short)
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 3:20:06[h:]min:sec. CPU time: user 65897.92 sys 1226.21 (559%).
    Design area 7877 um^2 49% utilization.
    slow setup: worst slack -10.4, total negative slack -21.0
    fast hold: worst slack -0.2, total negative slack -0.2

What sign-off said (build/signoff/swe_slice, figures in runs/signoff.csv)::

    OPEN  slack        setup/func/SS: -0.010431 ns, u_intake/header_victim_addr[11]$_DFF_P_/QN to
                       u_slot_table/gen[14]$_SDFFE_PN0P_/D; 4 of 13649 endpoints miss
                       hold/func/FF: -0.000169 ns, u_inbound/g_skid[1].entry_q[112]$_DFF_P_/QN to
                       u_inbound/g_skid[1].entry_q[193]$_DFF_P_/SI; 1 of 13649 endpoints miss
    OPEN  electrical   slew/func/SS: 16 pins over; worst u_scheduler/_2115_/A2 0.3237 ns (at most 0.32)
    OPEN  coverage     branches: 83.74 % (at least 90), 206 of 246 covered
    FAIL  grid, routing, ir, clocks   nothing fails under the pending rows: remove the rows
    PASS  lvs, equiv, gatesim, bench, drc, power, parasitics, corners, crossings, sdc,
          constrained, exceptions, structure, size, placement, macros, design, lock
    OPEN  mutants      all: 60 %, 18 of 30 caught; control: 60 %, 12 of 20
    OPEN  rtl          registers: 18 of 6453 registers' next states differ from the RTL
    SIGNOFF FAIL swe_slice (not signed off): 18 passed; failed: grid, routing, ir, clocks;
          open: coverage, mutants, rtl, slack, electrical

Diagnosis.

- The chains along clock branches (slice-grt-r4) left the tree 2,079 fewer
  hold cells, and setup and hold as routed came out at -10.4 and -0.2 ps,
  against -26.4 and -19.3 ps in slice-route-r2. The setup paths that are
  left are the same ones, from the intake's header register into the slot
  table, short by 10 ps on 4 endpoints.
- The spare cells now sit on the supply nets, so the grid check passes and
  the drop analysis runs and passes. Port skew and the clock pins' slew pass
  too, with the tree built on the new chains. Detailed routing ended without
  violations this time, though it spent passes 49 to 63 on a single M4
  short and took 3 h 20 min.
- 16 pins in the scheduler are at most 7 ps over the slew limit.
- Coverage, mutants and the RTL comparison are unchanged: they depend on
  the bench and the RTL, not on the layout.

Fixes. The rows of the checks that now pass left ``signoff/pending``, and
the rows of the others carry the new figures. The timing ECO that would
close the last 10 ps did not run to its end (slice-eco-r3).

The own scan shift simulation passes on this database: six chains of 1,063
to 1,080 flops with the spares, no mismatch in 1,280 cycles.

Not run: the timing ECO's result, flat timing (the top is not routed).
