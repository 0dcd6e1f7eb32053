# SNOOP RULE, HOLD TIED OFF
# kill is the responder's hold, and its driver inverts the hold's complement. That
# complement keeps only the load that sets the held bits. Every other load, kill's
# driver among them, reads a constant 1, so that kill is 0 and no decision is held.
set kill [find_net kill]
set kill_driver [[driver $kill] getInst]
if {![string match INV* [[$kill_driver getMaster] getName]]} {
  utl::error FLW 990 "kill is driven by [[$kill_driver getMaster] getName], an inverter expected"
}
set not_hold [net_of $kill_driver A]
set hold_logic [[driver $not_hold] getInst]
set set_loads {}
set other_loads {}
foreach iterm [$not_hold getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set sinks [forward_sinks [list [[lindex [lmap out [[$iterm getInst] getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0] getNet]]]
  set held [lmap sink $sinks {expr {[string match {u_slot_table/held*} $sink] ? $sink : [continue]}}]
  if {[$iterm getInst] ne $kill_driver && [llength $held]} {
    if {[llength $held] != [llength $sinks]} {
      utl::error FLW 991 "[[$iterm getInst] getName] feeds the held bits and other flops"
    }
    lappend set_loads $iterm
  } else {
    lappend other_loads $iterm
  }
}
if {![llength $set_loads]} {
  utl::error FLW 992 "no load of [$not_hold getName] sets the held bits"
}

# The final decision is decision_valid and not held. Where a gate takes decision_valid
# beside the hold's own term (the one on the hold gate's B pin), that term reads 1.
set hold_term [net_of $hold_logic B]
set decision_valid [find_net decision_valid]
set final_pins {}
foreach iterm [$hold_term getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && $inst ne $hold_logic
      && [llength [lmap pin [$inst getITerms] {expr {[$pin getNet] eq $decision_valid ? $pin : [continue]}}]]} {
    lappend final_pins $iterm
  }
}
if {![llength $final_pins]} {
  utl::error FLW 993 "no gate forms the final decision from decision_valid and [$hold_term getName]"
}

# SNOOP RULE, CANCELLED FILL
# The held bit of the slot in the fill register is the OR term of release_held, whose
# other term is the close. Each status flop loads (old or accept) and new and not reset,
# where new is 1 while accept is low, so an OR of the held bit into new makes the status
# way invalid exactly when a beat is accepted. Beat 1 is accepted while beat 0 is in the
# fill register, so the held bit is that of its own slot.
set release [[driver [find_net release_held]] getInst]
if {![string match OA31* [[$release getMaster] getName]]} {
  utl::error FLW 995 "release_held is driven by [[$release getMaster] getName], OA31 expected"
}
set accept [find_net candidate_accept]
foreach bit {0 1} {
  set status_flop($bit) [find_inst "u_fill/l3_fill_status\\\[$bit\\\]*"]
  set status_gate($bit) [[driver [net_of $status_flop($bit) D]] getInst]
  if {![string match OA211* [[$status_gate($bit) getMaster] getName]]
      || [unbuffered [net_of $status_gate($bit) A2]] ne $accept} {
    utl::error FLW 996 "l3_fill_status\[$bit\] does not load through an OA211 enabled by candidate_accept"
  }
  set new_status($bit) [net_of $status_gate($bit) B]
}

set hold_point [centroid [lmap iterm [concat $other_loads $final_pins] {$iterm getInst}]]
set fill_point [centroid [list $release $status_gate(0) $status_gate(1)]]

# Cells of each part and where they join the logic. The hold's inverter takes its own
# group's tie cell as input.
set change_parts [list \
  [list snoop hold $hold_point {INVx1 1}] \
  [list snoop fill $fill_point {OR2x2 4}]]
