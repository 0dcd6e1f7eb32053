slice-bench-r1: the slice's own bench run
=========================================

The slice is judged by the top's testbench with ``swe_slice`` as
``dut.u_slice0``, and until now only the workload run was given for it. Its
branch coverage (83.7%) and mutants (18 of 30, 12 of 20) missed their bars
in the slice's sign-off of slice-route-r3. A second run, ``+test=slice``,
now drives slice 0 through each behaviour of the interface specification
in turn, with every slice busy, and fails any phase that did not reach its
behaviour: ECC errors with withheld credits and stalled fills, requests on
open swaps and a snoop to slice 0 in every cycle, held invalidations with
full snoop queues, invalidated victims and inbound lines in and after
their window, snoops in the last cycle of a slot, a newer swap's victim
that answers for a filled line, and a core reset under traffic. The
answers and fills are judged by the bench's existing checks.

Run: ``signoff run signoff/swe_slice.toml --only lock,design,bench,coverage,mutants -j 2``
on the working tree of this stop.

What the tool said::

    PASS  bench        5 of 5 items passed, 442 s
    FAIL  coverage     3 of 4 items passed, 444 s
            fail pending/*: nothing fails under the pending row swe_slice:coverage: remove the row
    FAIL  mutants      2 of 3 items passed, 950 s
            fail pending/*: nothing fails under the pending row swe_slice:mutants: remove the row
            note: survivor 1 (all): rtl/slice/swe_scheduler.sv:234: '!beat_to_tx' stuck at 1 ...

==========================  ===================  ==============
slice's own run             slice-route-r3       slice-bench-r1
==========================  ===================  ==============
runs                        workload             workload, slice
cycles                      2,440                2,440 and 8,389
line coverage               92.9%                99.5%
branch coverage             83.7%                98.8%
mutants caught              18 of 30, 12 of 20   29 of 30, 20 of 20
==========================  ===================  ==============

Both pending rows were removed. The mutant that survives keeps the staging
write enable on for a direct pair's beat 1. That only writes the beat into
the swap's own staging row, which that swap never reads, and a later swap
on the slot writes its own beat 1 there first, so no port shows it. Three
branches of the tracker's write queue (a second queued write and its
forwarding) are not reached, since tracker reads and allocations come at
most every other cycle and a row is read only after its line returns.

A new check in the L3 model counts beat 1 taken while every slot is held by
an earlier swap. The interface specification (Request against a full slot
table) keeps beat 1 waiting there, with ``l3_req_ready`` low, until a slot
frees, but the intake takes it at once: at a die latency of 52 cycles, swap
16 of slice 0 had beat 1 taken in cycle 132, while the first of the 16 open
swaps filled in cycle 160. The check is a listed miss (``make
tb-full-table``, ``full_table_beats`` in ``signoff/pending``). L3 treats the
victim as handed over at beat 0, so no coherence outcome changes, but the
RTL and the specification disagree.

Not run here: gate-level simulation of the new run, which repeats every run
eight times and will take about four times the workload's 1,484 s in the
slice's next whole sign-off.
