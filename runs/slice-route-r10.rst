slice-route-r10: names kept through synthesis, a gap in the staging pairs, and a threshold-voltage ECO
======================================================================================================

``swe_slice`` rebuilt from synthesis with the committed scripts of b078ff5
and later, the ECO's as of this record's commit::

    make slice-eco
    signoff run signoff/swe_slice.toml -j 8 --record --out build/signoff/swe_slice

.. image:: img/slice_route_r10.png

The database after the timing ECO (``eco/6_final.odb``). The facing staging
pairs now stand ten rows apart.

Changes and why
---------------

- **Register names.** Every register array is mapped to registers before
  Yosys's memory passes. Left to them, the snoop unit's response queue, its
  entry rows and the ownership table's and tracker's output registers came
  out under word or generated names (``response_row[0][11]``,
  ``u_owner._8646_``), and sign-off's rtl check could not pair 52 RTL and 54
  netlist registers (slice-signoff-r4). Synthesis now gives 35,939 cells
  (31,704 before), since the arrays' read multiplexers are no longer shared.
- **Staging pairs.** 81 of the inbound pair's 128 read data nets and 16 of
  the outbound pair's have a load beyond the pair. Stacked 0.08 um apart, the
  pair was a 56 um wall that only M5 crosses, and M5 runs north-south, so
  those nets went round its ends, where one M4 short stayed after 64 passes.
  The pairs now stand ten rows apart. The detailed route ends with no marker
  after 34 passes (2 M4 markers before).
- **Spare flop clocks.** After the tree, each spare flop's clock pin moves to
  the nearest leaf that clocks flops when it is nearer than its own (17
  moved; spare_22's leaf had run 16 um over a macro, 68 ps of clock slew).
- **Timing ECO.** One round, setup by threshold voltage alone (234 swaps),
  so that no wire moves for it; only 7 nets of a hold and a slew buffer are
  routed again. The estimate's layer and via resistances are scaled by
  1.375, so that it meets the extraction within 0.5 ps on the 226 endpoints
  within 30 ps of failing. Nets with more than 12 loads are held for the hold,
  design and slew repairs.

What was tried on the way
-------------------------

The ECO took four attempts on this database, each judged as routed:

======================================================  ==============
attempt                                                  SS setup
======================================================  ==============
routed slice, before the ECO                             -47.3 ps
sizing and VT, 30 ps margin, slow loads split            -27.6 ps
the same with the two wide nets' slow loads left         +19.1 ps
VT alone, wide nets held, slow loads left (kept)         +19.1 ps
======================================================  ==============

Splitting the slow loads of the two match address nets had them routed again
whole, and the round read 46.7 ps worse. Three earlier trials read -70.6,
-93.3 and -22.3 ps in the ECO's own report, but that report was wrong: its
extraction took the resistances that the estimate had been scaled with, and
read 22 ps worse than a session of its own on the same database (+19.1 ps
against -5.1 ps). The ECO now puts the platform's values back before it
extracts. The replay of slice-route-r9's second round that motivated the
scaling (+3.4 ps) was read from such a report too.

Results
-------

==============================  ==============  ==============
figure                          slice-route-r9  slice-route-r10
==============================  ==============  ==============
synthesized cells               31,704          35,939
placed instances                37,682          39,574
global route, SS setup          -6.5 ps         -0.3 ps
router's markers                2               0
routed, SS setup                -34.7 ps        -47.3 ps
after the ECO, SS setup         -10.2 ps        +19.1 ps
after the ECO, FF hold          +8.0 ps         +7.6 ps
max slew misses after the ECO   0               19
==============================  ==============  ==============

The 19 slew misses, up to 28 ps over the 320 ps limit at SS, are the far
loads of two match address nets (``victim_addr`` bits 26 and 29), whose
drivers are already at their fastest threshold voltage and which the ECO
holds.

Sign-off (slice-signoff-r5)
---------------------------

::

    FAIL  electrical  fail slew/func/SS: 17 pins over; worst u_match/_11819_/A 0.3473 ns (at most 0.32)
    FAIL  slack       fail pending/*: nothing fails under the pending row swe_slice:slack: remove the row
    FAIL  routing     fail pending/*: nothing fails under the pending row swe_slice:routing: remove the row
    FAIL  rtl         fail pending/*: nothing fails under the pending row swe_slice:rtl: remove the row
    FAIL  clocks      fail pending/*: nothing fails under the pending row swe_slice:clocks: remove the row
    SIGNOFF FAIL swe_slice (not signed off): 22 passed; failed: rtl, routing, slack, clocks, electrical

Setup +19.1 ps at SS and hold +6.8 ps at FF by sign-off; no routing marker;
every clock pin within the slew limit; the rtl check pairs every register
and macro input with the RTL. Four of the five failures are only the pending
rows of slack, routing, clocks and rtl, which nothing fails under any more.
The one real miss is electrical: the 17 slew pins of the two held match
address nets. The figures were written to runs/signoff.csv with --record
(cell area 6,388 um2, 121.45 mW, 352,840 um of wire).

Not kept
--------

CI's placement check holds the placed slice to the 52% utilization target
with the growth that routing adds, and rejects this synthesis (49.7% placed,
about 56.0% once routed); the routed slice is at 55.5%. Mapping every unit's
arrays to registers is therefore taken out of the flow again, and the
scheduler's alone stays, so the rtl check's row stays pending until a mapping
is found that keeps the names without the growth. The cause of the growth
(4,235 cells) was not examined. The staging gap, the spare flop clocks and
the ECO stay.
