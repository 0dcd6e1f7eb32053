b0-reach-r1: spare cells within reach of each B0 change
=======================================================

``make b0-reach`` finds the logic that each B0 change joins on the A0
database that its ECO starts from, with the same search as the ECO, and takes
the change's cells from the free spares nearest to it, in the ECO's order,
within the specification's 20 um. It ran on the A0 slice of slice-eco-r7 and
the A0 top of top-route-r24. Every cell is in reach:

========  ========  ======  ==========================  ========  ================
change    part      groups  cells                       farthest  free in reach
========  ========  ======  ==========================  ========  ================
snoop     hold      10      1 INVx1 (and its tie)       4.1 um    40 INVx1
snoop     fill      9       4 OR2x2                     15.3 um   7 OR2x2
flag      clear0    4       1 NAND2xp5, 1 INVx1         4.6 um    16 of each
flag      clear1    4       1 NAND2xp5, 1 INVx1         3.8 um    16 of each
flag      slice0    6       SDFHx1, AOI21, OAI21, INV   7.3 um    5 SDFHx1
flag      slice1-2  5       SDFHx1, AOI21, OAI21        11.6 um   3, 2 SDFHx1
flag      slice3    5       SDFHx1, AOI21, OAI21        14.9 um   1 SDFHx1
flag      slice4-6  5-7     SDFHx1, AOI21, OAI21        8.1 um    4, 3, 2 SDFHx1
flag      slice7    6       SDFHx1, AOI21, OAI21        19.4 um   1 SDFHx1
========  ========  ======  ==========================  ========  ================

"Free in reach" counts what is left when the part takes its cells, so slices
3 and 7 take the last ``pclk`` spare flop within 20 um, and slice 7's stands
19.4 um away. The snoop change joins the responder and the fill, not the match
logic where the extra slice groups stand, and its four OR2x2 come from four
groups, since a group holds one.

With a reach of 5 um the check fails as it must (FLW-1010, the four OR2x2 of
the fill, nearest at 7.4 um).

For the next A0 placement we would give the register block's groups a second
SDFHx1 on ``pclk``, or a group beside each row of count comparators, so that
the flags are not left one flop from missing the reach. The slice's extra groups
would go to the fill and the responder (``u_fill``, ``u_snoop``) beside the
match logic, with a second OR2x2 where they stand. ``apb_pwdata[3]`` has no
input buffer, so the top wants a spare buffer on the APB input run from the
west edge unless the register block stands at that edge. Both databases are
older than the present RTL and spare script, and the check has to run again
on the rebuilt A0.
