set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [center $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 980 "no net $name"
  }
  return $net
}

# Names are matched without the database's escapes (l3_fill_status\[0\] is l3_fill_status[0]).
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc find_inst {pattern} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match $pattern [plain [$inst getName]]] ? $inst : [continue]}
  }]
  if {[llength $found] != 1} {
    utl::error FLW 981 "[llength $found] instances match $pattern, one expected"
  }
  return [lindex $found 0]
}

# The pin of inst that sits on net, where exactly one is expected.
proc pin_on {inst net} {
  set pins [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq $net ? $iterm : [continue]}}]
  if {[llength $pins] != 1} {
    utl::error FLW 982 "[$inst getName] has [llength $pins] pins on [$net getName], one expected"
  }
  return [lindex $pins 0]
}

proc net_of {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc unbuffered {net} {
  while {1} {
    set source [driver $net]
    if {$source eq "NULL" || ![regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} {
      return $net
    }
    set net [net_of [$source getInst] A]
  }
}

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Combinational cells in the backward cone of a net, by name.
proc backward_gates {net} {
  set gates [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set source [driver $net]
    if {$source eq "NULL" || [sequential [$source getInst]] || [dict exists $gates [[$source getInst] getName]]} {
      continue
    }
    dict set gates [[$source getInst] getName] [$source getInst]
    foreach iterm [[$source getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $gates
}

# Combinational cells in the forward cone of some nets, by name.
proc forward_gates {nets} {
  set gates [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [sequential $inst] || [dict exists $gates [$inst getName]]} {
        continue
      }
      dict set gates [$inst getName] $inst
      if {[output_of $inst] ne "NULL"} {
        lappend nets [output_of $inst]
      }
    }
  }
  return $gates
}

# Nets that carry a flop's stored value through buffers and inverters, by id, each with
# its count of inversions modulo 2. QN counts as one.
proc value_nets {flop} {
  set found [dict create]
  set nets {}
  foreach iterm [$flop getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [list [$iterm getNet] [expr {[[$iterm getMTerm] getName] eq "QN"}]]
    }
  }
  while {[llength $nets]} {
    lassign [lindex $nets end] net parity
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $found [$net getId]]} {
      continue
    }
    dict set found [$net getId] $parity
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend nets [list [output_of [$iterm getInst]] $parity]
      } elseif {[regexp {^INV} $master]} {
        lappend nets [list [output_of [$iterm getInst]] [expr {$parity ^ 1}]]
      }
    }
  }
  return $found
}

# SPARE CELLS
# A spare is free while every input is still on its group's tie net. The flop's scan
# input and enable belong to the chain and never count.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE CLK}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
      return 0
    }
  }
  return 1
}

set spare_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
    lappend spare_cells $inst
  }
}
set spares_taken [dict create]

# An inverter that makes a constant 1 takes its input from its own group's tie cell, which
# must still be free. The tie goes with it to the same change.
proc group_tie {inst} {
  regexp {^(spare_[0-9]+)_} [$inst getName] -> group
  return ${group}_tielox1_0
}

proc tie_free {inst} {
  global spares_taken
  set tie [group_tie $inst]
  return [expr {[[ord::get_db_block] findInst $tie] ne "NULL" && ![dict exists $spares_taken $tie]}]
}

# The nearest free spare of a base cell (NAND2xp5), optionally one that passes a test.
# spare_reach bounds the distance, and with spare_dry set the spare is only marked as
# taken, for the reach check.
set spare_reach 1e9
set spare_dry 0
proc take_spare {change base point {test ""}} {
  global spare_cells spares_taken spare_reach spare_dry
  lassign $point x y
  set best "NULL"
  set distance 1e9
  foreach inst $spare_cells {
    if {![string match ${base}_* [[$inst getMaster] getName]] || [dict exists $spares_taken [$inst getName]]} {
      continue
    }
    if {![spare_free $inst] || ($test ne "" && ![{*}$test $inst])} {
      continue
    }
    lassign [center $inst] sx sy
    set d [expr {hypot($sx - $x, $sy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $inst
    }
  }
  if {$best eq "NULL" || $distance > $spare_reach} {
    if {$spare_dry} {
      return [list "NULL" $distance]
    }
    utl::error FLW 983 [format "no free spare %s within %.0f um for %s" $base $spare_reach $change]
  }
  dict set spares_taken [$best getName] $change
  if {$test eq "tie_free"} {
    dict set spares_taken [group_tie $best] $change
  }
  if {$spare_dry} {
    return [list $best $distance]
  }
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [string match spare_*_low [[$iterm getNet] getName]]} {
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
  }
  utl::info FLW 984 [format "%s: %s at %.1f um from its logic" $change [$best getName] $distance]
  return $best
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc wire {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
}

# The spare's output pin, on a net of its own.
proc output_net {inst name} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      set net [new_net $name]
      $iterm connect $net
      return $net
    }
  }
  utl::error FLW 985 "[$inst getName] has no output"
}

# Flops and ports in the forward cone of a net, through combinational cells only.
proc forward_sinks {nets {limit 20000}} {
  set seen [dict create]
  set sinks [dict create]
  while {[llength $nets]} {
    if {[dict size $seen] >= $limit} {
      utl::error FLW 1011 "forward cone of more than $limit nets"
    }
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      dict set sinks port:[$bterm getName] 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[sequential $inst]} {
        dict set sinks [$inst getName] 1
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return [dict keys $sinks]
}

proc report_spares {change} {
  global spares_taken
  set counts [dict create]
  dict for {name owner} $spares_taken {
    if {$owner eq $change} {
      regexp {^spare_[0-9]+_(.*)_[0-9]+$} $name -> base
      dict incr counts $base
    }
  }
  set total 0
  foreach count [dict values $counts] {
    incr total $count
  }
  utl::info FLW 986 "$change: $total spare cells rewired ([join [lmap {base count} $counts {string cat $count " " $base}] ", "])"
  return $total
}
