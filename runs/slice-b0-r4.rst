slice-b0-r4: the B0 slice routed and signed off, but for equivalence
====================================================================

The B0 ECO on the A0 slice of slice-route-r13 (``eco/6_final.odb``), the
patched RTL's synthesis, and a whole sign-off run::

    make slice-b0
    make b0-synth-slice
    signoff run signoff/swe_slice_b0.toml -j 4 --record --out build/signoff/swe_slice_b0

.. image:: img/slice_b0_r4.png

The B0 database: SRAMs blue, flops red, logic green. No cell moved.

Cause
-----

In slice-b0-r3 the ECO's detailed route stopped on DRT-1231 at
``u_inbound/g_check[0].u_check/_188_/B``, a pin of a cell that the ECO did
not touch. A route started again in the same session, after the named pin's
net lost its wires, did not work: the router's second run saw the first
run's design as well, and left 14,067 markers after pass 0 (6,255 that no
pass could mend on the top).

Fix
---

The ECO lists the named pin's net (``u_inbound/port_beat[32]``) and stops;
its next run takes that net's wires off with the touched nets', and
``make slice-b0`` runs the ECO again while its route stops on pin access
(``flow/common/eco_route.tcl``).

Results
-------

=================================  ===================  ==========================
figure                             slice-b0-r3          slice-b0-r4
=================================  ===================  ==========================
spare cells (snoop rule)           16                   16, 14.4 um at most
nets rerouted                      37                   37, and 1 for pin access
routing markers after the ECO      stopped in pass 1    0 (A0: 0)
frozen (placement, base layers)    not run              passes
setup at SS / hold (sign-off)      not run              +23.2 ps / +2.3 ps
sign-off                           not run              SIGNOFF FAIL, 28 passed
=================================  ===================  ==========================

What the command said::

    SIGNOFF FAIL swe_slice_b0 (not signed off): 28 passed; failed: equiv
    fail registers: 6 of 6680 registers' next states differ from the
    synthesised netlist: u_snoop.entry_header[6], u_snoop.entry_header[7],
    u_snoop.entry_header[8], u_snoop.entry_header[9], u_snoop.entry_header[10]
    and 1 more

Every other check passes, among them frozen, rtl (the layout against the
patched RTL), bench, coverage, mutants, gatesim, slack and DRC.

Not done
--------

Equivalence fails on six bits of the response queue's entry header, as the
dry run of slice-b0-r3 found: the patched RTL's synthesis builds those
registers' next state from other logic than the ECO, which keeps A0's. The
rtl check, which pairs the layout with the patched RTL, passes, so the
layout does what the RTL says, and the two netlists differ only in how
those registers' next states were simplified. It stays on the
pending list. The first sign-off run of this database read no synthesized
netlist, because the B0 synthesis had not run yet; the run above is the
second.
