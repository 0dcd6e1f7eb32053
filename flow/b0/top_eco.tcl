source $::env(SCRIPTS_DIR)/load.tcl
set b0_dir $::env(RESULTS_DIR)
set source_dir $::env(B0_SOURCE_DIR)
set source_sdc [lindex [lmap name {6_final.sdc 6_1_fill.sdc} {expr {[file exists $source_dir/$name] ? $name : [continue]}}] 0]
set ::env(RESULTS_DIR) $source_dir
load_design 6_final.odb $source_sdc
set ::env(RESULTS_DIR) $b0_dir
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
source [file join [file dirname [info script]] eco_cells.tcl]
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] top_logic.tcl]
start_reroute [file join [file dirname [info script]] .. top routing_layers.tcl]

# UNCORRECTABLE FLAG, CELLS
# The flop stores the flag inverted, so its QN is the flag, which takes every load of the
# compare. D = not ((flag or compare) and keep), where keep = not (apb_reset or a write of
# bit 3 to the slice's CLEAR_i). The compare is low while the core reset's marker is seen.
set data3 [[$block findBTerm "apb_pwdata\[3\]"] getNet]
if {$data3 eq "NULL"} {
  set data3 [new_net apb_pwdata_3]
  [$block findBTerm "apb_pwdata\[3\]"] connect $data3
}
set reset [find_net apb_reset]

for {set slice 0} {$slice < 8} {incr slice} {
  set point $compare_point($slice)
  set flop [take_spare flag SDFHx1 $point on_pclk]
  set flag [net_of $flop QN]
  foreach iterm $flag_pins($slice) {
    wire $iterm $flag
  }

  set keep [take_spare flag AOI21xp5 $point]
  [$keep findITerm A1] connect $select($slice)
  [$keep findITerm A2] connect $data3
  [$keep findITerm B] connect $reset
  set next [take_spare flag OAI21xp5 $point]
  [$next findITerm A1] connect $flag
  [$next findITerm A2] connect $compare($slice)
  [$next findITerm B] connect [output_net $keep b0_flag_${slice}_keep]
  wire [$flop findITerm D] [output_net $next b0_flag_${slice}_next]
  utl::info FLW 1005 "slice $slice: [llength $flag_pins($slice)] loads on the flag, compare [$compare($slice) getName], select [$select($slice) getName], on [$flop getName]"
}

# CHECKS
set flag_spares [report_spares flag]
if {$flag_spares >= 30} {
  utl::error FLW 1006 "the uncorrectable flag takes $flag_spares spare cells"
}

finish_reroute $source_dir/$source_sdc
