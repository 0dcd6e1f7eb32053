# WEST EDGE PORT REGISTERS
# The snoop router and the register block connect to all eight slices, which pulls them to
# the middle of the die, 300 um from their ports on the west edge. Each register that
# takes a west-edge input or drives a west-edge output is therefore fixed at the edge, in
# the row of its pin, so that the port budgets cover only the pin's own buffer.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [expr {4 * $site_width}]

# A register on the port's net, or behind the one inverter or buffer on it
proc port_register {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set pin [expr {[$bterm getIoType] eq "INPUT" ? "D" : "QN"}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq $pin} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set far_side [expr {[$iterm isInputSignal] ? "isOutputSignal" : "isInputSignal"}]
    foreach other [$inst getITerms] {
      set far [$other getNet]
      if {![$other $far_side] || $far eq "NULL"} {
        continue
      }
      foreach end [$far getITerms] {
        set flop [$end getInst]
        if {[string match SDFH* [[$flop getMaster] getName]] && [[$end getMTerm] getName] eq $pin} {
          return $flop
        }
      }
    }
  }
  return ""
}

# The snoop address reaches its port and skid registers through their enable and skid
# muxes, and with only the registers on the port's own net fixed, the placer put those
# muxes with the router, 250 um east, which the path crossed twice (top-cts-r14, -171 ps).
# An input that feeds at most two registers within four gates therefore has them fixed
# too. Wider fanouts, such as the APB write data, stay with their block.
proc logic_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
      continue
    }
    if {$depth == 0 || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend found {*}[logic_registers [$other getNet] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# Registers of the west-edge ports, by the height of their pins
set registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] > [$core xMin]} {
    continue
  }
  set insts [port_register $bterm]
  if {$insts eq "" && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
    set insts [logic_registers [$bterm getNet] 4]
    if {[llength $insts] > 2} {
      set insts {}
    }
  }
  foreach inst $insts {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend registers [list $inst [$box yCenter]]
    }
  }
}
set registers [lsort -integer -index 1 [lsort -unique -index 0 $registers]]

# Rows that start at the west edge of the core, with the cells already placed in them
set rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] xMin] == [$core xMin]} {
    lappend rows $row
  }
}
set cursors [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] + [ord::microns_to_dbu 20.0]} {
      dict lappend cursors [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

# Each register takes the free place nearest the west edge among the rows within 3 um of
# its pin, a row further away costing as much as 0.3 um along the row.
set reach [ord::microns_to_dbu 3.0]
set ends [dict create]
foreach item $registers {
  lassign $item inst pin_y
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance > $reach} {
      continue
    }
    set x [expr {[dict exists $ends [$box yMin]] ? [dict get $ends [$box yMin]] : [$box xMin]}]
    if {$x + $width > [$box xMax]} {
      continue
    }
    if {[dict exists $cursors [$box yMin]]} {
      foreach span [lsort -integer -index 0 [dict get $cursors [$box yMin]]] {
        lassign $span from to
        if {$x < $to && $x + $width > $from} {
          set x [expr {[$box xMin] + (($to - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        }
      }
    }
    if {$x + $width > [$box xMax]} {
      continue
    }
    set cost [expr {$x - [$box xMin] + $distance * 0.3 / 0.27}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row $x]
    }
  }
  if {$best eq ""} {
    utl::error FLW 970 "no row near the pin of [$inst getName]"
  }
  lassign $best cost row x
  set y [[$row getBBox] yMin]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict set ends $y [expr {$x + $width + $gap}]
}
utl::info FLW 971 "[llength $registers] port registers fixed at the west edge"
