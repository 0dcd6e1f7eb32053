top-eco-r40: repeaters on long routed runs and delay cells on hold leftovers (stopped)
=====================================================================================

A second version of the top's timing ECO, run on the routed top of
top-route-r39 beside the signed-off one, in the variant ``eco2``::

    make top-eco TOP_ECO_VARIANT=eco2

Cause
-----

top-signoff-r2 left 230 slew pins at SS and four hold endpoints at FF. The
slew misses are two-pin runs that the router took along the spine's edges on
M2 and M3: 117 um from an inverter of channel 3 to slice 3's
``tsv_rx_beat[272]`` read 604 ps as routed (24.9 fF in the extraction), where
the placement's estimate, which the ECO's repair_design reads, saw no miss.
The hold misses are four slice inputs behind their port buffers, which the
hold repair left behind.

What was tried
--------------

- Each two-pin net over its slew or load limit as routed and at least 60 um
  long got a repeater at its middle: 330 repeaters, one refused on a held TSV
  repeater net (RSZ-3017).
- Each hold endpoint still short after the repair got a delay cell
  (HB1xp67) in front of its pin, scan enable pins left out: 8 endpoints.
- The ECO's estimate after the repairs read -48.8 ps of setup at SS and
  -7.8 ps of hold at FF with the flow's constraints, whose scan enable is free
  (-37.4 and -18.8 ps in top-eco-r39).

Result
------

The ECO's detailed route stopped twice with DRT-1231 on a pin that the ECO
had not touched::

    [ERROR DRT-1231] Pin u_snoop_router/gen_queue\[0\].u_queue/entry\[1\]\[15\]$_DFFE_PP_/SE
                     does not have access point

With every net of a cell abutting a new or moved cell routed again as well
(3,188 more nets, 8,447 in all), the route reached 1,236 markers after its
first pass and stopped on a top-level pin::

    [ERROR DRT-1231] Pin PIN/tsv_rx_beat[1113] does not have access point

No database was written, and the changes to the ECO script are not in the
flow: the signed-off top stays that of top-eco-r39. Routing the touched nets
from their guides with every other wire kept, as this ECO does, has to
survive the router's access-point rules first; destroying every signal wire
and keeping the guides is the next attempt.
