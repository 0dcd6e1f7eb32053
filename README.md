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

![swe_slice after its timing ECO, run slice-route-r11](runs/img/slice_route_r11.png)

*`swe_top` after detailed routing (run top-route-r24): the
eight slice copies blue, north row mirrored, the TSV keep-out pink with its
pins in black, the top's flops red and logic green, the eastern channel
registers in the channels west of slices 3 and 7. Below it, `swe_slice`
routed and after its timing ECO (run slice-route-r11): SRAMs blue, flops red,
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

`swe_slice` is **signed off**: rebuilt from synthesis as slice-route-r11
(2b915e0), it gave SIGNOFF PASS in slice-signoff-r7, with setup met at SS by
+22.9 ps and hold at FF by +11.5 ps, no routing marker, no slew miss, and the
rtl check pairing every register with the RTL. Every unit's register array
is mapped to registers before the memory passes, so the RTL's names are kept,
and each array's read ports are shared first, which brought synthesis from
35,939 to 31,667 cells; the global route stage's repairs read the resistances
scaled as the ECO found them, so the two match address nets' far loads are
buffered there, before the wires are drawn.

`swe_top` was routed once and signed off with many misses (top-signoff-r1),
and no later top has been signed off, so sign-off's top figures below are
still that run's. Since then: each eastern TSV run has a repeater in a 12 um
channel within the 197,000 um2 die goal (top-grt-r27); the slice's abstract
blocks M5 only along its pin edges, so the global router no longer halves M6
over the slices and the TSV ports meet setup on the global routes
(top-grt-r34); the clock trunk's half runs are repeated and the channel
registers' regions are fed at the channel's mouth (top-grt-r36); the slice's
supply pins are written in abutting pieces with the top's M6 straps on their
pitch, which brings the grid's estimated drop at the slice pins to 3.55 mV
on VDD and 4.43 mV on VSS, from 14.4 and 13.5 (an estimate from the
floorplan without the top's own cells, not sign-off's analysis); and the
register block is drawn from its placement's 2nd to 98th percentile, so its
low layers are no longer full (top-grt-r37). On those global routes, with no
overflow, setup misses by 31.9 ps at SS and hold by 72.4 ps at SS and 54.4 ps
at FF, before the repairs that follow. The detailed route of that placement
does not converge: 947 markers remained after iteration 12 (top-route-r37).
Each figure names the run behind it, and `runs/runs.csv` gives the commit
of each run. Every remaining miss stands in `signoff/pending` with its
figure and cause.

| target (requirements) | required | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV | 0.938 ns | slice +22.9 ps setup at SS, +11.5 ps hold at FF (whole sign-off, SIGNOFF PASS); top -594 ps setup at SS, -351 ps hold at FF (whole sign-off of the first routed top); top on its global routes since then -31.9 ps setup at SS, -54.4 ps hold at FF, before repair | slice-signoff-r7, top-signoff-r1, top-grt-r37 |
| setup / hold uncertainty | 28 / 8 ps | in every SDC | signoff early |
| port budgets L3 / TSV / snoop / APB | 375 / 330 / 515 / 5,000 ps | in the top's SDC, slice budgets derived in the plan | signoff early |
| swaps per slice | 1 every 2 cycles (500 per kcycle) | 500 (lowest slice); 500 under a snoop hit every cycle on one slice (DR-14, with 16 records in flops) | bench workload, slice-bench-r3 |
| snoops | 1 per cycle (1,000 per kcycle) | 1,000 | bench workload |
| snoop response, uncontended | at most 12 cycles | 11 | bench workload |
| snoop lookup | one cycle | held by a bench assertion | bench |
| partition utilization | 52% | the slice passes sign-off's utilization check with 31,655 synthesized cells and 6,031 um2 of cells; 55.5% routed with the withdrawn synthesis of 35,939 cells | slice-signoff-r7, slice-route-r10 |
| SLVT share | at most 35% | slice 17.0%, top 16.3% (own layout check) | slice-eco-r7, top-cts-r24 |
| top channels | at most 12 um | 11.9 um at most; keep-out 10.0% of the die, centred at 0.333 of its width, no cells and no M1-M5 (own layout check) | top-cts-r24 |
| static IR drop | 3% per rail (2% slice, 1% top) | slice passes sign-off's drop check; top 25.1% on VDD, 20.1% on VSS by sign-off; reworked grid: 3.55 mV (0.51%) on VDD and 4.43 mV (0.63%) on VSS at the slice pins, estimated from the floorplan with the slices' power only | slice-signoff-r7, top-signoff-r1, top-grt-r37 |
| spare cells | 2% of area, 20 um | slice 2.34%, 13.5 um farthest (own layout check); top 5.50%, 15.8 um farthest by the own layout check after its tree | slice-eco-r7, top-cts-r24 |
| mutants | 26 of 30, 14 of 20 | top 30 of 30 and 18 of 20 on the RTL of 7f88a28; slice 28 of 30 and 20 of 20 on that of ac67672 | slice-bench-r3, slice-bench-r2 |
| coverage | 90% lines and branches | passes at both levels in their whole sign-off runs | top-signoff-r1, slice-signoff-r3 |
| die area (top) | at most 197,000 um2 | 195,047 um2 as drawn (666.6 x 292.6 um); sign-off measured 193,292 um2 on the earlier outline | top-grt-r27, top-signoff-r1 |
| cells, as placed | about 215,000 in all | slice 34,919 placed (slice-route-r11); before, 37,682 placed (2,531 of them taps), 44,677 routed after its ECO; top 61,442 placed (11,282 taps); all levels 362,898 placed (eight slices and the top), 331,368 without taps. Synthesis gives 31,704 cells a slice and 29,037 at the top | slice-route-r9, slice-signoff-r4, top-grt-r31 |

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
