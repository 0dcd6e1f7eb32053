slice-b0-r2: the B0 snoop rule on the A0 slice
==============================================

The B0 ECO on the slice as committed (``make slice-b0``), on the same A0
database as slice-b0-r1 (slice-eco-r7, from the RTL of c7464da), in its own
work folder (``B0_SLICE_WORK=build/b0-slice``) on three threads. The hold is
tied off as in slice-b0-r1. The held bit of the filling slot now enters the
status register: two OR2x2 rebuild it from the three OR terms of
``release_held``, and one OR2x2 for each bit ORs it into the status flop's
new value, which its OA211 takes only on an accepted beat.

What the tools said::

    [INFO FLW-0994] snoop: 8 hold loads and 2 final decision pins tied, 1 held-bit set kept
    [INFO FLW-0984] snoop: spare_61_or2x2_0 at 7.4 um from its logic
    [INFO FLW-0984] snoop: spare_6_or2x2_0 at 9.8 um from its logic
    [INFO FLW-0984] snoop: spare_5_or2x2_0 at 11.1 um from its logic
    [INFO FLW-0984] snoop: spare_45_or2x2_0 at 15.3 um from its logic
    [INFO FLW-0986] snoop: 6 spare cells rewired (1 invx1, 1 tielox1, 4 or2x2)
    [INFO FLW-0971] 16 nets to reroute
    iteration 0 76, iteration 1 3, iteration 2 2, then 2 violations to iteration 19
    [INFO FLW-0974] 2 routing violations after the ECO, 2 in A0
    slow setup: worst slack 5.9, total negative slack 0.0
    fast hold: worst slack 5.8, total negative slack 0.0

=====================================  ===============  ===============
                                       A0 (eco)         slice-b0-r2
=====================================  ===============  ===============
setup WNS at SS (flow report)          +5.7 ps          +5.9 ps
hold WNS at FF (flow report)           +5.8 ps          +5.8 ps
routing violations                     2                2
spare cells rewired (snoop rule)       \                6
nets rerouted                          \                16 (4 spare tie nets)
run time (3 threads)                   \                53 min in detailed
                                                        routing, 6 min report
=====================================  ===============  ===============

The two markers are A0's M4 spacing markers between the stacked staging
macros, which the router keeps. The specification's gate list for this change
has 11 cells. The netlist needs fewer, because the ECC counts read the status
register and so skip a cancelled fill without masking, and no repair buffer
was needed.

The database was built from the RTL before DR-12. The patch in ``eco/``
applies to the RTL of 4df5606, in which the responder has no ``kill`` net and
the hold feeds the response queue, so the hold part of the script stops there
(FLW-0990) until A0 is rebuilt and that part is found again. Not run on this
result: sign-off (equivalence, frozen, routing and decks), the B0 bench and
the synthesis of the patched RTL (``make b0-synth-slice``).
