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

# The fresh terms of the decision must now reach the held bits alone, and the status
# through the held bits' set port.
set stray [lmap sink [forward_sinks $fresh] {
  expr {[string match {u_slot_table/held*} [plain $sink]] || [string match {u_fill/l3_fill_status*} [plain $sink]] ? [continue] : $sink}
}]
if {[llength $stray]} {
  utl::error FLW 977 "decision_fresh still reaches [lrange $stray 0 5]"
}

# SNOOP RULE, FILLING SLOT'S HELD BIT
# No answer waits in B0, so release_held reads 0.
foreach iterm $close_pins {
  wire $iterm $one
}
set slot_held [new_net b0_filling_slot_held]
wire [output_pin $release] $slot_held
foreach iterm [$release_net getITerms] {
  wire $iterm $zero
}
odb::dbNet_destroy $release_net

# SNOOP RULE, SET PORT AGAINST FILL TAG
for {set bit 0} {$bit < 5} {incr bit} {
  set xor [take_spare snoop XOR2xp5 $compare_point]
  [$xor findITerm A] connect $set_tag($bit)
  [$xor findITerm B] connect $fill_tag($bit)
  set differs($bit) [output_net $xor b0_tag_differs_$bit]
}
foreach {low high} {0 1 2 3} {
  set nor [take_spare snoop NOR2xp33 $compare_point]
  [$nor findITerm A] connect $differs($low)
  [$nor findITerm B] connect $differs($high)
  set same($low) [output_net $nor b0_tag_same_${low}_$high]
}
set nand [take_spare snoop NAND2xp5 $compare_point]
[$nand findITerm A] connect $same(0)
[$nand findITerm B] connect $same(2)
set differs_low [output_net $nand b0_tag_differs_low]
set inv [take_spare snoop INVx1 $compare_point]
[$inv findITerm A] connect $set_valid
set set_idle [output_net $inv b0_held_set_idle]
set or_cell [take_spare snoop OR2x2 $compare_point]
[$or_cell findITerm A] connect $differs(4)
[$or_cell findITerm B] connect $set_idle
set set_elsewhere [output_net $or_cell b0_held_set_elsewhere]

# SNOOP RULE, STATUS
# filling_held = not ((differs_low or set_elsewhere) and not slot_held)
set inv [take_spare snoop INVx1 $status_point]
[$inv findITerm A] connect $slot_held
set oai [take_spare snoop OAI21xp5 $status_point]
[$oai findITerm A1] connect $differs_low
[$oai findITerm A2] connect $set_elsewhere
[$oai findITerm B] connect [output_net $inv b0_filling_slot_clear]
set filling [output_net $oai b0_filling_held]
foreach bit {0 1} {
  set or_cell [take_spare snoop OR2x2 $status_point]
  [$or_cell findITerm A] connect $new_status($bit)
  [$or_cell findITerm B] connect $filling
  wire [$status_gate($bit) findITerm A2] [output_net $or_cell b0_status_$bit]
}
$zero setDoNotTouch 1
utl::info FLW 979 "snoop: [llength $close_pins] close_valid pins at 1, held bit set compared on 5 tag bits"

# CHECKS
set snoop_spares [report_spares snoop]
if {$snoop_spares >= 30} {
  utl::error FLW 978 "the snoop rule takes $snoop_spares spare cells"
}

finish_reroute $source_dir/$source_sdc
