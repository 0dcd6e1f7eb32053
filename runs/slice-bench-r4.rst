slice-bench-r4: bench checks for the review's open cases
========================================================

The batch review (DR-18 to DR-25) left several cases that the bench did not
yet run or check. We added them from the interface alone. The RTL is that of
bddf00a and did not change. The bench is that of a0240be, built with
``TB_BUILD=build/tb-h2 TB_JOBS=2``.

What the bench checks now
-------------------------

=========================================================  ======  ===============================
check or case                                              row     run
=========================================================  ======  ===============================
``snp_req_ready`` against the ready rule in every cycle    DR-18   every run
held slice's snoops to the reserve and past ready's fall   DR-18   ``held_window``
every snoop matched exactly in p+4                         DR-18   ``held``, ``held_window``
every response cycle by the one rule                       DR-20   ``held``, ``held_window``
invalidation one cycle before the fill's beat 0            DR-19   ``held``
invalidation of a swap waiting for a free slot             DR-19   ``held``
invalidation of a swap waiting on a collision, wait bound  DR-21   ``held``
old-record reads within W/2 + 15 in every window           DR-23   ``workload``
=========================================================  ======  ===============================

Ready rule. At every clock edge after the flush has ended, the snoop model
counts the snoops taken two or more cycles before whose responses are still
to leave, by slice and in all. ``snp_req_ready`` must be high exactly when no
slice has more than 10 and the total is at most 30. The check is both ways,
so a ready that falls early fails as well as one that falls late. Nothing is
read from the router.

Rounds to the reserve. A ``held_window`` round invalidates the hit line of a
swap whose die latency is 70, then sends one snoop a cycle to the held
slice's lines until it has 11 unanswered, the last of them taken as ready
falls. A probe of a filling line of another slice is taken in the next
cycle, the last one the rule lets in. Four more probes, three of the held
slice and one of the other, are offered after ready falls. Each round's
lines fill and leave their window during the hold, and every answer must fit
its match cycle p+4 and must never be *miss* while L3 holds a line that it
took after its lookup. Both runs with held answers now match every snoop by
that exact rule instead of any cycle that the response allows.

Response cycle. In ``held`` and ``held_window`` a response must leave in
exactly the later of its own cycle and the cycle after the response before
it. Its own cycle is p+11, or f+8 for an invalidation that is held at its
match cycle, where f is the last fill beat of the swap that holds it.

Held answers at the edge and in intake. An invalidation taken in the cycle
before the stacked die returns its line is matched one cycle before beat 0
of the fill is offered, and L3 takes both beats at once, so the fill ends in
m+2. A second invalidation of the line behind it must be answered *miss*,
since the first set the line's bit in m. With the die at 52 cycles every
slot is open and the newest swap waits for a slot. An invalidation of its hit
line is held until its own fill, and snoops of the line while it waits and
after it has taken its slot must be *miss*. With 45% of swaps sharing an
address and the die within its budget (12 to 21 cycles), invalidations of
the hit line of a swap that waits on a collision are held the same way. Every
held answer whose swap and blockers had die latencies within the budget is
checked against the bound of 4 x ``SLOTS`` - 7 = 57 cycles from m to the
releasing fill, less the cycles with ``l3_fill_ready`` low.

Old-record reads. The workload generator counts a hit as a possible
old-record read when its swap is not among the 13 newest of its slice, since
up to three more swaps can be taken before the match. It drops a hit that
would put more than W/2 + 15 such reads into any window ending at its match
cycle. The run also counts, from the answers, every read whose swap had 16 or
more newer swaps taken before the match (one more than the rule, since one of
them may still wait in intake) and fails when a window holds more than W/2 +
15. The workload reads 28 old records with a peak of 1 over half a window,
and the generator has dropped no hit, so the throughput figure stands as
measured.

A bench fault on the way
------------------------

The first ``held`` run with the collision case failed eight times, for
example::

    BENCH FAIL cycle 10404: snp_rsp state 3 meta 11c0 after 56 cycles fits no match cycle: snoop tag 224 invalidate 2000ac227c (slice 2) taken in 10348, ...; swap 2754 (tag 0) hit 2000ac227c victim 2000ac01bb taken 10343 sent 10365 fill start 10384 filled 10385; swap 2756 (tag 0) hit 2000ac4275 victim 2000ac227c taken 10365 ...

Swap 2756 took the held line as its victim before the release, and the bench
matched the held invalidation again after the fill, where that newer victim
answers. The interface answers a held invalidation *filled* with the record
that it read in its match cycle, which is what the slice sent. The bench now
expects that answer, and with exact matching accepts no other.

Results
-------

``make tb TB_BUILD=build/tb-h2 TB_JOBS=2``, before on the bench of bddf00a
and after on a0240be, the same RTL:

==============  ==============  ==============  ===================================
run             before          after           figures after
==============  ==============  ==============  ===================================
workload        PASS 2.54 s     PASS 3.00 s     old_read_peak 1
latency         PASS 2.74 s     PASS 3.50 s
collision       PASS 2.84 s     PASS 3.44 s
held            PASS 3.78 s     PASS 6.48 s     7,453 to 11,882 cycles
held_window     PASS 0.71 s     PASS 2.52 s     1,162 to 2,750 cycles, misses 0
ecc             PASS 2.62 s     PASS 3.51 s
backpressure    PASS 0.85 s     PASS 1.01 s
apb             PASS 0.41 s     PASS 0.55 s
core_reset      PASS 0.77 s     PASS 0.82 s
apb_reset       PASS 1.99 s     PASS 2.24 s
review          PASS 4.87 s     PASS 5.58 s
slice           PASS 3.83 s     PASS 4.54 s
full_table      PASS 0.16 s     PASS 0.17 s
==============  ==============  ==============  ===================================

From the logs of the new cases::

    ready rule checked in 11782 cycles, low in 3675; response cycles checked 6054, held answers 1281, queued behind the response before 5045
    invalidations held one cycle before the fill's beat 0 with the fill ending two cycles after the match 211, answered in its last beat plus 8 181; invalidations behind them answered miss 211
    invalidations of a swap waiting for a slot held until its fill 144; later snoops answered miss while it waits 144, after it took a slot 156
    invalidations of a swap waiting on a collision held until its fill 364; held answers checked against the wait bound 402, longest wait 46 of 57 cycles
    rounds to the router's reserve 15: snoops of the held slice answered by lines that left their window before the response 121, taken as ready fell 14 (held slice) and 14 (another slice), offered after it fell and taken after the hold 56

Each new case also fails the run when it happened too seldom. The times
after were taken with other flows running on the machine, so the rise in the
runs that did not change is load, not bench.

Seen to fail
------------

Each check was run against a broken copy of the RTL, or for the generator a
broken copy of the bench, in a scratch folder outside the repository.

=========================================  ==================  ============================================================
broken copy                                run                 first failure
=========================================  ==================  ============================================================
router reserve 1 instead of 2              held_window         ``snp_req_ready 1, the ready rule gives 0 with 11``
                                                               ``unanswered snoops ... (by slice 0 0 0 0 0 0 0 11)``
\                                          held_window, bench  passes
                                           of bddf00a
router of 336d8a5, before the DR-18 fix    held, held_window   the ready rule, from cycles 215 and 1189
\                                          held_window, ready  7 probes offered after ready fell, taken by the router and
                                           check cut           answered *miss* 74 to 80 cycles later
                                                               (``held_window_misses 7``)
held answer released one cycle late        held, held_window   ``snp_rsp in cycle 154, expected in 153 (own cycle 153, ...)``
\                                          held, held_window,  both pass
                                           bench of bddf00a
held answer released one cycle early       held                ``state 3 meta 1821 after 22 cycles fits no match cycle``
                                                               and ``snp_rsp in cycle 152, expected in 153``
intake mark not moved to the slot's row    held                ``snoop tag 216 taken in 1463 is still unanswered``
in the response queue
colliding swap waits 16 more cycles        held                ``held answer released by the fill in 11167, 58 cycles``
                                                               ``after its match cycle 11109 ..., at most 57 expected``
generator without the bound, every snoop   workload            ``FIGURE old_read_peak 209`` and ``a slice had 209 more``
to slice 0's oldest matchable line, die                        ``old-record reads than half the match cycles of a window``
at 30 cycles (bench copy)
=========================================  ==================  ============================================================

With the old router the ready rule fails first and stops the run after 25
errors, so the case to the reserve was also run from a copy of the bench
without the ready check. There the router took the snoops offered after
ready should have fallen into its port and skid registers, and matched them
after the release, when their lines had filled and left their window. The
same copy also failed the case's own counts (``the ready rule kept ready low
in only 0 cycles``, ``too few snoops behind a held invalidation up to the
router's reserve``). A first version of the case stopped sending at the last
snoop that the rule lets in, and the old router passed it, so the four
probes after the fall were added (a0240be).

The generator copy needs the longer die latency, because at the workload's
21 cycles every open line is among the 16 newest and only lines late in
their window read old records. With every snoop on such a line and the die
at 21 cycles it reached 1,137 old reads in 2,303 snoops, a peak of 1, and
passed. Its swap rate at 30 cycles (409) is the slots' limit there.

The early release and the intake-mark copies fail in the first phase of
``held``, on the answer, response and unanswered-snoop checks, before the new
phases run. The counts of the new ``held`` phases were therefore not seen to
fail on their own.

Not covered
-----------

- The exact p+4 match and the response rule are checked in ``held`` and
  ``held_window`` only. A trial with both in every A0 run, and in the A0
  runs of the B0 list on the B0 RTL, passed, but they were not kept there.
- The held answers checked against the wait bound reached 46 of the 57
  cycles. No run invalidates the hit line of a colliding swap in its first
  open cycle behind a swap taken two cycles before it, which is the longest
  case. Held answers on swaps that wait for a slot are outside the bound,
  since a full table needs the die past its budget.
- In the workload the generator never had to drop a hit and
  ``snp_req_ready`` never fell, so the bound on old-record reads is obeyed
  but not pressed.
- Neither Murphi model holds the router.
- The function sign-off (bench, coverage, mutants) was not run on this
  bench.
