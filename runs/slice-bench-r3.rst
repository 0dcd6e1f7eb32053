slice-bench-r3: the pipeline model brought to the slice, and the router's reserve
=================================================================================

The pipeline model (DR-25)
--------------------------

The slice pipeline model still had the schedule of the first RTL. A colliding
swap took a slot and waited there, table reads yielded one cycle to the
pending write, there were no invalidated bits and no closed victims in the
window, and a held answer waited on its swap's checker ID. Its order check
let a snoop be matched up to two cycles after its own match cycle, which is
the loss that DR-12 is about.

The model now follows the slice as built:

- a swap waits in the intake header on a collision, a full slot table or an
  unwritten oldest record, and both its beats wait with it
- table reads have the port, the newest record stays in flops and answers
  reads of its row, and a record is written in a cycle without a read
- each slot has two table rows, chosen by its generation bit
- header, slots and window entries carry the invalidated bits of both lines,
  and the window holds the closed swap's victim as well as its hit line
- a held answer waits on its swap's table row, or on the intake mark until
  the swap takes a slot, and a last fill beat must find every answer that
  waits on its row

The checker keeps its own copy of the interface's rule (newest holder,
invalidated bits, window of four) and compares every answer, the ID of the
record that it reads, and every hold decision. Every snoop must be matched
in the cycle after it reaches the slice.

``make model-swe_pipeline MODEL_THREADS=3``::

    model swe_pipeline: 919216 states, 8638586 rules fired in 243s.

With a record buffer of two the model had 882,004 states and ran in 181 s.
The time stays within the 300 s limit of ``make model``, so no size was
cut. The run before this change had 199,210 states in 156 s on one thread.
What the model's size leaves out was found later and is given under DR-22
below.

Copies of the model with one fault each, one thread:

=====================================================  ==========================================================  ========
copy                                                   first failure                                               states
=====================================================  ==========================================================  ========
no match while an answer is held (before DR-12)        snoop not matched in its own match cycle                    570
invalidated bits never set                             snoop answer differs from the rule for its match cycle      570
reads never served by the record buffer                read of an undefined table row                              2,331
=====================================================  ==========================================================  ========

The first copy is the old blocking slice. Its trace takes a swap and an
invalidation of its hit line together, so the invalidation is held on the
intake header, and a probe follows in the next cycle.

Two more copies, one without the intake stall on an unwritten record and one
that never moves an intake mark in the response queue to the new row, had
not failed after 450,000 states on one thread when the 300 s limit stopped
them. Run to the end on 3 threads, the second fails and the first passes,
for the reason given under DR-22 below.

The router's reserve (DR-18)
----------------------------

The router took a snoop whenever its port and skid registers had room, and
routed it only while its slice had a credit and the merge an order entry.
With slice 0 holding an invalidation and all 12 of its credits in use, the
next snoop for slice 0 stopped in the port register, and the one behind it,
for any slice, in the skid register. Both were matched only after the
release, so a line that filled and left its window meanwhile was answered
*miss* while L3's own lookup had come before the fill.

The router now has no skid register. Its registered ``snp_req_ready`` is
high only while every slice has two credits free and the merge two order
entries, counting the snoop routed in the deciding cycle but not the credits
returned in it, which keeps the merge's decision off the ready flop. The two
cover the snoop in the input register and the one that ready still lets in,
so every taken snoop is routed in the next cycle and matched in p+4. A slice
that takes a snoop every cycle has 8 credits in use after each cycle (route
in p+1, merge in p+9), so the credits and the slice's response queue stay
at 12.

All figures are from the bench of 8239f36 built with ``TB_BUILD=build/tb-rtl2``
from a clean export (the working tree held another change to ``tb/``).

==============================  ==================  ==================
figure                          before (8239f36)    router reserve
==============================  ==================  ==================
regular runs (``make tb``)      13 of 13 pass       13 of 13 pass
workload swaps / snoops         500 / 1,000         500 / 1,000
workload snoop latency          11 cycles           11 cycles
hit_load swaps / snoops         494 / 1,000         494 / 1,000
held: snoops in flight, most    34                  32
held: ``snp_req_ready`` low     613 cycles          653 cycles
slice: ``snp_req_ready`` low    368 cycles          558 cycles
==============================  ==================  ==================

Ready now falls two snoops earlier behind a held answer, and that is the
only change in the figures. No bench run checks the ready rule or sends
snoops past a held slice's last credits on lines that fill and leave their
window, so the fix is shown by construction (``route_go`` is the port
register's valid bit) and by the reference model's self-test of the rule.

The function sign-off of 76a2351, from a clean export of that commit
(``signoff run signoff/swe_top.toml -j 3 --only
lock,design,bench,coverage,mutants --out build/signoff/function-rtl2``)::

    PASS  bench        14 of 14 items passed, 435 s
    PASS  coverage     3 of 3 items passed, 443 s
    PASS  mutants      2 of 2 items passed, 1208 s
            note: survivor 92 (control): rtl/top/swe_snoop_router.sv:301: u_snoop_router.merge_valid stuck at 1 ...
            note: survivor 106 (control): rtl/top/swe_snoop_router.sv:225: u_snoop_router.merge_take stuck at 0 ...

Lines 99.67% (908 of 911), branches 98.64%, mutants 30 of 30 (one more
proved equivalent) and 18 of 20. The two survivors are the merge's, the
same two as in slice-bench-r2, outside this change. The first needs a bench
check that the response fields hold their last value while
``snp_rsp_valid`` is low. The router's new ready logic drew no survivor in
this draw.

Sixteen records in flops (DR-22)
--------------------------------

``make tb-hit-rate`` sends a snoop in every cycle to an open line of
slice 0 with swaps at full rate. With the eight newest records in flops it
kept 1,000 snoops but 494 swaps per kcycle (slice-bench-r2), because about
4 hits in 10 fell on rows older than the eight, and bursts of those reads
left the eighth record unwritten so that intake stalled.

The buffer now holds the 16 newest records. A plain deepening of the
rotating search made its path from the late read row 14 cell levels deep
against 10, so the search was rebuilt: the read row is compared with every
entry at once and only an OR decides the macro read, while the newest match
is picked in the next cycle from registered match bits, which the read data
does not need before then. The entry that a new record replaces in the read
cycle is left out of the match, so that read goes to the macro, which holds
that record already. The pipeline model follows this::

    model swe_pipeline: 919216 states, 8638586 rules fired in 175s.

A copy without the intake stall on an unwritten record passed with the
same count, with a buffer of one record or two. Any two swaps on the
model's 3 addresses share a line, so at most one slot is open at a time,
a second swap waits in the intake header, and two records never wait for
the macro together. The full slot table and the stall are therefore
outside the model, as the specification's Models section now says, and rest
on ``full_table`` and the hit-rate run. With 4 addresses the model had
explored more than 5.6 million states without error when it was stopped
after 600 s on 3 threads, with more than two million still queued.

A copy that never moves an intake mark in the response queue to its new
row fails after 446,891 states ("held bit without a held answer"), so the
model does reach held answers on swaps that wait in intake (DR-19).

==================================  =============  =============
figure                              8 records      16 records
==================================  =============  =============
hit_load swaps / snoops per kcycle  494 / 1,000    500 / 1,000
regular runs (``make tb``)          13 of 13 pass  13 of 13 pass
workload swaps / snoops, latency    500 / 1,000    500 / 1,000
                                    11 cycles      11 cycles
read row to a flop, unbuffered      1,767 ps       958 ps
buffer flops, about                 350            630
==================================  =============  =============

The path figure is from the table wrapper alone, mapped by Yosys and ABC to
the RVT cells at SS and timed by OpenSTA with no buffering, so it compares
the two searches and is no timing result. The slice flow has not yet run on
any RTL after c7464da. The flop counts are estimates from the RTL (36 bits
an entry, plus 16 match bits and one data register).

The run no longer fails, so its row in signoff/pending is gone. The load
that stays open is the one the requirements do not limit: reads of rows
outside the flops in more than half the cycles.

The function sign-off of 7f88a28, from a clean export, to the same folder::

    N/A   lock         (no locked limits beside the export, so nothing was compared)
    PASS  bench        14 of 14 items passed, 232 s
    PASS  coverage     3 of 3 items passed, 232 s
    PASS  mutants      2 of 2 items passed, 1047 s

Lines 99.67% (907 of 910), branches 98.65% (364 of 369), mutants 30 of 30
(one more proved equivalent) and 18 of 20, with the same two survivors in
the merge. The export has no lock folder beside it, so ``--only lock`` was
run from the work tree on the same limits files and passed (2 of 2).
