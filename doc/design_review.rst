Cyclades-SWE design review
==========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Each finding
below is a fault shown by a failing case. The fixes are part of the
Cyclades-SWE specification and the Cyclades-SWE interface, and each finding
is covered by the runs and checks named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Two table rows per swap kept the single port of the dual-ownership
       table busy every cycle, so each snoop hit cost an intake cycle (450
       swaps per kcycle with one snoop in ten hitting). A write deferred behind
       a snoop read let a snoop read a row before its new swap's record.
     - high
     - One row per slot holds both records and is written once per swap. A
       pending write is forwarded to a read of its row. The tracker is written
       and read on alternate cycles, and the stacked-die location travels in
       the outbound staging row.
     - ``+test=workload`` with snoop hits (swaps_per_kcycle at least 500),
       ``+test=collide`` (a read in the cycle after the write), the slice
       pipeline model
   * - DR-2
     - A victim whose header was still in the intake register, and a line
       between its last fill beat and L3's own lookup, were covered by neither
       L3 nor the slice. An invalidation in that cycle was lost and a stale
       line was later written to the stacked die.
     - high
     - Snoops and new requests are matched against the intake header register
       too. A closed slot stays matchable for 4 cycles, and the interface
       states the L3 lookup timing that the slice relies on.
     - ``+test=collide`` (a snoop in every cycle around hand-over and the
       fill's end), the slice pipeline model
   * - DR-3
     - An invalidation held by the A0 rule waits about 45 cycles while snoops
       keep arriving one per cycle. Fixed router stages without flow control
       lost them, and a queued snoop's decision went stale when its slot was
       reused.
     - high
     - Valid and ready on the snoop port with a skid buffer, a per-slice snoop
       queue ahead of the match stage whose held snoops are matched again on
       release, and a merge order FIFO of 32. The latency and rate figures
       exclude held snoops, and the wait is bounded.
     - ``+test=a0wait`` (an invalidation one cycle after allocation under full
       snoop load), the message model's deadlock check
   * - DR-4
     - The registers on a victim beat out and a returned beat back gave 14 to
       17 cycles of fixed share instead of 8. A die answering in
       2 x 24 - 1 - 8 = 39 cycles then gave about 440 swaps per kcycle, and a
       header sent as a transfer of its own limited intake to one swap every
       three cycles.
     - high
     - The header travels beside beat 0, staging is bypassed when the next
       stage is free, and every channel has exactly one TSV register each way.
       The share is counted per slice position (F = 10) and the round trip is
       read as the slot lifetime.
     - ``+test=workload`` at the die latency budget on every slice,
       ``+test=long_latency``
   * - DR-5
     - A channel whose credit loop was longer than its credits, for example a
       10-cycle loop with 8 credits, ran at 0.8 beats per cycle, 400 swaps per
       kcycle.
     - medium
     - The credits are derived from the loop (12, covering a die that frees an
       entry within 8 cycles). The testbench's die grants exactly 12, and the
       throughput figure is the lowest slice's.
     - ``+test=workload``, ``+test=backpressure`` (credits withheld)
   * - DR-6
     - In an exclusive hierarchy the returned line can be the only copy of
       dirty data. Filling it as way invalid after a double-bit error turned a
       detected error into silent use of stale memory.
     - high
     - An uncorrectable line is filled as poisoned with a poisoned check
       pattern, recorded by a per-slot poison bit. The uncorrectable output
       stays.
     - ``+test=ecc``
   * - DR-7
     - The first B0 provisions shared one set port between the ECC path and the
       B0 snoop, so two sets in one cycle lost one, and a second port in metal
       cost about 65 cells. Eight sticky flags with their own terms cost about
       44.
     - high
     - B0 reuses A0 structures that each serve an A0 function. Hooks tied off
       in A0 were rejected. The estimates are 11 cells for the snoop rule and
       25 for the flag.
     - the gate estimates of the specification (B0 changes), the spare-cell
       count that the ECO script reports
   * - DR-8
     - A core reset with 24 swaps open left the stacked die returning beats
       with freed tags, so a new swap on slot 0 could take the old line into
       L3, and restored credits overran the die's buffer. An APB reset alone
       made a toggle crossing of uncorrectable events show a false event.
     - high
     - A flush handshake on every channel keeps the L3 and snoop ports not
       ready and drops returned beats until every channel has flushed. Counts
       cross as Gray codes, and the ``pclk`` side reloads its reference after
       either reset.
     - ``+test=core_reset``, ``+test=apb_reset``, the four-state reset
       simulation
   * - DR-9
     - ``fakeregfile_64x64`` is 8.36 x 28 um with all pins on one edge on M4.
       Five in a column need 140 um against a 90 um slice, and turning them
       puts the M4 pins across M4's direction.
     - medium
     - Each bank is three macros against the side edge facing two across a
       channel of 15 um, mirrored and never rotated. The outline is derived
       again from the trial synthesis at 52%.
     - the floorplan check (orientation, overlap, pin sides), the slice's
       placement run
   * - DR-10
     - 4,800 retiming flops and about 10,300 port buffers already exceed
       16,000 cells before the router, register block, clock and hold buffers.
     - medium
     - The top is budgeted at about 25,000 placed cells, with one TSV stage per
       channel, under the limit of 30,000 cells.
     - the synthesis cell count, the placed cell count

Second review
-------------

A second reading of the plan against the requirements gave six more cases.
Each has a directed test, and the result on the design as it stands is in the
last column.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-11
     - A snoop invalidated a victim on its way to the stacked die. The victim
       kept its table record, so a second snoop claimed the line again, and
       nothing told L3 that its stacked-die copy was dead.
     - high
     - Each line in flight has an invalidated bit, set by every answered
       invalidation, that masks later snoop matches. An invalidated victim is
       pulsed on ``l3_invalidate`` at m+2, and a closed swap's victim stays
       matchable through the 4-cycle window.
     - ``+test=review`` (fixed)
   * - DR-12
     - A snoop queued behind a held invalidation is matched only after the
       release. A line that filled and left its window meanwhile is answered
       *miss* although L3 may hold it.
     - high
     - Fixed. Every snoop is matched in its own match cycle, held
       invalidations ahead of it or not. Only the held answer waits, in a
       response queue of 12 that replaces the snoop queue, and the answers
       behind it leave in order after it (slice-bench-r2). A snoop that
       waits in the router instead is the case of DR-18.
     - ``make tb-held-window``, one of the regular runs of ``make tb``,
       passes with ``held_window_misses`` 0 (slice-bench-r4)
   * - DR-13
     - A snoop hit in a slot's last matchable cycle, with the slot reused in
       the next cycle, could read the new swap's record.
     - medium
     - None needed. The table row is the slot and a generation bit, so the
       next swap in the slot writes the other row.
     - ``+test=review`` (already handled)
   * - DR-14
     - One slice with a hitting snoop every cycle during full-rate swaps needs
       1.5 accesses a cycle from the one-port ownership table.
     - high
     - Fixed. The table stays one single-port 64x28 macro, and the slice
       keeps its 16 newest records in flops beside it (eight in
       slice-bench-r2, sixteen since slice-bench-r3). A read of one of their
       rows takes no cycle of the macro, and each record is written to the
       macro in a cycle that no read needs. Reads still go first. A load in
       which more than half the cycles read rows outside the flops stays
       open (DR-22).
     - ``make tb-hit-rate`` keeps 500 swaps per kcycle under a snoop hit
       every cycle, with sixteen records in flops (slice-bench-r3)
   * - DR-15
     - In B0, an invalidation answered at once left the cancelled line
       matchable, so a second snoop found it still owned.
     - high
     - The invalidated bit of DR-11 is set by the answer in A0 already, so the
       B0 change needs no new gate in the match path.
     - ``+test=review`` (fixed)
   * - DR-16
     - With the staging bypass, beat 0 can reach L3 before beat 1 is checked,
       so a status sampled with beat 0 reads clean for a line that beat 1
       makes uncorrectable.
     - medium
     - The status is valid on beat 1 only, and L3 uses neither beat before it
       takes beat 1.
     - ``+test=review`` (already handled)

Findings from layout
--------------------

The first full pass of the top through global routing gave one more case, a
fault of the floorplan rather than of the logic.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-17
     - Every wire of the TSV channels of slices 2, 3, 6 and 7 (4 x 610) and
       their snoop, scan and status nets cross the TSV field's east edge
       from the east, and over the slices M6 is the only horizontal layer:
       about 2,800 wires against about 3,600 usable M6 tracks over the whole
       die height there, so global routing overflows (22,548 tracks) within
       60 um of the spine.
     - high
     - Fewer M6 straps in the top's grid and no router reserve on M6 and M7
       (40% more M6) did not clear it within 28 rounds (top-grt-r12). The
       registers of slices 3 and 7 now stand in the channel west of their
       slice, spread over its height, so their runs cross slices 2 and 6 on
       M6 at many heights. Each run keeps only its port buffer beside the
       TSV pin and its driver beside the register, and the third column
       takes the field's eastern quarter, under its own slice. Two rounds
       then leave 1,902 tracks of overflow, against 22,548 (top-place-r9).
       Ten rounds on the placement with the slice's final views leave 365
       tracks, most on M7 along the field's north edge over the fourth
       column's pins (top-grt-r18), and detailed routing stalled there
       (top-route-r19). The M7 straps now stop at the field's edges (204
       tracks, top-grt-r20), and the pin rows stand 1.152 um apart, so that
       each channel's pins cover its part of the field (49 tracks,
       top-grt-r21). Thirty rounds clear the rest (top-grt-r22), and the
       detailed route from there converges, to 228 markers after 15 passes
       at the field's edges over the fourth column's part (top-route-r22,
       stopped). The register end of the eastern runs is the congested one:
       the 6 um channels beside slices 3 and 7 hold 1,230 registers and about
       1,200 inverters, and the runs' guides wander along it and the die's edge channels,
       700 um to 1.3 mm for about 320 (top-grt-r22, top-grt-r23). Those
       registers need more room than the channel gives.
     - top-grt-r11, top-grt-r12, top-place-r9, top-grt-r14, top-grt-r18,
       top-route-r19, top-grt-r20, top-grt-r21, top-route-r22, top-grt-r23

Review of the functional batch
------------------------------

Three later changes were reviewed against the requirements in the same way,
from the interface and the specification alone:

- Snoops behind a held invalidation are matched in their own match cycles,
  and only the held answer waits, in a response queue of 12 (DR-12).
- Beat 1 of a swap that finds every slot open is taken at once.
- The eight newest ownership records are kept in flops, and the macro is
  written in cycles without a read (DR-14).

The cases below were worked through cycle by cycle from those rules. DR-18
is a fault of coherence, and DR-25 leaves both changes without a model
check.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-18
     - Slice 0 holds an invalidation whose fill is 30 cycles away and has used
       its 12 credits. The router has taken the next snoop, for slice 0, and
       the one after it, for slice 5, into its port and skid registers. Line Y
       of slice 5 fills in cycle f and leaves its window in f+4, and L3's
       lookup for the second snoop came before the fill. That snoop reaches
       slice 5 only after the release and is answered *miss* there and in L3.
       An invalidation then leaves a valid copy in L3, and a probe sends the
       requester to memory for what can be the only dirty copy. A closed
       swap's victim that leaves its window the same way stays in the stacked
       die, as in DR-11. The residue that the interface keeps as open is
       therefore a coherence error, and it reaches every slice, not only the
       held one.
     - high
     - Not acceptable as an open item. The router must take no snoop that it
       cannot route: ``snp_req_ready`` is low whenever any slice has fewer
       free credits, or the order FIFO fewer free entries, than the snoops
       the router can hold unrouted plus the one that the registered ready
       still lets in. So that one slice still takes a snoop every cycle, the
       credits and the slice's response queue grow by that reserve (14 at a
       reserve of two, 48 flops a slice) unless the credit loop is shown to
       leave it spare. Every snoop is then matched in p+4.
     - fixed: the router's ready keeps two credits of every slice and two
       order entries free, the skid register is gone, and the credits stay
       at 12 (slice-bench-r3, ``make tb`` and ``make tb-hit-rate``). Every
       bench run checks ``snp_req_ready`` against the ready rule of the
       interface's Snoop port section in every cycle, and
       ``+test=held_window`` sends the held slice's snoops up to the
       reserve, with a probe of the held slice and one of another slice
       taken as ready falls, on lines that fill and leave their window
       during the hold. Each answer must fit its match cycle p+4
       (slice-bench-r4). Neither Murphi model holds the router.
   * - DR-19
     - An invalidation is matched in m while beat 0 of its fill is first
       offered in m+1 and taken, so the fill ends in f = m+2. That can be
       before the held answer is written to the response queue, and a
       release that passes before its entry exists leaves the entry waiting
       forever, with every later response of the block behind it. A held
       answer on the swap in the intake header carries a mark instead of a
       row. Nothing states how that mark becomes the row of the slot which
       the swap takes, before the next swap enters intake two cycles later.
     - medium
     - State both rules in the A0 rule: a release that comes between the
       match cycle and the entry's write is caught, and an intake-marked
       entry takes the row in the cycle its swap takes a slot. The earliest
       answer is then *filled* in f+8 = m+10 at the port.
     - rules stated in the interface's A0 rule, no RTL change. The pipeline
       model covers both (slice-bench-r3). ``+test=held`` holds invalidations
       one cycle after allocation, one cycle before the fill's beat 0 is
       offered with the fill ending in m+2 and the answer leaving in m+10,
       and on the hit line of a swap that waits in intake for a free slot
       (slice-bench-r4).
   * - DR-20
     - An invalidation is held in slice 0, and a probe for slice 3, where
       nothing is held, is taken in the next cycle. The interface gives it
       m+7 because no answer ahead of it in its own slice is held, but the
       merge keeps order across all slices, so it leaves after slice 0's
       answer, in f+9 at the earliest. Later answers leave "later", and the
       held one "in f+8 at the earliest", which gives the bench no cycle to
       check. With a snoop taken every cycle the merge never catches up:
       up to 32 answers stand in it at the release, and one leaves and one
       enters per cycle, so every later snoop waits about 32 cycles until the
       fabric leaves gaps.
     - medium
     - State one rule: a response leaves the top's port in the later of its
       own cycle (m+7, or f+8 for a held answer) and the cycle after the
       response taken before it, from whichever slice. State under
       Latencies that the backlog drains only in cycles in which the port
       takes no snoop. The backlog is contention caused by the A0 rule,
       which the requirements keep, so the 12-cycle target is not missed.
     - rule stated under Match cycle and Latencies in the interface.
       ``+test=held`` and ``+test=held_window`` check every response cycle
       by the rule (slice-bench-r4). ``+test=workload`` measures latency
       only without held answers.
   * - DR-21
     - Swap B waits in intake because its hit line is the victim of swap A,
       taken two cycles before. An invalidation of B's hit line in B's first
       open cycle is held until B's fill, a full lifetime after A's, that is
       2 x (D + 9) - 3 cycles, 59 at 16 slots with the die at its budget. The
       specification bounds the wait by 2 x ``SLOTS`` (32), counted from
       allocation, and the interface bounds it by 2 x ``SLOTS`` fills. A swap
       waiting for a free slot gives the same case.
     - low
     - Give the bound once, in the A0 rule, from the match cycle and with the
       intake wait: 4 x ``SLOTS`` - 5 cycles plus every cycle with
       ``l3_fill_ready`` low, with the die within its budget. Nothing is sized
       by it, since the credits and order entries bound the queue.
     - bound stated once, in the interface's A0 rule. ``+test=held`` holds
       invalidations against swaps that wait in intake on a collision and for
       a free slot, and checks every held answer whose die latencies are
       within the budget against the bound (longest 46 cycles,
       slice-bench-r4). The pipeline model holds them too.
   * - DR-22
     - One slice with a snoop hit in every cycle during full-rate swaps keeps
       1,000 snoops but 494 swaps per kcycle (slice-bench-r2), against the
       500 of the requirements, which set no limit on the hit rate. The port
       gives 1,000 accesses per kcycle against 500 + 1,000 x h, so no
       schedule keeps both rates once more than half the cycles read a row
       outside the flops. The one-in-four condition of the interface's
       throughput figure is the specification's own. The specification says
       such reads would starve the swaps, but they only slow them: with
       intake stalled no record ages out of the flops, and the older swaps
       close, because fills need no table access.
     - high
     - The target stands, and the miss stays listed with its figure. The
       record buffer took the slice from 114 to 494 swaps per kcycle. A
       deeper buffer lowers h for the same snoops, at about 34 flops a
       record, and is the candidate for the last 6. Above h = 1/2 the single
       64x28 macro of the requirements cannot serve both rates, so that case
       goes back to the requirements. The open item should say slow, not
       starve.
     - fixed with 16 records in flops, searched in parallel: ``make
       tb-hit-rate`` passes at 500 swaps and 1,000 snoops per kcycle
       (slice-bench-r3), and its listed miss is gone. The open item now
       says that swaps slow above h = 1/2.
   * - DR-23
     - The interface promises one swap every two cycles while at most one
       snoop in four hits an open swap, and in the same paragraph says that a
       burst of older-row reads longer than the eight records cover costs
       swaps even at h at or below 1/2. A generator that keeps one in four
       on average can still put more than about 16 such reads in a row, so a
       pass of ``+test=workload`` does not show the figure.
     - medium
     - State the condition as a bound over every window, which the bench's
       generator obeys: in any W consecutive cycles at most W/2 + 7 carry a
       read of a row outside the flops, with the constant taken from the
       pipeline.
     - bound stated in the interface's Throughput section.
       ``+test=workload``, whose generator keeps every window of a slice
       within W/2 + 15 old-record reads and whose answers are checked
       against the bound (slice-bench-r4)
   * - DR-24
     - A swap that finds every slot open has both beats taken, but the
       staging is addressed by slot and beat and the swap has no slot. With
       32 slots every staging line belongs to a slot, so the two beats need
       registers of their own, and the specification counts none.
     - low
     - State where the beats of a swap waiting in intake are kept (a spare
       line exists only below 32 slots, otherwise 288 flops for beat 1
       beside the intake register), and count them in the slice's area.
     - stated in the interface: both beats wait in the intake's two beat
       registers, which exist at every ``SLOTS``, so no flop is added.
       ``+test=full_table`` runs at the 16 slots of the trial synthesis.
   * - DR-25
     - The specification's Models section still gives the pipeline model the
       DR-1 schedule, in which table reads yield to the pending write. The
       slice now serves reads first and keeps the eight newest records in
       flops, and the model has neither the record buffer nor the
       invalidated bits, so a second invalidation of a held line is held
       there and answered *filled*, where the interface answers *miss*. Its
       order check passes a snoop matched up to two cycles after its own
       match cycle. A line filled in f and snooped with match cycle f+3 but
       matched in f+5 is answered *miss*, although L3's lookup can come
       before f+4, so the check passes the very loss that DR-12 is about.
     - high
     - The pipeline model follows the slice as now specified, with reads
       first, the record buffer and its intake stall, the invalidated bits
       and the response queue waiting on a table row or the intake mark. It
       requires every snoop to be matched in its own match cycle. If it then
       runs past five minutes, the specification says what is cut.
     - the slice pipeline model, which now has the record buffer, the
       invalidated bits and the response queue, and fails when a snoop is
       not matched in its own match cycle (slice-bench-r3). At its 3
       addresses at most one slot is open, so the full slot table and the
       intake stall rest on the bench.

The B0 snoop rule was not read against the response queue, so its gate
estimate of DR-7 is not confirmed by this review.
