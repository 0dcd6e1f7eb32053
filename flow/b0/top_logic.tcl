# UNCORRECTABLE FLAG, NETS
# A0 keeps two nets of each slice for this change: irq_status, the compare of the
# synchronized uncorrectable count with its reference outside the core reset's marker, and
# clear_select, a write to the slice's CLEAR_i. Each is taken where repair buffers left it.
proc kept_net {name slice} {
  set block [ord::get_db_block]
  set found [lmap net [$block getNets] {
    expr {[regexp "^(u_apb_regs\[./\])?${name}\\\[$slice\\\]\$" [plain [$net getName]]] ? $net : [continue]}
  }]
  if {[llength $found] != 1} {
    utl::error FLW 1000 "[llength $found] nets named u_apb_regs/${name}\[$slice\], one expected"
  }
  return [unbuffered [lindex $found 0]]
}

proc load_pins {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Every load of a compare, through its repair buffers, reads the flag instead.
proc compare_loads {net} {
  set loads {}
  foreach iterm [load_pins $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[compare_loads [output_of $inst]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set change_parts {}
for {set slice 0} {$slice < 8} {incr slice} {
  set compare($slice) [kept_net irq_status $slice]
  set select($slice) [kept_net clear_select $slice]
  set flag_pins($slice) [compare_loads $compare($slice)]
  if {![llength $flag_pins($slice)]} {
    utl::error FLW 1003 "slice $slice's compare [$compare($slice) getName] has no loads"
  }
  set compare_point($slice) [centroid [lmap iterm $flag_pins($slice) {$iterm getInst}]]
  lappend change_parts [list flag slice$slice $compare_point($slice) [dict create SDFHx1 1 AOI21xp5 1 OAI21xp5 1] {SDFHx1 on_pclk}]
}

# The flag flop must sit on a pclk leaf.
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
