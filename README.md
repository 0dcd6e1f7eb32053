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

![swe_slice after its timing ECO, run slice-eco-r7](runs/img/slice_eco_r7.png)

*`swe_top` after detailed routing (run top-route-r24): the
eight slice copies blue, north row mirrored, the TSV keep-out pink with its
pins in black, the top's flops red and logic green, the eastern channel
registers in the channels west of slices 3 and 7. Below it, `swe_slice`
routed and after its timing ECO (run slice-eco-r7): SRAMs blue, flops red,
clock buffers yellow, logic green.*

## Status

The RTL, testbench, models and own checks are in place, and the RTL is
frozen at commit c7464da (the specification's RTL freeze section says what
an RTL change needs from now on). `swe_slice` was built again from
synthesis, which now maps the scheduler's order queue to registers before
Yosys's memory passes, so that its registers keep the RTL's names. It is
routed to GDS (slice-route-r4) and closed by its timing ECO, with setup
+5.7 ps at SS and hold +5.8 ps at FF in the flow (slice-eco-r7). A whole
sign-off run on that database passes 25 checks, with setup +5.7 ps and
hold +5.8 ps (slice-signoff-r3). The rtl check now pairs every register
with the RTL and failed only on its stale pending row, which is removed.
Routing fails on two M4 spacing markers where one staging read data net
drops into the 0.08 um gap between two stacked macros; the ECO keeps them,
and they stand in `signoff/pending`.

`swe_top` is routed to GDS from committed scripts for the first time
(top-route-r24: 13 passes of detailed routing in 2 h 37 min, 414 markers
left along the TSV field's edges), and a whole `signoff` run has been made
on it (top-signoff-r1, record in `runs/top-signoff-r1.rst`). It is far from
signed off: setup misses by 594 ps and hold by 195 ps at SS, the eastern
TSV runs and a pclk feed break the slew limit, static IR drop is 25% on
VDD and 20% on VSS (against 1%) where rows beside the field and the slices
are fed only along their rails, and routing and LVS fail on the markers
that the route left. Since that database was made, the register regions'
delay chains stand along their feeds as repeaters: at global route hold
went from -430 to -31 ps at FF (top-grt-r25), and that global route is
being routed in detail. Repeaters on the eastern TSV runs at two shared
points made the global route detour everything and were taken out again
(top-grt-r26). Flat timing across both levels gives -618 ps setup at SS
and -351 ps hold at FF in the functional mode (top-signoff-r1). The design is
**not signed off**. Open items of the specification: DR-12, DR-14 and beat
1 against a full slot table (listed misses in `signoff/pending`), and
DR-17. Each figure names the run behind it, and `runs/runs.csv` gives the
commit of each run.

| target (requirements) | required | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV | 0.938 ns | slice after its ECO: +5.7 ps setup at SS, +5.8 ps hold at FF (whole sign-off); top -594 ps setup at SS, -351 ps hold at FF (whole sign-off of the first routed top); at global route since then -402 ps setup, -31 ps hold at FF | slice-signoff-r3, top-signoff-r1, top-grt-r25 |
| setup / hold uncertainty | 28 / 8 ps | in every SDC | signoff early |
| port budgets L3 / TSV / snoop / APB | 375 / 330 / 515 / 5,000 ps | in the top's SDC, slice budgets derived in the plan | signoff early |
| swaps per slice | 1 every 2 cycles (500 per kcycle) | 500 (lowest slice); 114 under a snoop hit every cycle on one slice, open | bench workload, `make tb-hit-rate` |
| snoops | 1 per cycle (1,000 per kcycle) | 1,000 | bench workload |
| snoop response, uncontended | at most 12 cycles | 11 | bench workload |
| snoop lookup | one cycle | held by a bench assertion | bench |
| partition utilization | 52% | 48.8% routed (own layout check) | slice-eco-r7 |
| SLVT share | at most 35% | slice 17.0%, top 16.3% (own layout check) | slice-eco-r7, top-cts-r24 |
| top channels | at most 12 um | 11.9 um at most; keep-out 10.0% of the die, centred at 0.333 of its width, no cells and no M1-M5 (own layout check) | top-cts-r24 |
| static IR drop | 3% per rail (2% slice, 1% top) | slice passes sign-off's drop check; top 25.1% on VDD, 20.1% on VSS | slice-signoff-r3, top-signoff-r1 |
| spare cells | 2% of area, 20 um | slice 2.34%, 13.5 um farthest (own layout check); top 5.50%, 15.8 um farthest by the own layout check after its tree | slice-eco-r7, top-cts-r24 |
| mutants | 26 of 30, 14 of 20 | pass at both levels in their whole sign-off runs | top-signoff-r1, slice-signoff-r3 |
| coverage | 90% lines and branches | passes at both levels in their whole sign-off runs | top-signoff-r1, slice-signoff-r3 |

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
| `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-final` | the top flow from the slice's abstract, each stage from the database that the one before saved; `make top-resize` redoes the placement from its global placement |
| `make top-eco` | the timing ECO on the routed top, in a variant of its own (`eco`): the register regions' clock chains rebalanced with the route's parasitics, then slew, setup and hold repair and a route of the touched nets. Not yet run on a routed top |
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
