top-grt-r10: TSV pins packed in bands (stopped)
===============================================

Global routing of ``swe_top`` from the tree of top-cts-r10, with the TSV pins
on sites 1.536 x 0.384 um apart (top-place-r5) and the clock roots without
their double-spacing rule. Four threads. It was stopped in its third round of
extra iterations, after about 20 minutes, so no database was written.

What the tools said::

    M6         Horizontal    2724527       2217250          18.62%
    M7         Vertical      4646400       4081664          12.15%
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 3/30

Diagnosis. The router again found overflow after its first pass. The
placement picture of top-place-r5 shows where: the IO placer put each
channel's 610 pins on the sites nearest its registers, in a band about 14 um
wide at one edge of the channel's part of the field (the black stripes), so
every wire of a channel has to enter the field through a gap of 14 x 26 um,
on M6 from the side and on the few M7 tracks that the band's columns leave.
The capacity into such a band is about 530 tracks for 610 wires, before any
other net.

Fix. The pin sites are set 3.072 um (48 M7 tracks) by 0.768 um apart
(``flow/top/pins.tcl``), so a channel's pins need most of its part's sites and
spread over the part, and the placement was redone from the pins on (top-place-r6).

Not checked: the congestion map (the run wrote none before it was stopped),
timing after global routing.
