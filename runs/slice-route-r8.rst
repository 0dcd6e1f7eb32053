slice-route-r8: the slice on the poison split, routed and through its timing ECO
================================================================================

``swe_slice`` built from synthesis to its timing ECO with the RTL of bddf00a
(beat 1's poison term from the port stage on a wire of its own, applied in
each bit's last gate), the spare mix of 9963df9 and the slice settings of
ed46f9e, in the default build folder on a new machine::

    make slice-eco

Six threads up to global route and eight for detailed routing and the ECO,
with the top's placement and tree running beside it. An earlier run of the
same inputs (slice-route-r7) gave the same figures up to global route and
was stopped in its fourth routing pass. Its build folder was lost with its
machine, so this run stands for both. Sign-off was not run on this
database.

.. image:: img/slice_route_r8.png

The database after the timing ECO. SRAMs are blue, flops red, clock
buffers yellow, logic green.

Why the poison split
--------------------

In slice-route-r6 the setup repair after global route stopped at -21.0 ps on
the inbound ECC path into ``u_fill/l3_fill_beat``: port beat, ECC check,
four OR stages, the poison select and the correction (21 cells). Only beat
1's uncorrectable term from the port stage needs that depth, so it now
reaches the fill on its own wire (``candidate_poison_late``) and is applied
in the last gate of each data, check and parity bit.

The change was checked for equivalence against the RTL before it (bddf00a^)
with Yosys: both designs read with ``read_slang``, flattened, the SRAMs and
clock gates cut, then ``equiv_make``, ``equiv_simple -seq 2`` and
``equiv_induct -seq 2``::

    Found 24491 $equiv cells in equiv:
      Of those cells 24490 are proven and 1 are unproven.
      Unproven $equiv ...: \u_inbound.check_poison_gold \u_inbound.check_poison_gate

The one unproven cell is the internal signal that the change splits on
purpose. Every output and every other register is proven equal. The
bench's 13 regular runs pass on bddf00a.

Results
-------

=============================  ==================  ==================
figure                         slice-route-r6      slice-route-r8
=============================  ==================  ==================
design area after placement    7,418 um2, 46%      7,671 um2, 47%
spares                         2.62%               135.8 um2, 2.61%
tree: SS setup / FF hold       +0.6 / +12.5 ps     -1.1 / +11.5 ps
global route overflow          0                   0 (416,538 um)
global route: SS setup         -21.0 ps (stopped)  -6.5 ps (TNS -8.6)
global route: FF hold          not measured        +15.2 ps
detailed route                 not run             64 passes, 2 markers
routed: SS setup / FF hold     not run             -34.7 / -0.5 ps
after ECO: SS setup / FF hold  not run             -18.5 / +8.0 ps
after ECO: router's markers    not run             0
=============================  ==================  ==================

The global route's repair now ends at -6.5 ps on an ICG enable
(``u_inbound/g_skid[2].u_gate/u_icg/ENA``), and the inbound ECC path is no
longer among the worst.

Detailed routing took 1 h 55 min on eight threads. It fell from 14,372
markers to 93 in four passes and to 17 by the seventh, then held at 2 to
the 64th::

    violation type: Metal Spacing
        srcs: net:in_read_data\[253\] inst:u_staging_in/g_bank\[3\].u_macro
        bbox = (133.6480, 32.4960) - (133.7170, 32.5200) on Layer M4
    violation type: Short
        srcs: net:in_read_data\[263\] inst:u_staging_in/g_bank\[4\].u_macro
        bbox = (133.4290, 59.3280) - (133.6480, 59.3520) on Layer M4

Both markers are on the east pin edge of the two mirrored inbound staging
banks (x 125.4 to 133.7 um), mid-macro, not in the blocked gaps between
them. The ECO rerouted 35 nets, and its route ended with no marker.

Timing ECO
----------

On the routed database the worst setup paths end in the snoop unit's
response queue rows (``u_snoop/entry_row``, DR-12). The ECO resized 121
cells and added 2 buffers and one hold cell. Its repair reached +5.3 ps at
SS on its own estimate, but after the reroute the extracted timing reads::

    slow setup: worst slack -18.5, total negative slack -549.1
    slow hold: worst slack 15.2, total negative slack 0.0
    fast setup: worst slack 187.7, total negative slack 0.0
    fast hold: worst slack 8.0, total negative slack 0.0
    u_snoop/entry_row[0][9]$_DFFE_PP_/D       -18.55 (VIOLATED)
    u_slot_table/started[3]$_SDFFE_PP0P_/D     -16.03 (VIOLATED)
    [INFO FLW-0967] 31 max slew misses after the ECO

Hold meets the 6 ps margin that flat timing takes from a block. Setup
misses by 18.5 ps, mostly on the response queue rows, whose write select
takes the allocation's row in the same cycle (the same logic was the worst
path before repair in slice-route-r6).

Not run
-------

- Sign-off on this database, the slice's abstract from it and the flat
  timing. The top's tree and global route in top-grt-r30 use views written
  from this run's tree database.
- A second ECO round, which would start from the rerouted parasitics.
