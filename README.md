# Cyclades-SWE

Cyclades-SWE is the swap engine between the eight L3 slices of a client core
chiplet and the stacked SRAM die above it. On a stacked-die hit an L3 slice
hands over its victim line, and the engine sends one paired command over a
TSV channel that reads the hit way and writes the victim into it; the hit
line comes back, is ECC-corrected and is filled into the L3 way that the
victim left. Every snoop and every new request is matched against the lines
in flight.

The design is ASAP7 at 1,066 MHz (0.938 ns at SS, 0.63 V, 100 C). It is
built as one hardened partition, `swe_slice` (16 swap slots, 12 SRAMs),
placed eight times, and the top level `swe_top` with the TSV retiming, the
snoop router and an APB4 register block.

![swe_top routed, run top-route-r24](runs/img/top_route_r24.png)

![swe_slice after its timing ECO, run slice-route-r10](runs/img/slice_route_r10.png)

*`swe_top` after detailed routing (run top-route-r24): the
eight slice copies blue, north row mirrored, the TSV keep-out pink with its
pins in black, the top's flops red and logic green, the eastern channel
registers in the channels west of slices 3 and 7. Below it, `swe_slice`
routed and after its timing ECO (run slice-route-r10): SRAMs blue, flops red,
clock buffers yellow, logic green.*

## Status

The design is **not signed off**. The RTL was frozen at c7464da and has
since taken one batch of functional fixes, each made for a failing run:
snoops behind a held invalidation are matched in their own cycle (DR-12,
`make tb-held-window`, now a regular bench run), the interface now takes
beat 1 of a swap that waits for a free slot at once (`make tb-full-table`,
a regular run), and the ownership table keeps its newest records in flops,
which raises the swap rate under a snoop hit every cycle from 114 to 494 per
kcycle with eight (slice-bench-r2) and to 500 with sixteen (slice-bench-r3).
An independent review of that batch (DR-18 to DR-25 in
`doc/design_review.rst`) found that snoops held in the router could still be
matched late and that the pipeline model lagged the RTL. The router now
takes no snoop that it cannot route, the model follows the slice, and the
review's other findings are stated as rules in the specification
(slice-bench-r3); several of them have no bench run of their own yet.

`swe_slice` was rebuilt from synthesis as slice-route-r10 and signed off as
slice-signoff-r5 (SIGNOFF FAIL, 22 checks pass). Setup is met at SS with
+19.1 ps and hold at FF with +6.8 ps, the route has no marker, every clock
pin is within its slew limit and the rtl check pairs every register with the
RTL; those four checks failed only on their stale pending rows. Three changes
did this: the facing staging pairs stand ten rows apart, so that read data
nets cross them in the middle instead of round their ends; spare flops take
the nearest leaf of the tree; and the timing ECO repairs setup by threshold
voltage alone, so that no wire moves for it. The one real miss is electrical:
17 pins of two match address nets are up to 27 ps over the 320 ps slew
limit. That database was synthesized with every register array mapped to
registers before the memory passes, which keeps the RTL's names but grew the
slice to 35,939 cells and 55.5% routed utilization against the 52% target,
and CI's placement check rejects it. The flow maps only the scheduler's
array again, so the rtl item stays pending.

`swe_top` was routed once and signed off with many misses (top-signoff-r1).
Since then its floorplan and grid have been reworked (top-grt-r27): the die
is 6 um wider, within the 197,000 um2 goal, for a 12 um channel that holds
one repeater on each eastern TSV run; every rail beside a slice now joins the
grid, and a wide M6 pair lies along the middle of the slice pins, which
brings the estimated drop at the slice pins from 141 mV to 14.4 mV (2.1%);
spare flops stay off the edge channels; the top's scan outputs have port
buffers. That run drew the register block into the spine's west end, which
brought its pclk feeds to 61 um at most from 408 um. Neither that placement
nor any later one has been routed in detail, so sign-off's figures below are
still those of top-signoff-r1. Rebuilt with the register block moved to the
spine's east end, the top meets setup after its tree except one scan link
(-26.2 ps) and misses hold at FF by 2.3 ps, and its global route overflows
3 to 50 times less at each round than with the block in the west end and
ends with none. On those global routes, before any repair, the TSV output
ports still miss setup by up to 505 ps at SS and hold misses by 52 ps at FF
(top-grt-r30, top-grt-r29). The worst of those runs has 120 fF on its
global route against 30 fF placed, because the route's negotiation over the
M6 rows above the slices sends it hundreds of um round on M7 (top-grt-r31).
A slew repair on those routes brought setup to -89.7 ps, but the installed
router cannot route the changed nets alone (GRT-0183), and a second whole
route detoured other runs (-663 ps, top-grt-r32). Routing with the runs
first in the negotiation did no better (-771 ps, top-grt-r33). The cause of
those detours was the global router itself: it halves M6 over every block
that has an M5 obstruction, and the slice's abstract blocked M5 over its
whole area. The abstract now blocks M5 only along its pin edges and the top
blocks the rest, and on its global routes the top has 5.03 M M6 resources
against 3.16 M, no overflow after 5 rounds and 13% less wire, and the TSV
ports meet setup; setup misses by 37.1 ps inside the snoop router and hold by
82.3 ps at FF at channel 3's inbound registers, whose region clock arrives
late (top-grt-r34). Its detailed route did not converge (23,412 markers
after 5 passes, nine tenths on M2 to M5) and was stopped; the global route
shows the register block's low layers full where its drawing packed it into
a quarter of its box (top-route-r34).
Each figure names the run behind it, and `runs/runs.csv` gives the commit
of each run. Every remaining miss stands in `signoff/pending` with its
figure and cause.

| target (requirements) | required | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV | 0.938 ns | slice +19.1 ps setup at SS, +6.8 ps hold at FF (whole sign-off); top -594 ps setup at SS, -351 ps hold at FF (whole sign-off of the first routed top); top on its global routes since then -37.1 ps setup, -82.3 ps hold at FF | slice-signoff-r5, top-signoff-r1, top-grt-r34 |
| setup / hold uncertainty | 28 / 8 ps | in every SDC | signoff early |
| port budgets L3 / TSV / snoop / APB | 375 / 330 / 515 / 5,000 ps | in the top's SDC, slice budgets derived in the plan | signoff early |
| swaps per slice | 1 every 2 cycles (500 per kcycle) | 500 (lowest slice); 500 under a snoop hit every cycle on one slice (DR-14, with 16 records in flops) | bench workload, slice-bench-r3 |
| snoops | 1 per cycle (1,000 per kcycle) | 1,000 | bench workload |
| snoop response, uncontended | at most 12 cycles | 11 | bench workload |
| snoop lookup | one cycle | held by a bench assertion | bench |
| partition utilization | 52% | 55.5% routed with every register array mapped (the synthesis since withdrawn), counted as the layout check counts but not by it; 48.8% routed before (own layout check) | slice-route-r10, slice-eco-r7 |
| SLVT share | at most 35% | slice 17.0%, top 16.3% (own layout check) | slice-eco-r7, top-cts-r24 |
| top channels | at most 12 um | 11.9 um at most; keep-out 10.0% of the die, centred at 0.333 of its width, no cells and no M1-M5 (own layout check) | top-cts-r24 |
| static IR drop | 3% per rail (2% slice, 1% top) | slice passes sign-off's drop check; top 25.1% on VDD, 20.1% on VSS by sign-off; reworked grid: 14.4 mV (2.1%) at the slice pins, estimated from the floorplan with the slices' power only | slice-signoff-r3, top-signoff-r1, top-grt-r27 |
| spare cells | 2% of area, 20 um | slice 2.34%, 13.5 um farthest (own layout check); top 5.50%, 15.8 um farthest by the own layout check after its tree | slice-eco-r7, top-cts-r24 |
| mutants | 26 of 30, 14 of 20 | top 30 of 30 and 18 of 20 on the RTL of 7f88a28; slice 28 of 30 and 20 of 20 on that of ac67672 | slice-bench-r3, slice-bench-r2 |
| coverage | 90% lines and branches | passes at both levels in their whole sign-off runs | top-signoff-r1, slice-signoff-r3 |
| die area (top) | at most 197,000 um2 | 195,047 um2 as drawn (666.6 x 292.6 um); sign-off measured 193,292 um2 on the earlier outline | top-grt-r27, top-signoff-r1 |
| cells, as placed | about 215,000 in all | slice 37,682 placed (2,531 of them taps), 44,677 routed after its ECO; top 61,442 placed (11,282 taps); all levels 362,898 placed (eight slices and the top), 331,368 without taps. Synthesis gives 31,704 cells a slice and 29,037 at the top | slice-route-r9, slice-signoff-r4, top-grt-r31 |

## Building and testing

The project needs these tools on the machine: `signoff` (the sign-off
command), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog and
Python 3. `make model` also needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI run, in two lanes: lock, design, bench, coverage and mutants through `signoff`, the reference model's self-test, the open items' runs as listed misses, the four-state reset simulation and the own checks' failure cases; and the slice through global placement with its checks, the slice's abstract, the top's synthesis and `signoff --early` on both levels |
| `make tb` | builds the testbench with Verilator and runs its ten runs |
| `make tb-held-window`, `make tb-full-table`, `make tb-hit-rate` | the runs that showed the specification's open items DR-12, the full slot table and DR-14; all three pass now, and the first two are regular bench runs |
| `make tb-b0` | the bench's B0 runs on the patched RTL (`make b0-rtl`) |
| `make model` | the two Murphi models (outside CI) |
| `make slice-place`, `make slice-timing` | the slice flow through global placement, and detailed placement with a timing report |
| `make slice-cts`, `make slice-grt`, `make slice-route`, `make slice-final` | the slice's clock tree, global and detailed routing, and GDS |
| `make slice-eco` | the timing ECO on the routed slice, in a variant of its own (`eco`), with its GDS: the slice that sign-off and the top take. Setup is repaired by threshold voltage alone, so that no wire moves for it; only the few nets of hold and slew buffers are routed again (slice-route-r10) |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-final` | the top flow from the slice's abstract, each stage from the database that the one before saved; `make top-resize` redoes the placement from its global placement |
| `make top-eco` | the timing ECO on the routed top, in a variant of its own (`eco`): the register regions' clock chains rebalanced with the route's parasitics, then slew, setup and hold repair and a route of the touched nets. Not yet run on a routed top |
| `make top-grt-repair`, `make top-grt-critical` | trials on the top's global route, each in a variant of its own: slew repair on the route's parasitics and a second whole route (top-grt-r32), and a route in which the eastern TSV runs come first (top-grt-r33) |
| `make top-grid-estimate` | the static drop of the top's grid alone from its floorplan, with each slice at its sign-off power |
| `make b0-rtl`, `make slice-b0`, `make top-b0` | B0: the RTL patches of `eco/` applied to a copy, and the metal-only ECO on each level's final A0 database, in a variant of its own |
| `make handoff` | the hand-off views of A0, and of B0 where its databases exist, into `build/handoff` |
| `make checks` | the own checks: reset simulation, scan shift, layout, flat timing |
| `make signoff` | outside CI: both levels from a clean checkout to GDS, a whole `signoff` run on each, and the own checks; it fails if any part fails. Its parts have run one by one (top-route-r24, top-signoff-r1), not yet as one command from a clean checkout |

Build outputs go to `build/`. `signoff` judges the design. The project's own
scripts cover only what it does not measure, and `scripts/own_check.sh` runs
each under its key in `signoff/pending`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the
  derivation of sizes and margins
- `doc/interface.rst`: ports, registers and the outcome of every collision
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
