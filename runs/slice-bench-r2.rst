slice-bench-r2: snoops behind a held invalidation, and the ownership table's port
=================================================================================

This batch is the one RTL change after the freeze at c7464da. Each part has a
failing run as its reason. All bench figures below are from ``make -f tb/tb.mk``
with ``TB_BUILD=build/tb-rtl``, at 0.938 ns.

Snoops behind a held invalidation (DR-12)
-----------------------------------------

``make tb-held-window`` plans an invalidation on a line whose die latency is
70 cycles and, one cycle behind it, a probe of a line with 8 cycles. Before
the change the probe waited in the slice's snoop queue until the held
invalidation was released, and its line had filled and left its 4-cycle
window by then::

    FIGURE held_window_misses 58
    BENCH FAIL held_window: 58 of 79 probes behind a held invalidation answered miss while L3 held their line, filled after L3's own lookup

The slice now matches every snoop in the cycle after it arrives. A held
invalidation sets its line's invalidated bit and reads the line's record in
its own match cycle, and only its answer waits, in a response queue of 12
that replaces the snoop queue. When the fill ends in cycle f, the answer
becomes *filled* and leaves the slice in f+5, as a match in f+1 would. The
answers behind it leave in order after it. A held answer waits on the table
row of its swap, not on the slot: the first build waited on the slot, and
the ``held`` run caught a release meant for a slot's previous swap that also
released the next swap's held answer (state 3 after 36 cycles, before the
fill had started).

============================  ==============  ==============
figure                        c7464da         8248a69
============================  ==============  ==============
held_window_misses            58 of 79        0 (159 snoops)
held_window answers           \               miss 2, inbound 58, filled 99
held run, held invalidations  \               90, longest 73 cycles
slice flops, snoop path       about 515       about 335
============================  ==============  ==============

The flop counts are estimates from the RTL (the old queue held 12 addresses
of 41 bits), not from a synthesis.

The slice pipeline model now matches snoops behind a held invalidation and
fails when a match comes more than two cycles after its own match cycle. It
passes with 199,210 states and 1,814,896 rules in 156 s on one thread. A copy
that stops matching while an answer is held fails that check after 15,634
states, as the old slice would have.

The function sign-off of 8248a69 (``signoff run signoff/swe_top.toml -j 3
--only lock,design,bench,coverage,mutants --out build/signoff/function-rtl``)::

    PASS  bench        14 of 14 items passed, 269 s
    PASS  coverage     3 of 3 items passed, 290 s
    PASS  mutants      2 of 2 items passed, 1104 s
            note: survivor 92 (control): rtl/top/swe_snoop_router.sv:320: u_snoop_router.merge_valid stuck at 1 ...
            note: survivor 109 (control): rtl/top/swe_snoop_router.sv:244: u_snoop_router.merge_take stuck at 0 ...

Lines 99.67% (917 of 920), branches 98.94% (373 of 377), mutants 30 of 30 and
18 of 20. Both survivors are in the top's router, outside this change; the
second is new in this draw (19 of 20 in top-signoff-r1). The sign-off's own
bench list (design.json) does not hold ``held_window`` yet; ``make tb`` does.

One residue stays open. Up to two snoops that the router has taken while the
held slice has no credit, or no order entry is free, wait in the router's
port and skid registers and are matched late. No run covers it.

The ownership table's port (DR-14)
----------------------------------

``make tb-hit-rate`` sends one snoop per cycle, every one to a random line of
an open swap of slice 0 whose line has not yet returned, with swaps at full
rate. The table's single port took a write per swap and a read per hit, and
reads went first::

    FIGURE hit_load_swaps_per_kcycle 114
    FIGURE hit_load_snoops_per_kcycle 1000
    BENCH FAIL hit_load_swaps_per_kcycle 114 is below 500

We built five variants on top of the DR-12 change and ran each with the full
``make tb`` list and ``make tb-hit-rate``:

==  ==============================================  ======  =======  ===============================
#   variant                                         swaps   snoops   regular runs
==  ==============================================  ======  =======  ===============================
0   frozen: reads first, 4 writes queued             114     1,000    pass
1   write first once 3 of 4 writes wait; a           500     528      collision, core_reset, slice
    refused read is made later from the response                      fail
    queue
2   1, and the 8 newest records in the responder     500     857      collision fails
3   2, but write first only with 4 of 4 waiting      \       \        pass; hit_rate stops
4   8-record buffer in the table wrapper that        \       \        pass; hit_rate stops
    serves reads, write first with all 8 waiting
5   4 with reads always first (kept)                 494     1,000    pass
==  ==============================================  ======  =======  ===============================

Variants 1 to 4 give a waiting write the port ahead of reads once enough
records wait. Variant 1 holds 500 swaps per kcycle and shows the snoop rate
that is then left when every snoop reads the macro: about half of one per
cycle. Each of them answers some snoop with nothing ahead of it after p+11,
because its read was refused, and the bench's one-cycle lookup check stops
the run there::

    %Error: swe_tb_snoop.sv:1193: Assertion failed in swe_tb.u_snoop.check_head.one_cycle_lookup: cycle 2726: snoop tag 205 taken in 2715 with nothing ahead of it was not answered in p+11
    %Error: swe_tb_snoop.sv:1194: Assertion failed in swe_tb.u_snoop.check_head.one_cycle_lookup: cycle 269: snoop tag 158 taken in 258 with nothing ahead of it was not answered in p+11

The interface gives p+11 for every snoop when nothing contends, and a
refused read is not seen at any port, so the check is right and those
variants were not kept. A trace of variant 4 showed why even a buffer of 8
fills: about 4 in 10 of the run's hits fall on rows older than the eight
newest, so the port is busy in about 9 cycles of 10.

Variant 5 is kept. The table wrapper holds the eight newest records in flops
after writing them, serves reads of those rows without the macro, and writes
each record in a cycle without a read. A swap waits in intake only while the
eighth newest record is unwritten. Its record enters the buffer one cycle
after the allocation from a register that loads every cycle, to keep the late
allocation signal off the 34 data flops; a first build without that register
gave 481 swaps per kcycle.

==========================================  ===========  ===========
figure                                      frozen       variant 5
==========================================  ===========  ===========
hit_load_swaps_per_kcycle                   114          494
hit_load_snoops_per_kcycle                  1,000        1,000
workload swaps / snoops per kcycle          500 / 1,000  500 / 1,000
snoop_latency_cycles                        11           11
table wrapper flops (estimate)              about 140    about 330
==========================================  ===========  ===========

A second attempt on top of variant 5 let a read of a row that the macro
read one or two cycles before take that read's data, so that hits on both
lines of one swap, or twice on one line, cost one macro cycle::

    FIGURE hit_load_swaps_per_kcycle 499
    FIGURE hit_load_snoops_per_kcycle 1000
    BENCH FAIL hit_load_swaps_per_kcycle 499 is below 500

Every regular run passed with it as well. It was not kept: it still misses,
and it costs about 75 flops and a third source on the read data path.

The item stays listed at 494. The function sign-off of 4df5606, which
carries variant 5, passes with lines 99.68% (927 of 930), branches 98.95%
(375 of 379) and mutants 29 of 30 and 18 of 20::

    PASS  mutants      2 of 2 items passed, 1173 s
            note: survivor 8 (all): rtl/mem/swe_ram_owner.sv:67: bit 0 of 'oldest + 3'(age)' stuck at 1, in the logic of u_slice3.u_owner.buffer_data (Yosys's $add, pin Y, bit 0 of 3)

The new survivor reads a record from the wrong buffer entry. It shows only
when a snoop reads a row whose record is still unwritten, which the sign-off
runs seldom reach because their reads leave the port free. It needs a bench
case: hits on the newest swaps while reads of older rows keep the port busy.

The slice's own function sign-off of ac67672 (``signoff run
signoff/swe_slice.toml -j 3 --only lock,design,bench,coverage,mutants``)
passes with lines 99.52%, branches 98.08% and mutants 28 of 30 and 20 of 20.
Its new survivor inverts bit 3 of the response queue's write address for the
table row that a held answer waits on. It needs a bench case with a held
answer in one of the queue's upper four entries while a swap on a row of
the lower four closes.

The buffer's 8-way row compare lies on the path from the snoop decision to
the macro's pin registers, which the next slice synthesis must time; no
synthesis or timing was run here.
