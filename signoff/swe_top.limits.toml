# Top level: eight swe_slice partitions, TSV channel retiming, snoop router and APB4 register block.
kind = "block"
kit = "asap7"
cells = 30000                      # twice the planned 15,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.0                  # the top's share of the 3% per rail; swe_slice holds the other 2%

[routing]
top_layer = "M7"                   # the top routes on M1-M7
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.938                  # 1,066 MHz, half the 2,133 MT/s TSV rate
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0                   # APB at 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz on every clock
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "l3_*"                      # the abutting L3 slices
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "tsv_*"                     # TSV PHY at the keep-out
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "snp_*"                     # fabric stop across the die
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"                     # APB4 requester and the interrupt, on pclk
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"                         # any other port, half its clock's period
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"                         # scan shift: every port, half the 10 ns shift period
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_swaps_per_kcycle"  # lowest slice, steady-state window of the workload run
min = 500

[[goal]]
figure = "bench_snoops_per_kcycle" # snoops accepted at the top's port in that window
min = 1000

[[goal]]
figure = "bench_snoop_latency_cycles"  # longest uncontended snoop, port to port
max = 12

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: eight 157.68 x 105.3 um slices at the 52%
max = 197000                       # partition utilization, the spine as drawn, channels at most 12 um
