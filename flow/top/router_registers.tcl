# SNOOP ROUTER SLICE REGISTERS
# Synthesis merges the router's per-slice request registers, since they load the same
# value, so that one register drives the pin of every slice. Once the router's port
# registers were fixed at the west edge, the placer kept these with the router too, and
# the request to the eastern slices crossed most of the die after a late region clock
# (top-cts-r15, -149 ps into u_slice3). Each is therefore fixed at the centre of the slice
# pins that it drives, in the nearest free place outside the keep-out. The path into it
# from the router's own registers has the whole cycle.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [expr {4 * $site_width}]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M1"} {
    set keepout [$obstruction getBBox]
  }
}

# Slice pins on the net, or behind the inverters and buffers that it drives
proc slice_pins {net depth} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match u_slice* [$inst getName]]} {
      set box [$iterm getBBox]
      lappend pins [list [$box xCenter] [$box yCenter]]
    } elseif {$depth > 0 && [$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend pins {*}[slice_pins [$other getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $pins
}

# Rows clear of the slices and the keep-out, with the spans already taken
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]
      && [$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax]} {
    continue
  }
  lappend rows $row
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  dict lappend taken [$cell yMin] [list [$cell xMin] [expr {[$cell xMax] + $gap}]]
}

set count 0
foreach inst [$block getInsts] {
  if {![string match "u_snoop_router/*" [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]
      || [$inst getPlacementStatus] in {FIRM LOCKED}} {
    continue
  }
  set pins [slice_pins [[$inst findITerm QN] getNet] 3]
  if {[llength $pins] == 0} {
    continue
  }
  set centre_x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
  set width [[$inst getMaster] getWidth]
  set wanted [expr {$centre_x - $width / 2}]

  # The free place nearest the centre, searched along each row from the centre outwards
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
    if {$best ne "" && $distance >= [lindex $best 0]} {
      continue
    }
    if {$wanted < [$box xMin] - $width || $wanted > [$box xMax]} {
      set start [expr {$wanted < [$box xMin] ? [$box xMin] : [$box xMax] - $width}]
    } else {
      set start [expr {max([$box xMin], min($wanted, [$box xMax] - $width))}]
    }
    set origin [$box xMin]
    set start [expr {$origin + (($start - $origin) / $site_width) * $site_width}]
    set spans [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
    foreach direction {1 -1} {
      set x $start
      while {$x >= [$box xMin] && $x + $width <= [$box xMax]} {
        set clear 1
        foreach span $spans {
          lassign $span from to
          if {$x < $to && $x + $width > $from} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set cost [expr {$distance + abs($x - $wanted)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row $x]
          }
          break
        }
        incr x [expr {$direction * $site_width}]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 963 "no room for [$inst getName]"
  }
  lassign $best cost row x
  set y [[$row getBBox] yMin]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width + $gap}]]
  incr count
}
utl::info FLW 964 "$count snoop router registers fixed at the centre of their slice pins"
