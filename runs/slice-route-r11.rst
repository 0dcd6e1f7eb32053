slice-route-r11: read ports shared before the arrays are mapped, and repairs at global route on scaled resistances
==================================================================================================================

``swe_slice`` rebuilt from synthesis with the committed scripts of 2b915e0,
then signed off (slice-signoff-r7)::

    make slice-eco
    signoff run signoff/swe_slice.toml -j 8 --record --out build/signoff/swe_slice

.. image:: img/slice_route_r11.png

The database after the timing ECO (``eco/6_final.odb``).

Changes and why
---------------

- **Register arrays.** Every unit's register array is still mapped to
  registers before Yosys's memory passes, so the rtl check pairs every
  register by name, but each array's read ports are now shared first. In
  slice-route-r10 the ownership table's 17 buffer reads had each become a
  28-bit multiplexer tree of its own: 35,939 cells against 31,667 now, and
  55.5% routed utilization against the 52% target.
- **Repairs at global route.** The global route stage's repairs read the
  layer and via resistances scaled by 1.375, as the ECO found them to match
  the extraction in slice-route-r10. The far loads of the two match address
  nets, whose 17 pins had been over the slew limit after the ECO, are now
  buffered at global route, where the wires can still move.

Results
-------

=================================  ================  ================
figure                             slice-route-r10   slice-route-r11
=================================  ================  ================
synthesized cells (ORFS)           35,939            31,667
placed instances (3_5)             39,574            34,919
global route, SS setup             -0.3 ps           -29.7 ps
slew nets repaired at global route n/a               8 (18 buffers)
router's markers                   0                 0
detailed route, 8 threads          n/a               51 min 38 s
routed, SS setup                   -47.3 ps          -9.6 ps
routed, FF hold                    +5.9 ps           +11.0 ps
ECO VT swaps / nets rerouted       234 / 7           227 / 0
after the ECO, SS setup            +19.1 ps          +10.6 ps
after the ECO, FF hold             +7.6 ps           +11.3 ps
slew misses after the ECO          19                0
=================================  ================  ================

The ECO's estimate found its resistance scale at 1.312 on this database.

Sign-off (slice-signoff-r7)
---------------------------

``signoff run signoff/swe_slice.toml`` on this database gave **SIGNOFF
PASS**: 27 checks passed; frozen, antenna, rebuilt, levels, goals, faults
and record were not applicable. Excerpt of its figures (``runs/signoff.csv``):

=====================  ==============
figure                 slice-signoff-r7
=====================  ==============
synth_cells            31,655
setup slack (SS)       +22.9 ps
hold slack (FF)        +11.5 ps
cell area              6,031 um2
power                  120.48 mW
wire length            321,012 um
=====================  ==============

slice-signoff-r6, on the same database, failed only rtl and electrical, on
the two pending rows that this run had made stale; those rows were removed
and slice-signoff-r7 passed. The slice's abstract views were written again
from this database; the LEF is the one with the supply pins in abutting
pieces (top-grt-r37).
