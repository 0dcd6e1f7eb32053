slice-eco-r2: the timing ECO with the router's state kept (stopped)
===================================================================

The scripted timing ECO (``flow/slice/eco_timing.tcl``) again on the routed
slice of slice-route-r2, three threads, in a work folder of its own. Changes
against slice-eco-r1:

- Timing before the repair is read from sign-off's parasitics when they
  belong to the routed database. Sign-off writes the tree's escaped names
  with a plain slash and ``|`` as divider, so the ECO reads a copy named as
  the database names them; read as they are, the clock nets had no
  parasitics and setup read -70 ps.
- The stage applies the flow's dont-use list, with the HB delay cells freed.
- ``global_route -start_incremental`` comes before the repair and
  ``-end_incremental`` after the placement of the new cells, so only the
  nets that the repair touched are routed again. Setup repair does not
  rebuffer and the slew repair works from Steiner trees, because buffer
  trees built on the kept guides stopped two runs with RSZ-0074.
- Only nets whose pins changed, or whose cells moved or took a master with
  other pins, lose their wires; a threshold voltage swap keeps them.

What the tools said::

    slow setup: worst slack -26.4, total negative slack -1342.1      (before, sign-off's parasitics)
    fast hold: worst slack -19.3, total negative slack -113.9
    [INFO RSZ-0064] Unable to repair all hold checks within margin.   (u_staging_in/g_bank[1].u_macro/wen_in)
    [INFO FLW-0960] 4 hold endpoints given a delay cell
    slow setup: worst slack 8.1, total negative slack 0.0               (after repair, estimated)
    fast hold: worst slack 5.2, total negative slack 0.0
    [INFO GRT-0014] Routed nets: 73
        Completing 30% with 911 violations.                             (detailed route, first pass)
        Completing 50% with 911 violations.
        elapsed time = 00:29:13

Diagnosis. The record of slice-eco-r1 blamed missing guides; the routed
database does hold guides for every net, and slice-eco-r1 had simply not
asked the router to report what it rerouted. The repair is small (81
threshold swaps and resizes, 8 hold buffers, 4 delay cells, 4 buffers for
slew), and the incremental global route handles 73 nets. The detailed
router's first pass still visits the whole slice, and after pin access
(16 minutes) it needed about an hour on three threads for that pass. The run
ended, without a database, when the session that ran it stopped.

Not checked: the router's later passes and final count, extraction after the
ECO, the ECO's GDS and sign-off. The ECO has since to be run on the slice of
slice-route-r3.
