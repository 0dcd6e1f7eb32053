# The slice whose uncorrectable count a flop holds (its synchronizer bit or its
# reference), or -1.
proc count_slice {inst} {
  set name [plain [$inst getName]]
  if {[regexp {^u_apb_regs/u_uncorrectable_sync/q\[([0-9]+)\]} $name -> bit]} {
    return [expr {$bit / 16}]
  }
  if {[regexp {^u_apb_regs/uncorrectable_reference\[([0-9]+)\]} $name -> slice]} {
    return $slice
  }
  return -1
}

# Flops and ports in the backward cone of a net, through combinational cells.
proc cone {net} {
  global cones
  set id [$net getId]
  if {[dict exists $cones $id]} {
    return [dict get $cones $id]
  }
  set leaves {}
  set source [driver $net]
  if {$source eq "NULL"} {
    set leaves [list port]
  } elseif {[sequential [$source getInst]]} {
    set leaves [list [$source getInst]]
  } else {
    foreach iterm [[$source getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend leaves {*}[cone [$iterm getNet]]
      }
    }
    set leaves [lsort -unique $leaves]
  }
  dict set cones $id $leaves
  return $leaves
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set inst [$source getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

proc on_pclk {inst} {
  return [expr {[clock_port [net_of $inst CLK]] eq "pclk"}]
}

# The pins that a pin is ANDed with inside its own cell: every other input of an AND or
# NAND, the other pins of its product term in an AO or AOI cell (A1 with A2).
proc and_partners {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^N?AND[0-9]} $master]} {
    return [lmap other [$inst getITerms] {expr {[$other isInputSignal] && $other ne $iterm ? $other : [continue]}}]
  }
  if {[regexp {^AOI?[0-9]} $master] && [regexp {^([A-Z])[0-9]$} $pin -> term]} {
    return [lmap other [$inst getITerms] {
      expr {$other ne $iterm && [regexp "^${term}\[0-9\]\$" [[$other getMTerm] getName]] ? $other : [continue]}
    }]
  }
  return {}
}

# A net's value where every flop stores 0 except those named in ones, from the functions
# that the ASAP7 cell names spell out (AO221 is A1 A2 + B1 B2 + C).
proc logic_value {net ones} {
  set source [driver $net]
  if {$source eq "NULL"} {
    utl::error FLW 1018 "[$net getName] has no driver"
  }
  set inst [$source getInst]
  if {[sequential $inst]} {
    set stored [expr {[$inst getName] in $ones}]
    return [expr {[[$source getMTerm] getName] eq "QN" ? !$stored : $stored}]
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+?)([0-9]*)x} $master -> family]} {
    utl::error FLW 1018 "no function known for $master"
  }
  set groups [dict create]
  set values {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set value [logic_value [$iterm getNet] $ones]
      lappend values $value
      dict lappend groups [string index [[$iterm getMTerm] getName] 0] $value
    }
  }
  switch -- [regsub {I$} [regsub {^N(AND|OR)$} $family {\1}] {}] {
    INV - BUF - HB {
      set y [lindex $values 0]
    }
    AND {
      set y [expr {0 ni $values}]
    }
    OR {
      set y [expr {1 in $values}]
    }
    XOR - XNOR {
      set y [expr {[llength [lsearch -all $values 1]] % 2}]
    }
    AO {
      set y [expr {1 in [lmap group [dict values $groups] {expr {0 ni $group}}]}]
    }
    OA {
      set y [expr {0 ni [lmap group [dict values $groups] {expr {1 in $group}}]}]
    }
    default {
      utl::error FLW 1018 "no function known for $master"
    }
  }
  return [expr {$family in {INV NAND NOR XNOR AOI OAI} ? !$y : $y}]
}

# UNCORRECTABLE FLAG, REFERENCE HOLD
# Every bit of a slice's uncorrectable reference keeps its value through one AND term of
# its D gate (an AO22 in A0), whose other input is the slice's hold. The hold is low
# while the reference loads, so it must read the slice's clear, the APB reset and the
# core reset's marker.
for {set slice 0} {$slice < 8} {incr slice} {
  set hold_net($slice) "NULL"
}
foreach flop [$block getInsts] {
  set slice [expr {[regexp {^u_apb_regs/uncorrectable_reference\[} [plain [$flop getName]]] ? [count_slice $flop] : -1}]
  if {$slice < 0 || $slice > 7} {
    continue
  }
  set gate [[driver [net_of $flop D]] getInst]
  set values [value_nets $flop]
  set own_pins [lmap pin [$gate getITerms] {
    expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [dict exists $values [[$pin getNet] getId]]
          && ![dict get $values [[$pin getNet] getId]] ? $pin : [continue]}
  }]
  set partners [expr {[llength $own_pins] == 1 ? [and_partners [lindex $own_pins 0]] : {}}]
  if {[llength $partners] != 1} {
    utl::error FLW 1014 "[$flop getName] does not keep its value through one AND term of [$gate getName]"
  }
  set hold [unbuffered [[lindex $partners 0] getNet]]
  if {$hold_net($slice) eq "NULL"} {
    set hold_net($slice) $hold
  } elseif {$hold_net($slice) ne $hold} {
    utl::error FLW 1015 "slice $slice's reference holds on [$hold_net($slice) getName] and [$hold getName]"
  }
}
for {set slice 0} {$slice < 8} {incr slice} {
  if {$hold_net($slice) eq "NULL"} {
    utl::error FLW 1016 "no uncorrectable reference found for slice $slice"
  }
}

# UNCORRECTABLE FLAG, SLICE TERMS
# A slice's compare of its synchronized count with its reference is made of the nets of
# the interrupt's cone that read both kinds of that slice's flops and nothing else. Where
# it leaves them, for the interrupt and the IRQ_STATUS read, a cell takes it either as one
# net of all 32 flops, in either polarity, or as two halves that the cell ANDs.
set cones [dict create]
set irq_flop [find_inst {u_apb_regs/apb_irq$*}]
set nets [list [net_of $irq_flop D]]
set visited [dict create]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if {[dict exists $visited [$net getId]]} {
    continue
  }
  dict set visited [$net getId] $net
  set source [driver $net]
  if {$source eq "NULL" || [sequential [$source getInst]]} {
    continue
  }
  foreach iterm [[$source getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
set pure [dict create]
foreach net [dict values $visited] {
  set leaves [cone $net]
  set slices [lsort -unique [lmap leaf $leaves {expr {$leaf eq "port" ? -1 : [count_slice $leaf]}}]]
  set names [lmap leaf $leaves {expr {$leaf eq "port" ? "port" : [$leaf getName]}}]
  if {[llength $slices] == 1 && $slices >= 0 && [lsearch -glob $names u_apb_regs/u_uncorrectable_sync/*] >= 0
      && [lsearch -glob $names u_apb_regs/uncorrectable_reference*] >= 0} {
    dict set pure [$net getId] $slices
  }
}
set reads [dict create]
dict for {id slice} $pure {
  set net [dict get $visited $id]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set out [output_of $inst]
    if {[sequential $inst] || $out eq "NULL" || ![dict exists $pure [$out getId]] || [dict get $pure [$out getId]] != $slice} {
      dict lappend reads $slice $iterm
    }
  }
}

# The polarity is the value with the count equal to its reference, every flop at 0, and
# that value must change when one count bit does.
proc compare_flops {nets} {
  set flops {}
  foreach net $nets {
    lappend flops {*}[lmap leaf [cone $net] {$leaf getName}]
  }
  return [lsort $flops]
}

for {set slice 0} {$slice < 8} {incr slice} {
  if {![dict exists $reads $slice]} {
    utl::error FLW 1003 "no compare found for slice $slice"
  }
  set flops [lsort -unique [compare_flops [lmap iterm [dict get $reads $slice] {$iterm getNet}]]]
  if {[llength $flops] != 32} {
    utl::error FLW 1000 "slice $slice's compare reads [llength $flops] flops, 32 expected"
  }
  set loads [dict create]
  foreach iterm [dict get $reads $slice] {
    dict lappend loads [[$iterm getInst] getName] $iterm
  }
  set flag_pins($slice) {}
  set flag_n_pins($slice) {}
  set whole($slice) {}
  set halves($slice) {}
  dict for {name pins} $loads {
    set pin_nets [lmap pin $pins {$pin getNet}]
    set equal [lmap net $pin_nets {logic_value $net {}}]
    set flops [compare_flops $pin_nets]
    if {[llength $pins] == 1 && [llength $flops] == 32} {
      set net [lindex $pin_nets 0]
      set count_bit [lsearch -inline -glob $flops u_apb_regs/u_uncorrectable_sync/*]
      if {[logic_value $net [list $count_bit]] == $equal} {
        utl::error FLW 1019 "[$net getName] does not follow slice $slice's count"
      }
      lappend whole($slice) [list $net $equal]
      if {$equal} {
        lappend flag_n_pins($slice) [lindex $pins 0]
      } else {
        lappend flag_pins($slice) [lindex $pins 0]
      }
      continue
    }
    set anded [expr {[llength $pins] == 2 && [llength $flops] == 32 && [llength [lsort -unique $flops]] == 32 && 0 ni $equal}]
    foreach pin $pins {
      if {[llength [lmap other [and_partners $pin] {expr {$other in $pins ? $other : [continue]}}]] != [llength $pins] - 1} {
        set anded 0
      }
    }
    if {!$anded} {
      utl::error FLW 1004 "$name reads slice $slice's compare as neither the whole nor ANDed halves"
    }
    set halves($slice) $pin_nets
    lappend flag_n_pins($slice) {*}$pins
  }
}

# UNCORRECTABLE FLAG, CLEAR DECODE
# CLEAR_i bit 2 is an AND of apb_pwdata[2], a slice term and a shared term. Synthesis
# ANDs apb_pwdata[2] either with both terms in one gate or first with the shared term, in
# a gate that feeds several slices, and then with each slice term. Bit 3 reuses both
# terms: the shared one is ANDed with apb_pwdata[2]'s neighbour once for each of its nets,
# and each slice's flag clears on that and its own slice term.
proc port_tree {name} {
  set nets [list [[[ord::get_db_block] findBTerm $name] getNet]]
  set tree {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    lappend tree $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [net_of [$iterm getInst] Y]
      }
    }
  }
  return $tree
}

# The slices whose uncorrectable reference a gate's output reaches, or -1 where it
# reaches any other flop or port.
proc reference_slices {gate} {
  return [lsort -unique [lmap sink [forward_sinks [list [output_of $gate]]] {
    expr {[regexp {^u_apb_regs/uncorrectable_reference\[([0-9]+)\]} [plain $sink] -> s] ? $s : -1}
  }]]
}

set data2 [port_tree "apb_pwdata\[2\]"]
set terms [dict create]
foreach net $data2 {
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || [sequential $gate] || [regexp {^(BUF|HB)} [[$gate getMaster] getName]]} {
      continue
    }
    set partners [and_partners $iterm]
    set slices [reference_slices $gate]
    if {![llength $partners] || -1 in $slices} {
      continue
    }
    if {[llength $slices] == 1} {
      dict set terms $slices [lmap pin $partners {unbuffered [$pin getNet]}]
      dict set clear_gate $slices $gate
      dict set data2_gate $slices $gate
      continue
    }
    foreach load [[output_of $gate] getITerms] {
      if {![$load isInputSignal] || [sequential [$load getInst]]} {
        continue
      }
      set own_pins [and_partners $load]
      set slice [reference_slices [$load getInst]]
      if {[llength $own_pins] == 1 && [llength $slice] == 1 && $slice >= 0} {
        dict set terms $slice [list {*}[lmap pin $partners {unbuffered [$pin getNet]}] [unbuffered [[lindex $own_pins 0] getNet]]]
        dict set clear_gate $slice [$load getInst]
        dict set data2_gate $slice $gate
      }
    }
  }
}
set uses [dict create]
dict for {slice pair} $terms {
  if {[llength $pair] != 2} {
    utl::error FLW 1002 "the clear of slice $slice has [llength $pair] terms beside apb_pwdata\[2\], 2 expected"
  }
  foreach net $pair {
    dict incr uses [$net getId]
  }
}
if {[dict size $terms] != 8} {
  utl::error FLW 1001 "CLEAR_i bit 2 decoded for [dict size $terms] slices, 8 expected"
}
dict for {slice pair} $terms {
  lassign $pair first second
  if {[dict get $uses [$first getId]] >= [dict get $uses [$second getId]]} {
    set shared($slice) $first
    set own($slice) $second
  } else {
    set shared($slice) $second
    set own($slice) $first
  }
}

# The hold must read the slice's clear, apb_reset and the core reset's marker.
set reset [find_net apb_reset]
set reset_driver [[driver $reset] getInst]
for {set slice 0} {$slice < 8} {incr slice} {
  set gates [backward_gates $hold_net($slice)]
  set marker [lsearch -glob [lmap leaf [cone $hold_net($slice)] {expr {$leaf eq "port" ? "port" : [plain [$leaf getName]]}}] \
    {u_apb_regs/u_counts_reset_sync/*}]
  if {![dict exists $gates [[dict get $data2_gate $slice] getName]] || ![dict exists $gates [$reset_driver getName]] || $marker < 0} {
    utl::error FLW 1017 "the hold [$hold_net($slice) getName] of slice $slice does not read its clear, apb_reset and the core reset's marker"
  }
}

# Each shared term's bit-3 AND stands by the clears that read it.
set change_parts {}
set shared_ids {}
foreach slice [lsort -integer [dict keys $terms]] {
  set id [$shared($slice) getId]
  dict lappend shared_gates $id [dict get $clear_gate $slice]
  if {$id ni $shared_ids} {
    lappend shared_ids $id
  }
}
foreach id $shared_ids {
  set write_point($id) [centroid [dict get $shared_gates $id]]
  lappend change_parts [list flag clear[lsearch $shared_ids $id] $write_point($id) {NAND2xp5 1 INVx1 1} {}]
}

# The count that sets the flag is the compare's whole net where it is "not equal", else
# an inverter of its "equal" net or a NAND of its halves. The loads that read "equal" get
# the flag through an inverter.
for {set slice 0} {$slice < 8} {incr slice} {
  set count_net($slice) [lindex [lmap pair $whole($slice) {expr {[lindex $pair 1] ? [continue] : [lindex $pair 0]}}] 0]
  set count_cell($slice) {}
  if {$count_net($slice) eq ""} {
    if {[llength $whole($slice)]} {
      set count_cell($slice) [list INVx1 [lindex $whole($slice) 0 0]]
    } else {
      set count_cell($slice) [list NAND2xp5 {*}$halves($slice)]
    }
  }
  set mix [dict create SDFHx1 1 AOI21xp5 1 AOI22xp5 1]
  if {[llength $flag_n_pins($slice)]} {
    dict incr mix INVx1
  }
  if {[llength $count_cell($slice)]} {
    dict incr mix [lindex $count_cell($slice) 0]
  }
  set compare_point($slice) [centroid [lmap iterm [concat $flag_pins($slice) $flag_n_pins($slice)] {$iterm getInst}]]
  lappend change_parts [list flag slice$slice $compare_point($slice) $mix {SDFHx1 on_pclk}]
}
