proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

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

# UNCORRECTABLE FLAG, SLICE TERMS
# Each slice's "count is not zero" is the widest net of the interrupt's cone that reads
# that slice's synchronized count and reference and nothing else.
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
for {set slice 0} {$slice < 8} {incr slice} {
  set count_net($slice) "NULL"
}
foreach net [dict values $visited] {
  set leaves [cone $net]
  set slices [lsort -unique [lmap leaf $leaves {expr {$leaf eq "port" ? -1 : [count_slice $leaf]}}]]
  if {[llength $slices] != 1 || $slices < 0 || [llength $leaves] != 32} {
    continue
  }
  set wider 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![sequential [$iterm getInst]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [cone [$out getNet]]] == 32
            && [lsort -unique [lmap leaf [cone [$out getNet]] {count_slice $leaf}]] == $slices} {
          set wider 1
        }
      }
    }
  }
  if {!$wider} {
    if {$count_net($slices) ne "NULL"} {
      utl::error FLW 1000 "slice $slices has two count terms, [$count_net($slices) getName] and [$net getName]"
    }
    set count_net($slices) $net
  }
}

# UNCORRECTABLE FLAG, CLEAR DECODE
# CLEAR_i bit 2 is an AND of apb_pwdata[2], a slice term and a shared term. Bit 3 reuses
# both terms: the shared one is ANDed with apb_pwdata[2]'s neighbour once for each of its
# nets, and each slice's flag clears on that and its own slice term.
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

set data2 [port_tree "apb_pwdata\[2\]"]
set terms [dict create]
foreach net $data2 {
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || [sequential $gate] || [regexp {^(BUF|HB)} [[$gate getMaster] getName]]} {
      continue
    }
    set sinks [forward_sinks [list [output_of $gate]]]
    set slices [lsort -unique [lmap sink $sinks {
      expr {[regexp {^u_apb_regs/uncorrectable_reference\[([0-9]+)\]} [plain $sink] -> s] ? $s : -1}
    }]]
    if {[llength $slices] == 1 && $slices >= 0} {
      dict set terms $slices [lmap pin [$gate getITerms] {
        expr {[$pin isInputSignal] && $pin ne $iterm ? [unbuffered [$pin getNet]] : [continue]}
      }]
      dict set clear_gate $slices $gate
    }
  }
}
if {[dict size $terms] != 8} {
  utl::error FLW 1001 "CLEAR_i bit 2 decoded for [dict size $terms] slices, 8 expected"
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
dict for {slice pair} $terms {
  lassign $pair first second
  if {[dict get $uses [$first getId]] >= [dict get $uses [$second getId]]} {
    set shared($slice) $first
    set own($slice) $second
  } else {
    set shared($slice) $second
    set own($slice) $first
  }
  if {$count_net($slice) eq "NULL"} {
    utl::error FLW 1003 "no count term found for slice $slice"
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
  lappend change_parts [list flag clear[lsearch $shared_ids $id] $write_point($id) {NAND2xp5 1 INVx1 1}]
}
for {set slice 0} {$slice < 8} {incr slice} {
  set count_gate [[driver $count_net($slice)] getInst]
  set mix {SDFHx1 1 AOI21xp5 1 OAI21xp5 1}
  if {[string match NAND2* [[$count_gate getMaster] getName]]} {
    lappend mix INVx1 1
  }
  lappend change_parts [list flag slice$slice [center $count_gate] $mix]
}

