slice-b0-r1: the B0 snoop rule on the A0 slice, status at the port
===================================================================

The first B0 ECO on the slice (``make slice-b0``) ran on the A0 slice after
its timing ECO (slice-eco-r7's database, from the RTL of c7464da), written to
a work folder of its own (``B0_SLICE_WORK=build/b0-slice``) on three threads.
The script ties the responder's hold off and builds the cancelled fill from
spare cells, then reroutes the nets whose pins changed.

The hold is found from the ``kill`` net, whose driver inverts the hold's
complement. That complement had 10 loads: the gate that sets the held bits
keeps it, and the other 8 and kill's own driver take a constant 1 from a
spare inverter on its group's tie cell. Two more gates formed the final
decision from ``decision_valid`` beside the hold's own term, and that term
reads 1 there too. After the edits the decision's fresh terms reach the held
bits and no other flop, which the script checks.

In this run the held bit of the filling slot was ORed into both status bits
between the status flops and the port, and the two ECC count flops were moved
onto the status as sent: 9 spare cells (2 INVx1, 1 TIELOx1, 1 OR2x2, 3
NOR2xp33, 2 NAND2xp5), all within 10 um of their logic. The held bit of the
filling slot exists only inside ``release_held`` (an OA31 of three terms and
the close), so two of the cells rebuild it.

What the tools said::

    [INFO FLW-0994] snoop: 8 hold loads and 2 final decision pins tied, 1 held-bit set kept
    [INFO FLW-0986] snoop: 9 spare cells rewired (2 invx1, 1 tielox1, 1 or2x2, 3 nor2xp33, 2 nand2xp5)
    [INFO FLW-0971] 20 nets to reroute
    [INFO GRT-0018] Total wirelength: 372 um
    iteration 0 97, iteration 1 2, then 2 violations to iteration 19
    [INFO FLW-0974] 2 routing violations after the ECO, 2 in A0
    slow setup: worst slack -217.9, total negative slack -433.5

Diagnosis. The port status was a register behind one inverter. With the OR at
the port it waits for the fill tag's decode into the held bits (about 350 ps
through the tag's buffered fanout and the OA31's inputs) and three spare gates,
and the 430 ps output budget leaves 467 ps from the tag flop's clock:

=====================================  ===============  ===============
                                       A0 (eco)         slice-b0-r1
=====================================  ===============  ===============
setup WNS at SS (flow report)          +5.7 ps          -217.9 ps
setup TNS at SS                        0                -433.5 ps
hold WNS at FF                         +5.8 ps          +5.8 ps
routing violations                     2                2
spare cells rewired                    \                9
ECO run time (3 threads)               \                64 min, 50 in
                                                        detailed routing
=====================================  ===============  ===============

Fix. The held bit now enters the status register instead (slice-b0-r2): each
status flop loads (old or accept) and new, where new is 1 while no beat is
accepted, so an OR of the held bit into new makes the status way invalid on
exactly the accepted beat. Beat 1 is accepted while beat 0 of its own line is
in the fill register, so it sees its own slot's held bit, and the ECC counts,
which read the status register, skip a cancelled fill unchanged. The RTL patch
says the same (``line_failed || filling_held`` loads way invalid). Four OR2x2
replace the seven gates of the fill part.

The detailed router visits the whole slice in its first two passes however
few nets changed (67 CPU minutes each), which sets the run time. Not run on
this result: sign-off, since it was replaced.
