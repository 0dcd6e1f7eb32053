slice-b0-r3: the B0 snoop rule with the held bit's set compared to the fill tag
===============================================================================

The B0 ECO on the rebuilt A0 slice (slice-route-r12's ``eco/6_final.odb``,
setup +10.6 ps at SS and hold +11.3 ps at FF, no routing marker), in a work
folder of its own::

    make slice-b0 B0_SLICE_WORK=/work/main/build/b0work/swe_slice
    make b0-synth-slice B0_SLICE_WORK=/work/main/build/b0work/swe_slice
    make tb-b0 TB_B0_BUILD=build/b0work/tb-b0 TB_JOBS=1
    signoff run signoff/swe_slice_b0.toml -D b0_work=build/b0work/swe_slice -j 4 \
      --out build/signoff/swe_slice_b0-r3

.. image:: img/slice_b0_r3.png

No B0 database was written (see below), so the picture is the A0 database
that the ECO starts from. B0 moves no cell, so its placement is the same.

Cause
-----

The committed ECO read the held bits' next values for beat 1's status by
moving the slot leaves of ``release_held`` from the held flops' outputs to
their D nets. Those nets carry the allocation, from the match through the
scheduler, and the close, from ``l3_fill_ready``, besides the responder's
set. The old scripts no longer ran on the rebuilt slice, because synthesis
now builds each status flop's load from two ``OA21`` cells instead of one
``OA211``. With only that search adapted, a dry run on the slice's clock tree
database, with placement parasitics at SS, gave::

    u_intake/header_victim_addr[35] -> u_match ... -> u_scheduler/_2908_ (AND4x1)
      -> u_slot_table/_3611_ (OA211x2, held D) -> u_fill/_1789_ (release tree)
      -> spare_45_nand2xp5_0 -> spare_45_invx1_0 -> u_snoop/release_valid_q[0]/D
    -227.3   slack (VIOLATED)
    to u_fill/l3_fill_status[0]/D            -199.4   slack (VIOLATED)

Fix
---

Beat 1 loads while beat 0 of its own line is in the fill register, so no
close and no allocation of the filling slot can fall in that cycle, and the
held bit's next value there is the held bit or the responder's set of it.
The status now takes ``|(slot_held & fill_slot)``, which is the tree of
``release_held`` with 1 on its ``close_valid`` pins, ORed with
``held_set_valid`` and ``held_set_tag`` equal to the fill tag
(``close_tag``), both of them register outputs a few gates deep. The tag
compare costs ten cells. No answer waits for a release in B0, so
``release_held`` is tied low, which frees the two cells that had rebuilt it.
The patch in ``eco/`` says the same in RTL, and the specification's B0
section has the new gate list.

The same dry run with the new cells::

    u_match/decision_header_victim -> u_snoop/_1974_ (AO21x2, held_set_tag[3])
      -> spare_10_xor2xp5_0 -> spare_45_nor2xp33_2 -> spare_45_nand2xp5_2
      -> spare_1_oai21xp5_0 -> spare_1_or2x2_1 -> u_fill/_1807_ (OA21x2)
      -> u_fill/l3_fill_status[1]/D
    271.5   slack (MET)

The ECO on ``eco/6_final.odb`` took 16 spare cells, every one within
14.4 um of its logic (``b0-reach`` gives the same cells)::

    [INFO FLW-0976] snoop: 1 hold loads tied low, 1 held-bit set kept
    [INFO FLW-0979] snoop: 1 close_valid pins at 1, held bit set compared on 5 tag bits
    [INFO FLW-0986] snoop: 16 spare cells rewired (3 invx1, 1 tielox1, 5 xor2xp5,
                    2 nor2xp33, 1 nand2xp5, 3 or2x2, 1 oai21xp5)
    [INFO FLW-0971] 37 nets to reroute
    [INFO GRT-0018] Total wirelength: 1019 um

Results
-------

======================================  ===================  ===================
figure                                  D nets (committed)   set port (this run)
======================================  ===================  ===================
spare cells, snoop rule                 6                    16
farthest spare from its logic           8.3 um               14.4 um
setup at SS, dry run (placement RC)     -227.3 ps            +271.5 ps on the
                                                             status path
nets rerouted                           not run              37 (1,019 um)
router markers after pass 0             not run              177 (A0: 0)
routed B0 database                      not run              none (DRT-1231)
B0 bench (``make tb-b0``)               7 of 7 (tb-b0-r2)    7 of 7
======================================  ===================  ===================

The bench on the patched RTL passed all seven B0 runs, with the figures of
tb-b0-r2::

    b0_snoop   invalidations answered inbound at once: early in the slot 311,
               2 and 1 cycles before the fill start 27 49, at it 233, after it 108
               fills cancelled 373 (53 of lines the die returned poisoned)
    workload   FIGURE swaps_per_kcycle 500, snoops_per_kcycle 1000

The bench configuration of ``eco/swe_slice_b0.json`` now names the B0 runs
of ``make tb-b0`` (``b0_snoop``, ``b0_flag``, ``b0_reset`` and the four A0
runs that B0 leaves as they are) in place of A0's ``workload`` and ``slice``.
``signoff/swe_slice_b0.toml`` reads the B0 netlist and its synthesis from the
folder that ``-D b0_work`` names, A0's by default, and ``mk/b0.mk`` keeps the
A0 source (``B0_SLICE_SOURCE``) apart from the B0 work folder. The top's
ECO now reads the route report of its own source, ``6_eco_route_drc.rpt``
behind a timing ECO and ``5_route_drc.rpt`` otherwise.

What failed
-----------

- **Detailed routing.** All three runs stopped in the router's second pass::

      [INFO DRT-0195] Start 1st optimization iteration.
      [ERROR DRT-1231] Pin u_inbound/g_check\[0\].u_check/_188_/B does not have access point

  The pin is an ``XNOR2x1`` at (114.0, 72.9) um, more than 20 um from every
  group that the ECO used, on a net that it did not touch. The first run had
  3 threads, the second 4, and the third took the 50,516 fill cells out for
  the route. All three stopped at the same pin after 177 markers in pass 0,
  so no ``6_1_fill.odb``, GDS or timing of the routed B0 slice exists. The
  fill change was not kept.
- **Sign-off** (swe_slice_b0-r3) had no B0 database to read. Every check
  that reads it failed on the missing ``6_final.odb`` (equiv, rtl, frozen,
  placement, grid, routing, antenna, structure, crossings, macros, power,
  ir, drc, lvs, parasitics, corners, slack, clocks, electrical, sdc,
  constrained, exceptions), and so did gatesim on the final netlist and the
  four goals, which take their figures from the frozen check. The checks of
  the patched RTL passed::

      PASS  lock, size, design
      PASS  bench        10 of 10 items passed, 201 s
      PASS  coverage     lines 96.1 %, branches 93.9 %
      PASS  mutants      27 of 30 caught, control 20 of 20
      gatesim            7 of 8 items passed: every B0 run on the synthesized
                         netlist from seed1, seed2, seed3 and ones
      SIGNOFF FAIL swe_slice_b0 (not signed off): 6 passed

  The run was not recorded (no ``--record``), so the record check also
  failed.
- **Equivalence**, run ahead on the dry run's database against the
  synthesis of the patched RTL (``--only equiv,rtl``), failed. The rtl check
  passed, with 301 of 22,247 points resting on random cycles, but equiv
  found 6 response queue registers (``entry_header[6..11]``) different and
  68 undecided (``entry_state``, ``entry_row``, ``entry_header[0..5]``). The
  synthesis of the patched RTL removes the queue's waiting and release
  registers, which B0 no longer uses, while the ECO keeps them as placed,
  so those registers find no partner or a wrong one. Tying every reader of
  the waiting bits (65 pins) did not change the result and was not kept.

Not run: ``top-b0``, ``b0-slice-abstract`` and the XOR against A0.
