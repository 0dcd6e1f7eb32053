tb-b0-r1: the B0 runs of the bench on the patched RTL
=====================================================

We ran the bench's B0 runs (``make tb-b0 TB_B0_BUILD=build/tb-b0-h1
TB_JOBS=2``) on the RTL of bddf00a with the patches of ``eco/`` applied by
``make b0-rtl``. The snoop patch still applied, at an offset of two lines in
``swe_fill.sv``. Three of the seven runs failed, and each failure came from
one of the two patches. The A0 runs of the same list passed.

Cancelled fill
--------------

What the bench said (``b0_snoop``, and ``b0_reset`` alike)::

    BENCH FAIL cycle 169: fill of swap 5 left with status 0 in 167, although the invalidation
    matched in 162, before its fill start in 163: snoop tag 20 invalidate 6000005063 (slice 6)
    taken in 158, invalidation of an inbound line near its fill start; swap 5 (tag 5) hit
    6000005063 victim 6000005fc1 taken 126 sent 130 fill start 163 filled 167

Every failing fill had its invalidation matched exactly one cycle before beat
0 was first offered. The responder decides in the cycle after the match cycle
m, so the held bit is set in m+1 and reads 1 from m+2. Beat 0 was accepted
into the fill register in m and offered in m+1, and beat 1 can be accepted in
that same cycle m+1. Beat 1's status is loaded as it is accepted, so it read
the held bit one cycle before the bit was set. The specification had assumed
that a bit set in the cycle of the first offer would be seen by beat 1.

Fix. The fill reads the held bits' next values, the D inputs of the held
flops, which already hold the set of m+1. The slot table exports them
(``held_next``), and the fill's OR into the way-invalid status stays as it
was. This takes no cell beyond the six of slice-b0-r2 (an ``INVx1``, a
``TIELOx1`` and four ``OR2x2``). On the netlist, the 16
slot leaves of ``release_held``'s OR tree move from the held flops' outputs
to their D nets, with the same polarity. ``release_held`` reads the same tree
and is then always low, since a close clears the next value. Nothing waits
for a release in B0. We also tried ORing the held bit behind the status
register on the last beat. That passes the bench, but slice-b0-r1 showed that
this path misses the port's output budget by 218 ps, so we did not keep it.

Uncorrectable flag
------------------

What the bench said (``b0_flag``)::

    BENCH FAIL IRQ_STATUS bit 0 is 1 with 0 to 0 poisoned lines since its flag was last cleared
    BENCH FAIL IRQ_STATUS 11111111 during the core reset, expected 01010010
    BENCH FAIL 12 errors

The flags of the slices whose counts had been cleared were set by the core
reset itself. The ``clk`` counters and the reset marker change on the same
edge, and their synchronizers deliver both in the same ``pclk`` cycle. In
that cycle the synchronized count is already zero, while the reference still
holds the value that the count was cleared at, so the compare reads
"non-zero" for one cycle. A0's ``IRQ_STATUS`` only glitches for that cycle,
but the sticky flag keeps it.

Fix. The count sets the flag only in a cycle in which its reference holds.
A0 builds that hold term for each slice's reference (the NOR of the reset or
marker term and the count's clear, which drives the hold input of the
reference's AO22s). The flag's OAI21xp5 becomes an AOI22xp5 that takes the
flag with its clear term and the count with the hold term, so the flag still
takes 29 cells. A write of bits 2 and 3 together still clears the flag,
because the count's clear also drops the hold term. A write of bit 3 alone
with the count not zero leaves the flag set, whereas before it cleared it for
one cycle.

====================  =====  ================================================
cell                  count  use
====================  =====  ================================================
``SDFHx1``            8      flags, on ``pclk`` leaves
``AOI22xp5``          8      hold, and set by the count while its reference
                             holds
``AOI21xp5``          8      clear by ``CLEAR_i`` bit 3 or APB reset
``NAND2xp5``          2      bit 3 with the two shared decode terms
``INVx1``             3      polarity of those terms, slice 0's half loads
total                 29
====================  =====  ================================================

Results
-------

The table is from the bench as committed at 8b6da5c, built in
``build/tb-b0-h1`` and ``build/tb-h1`` on two threads. The committed patches
are those before aeda635, applied to the same RTL. Our first B0 runs, on the
working tree of ed46f9e with bench edits not yet committed, gave the same
PASS and FAIL for every run.

======================  ==================  ==================
B0 run                  committed patches   fixed patches
======================  ==================  ==================
``b0_snoop``            FAIL 1.09 s         PASS 6.28 s
``b0_flag``             FAIL 1.57 s         PASS 2.62 s
``b0_reset``            FAIL 0.48 s         PASS 1.66 s
``workload``            PASS 2.49 s         PASS 2.52 s
``backpressure``        PASS 0.89 s         PASS 0.84 s
``core_reset``          PASS 0.73 s         PASS 0.85 s
``apb_reset``           PASS 1.84 s         PASS 1.62 s
======================  ==================  ==================

The failing runs stop early: ``b0_snoop`` and ``b0_reset`` after 25 errors,
``b0_flag`` with 12. With the fixed patches, ``b0_snoop`` cancelled 373 fills
(53 of them lines that the die returned poisoned), with 27 and 49
invalidations 2 and 1 cycles before the fill start, 233 at it and 108 after
it. Under full snoop load it cancelled 103 more, and no invalidation was
held. ``b0_reset`` answered an invalidation inbound in the first cycle after
each of its 8 core resets, and cancelled 142 fills across the APB reset. The
workload run still gives 500 swaps and 1,000 snoops per kcycle at an
11-cycle snoop latency.

A0's own runs (``make tb``) on the unpatched RTL, same bench:

======================  ==========  ======================  ==========
run                     result      run                     result
======================  ==========  ======================  ==========
``workload``            PASS 2.68   ``apb``                 PASS 0.53
``latency``             PASS 3.53   ``core_reset``          PASS 0.74
``collision``           PASS 3.00   ``apb_reset``           PASS 1.99
``held``                PASS 5.65   ``review``              PASS 4.37
``held_window``         PASS 2.20   ``slice``               PASS 3.70
``ecc``                 PASS 2.87   ``full_table``          PASS 0.23
``backpressure``        PASS 0.79   \                       \
======================  ==========  ======================  ==========

Times are in seconds. On the working tree of ed46f9e, ``held`` failed in
bench checks that were still being written ("fits no match cycle"), with no
change to ``rtl/``. It passes on the committed bench.

Not run
-------

- The ECO scripts of ``flow/b0`` still build the old gates. The slice script
  keeps the tree on the held flops' outputs, and the top script builds the
  OAI21xp5 without the hold term. Both must change before ``slice-b0`` and
  ``top-b0`` are run again, so there is no database, timing or equivalence
  result for either fix. The new path into the status register starts at
  the responder's decision and is not timed yet.
- The spare reach check for the new mix was not run. Each group holds one
  ``AOI22xp5``, so the flag's eight must come from eight groups.
- The synthesis of the patched RTL (``make b0-synth-slice``,
  ``b0-synth-top``) and sign-off.
- The flag fix assumes that the marker reaches ``pclk`` no later than the
  count's zero. A synchronizer that resolves a count bit one ``pclk`` cycle
  ahead of the marker still sets the flag. Only a delay of the count by a
  flop for each slice would close that case.
