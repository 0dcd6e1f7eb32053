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
  while {[llength $nets] && [dict size $seen] < $limit} {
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
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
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
