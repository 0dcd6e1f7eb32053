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

![swe_top global route, run top-grt-r17](runs/img/top_grt_r17.png)

![swe_slice routed, run slice-route-r3](runs/img/slice_route_r3.png)

*`swe_top` after its tree (run top-cts-r16) with the gcells where global
routing still overflows in magenta (run top-grt-r17): the eight slice copies
blue, north row mirrored, the TSV keep-out pink with its pins in black, the
top's flops red and logic green, the eastern channel registers in the
channels west of slices 3 and 7. Below it, `swe_slice` routed (run
slice-route-r3): SRAMs blue, flops red, clock buffers yellow, logic green.*

## Status

The RTL, testbench, models and own checks are in place, and the RTL is
frozen at commit c7464da (the specification's RTL freeze section says what
an RTL change needs from now on). `swe_slice` is routed to GDS
(slice-route-r3) and closed by its timing ECO (slice-eco-r5). A whole
sign-off run on the ECO's result passed 25 checks, with setup +13.0 ps at
SS and hold +5.3 ps at FF, and failed gate-level simulation of the slice's
own bench run from two starting states (slice-signoff-r1). The bench was at
fault: its die model drew filler values from the stream that gives its
traffic, so the reset synchronizer's start value changed the traffic. With
that fixed, gate-level simulation, bench, coverage and mutants pass on the
same database (slice-signoff-r2). The rtl check still pairs 18 scheduler
registers wrongly, because synthesis widens the order tag memory and one
netlist register takes the name of another RTL register; the fix waits for
the slice's next synthesis. `swe_top` has its TSV pins on the M7 and M6
track grids now, which removed the 14,640 Rect Only markers of
top-route-r18. Its detailed route from the global route of top-grt-r18 was
stopped in its ninth pass with 2,786 violations, most of them in a band at
the TSV field's north edge where that global route overflowed
(top-route-r19). The grid's M7 straps now stop at the field's edges, to
free tracks there; no global route has yet been made with that grid. A timing ECO for the routed top, which
rebalances the register regions' clocks with the route's parasitics, is
written (`make top-eco`) but has not run on a routed top. The top has no
GDS and no sign-off run yet, and flat timing has not been run. The design
is **not signed off**. Open items of the specification: DR-12, DR-14 and
beat 1 against a full slot table (listed misses in `signoff/pending`), and
DR-17. Each figure names the run behind it, and `runs/runs.csv` gives the
commit of each run.

| target (requirements) | required | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV | 0.938 ns | slice after its ECO: +13.0 ps setup at SS, +5.3 ps hold at FF (whole sign-off); top -26.6 ps setup (snoop inputs), -1.8 ps hold at FF after its tree, -454 / -115 ps with global route parasitics | slice-signoff-r1, top-cts-r16, top-grt-r18 |
| setup / hold uncertainty | 28 / 8 ps | in every SDC | signoff early |
| port budgets L3 / TSV / snoop / APB | 375 / 330 / 515 / 5,000 ps | in the top's SDC, slice budgets derived in the plan | signoff early |
| swaps per slice | 1 every 2 cycles (500 per kcycle) | 500 (lowest slice); 114 under a snoop hit every cycle on one slice, open | bench workload, `make tb-hit-rate` |
| snoops | 1 per cycle (1,000 per kcycle) | 1,000 | bench workload |
| snoop response, uncontended | at most 12 cycles | 11 | bench workload |
| snoop lookup | one cycle | held by a bench assertion | bench |
| partition utilization | 52% | 49% routed (flow) | slice-route-r3 |
| SLVT share | at most 35% | slice 13.2%, top 15.1% (own layout check) | slice-grt-r2 (tree), top-cts-r16 |
| top channels | at most 12 um | 6.0 um at most; keep-out 10.0% of the die, centred at 0.333 of its width, no cells and no M1-M5 (own layout check) | top-cts-r16 |
| static IR drop | 3% per rail (2% slice, 1% top) | slice passes sign-off's drop check; top not run | slice-signoff-r1 |
| spare cells | 2% of area, 20 um | slice 2.60%, 13.9 um farthest; top 5.42%, 15.3 um farthest (spare script at detailed placement); slice 2.29%, 13.5 um by the own layout check after an earlier tree, top 4.79%, 16.7 um after its tree | slice-grt-r4, top-place-r9; slice-grt-r2, top-cts-r16 |
| mutants | 26 of 30, 14 of 20 | top 30 of 30, 19 of 20; slice's own run 29 of 30, 20 of 20 | CI function lane, slice-signoff-r2 |
| coverage | 90% lines and branches | passes at the top; slice's own run 99.5% of lines, 98.8% of branches | CI function lane, slice-signoff-r2 |

## Building and testing

The project needs these tools on the machine: `signoff` (the sign-off
command), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog and
Python 3. `make model` also needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI run, in two lanes: lock, design, bench, coverage and mutants through `signoff`, the reference model's self-test, the open items' runs as listed misses, the four-state reset simulation and the own checks' failure cases; and the slice through global placement with its checks, the slice's abstract, the top's synthesis and `signoff --early` on both levels |
| `make tb` | builds the testbench with Verilator and runs its ten runs |
| `make tb-held-window`, `make tb-hit-rate` | the runs that show the specification's open items; both fail while the items stand |
| `make model` | the two Murphi models (outside CI) |
| `make slice-place`, `make slice-timing` | the slice flow through global placement, and detailed placement with a timing report |
| `make slice-cts`, `make slice-grt`, `make slice-route`, `make slice-final` | the slice's clock tree, global and detailed routing, and GDS |
| `make slice-eco` | the timing ECO on the routed slice, in a variant of its own (`eco`), with its GDS: the slice that sign-off and the top take. Only the nets that it touches are routed again (slice-eco-r5) |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-final` | the top flow from the slice's abstract, each stage from the database that the one before saved |
| `make top-eco` | the timing ECO on the routed top, in a variant of its own (`eco`): the register regions' clock chains rebalanced with the route's parasitics, then slew, setup and hold repair and a route of the touched nets. Not yet run on a routed top |
| `make checks` | the own checks: reset simulation, scan shift, layout, flat timing |
| `make signoff` | outside CI: both levels from a clean checkout to GDS, a whole `signoff` run on each, and the own checks; it fails if any part fails. The top's detailed route has not yet run to its end, so it has not been run whole |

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
