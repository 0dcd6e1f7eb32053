# TSV CHANNEL REGISTERS
# Every channel register sits in the rows beside the slice pin that it serves, in the order
# of those pins, and stays fixed from here on. Global placement would otherwise leave it
# anywhere on the line between the slice pin and its TSV pin, because both of its nets
# have one pin at each end.
#
# The registers of the two eastern slices go to the 6 um channel on their west side
# instead, spread over the slice's height, the pins nearest the channel in the rows nearest
# the spine. Their TSV pins lie west of x 403 um, and from registers at the spine edge
# about 2,000 wires crossed the TSV field's east edge within the spine, where only M6
# runs over the field (DR-17, top-grt-r11). From the channel, each wire runs west over
# the slice beside it at the height of its register.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set band [ord::microns_to_dbu 6.0]
set gap [expr {4 * $site_width}]

# A slice pin on the net, or on the far side of the one inverter or buffer that the net drives
# or is driven by.
proc slice_pin_x {net slice} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $slice} {
      return [[$iterm getBBox] xCenter]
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
        if {[$end getInst] eq $slice} {
          return [[$end getBBox] xCenter]
        }
      }
    }
  }
  return ""
}

# Cells already placed (taps), as boxes
set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

for {set index 0} {$index < 8} {incr index} {
  set slice [$block findInst u_slice$index]
  set slice_box [$slice getBBox]
  set edge [expr {$index < 4 ? [$slice_box yMin] : [$slice_box yMax]}]
  if {$index % 4 == 3} {
    set west_box [[$block findInst u_slice[expr {$index - 1}]] getBBox]
    set band_x0 [$west_box xMax]
    set band_x1 [$slice_box xMin]
    set band_y0 [$slice_box yMin]
    set band_y1 [$slice_box yMax]
  } else {
    set band_x0 [$slice_box xMin]
    set band_x1 [$slice_box xMax]
    set band_y0 [expr {$index < 4 ? $edge - $band : $edge}]
    set band_y1 [expr {$index < 4 ? $edge : $edge + $band}]
  }

  # Rows of the band, nearest the spine edge first
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_y0 && [$box yMax] <= $band_y1
        && [$box xMax] > $band_x0 && [$box xMin] < $band_x1} {
      lappend rows [list $row [expr {min(abs([$box yMin] - $edge), abs([$box yMax] - $edge))}]]
    }
  }
  set rows [lmap item [lsort -integer -index 1 $rows] {lindex $item 0}]
  if {[llength $rows] == 0} {
    utl::error FLW 960 "no rows beside u_slice$index"
  }
  set cursors {}
  set taken {}
  foreach row $rows {
    set box [$row getBBox]
    lappend cursors [expr {max([$box xMin], $band_x0)}]
    set spans {}
    foreach cell $placed {
      lassign $cell x0 y0 x1 y1
      if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
        lappend spans [list $x0 $x1]
      }
    }
    lappend taken [lsort -integer -index 0 $spans]
  }

  # Registers in the order of their slice pins
  set registers {}
  foreach inst [$block getInsts] {
    if {![string match "u_channel$index/*" [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin {D QN} {
      set x [slice_pin_x [[$inst findITerm $pin] getNet] $slice]
      if {$x ne ""} {
        lappend registers [list $inst $x]
        break
      }
    }
  }
  set registers [lsort -integer -index 1 $registers]

  # Each register takes the row where it lands nearest its pin, a row further out costing
  # as much as 0.6 um along the row. In a channel the registers are spread evenly over
  # its rows.
  set count 0
  foreach item $registers {
    lassign $item inst pin_x
    set target [expr {$index % 4 == 3 ? $count * [llength $rows] / [llength $registers] : 0}]
    incr count
    set width [[$inst getMaster] getWidth]
    set wanted [expr {$index % 4 == 3 ? $band_x0 : $pin_x - $width / 2}]
    set best ""
    for {set r 0} {$r < [llength $rows]} {incr r} {
      set row [lindex $rows $r]
      set box [$row getBBox]
      set origin [$box xMin]
      set x [expr {max([lindex $cursors $r], $wanted)}]
      set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
      foreach span [lindex $taken $r] {
        lassign $span from to
        if {$x < $to && $x + $width > $from} {
          set x [expr {$origin + (($to - $origin + $site_width - 1) / $site_width) * $site_width}]
        }
      }
      if {$x + $width > min([$box xMax], $band_x1)} {
        continue
      }
      set cost [expr {abs($x - $wanted) + abs($r - $target) * [ord::microns_to_dbu 0.6]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $r $x]
      }
    }
    if {$best eq ""} {
      utl::error FLW 961 "no room beside u_slice$index for [$inst getName]"
    }
    lassign $best cost r x
    set row [lindex $rows $r]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lset cursors $r [expr {$x + $width + $gap}]
  }
  utl::info FLW 962 "u_channel$index: [llength $registers] registers beside u_slice$index in [llength $rows] rows"
}

source [file join [file dirname [info script]] router_registers.tcl]
