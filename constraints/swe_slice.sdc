set_units -time ps -capacitance fF

# The flow reads this file without a mode and times func with scan_en free, so that
# shift paths get hold repair. Sign-off names the mode and holds scan_en in each.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 938
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at one typical corner only, so they get 10% each way.
set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeram_32x46 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# SCAN ENABLE
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Functional mode holds scan_en low. Shift mode leaves it free, so that its change
  # between the last shift and the capture is timed with the port budget of half the
  # shift period, and both legs of every scan mux are timed.
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
} else {
  # In the flow scan_en is free and would be timed at the functional period, which it never
  # runs at. Its paths get the ten functional cycles of the shift period instead, so repair
  # leaves them alone while the clock gates' early clock makes them look short.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
if {$mode eq "func"} {
  # Only the functional L3 budget has the abutting slice's lighter load.
  set_load 3 [get_ports -filter "direction == output" l3_*]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half [expr {$period / 2.0}]

# Scan shift
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $half [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max $half [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
} else {
  # L3 slice
  set l3_inputs [get_ports -filter "direction == input" l3_*]
  set l3_outputs [get_ports -filter "direction == output" l3_*]
  set_input_delay {*}$outside -max 430 $l3_inputs
  set_input_delay {*}$outside -min 0 $l3_inputs
  set_output_delay {*}$outside -max 430 $l3_outputs
  set_output_delay {*}$outside -min 0 $l3_outputs

  # TSV channel, snoop router and status
  set spine_inputs [get_ports -filter "direction == input" {tsv_* snp_*}]
  set spine_outputs [get_ports -filter "direction == output" {tsv_* snp_* stat_*}]
  set_input_delay {*}$outside -max $half $spine_inputs
  set_input_delay {*}$outside -min 0 $spine_inputs
  set_output_delay {*}$outside -max $half $spine_outputs
  set_output_delay {*}$outside -min 0 $spine_outputs

  # Reset and scan
  set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
  set_input_delay {*}$outside -max $half $control_inputs
  set_input_delay {*}$outside -min 0 $control_inputs
  set_output_delay {*}$outside -max $half [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
}
