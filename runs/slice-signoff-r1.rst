slice-signoff-r1 and r2: sign-off of the slice after its timing ECO
====================================================================

A whole ``signoff`` run on the database of slice-eco-r5, the one that the
top takes (``signoff run signoff/swe_slice.toml -j 4 --record``, variant
``eco``), with the slice's own bench run (``+test=slice``) in gate-level
simulation for the first time. RTL at c7464da (the freeze).

What sign-off said (build/signoff/swe_slice, figures in runs/signoff.csv)::

    PASS  lock, placement, grid, size, structure, design, equiv, lvs, parasitics,
          electrical, slack, corners, crossings, routing, coverage, bench,
          exceptions, clocks, constrained, sdc, power, macros, ir, drc, mutants
    FAIL  gatesim      2 of 4 items passed
          fail synth/test=slice: fails from seed1, ones: BENCH FAIL no uncontended
               snoop of sparse swaps matched after a window
          fail final/test=slice: the same
    OPEN  rtl          18 of 6453 registers' next states differ from the RTL
          note: 4 registers of the final netlist have no partner:
                u_scheduler.order_tag[0][5] ... [0][8]
    figures: setup_slack_ns=0.012978 hold_slack_ns=0.005329 power_mw=118.76
             cell_area_um2=5307.6 wire_length_um=2.9851e+05
    SIGNOFF FAIL swe_slice (not signed off): 25 passed; failed: gatesim; open: rtl

=========================  ==============  ================
                           slice-route-r3  slice-signoff-r1
=========================  ==============  ================
setup WNS at SS            -10.4 ps        +13.0 ps
hold WNS at FF             -0.2 ps         +5.3 ps
checks passed              18              25
failed                     4               1 (gatesim)
open                       5               1 (rtl)
=========================  ==============  ================

Gate-level simulation. The workload passes on both netlists from every
starting state. The slice run passed from zero and from random states with
seeds 2 and 3, and failed from all ones and from random states with seed 1,
on the synthesized netlist as on the final one. The RTL run fails in the
same way from the same starting states, with the same counts, so neither
the netlist nor the layout is the cause. The reset synchronizer has no
reset, and from all ones the channel flush starts two cycles later. The
bench's die model drew its filler values during the flush from the stream
that also gives its lines, errors and latencies, so two flush cycles more
or less shifted all later traffic. The sparse swaps then gave two snoops
after the window from zero and none from ones, and the phase's check
failed. The filler now comes from a stream of its own, and 400 cycles of
planned probes just after the window follow the sparse swaps; the check
itself is unchanged. After the fix the RTL run gives the same log from
zero, ones and three random states, 58 snoops after the window are counted,
and the check still fails when the sparse traffic is taken out. The three
listed-miss runs keep their figures (58, 114 and 10).

slice-signoff-r2 ran sign-off's function checks again on the fixed bench,
with the same database (``signoff run signoff/swe_slice.toml -j 4 --only
gatesim,bench,coverage,mutants --record``)::

    PASS  coverage     3 of 3 items passed, 333 s
    PASS  bench        5 of 5 items passed, 337 s
    PASS  gatesim      4 of 4 items passed, 658 s
    PASS  mutants      2 of 2 items passed, 740 s
    lines 99.5%, branches 98.8%, mutants 29 of 30, control mutants 20 of 20

With the layout checks of slice-signoff-r1, every check of the slice but
rtl has now passed on this database, in two runs rather than one whole
run.

The rtl check. Synthesis infers the scheduler's 16 order tags (5 bits
each) as a memory, merges its write ports, because every entry shifts in
the same cycle, and widens it by eight into two words of 40 bits. The
flops are then named by wide word and bit, so netlist
``order_tag[w][5k+b]`` is RTL ``order_tag[8w+k][b]``. Netlist
``order_tag[1][0..3]`` is RTL entry 8 but carries the name of RTL entry 1,
the check pairs the two by that name and finds their next states
different, and the registers fed from entries 0 and 1 are left unmatched.
Seven other memories are widened by two into a single word, so their names
cannot collide. Under the word mapping, a Yosys induction proof of the
scheduler's netlist against its RTL closed 722 of 730 points, the next
state of all 441 registers among them; the 8 outputs behind
``tsv_tx_valid`` stayed unproved and matched in 30 random starts of 1,500
cycles of co-simulation. This was a probe, not a check of the project.
Mapping that one memory in a synthesis hook, before it can be widened,
gives the flops the RTL's names; it changes the slice's netlist, so it
waits for the slice's next build. The pending row now gives this cause.

Not run: flat timing (the top has not been signed off).
