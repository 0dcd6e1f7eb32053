top-place-r4: the resizer stops in timing-driven placement
==========================================================

``swe_top`` on the slice of slice-grt-r2 (157.68 x 105.3 um, abstract from its
placed pins), with the TSV pins in columns 1.536 um apart (24 M7 tracks) in
place of 0.384 um, so that M7 keeps free tracks over the TSV field, and the
spare-cell groups of the slice's script added after detailed placement. Four
threads.

What the tools said::

    [INFO RSZ-0027] Inserted 6016 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 5792 BUFx2_ASAP7_75t_L output buffers.
    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO RSZ-0038] Inserted 3620 buffers in 1447 nets.
    [CRITICAL RSZ-2008] buffering pin input3541/Y: wire step options empty

Diagnosis. The resizer's rebuffering inside timing-driven global placement
stopped on one of the port buffers. An OpenROAD session that only inserted
the port buffers on the same database, to find the port, crashed as well, so
the port is not known. The top's paths are register to register over long
wires, and the repair after placement buffers them in any case.

Fix. Global placement of the top runs without timing-driven mode
(``GPL_TIMING_DRIVEN = 0``); top-place-r5.

Not checked: anything after global placement.
