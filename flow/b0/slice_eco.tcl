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

# SNOOP RULE, CONSTANTS
set one_cell [take_spare snoop INVx1 $constant_point tie_free]
set zero [find_net [regsub {_tielox1_0$} [group_tie $one_cell] {_low}]]
$zero setDoNotTouch 0
[$one_cell findITerm A] connect $zero
set one [output_net $one_cell b0_snoop_one]

# SNOOP RULE, HOLD TIED OFF
foreach iterm $other_loads {
  wire $iterm $zero
}
utl::info FLW 976 "snoop: [llength $other_loads] hold loads tied low, [llength $set_loads] held-bit set kept"

# The fresh terms of the decision must now reach the held bits alone.
set stray [lmap sink [forward_sinks $fresh] {expr {[string match {u_slot_table/held*} [plain $sink]] ? [continue] : $sink}}]
if {[llength $stray]} {
  utl::error FLW 977 "decision_fresh still reaches [lrange $stray 0 5]"
}

# SNOOP RULE, CANCELLED FILL
foreach {iterm net} $leaf_moves {
  wire $iterm $net
}
foreach iterm $close_pins {
  wire $iterm $one
}
set filling [new_net b0_filling_held]
wire [output_pin $release] $filling
set nand [take_spare snoop NAND2xp5 $release_point]
[$nand findITerm A] connect $filling
[$nand findITerm B] connect $close_net
set inv [take_spare snoop INVx1 $release_point]
[$inv findITerm A] connect [output_net $nand b0_release_held_n]
wire [$inv findITerm Y] $release_net
foreach bit {0 1} {
  set or_cell [take_spare snoop OR2x2 $status_point]
  [$or_cell findITerm A] connect $new_status($bit)
  [$or_cell findITerm B] connect $filling
  wire [$status_gate($bit) findITerm B] [output_net $or_cell b0_status_$bit]
}
$zero setDoNotTouch 1
utl::info FLW 979 "snoop: [expr {[llength $leaf_moves] / 2}] held leaves of release_held on D nets, [llength $close_pins] close_valid pins at 1"

# CHECKS
set snoop_spares [report_spares snoop]
if {$snoop_spares >= 30} {
  utl::error FLW 978 "the snoop rule takes $snoop_spares spare cells"
}

finish_reroute $source_dir/$source_sdc
