top-b0-r1: the B0 uncorrectable flag on the A0 top
==================================================

The B0 ECO on the top (``make top-b0``) on the routed A0 top of
top-route-r24, in its own work folder (``B0_TOP_WORK=build/b0-top``) on three
threads, with the B0 slice of slice-b0-r2 for the GDS.

The script finds each slice's "count is not zero" term as the widest net of the
interrupt's cone that reads only that slice's synchronized uncorrectable count
and its reference (32 flops). For slices 1 to 7 it is an OR4 read by the
interrupt's OR and by the IRQ_STATUS read mux. Slice 0's is a NAND2 of two
16-bit halves, and the read mux takes the two halves themselves, so those two
pins get the inverted flag from one more inverter. CLEAR_i bit 2 is an AND3 of
``apb_pwdata[2]``, a slice term and a term shared by four slices, so bit 3 is
decoded once for each shared term (a NAND2 with ``apb_pwdata[3]`` and an
inverter) and each slice's AOI21 clears on it, its own slice term or the APB
reset. The flag flop is a spare SDFHx1 on a ``pclk`` leaf, whose QN is the flag
and takes every load of the count term.

What the tools said::

    [INFO FLW-1005] slice 0: count term u_apb_regs/_3192_ (1 loads, 2 half loads) on spare_183_sdfhx1_0
    [INFO FLW-1005] slice 1: count term u_apb_regs/_2813_ (2 loads, 0 half loads) on spare_13_sdfhx1_0
    [INFO FLW-1005] slice 7: count term u_apb_regs/_2629_ (2 loads, 0 half loads) on spare_192_sdfhx1_0
    [INFO FLW-0986] flag: 29 spare cells rewired (2 nand2xp5, 3 invx1, 8 sdfhx1, 8 aoi21xp5, 8 oai21xp5)
    [INFO FLW-0971] 57 nets to reroute
    [INFO GRT-0018] Total wirelength: 7708 um
    [INFO DRT-0267] cpu time = 00:54:25, elapsed time = 00:19:21 (pin access)
    [INFO DRT-0199]   Number of violations = 2192.
    [INFO DRT-0267] cpu time = 02:52:28, elapsed time = 01:01:05 (pass 0)

The first start stopped on the script's own check (FLW-1004) after it had
rewired one of slice 0's two half loads, and the check now runs before either
is rewired.

=====================================  ===============  ===============
                                       A0 (top-route-r24) top-b0-r1
=====================================  ===============  ===============
spare cells rewired (flag)             \                29
nets rerouted                          \                57 (10 spare tie
                                                        nets, 8 scan links)
global route of the touched nets       \                7,708 um, no
                                                        overflow
routing violations                     414              2,192 after pass 0
detailed routing (3 threads)           \                19 min pin access,
                                                        61 min pass 0, then
                                                        stopped in pass 1
=====================================  ===============  ===============

The detailed route was stopped 4 minutes into its second pass, for lack of
time, so this run left no B0 top database. As on the slice, the router's
first two passes visit the whole die. The slice's markers fell from 76 to 2
in its second pass, so the top needs about another hour on three threads, and
more threads would shorten it. The routing check (no more markers than A0's
414) was not reached.

The specification's gate list for this change has 25 cells. The netlist needs
29: the CLEAR_i decode exists only with the data bit inside it (two AND terms
per slice), so bit 3 needs its own AND for each of the two shared terms, and
slice 0's halves need the inverted flag. That leaves one cell under the limit
of 30 and no room for a repeater. ``apb_pwdata[3]`` was unread in A0 and has
no input buffer, and in this database its pin on the west edge is about 320 um
from the register block, so its slew is the first thing to look at in timing.

Not run: the rest of the detailed route, the final report, GDS and sign-off
of the B0 top, the synthesis of the patched RTL and the B0 slice's views.
