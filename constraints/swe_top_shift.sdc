# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]
set half_shift 5000

# CORE PORTS
# Chains 0 to 55 run on clk and chains 56 and 57 on pclk, as in functional mode.
set core_inputs [get_ports -filter "direction == input" {l3_* tsv_* snp_* rst_n}]
set core_outputs [get_ports -filter "direction == output" {l3_* tsv_* snp_*}]
for {set chain 0} {$chain < 56} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max $half_shift $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $half_shift $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# SCAN ENABLE
# The enable is left free, so that both legs of every scan mux are timed and its change
# between the last shift and the capture has half of the shift period, as every port here.
# It reaches flops and clock gates on both clocks, so its budget is a bound from the port
# that holds for both and counts as the crossing's bound at the pclk ones.
set_input_delay {*}$core_clock -max $half_shift [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_max_delay [expr {2 * $half_shift}] -ignore_clock_latency -from [get_ports scan_en]

# APB PORTS
set apb_inputs [get_ports -filter "direction == input" {apb_* presetn scan_in[56] scan_in[57]}]
set apb_outputs [get_ports -filter "direction == output" {apb_* scan_out[56] scan_out[57]}]
set_input_delay {*}$apb_clock -max $half_shift $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max $half_shift $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# CLOCK CROSSINGS
# With scan_en held high the functional crossings still have timing arcs through the scan
# flops' data pins. They keep the functional bound of one clk period on the Gray codes and
# synchronized values, and lose their hold check because the receiving synchronizers sample
# an asynchronous edge.
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
