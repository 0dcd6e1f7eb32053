proc read_parasitics {spef {instance ""}} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
  sta::set_path_divider /
}

proc read_all_parasitics {} {
  read_parasitics $::env(FLAT_TOP_SPEF)
  foreach instance $::env(FLAT_INSTANCES) {
    read_parasitics $::env(FLAT_BLOCK_SPEF) $instance
  }
}

# LIBRARIES AND NETLISTS
suppress_msg 1212
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

foreach instance $::env(FLAT_INSTANCES) {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $::env(FLAT_BLOCK)} {
    puts "FLAT ERROR $instance is no instance of $::env(FLAT_BLOCK)"
    exit 1
  }
}

# PARASITICS
# Each copy of the block gets the block's own extraction under its instance path.
read_all_parasitics

# CONSTRAINTS
# The SDC asks for the mean clock arrival at the registers, which needs the built tree and its
# parasitics, so those are loaded first and read again once the SDC has set its loads.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  source $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SRAMs have a typical view only, so they get 10% each way, as in the block's own SDC.
set typical_only [get_lib_cells -quiet $::env(FLAT_TYPICAL_ONLY)]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}
read_all_parasitics

# REPORT
set_cmd_units -time ns
source [file join [file dirname [info script]] flat_annotation.tcl]
report_annotation
foreach side {max min} {
  puts "FLAT $side wns [sta::format_time [sta::worst_slack_cmd $side] 4]"
  puts "FLAT $side tns [sta::format_time [sta::total_negative_slack_cmd $side] 4]"
  puts "FLAT $side endpoints [sta::endpoint_violation_count $side]"
}
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -fields {slew cap input_pins} -digits 3
report_checks -path_delay min -fields {slew cap input_pins} -digits 3
puts "FLAT END"
