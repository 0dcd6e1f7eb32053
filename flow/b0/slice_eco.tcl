source $::env(SCRIPTS_DIR)/load.tcl
set b0_dir $::env(RESULTS_DIR)
set source_dir $::env(B0_SOURCE_DIR)
# A timing ECO's variant keeps its constraints as 6_1_fill.sdc.
set source_sdc [lindex [lmap name {6_final.sdc 6_1_fill.sdc} {expr {[file exists $source_dir/$name] ? $name : [continue]}}] 0]
set ::env(RESULTS_DIR) $source_dir
load_design 6_final.odb $source_sdc
set ::env(RESULTS_DIR) $b0_dir
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
source [file join [file dirname [info script]] eco_cells.tcl]
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] slice_logic.tcl]
start_reroute $::env(PRE_GLOBAL_ROUTE_TCL)

# SNOOP RULE, HOLD TIED OFF
set one_cell [take_spare snoop INVx1 $hold_point]
set group [regsub {_invx1_[0-9]+$} [$one_cell getName] {}]
set group_tie [find_net ${group}_low]
dict set spares_taken ${group}_tielox1_0 snoop
[$one_cell findITerm A] connect $group_tie
set one [output_net $one_cell b0_snoop_one]
foreach iterm [concat $other_loads $final_pins] {
  wire $iterm $one
}
utl::info FLW 994 "snoop: [llength $other_loads] hold loads and [llength $final_pins] final decision pins tied, [llength $set_loads] held-bit set kept"

# SNOOP RULE, CANCELLED FILL
# Each spare group holds one OR2, so the four come from the groups nearest the fill.
set held_pair [new_net b0_held_pair]
set held [new_net b0_held]
set or_cell [take_spare snoop OR2x2 $fill_point]
[$or_cell findITerm A] connect [net_of $release A1]
[$or_cell findITerm B] connect [net_of $release A2]
[$or_cell findITerm Y] connect $held_pair
set or_cell [take_spare snoop OR2x2 $fill_point]
[$or_cell findITerm A] connect $held_pair
[$or_cell findITerm B] connect [net_of $release A3]
[$or_cell findITerm Y] connect $held
foreach bit {0 1} {
  set or_cell [take_spare snoop OR2x2 $fill_point]
  [$or_cell findITerm A] connect $new_status($bit)
  [$or_cell findITerm B] connect $held
  wire [$status_gate($bit) findITerm B] [output_net $or_cell b0_status_$bit]
}
$group_tie setDoNotTouch 1

# CHECKS
# The fresh terms of the decision must now reach the held bits alone.
set fresh [lmap net [$block getNets] {expr {[string match {decision_fresh*} [$net getName]] ? $net : [continue]}}]
set reached [forward_sinks $fresh]
set stray [lmap sink $reached {expr {[string match {u_slot_table/held*} $sink] ? [continue] : $sink}}]
if {[llength $stray]} {
  utl::error FLW 997 "decision_fresh still reaches [lrange $stray 0 5]"
}
set snoop_spares [report_spares snoop]
if {$snoop_spares >= 30} {
  utl::error FLW 998 "the snoop rule takes $snoop_spares spare cells"
}

finish_reroute $source_dir/$source_sdc
