# SNOOP RULE, HOLD TIED OFF
# The hold is found by structure and not by name, because the patch turns it into the
# cancel term. It is the D net of the first response stage's held flag, the one responder
# flop that the fresh terms of the decision reach. Its loads that set the held bits keep
# it, and every other load reads 0, so that no answer waits.
set fresh [lmap net [$block getNets] {expr {[string match {decision_fresh*} [$net getName]] ? $net : [continue]}}]
if {![llength $fresh]} {
  utl::error FLW 989 "no decision_fresh nets"
}
set response_flops [lmap sink [forward_sinks $fresh] {
  expr {[string match {u_snoop/response_held*} [plain $sink]] ? $sink : [continue]}
}]
if {[llength $response_flops] != 1} {
  utl::error FLW 990 "decision_fresh reaches [llength $response_flops] response_held flops, one expected"
}
set response_flop [$block findInst [lindex $response_flops 0]]
set hold [net_of $response_flop D]
set hold_gate [[driver $hold] getInst]
set decision_valid [find_net decision_valid]
set decision_op [find_net decision_op]
set decision_pins [lmap pin [$hold_gate getITerms] {
  expr {[$pin isInputSignal] && [unbuffered [$pin getNet]] in [list $decision_valid $decision_op] ? $pin : [continue]}
}]
if {![string match AND* [[$hold_gate getMaster] getName]] || [llength $decision_pins] != 2} {
  utl::error FLW 991 "[$hold getName] is driven by [[$hold_gate getMaster] getName], an AND of decision_valid and decision_op expected"
}

set set_loads {}
set other_loads {}
foreach iterm [$hold getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set held {}
  set sinks {}
  if {![sequential $inst]} {
    set sinks [forward_sinks [list [output_of $inst]]]
    set held [lmap sink $sinks {expr {[string match {u_slot_table/held*} [plain $sink]] ? $sink : [continue]}}]
  }
  if {![llength $held]} {
    lappend other_loads $iterm
  } elseif {[llength $held] == [llength $sinks]} {
    lappend set_loads $iterm
  } else {
    utl::error FLW 992 "[$inst getName] feeds the held bits and other flops"
  }
}
if {![llength $set_loads]} {
  utl::error FLW 993 "no load of [$hold getName] sets the held bits"
}

# SNOOP RULE, FILLING SLOT'S HELD BIT
# release_held is close_valid and the held bit of the slot in the fill register. With 1 on
# its close_valid pins, the tree that forms it gives that held bit alone for the status.
set release_net [find_net release_held]
set release [[driver $release_net] getInst]
set close_valid [find_net close_valid]

set held_flops [lmap inst [$block getInsts] {
  expr {[regexp {^u_slot_table/held\[[0-9]+\]} [plain [$inst getName]]] ? $inst : [continue]}
}]
if {![llength $held_flops]} {
  utl::error FLW 994 "no held flops in u_slot_table"
}
set held_value [dict create]
set held_outputs {}
foreach flop $held_flops {
  dict for {id parity} [value_nets $flop] {
    dict set held_value $id $flop
  }
  lappend held_outputs [output_of $flop]
}

# The tree is grown from release_held's driver by every cell of its cone whose loads all
# lie in the tree. What enters it from outside must be a held bit, close_valid or a term
# that reads neither.
set behind [backward_gates $release_net]
set ahead [forward_gates $held_outputs]
set tree [dict create [$release getName] $release]
set grown 1
while {$grown} {
  set grown 0
  dict for {name inst} $behind {
    if {[dict exists $tree $name]} {
      continue
    }
    set outside [lmap iterm [[output_of $inst] getITerms] {
      expr {[$iterm isInputSignal] && ![dict exists $tree [[$iterm getInst] getName]] ? $iterm : [continue]}
    }]
    if {![llength $outside] && ![llength [[output_of $inst] getBTerms]]} {
      dict set tree $name $inst
      set grown 1
    }
  }
}

set close_pins {}
set leaf_flops [dict create]
set sides [dict create]
dict for {name inst} $tree {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set source [driver $net]
    if {$source ne "NULL" && [dict exists $tree [[$source getInst] getName]]} {
      continue
    }
    if {[dict exists $held_value [$net getId]]} {
      dict set leaf_flops [[dict get $held_value [$net getId]] getName] 1
    } elseif {[unbuffered $net] eq $close_valid} {
      lappend close_pins $iterm
    } elseif {$source ne "NULL" && [dict exists $ahead [[$source getInst] getName]]} {
      utl::error FLW 995 "[[$source getInst] getName] takes the held bits both into release_held and elsewhere"
    } else {
      dict set sides [$net getId] $net
    }
  }
}
if {[dict size $leaf_flops] != [llength $held_flops]} {
  utl::error FLW 997 "release_held reads [dict size $leaf_flops] of [llength $held_flops] held bits"
}
if {![llength $close_pins]} {
  utl::error FLW 998 "release_held does not read close_valid"
}
set close_driver [[driver $close_valid] getInst]
foreach net [dict values $sides] {
  if {[dict exists [backward_gates $net] [$close_driver getName]]} {
    utl::error FLW 999 "release_held reads close_valid through [$net getName]"
  }
}

# SNOOP RULE, HELD BIT SET IN THE SAME CYCLE
# An invalidation matched in the last cycle before the fill starts sets the held bit in
# the cycle in which beat 1 can first load. Its set port (held_set_valid, held_set_tag) is
# compared with the fill tag for that case. The held flops' D nets would give the same
# value, but they also carry the allocation and the close, which come too late for the
# status register (slice-b0-r3).
set set_valid [find_net held_set_valid]
if {[driver $set_valid] eq "NULL"} {
  utl::error FLW 1014 "held_set_valid has no driver"
}
for {set bit 0} {$bit < 5} {incr bit} {
  set set_tag($bit) [find_net "held_set_tag\\\[$bit\\\]"]
  set fill_tag($bit) [find_net "close_tag\\\[$bit\\\]"]
  set tag_flop [find_inst "u_fill/close_tag\\\[$bit\\\]*"]
  set values [value_nets $tag_flop]
  if {![dict exists $values [$fill_tag($bit) getId]] || [dict get $values [$fill_tag($bit) getId]]} {
    utl::error FLW 1015 "close_tag\[$bit\] is not the fill tag flop's stored value"
  }
  if {[driver $set_tag($bit)] eq "NULL"} {
    utl::error FLW 1016 "held_set_tag\[$bit\] has no driver"
  }
}

# SNOOP RULE, STATUS
# Each status flop loads (A1 or A2) and B, where B is (old or accept) and not reset, and
# one of A1 and A2 is 1 while accept is low. An OR of the filling slot's held bit into A2
# makes the status way invalid (both bits set) exactly when a beat is accepted, as long
# as the port shows the flop's stored value.
set accept [find_net candidate_accept]
set reset_port [[$block findBTerm rst_n] getNet]
foreach bit {0 1} {
  set status_flop($bit) [find_inst "u_fill/l3_fill_status\\\[$bit\\\]*"]
  set status_gate($bit) [[driver [net_of $status_flop($bit) D]] getInst]
  set port [[$block findBTerm "l3_fill_status\[$bit\]"] getNet]
  set values [value_nets $status_flop($bit)]
  if {![dict exists $values [$port getId]] || [dict get $values [$port getId]]} {
    utl::error FLW 1008 "the port l3_fill_status\[$bit\] is not its flop's stored value"
  }
  set keep_source [driver [unbuffered [net_of $status_gate($bit) B]]]
  set keep_nets {}
  if {$keep_source ne "NULL"} {
    set keep_gate [$keep_source getInst]
    set keep_nets [lmap iterm [$keep_gate getITerms] {
      expr {[$iterm isInputSignal] ? [unbuffered [$iterm getNet]] : [continue]}
    }]
  }
  if {![string match OA21* [[$status_gate($bit) getMaster] getName]] || $keep_source eq "NULL"
      || ![string match OA21* [[$keep_gate getMaster] getName]]
      || $accept ni $keep_nets || $reset_port ni $keep_nets
      || ![llength [lmap net $keep_nets {expr {[dict exists $values [$net getId]] && ![dict get $values [$net getId]] ? $net : [continue]}}]]} {
    utl::error FLW 1007 "l3_fill_status\[$bit\] does not load through an OA21 kept by an OA21 of its value, candidate_accept and rst_n"
  }
  set new_status($bit) [net_of $status_gate($bit) A2]
}

# PLACES
# Both constants come from one group, its tie cell's 0 for the hold and an inverter's 1
# for close_valid's pins, so the group is taken between the responder and the fill.
set constant_point [centroid [lmap iterm [concat $other_loads $close_pins] {$iterm getInst}]]
set tag_drivers {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend tag_drivers [[driver $set_tag($bit)] getInst] [[driver $fill_tag($bit)] getInst]
}
set compare_point [centroid $tag_drivers]
set status_point [centroid [list $status_gate(0) $status_gate(1) $release]]

set change_parts [list \
  [list snoop constant $constant_point {INVx1 1} {INVx1 tie_free}] \
  [list snoop compare $compare_point {XOR2xp5 5 NOR2xp33 2 NAND2xp5 1 OR2x2 1 INVx1 1} {}] \
  [list snoop status $status_point {OAI21xp5 1 INVx1 1 OR2x2 2} {}]]
