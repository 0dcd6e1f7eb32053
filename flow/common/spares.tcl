set block [ord::get_db_block]
set db [ord::get_db]
set pitch 24.0
set reach 17.0
set dense_reach 9.0

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc near {point sites radius} {
  lassign $point x y
  foreach site $sites {
    lassign $site sx sy
    if {hypot($x - $sx, $y - $sy) <= $radius} {
      return 1
    }
  }
  return 0
}

proc centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# A site is added for the first point left uncovered, at the centre of the points around
# it, so that a group lands inside the logic it serves rather than at its edge.
proc cover {points sites radius} {
  foreach point $points {
    if {[near $point $sites $radius]} {
      continue
    }
    lassign $point x y
    set around [lmap other $points {
      expr {hypot([lindex $other 0] - $x, [lindex $other 1] - $y) <= $radius / 2 ? $other : [continue]}
    }]
    lappend sites [centroid $around]
  }
  return $sites
}

# Upstream through clock gates to the port, so that a spare flop joins the free tree of
# its neighbours' clock and no enable.
proc clock_root {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} {
      return "NULL"
    }
    set net [[$driver findITerm $input] getNet]
  }
  return "NULL"
}

# CELLS AND FLOPS
set cells {}
set dense {}
set flops {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set point [center $inst]
  lappend cells $point
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match $::env(SPARE_DENSE_CELLS) [$inst getName]]} {
    lappend dense $point
  }
  if {[string match SDFH* [$master getName]]} {
    lappend flops [list {*}$point $inst]
  }
}
if {![llength $flops]} {
  utl::error FLW 940 "no scan flops to take a clock and a chain from"
}
set suffix [string range [[[lindex $flops 0 2] getMaster] getName] [string length SDFHx1] end]

# GROUP SITES
# A grid that tiles the core in squares of at most 24 um comes first, with a site in the
# middle of each square that holds logic. Where the middle falls on a macro the site
# moves to the centre of that square's cells.
set core [$block getCoreArea]
set left [um [$core xMin]]
set bottom [um [$core yMin]]
set columns [expr {int(ceil([um [$core dx]] / $pitch))}]
set rows [expr {int(ceil([um [$core dy]] / $pitch))}]
set width [expr {[um [$core dx]] / $columns}]
set height [expr {[um [$core dy]] / $rows}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
# A placement blockage, such as the top's TSV keep-out, takes no group either.
foreach blockage [$block getBlockages] {
  lappend macros [$blockage getBBox]
}
set squares [dict create]
foreach point $cells {
  lassign $point x y
  set column [expr {min(int(($x - $left) / $width), $columns - 1)}]
  set row [expr {min(int(($y - $bottom) / $height), $rows - 1)}]
  dict lappend squares [list $column $row] $point
}
set sites {}
dict for {square members} $squares {
  lassign $square column row
  set x [expr {$left + ($column + 0.5) * $width}]
  set y [expr {$bottom + ($row + 0.5) * $height}]
  foreach box $macros {
    if {$x >= [um [$box xMin]] - 2 && $x <= [um [$box xMax]] + 2 && $y >= [um [$box yMin]] - 2 && $y <= [um [$box yMax]] + 2} {
      lassign [centroid $members] x y
      break
    }
  }
  lappend sites [list $x $y]
}
# The legalizer moves a group by up to about 3 um, so cells are covered at 17 um for the
# 20 um rule, and the match logic, where the first respin change lands, at 9 um.
set on_grid [llength $sites]
set sites [cover $cells $sites $reach]
set covering [llength $sites]
set sites [cover $dense $sites $dense_reach]

# GROUP CONTENTS
# Two OR2x2 a group, since the slice's respin rule takes four of them beside its
# responder and fill logic and found them in four groups with one each (b0-reach-r1).
set contents {
  NAND2xp5 4 NOR2xp33 4 AOI21xp5 2 OAI21xp5 2 AOI22xp5 1 OAI22xp5 1
  INVx1 4 OR2x2 2 XOR2xp5 1 BUFx2 2 TIELOx1 1 SDFHx1 1
}
# Groups added in the dense region hold SPARE_DENSE_FLOPS flops: at the top, the status
# flag takes a pclk flop for each slice, and slice 7's took the last one in reach, at
# 19.4 um (b0-reach-r1).
set dense_contents $contents
if {[info exists ::env(SPARE_DENSE_FLOPS)]} {
  dict set dense_contents SDFHx1 $::env(SPARE_DENSE_FLOPS)
}
set group_area 0.0
dict for {base count} $contents {
  set master [$db findMaster $base$suffix]
  if {$master eq "NULL"} {
    utl::error FLW 941 "spare cell $base$suffix is not in the library"
  }
  dict set masters $base $master
  set group_area [expr {$group_area + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
}

# More groups go into the match logic, each beside the match cell furthest from any
# group, until the spares reach their share of the cell area. The tree and timing repair
# add cells after this step, so the share is taken with a margin.
set share [expr {$::env(SPARE_AREA_PCT) / 100.0}]
while {[llength $sites] * $group_area < $share * ($cell_area + [llength $sites] * $group_area)} {
  set furthest {}
  set distance -1
  foreach point $dense {
    lassign $point x y
    set closest [tcl::mathfunc::min {*}[lmap site $sites {expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}}]]
    if {$closest > $distance} {
      set distance $closest
      set furthest $point
    }
  }
  lappend sites $furthest
}

# PLACE GROUPS
# Cells go in two rows around the site, and detailed placement makes them legal.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set scan_enable [[$block findBTerm scan_en] getNet]
set group 0
set spares {}
set spare_flops {}
foreach site $sites {
  lassign $site x y
  set group_contents [expr {$group >= $covering ? $dense_contents : $contents}]
  set tie_master [dict get $masters TIELOx1]
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tielox1_0]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]

  dict for {base count} $group_contents {
    if {$base eq "TIELOx1"} {
      continue
    }
    for {set k 0} {$k < $count} {incr k} {
      set name spare_${group}_[string tolower $base]_$k
      set inst [odb::dbInst_create $block [dict get $masters $base] $name]
      lappend members $inst
      if {$base eq "SDFHx1"} {
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect $scan_enable
        lappend spare_flops $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }
  }

  set row_width [expr {0.5 * $group_area / $row_height}]
  set offsets [list [expr {$x - $row_width / 2}] [expr {$x - $row_width / 2}]]
  set index 0
  foreach inst $members {
    set row [expr {$index % 2}]
    set cursor [lindex $offsets $row]
    $inst setLocation [ord::microns_to_dbu $cursor] [ord::microns_to_dbu [expr {$y + ($row - 0.5) * $row_height}]]
    $inst setPlacementStatus PLACED
    lset offsets $row [expr {$cursor + [um [[$inst getMaster] getWidth]]}]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    lappend spares $inst
    incr index
  }
  $low setDoNotTouch 1
  incr group
}

detailed_placement
check_placement -verbose

# SUPPLIES
# The grid's global connections were made before the spares existed, and global_connect
# skips an instance marked dont_touch (ODB-0383), so sign-off found the spares' supply
# pins on no net (3,082 pins in slice-route-r2). The mark comes off for the connection.
set touched_spares [lmap inst $spares {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $touched_spares {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $touched_spares {
  $inst setDoNotTouch 1
}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 945 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

# CLOCK AND SCAN
# A spare flop takes the root clock of the nearest scan flop, and the tree builder puts it
# on the leaf of its neighbours. It joins the chain just ahead of that flop.
# A group with no scan flop within SPARE_FLOP_REACH keeps no flop, since no clock leaf
# is near it: at the top, a flop in the south edge channel hung on a leaf 240 um away and
# saw 554 ps of clock slew (top-signoff-r1).
set flop_reach [expr {[info exists ::env(SPARE_FLOP_REACH)] ? $::env(SPARE_FLOP_REACH) : 1e9}]
set kept_flops {}
foreach spare $spare_flops {
  lassign [center $spare] x y
  set nearest {}
  set distance 1e9
  foreach flop $flops {
    lassign $flop fx fy inst
    set d [expr {hypot($fx - $x, $fy - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $inst
    }
  }
  if {$distance > $flop_reach} {
    set spares [lsearch -all -inline -not -exact $spares $spare]
    set low [[$spare findITerm D] getNet]
    $low setDoNotTouch 0
    odb::dbInst_destroy $spare
    $low setDoNotTouch 1
    continue
  }
  lappend kept_flops $spare
  set root [clock_root [[$nearest findITerm CLK] getNet]]
  if {$root eq "NULL"} {
    utl::error FLW 942 "no clock root found from [$nearest getName]"
  }
  [$spare findITerm CLK] connect $root

  set scan_in [[$nearest findITerm SI] getNet]
  [$nearest findITerm SI] disconnect
  [$spare findITerm SI] connect $scan_in
  set link [odb::dbNet_create $block [$spare getName]_scan]
  [$spare findITerm QN] connect $link
  [$nearest findITerm SI] connect $link
}
set spare_flops $kept_flops

# CHAIN FILE
# The chains are traced again from their ports, through any buffer that repair added. At
# the top a link between distant flops runs through more than eight repeaters.
proc next_in_chain {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set buffered {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [$iterm getInst]]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend buffered [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $buffered
  }
  return {}
}

# At the top, the chains below SCAN_CHAIN_FIRST run through the slices and hold no flop
# of this level.
set first_chain [expr {[info exists ::env(SCAN_CHAIN_FIRST)] ? $::env(SCAN_CHAIN_FIRST) : 0}]
set records {}
set stitched 0
for {set chain $first_chain} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  lassign [next_in_chain [[$block findBTerm "scan_in\[$chain\]"] getNet]] kind next
  set order {}
  while {$kind eq "flop"} {
    lappend order $next
    lassign [next_in_chain [[$next findITerm QN] getNet]] kind next
  }
  if {$kind ne "port" || [$next getName] ne "scan_out\[$chain\]"} {
    utl::error FLW 943 "chain $chain does not reach scan_out\[$chain\]"
  }
  set clock [[lindex [[clock_root [[[lindex $order 0] findITerm CLK] getNet]] getBTerms] 0] getName]
  set names [lmap flop $order {format {"%s"} [string map {\\ {}} [$flop getName]]}]
  lappend records [format {  {"scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "clock": "%s", "length": %d, "flops": [%s]}} \
    $chain $chain $clock [llength $order] [join $names ", "]]
  incr stitched [llength $order]
}
if {$stitched != [llength $flops] + [llength $spare_flops]} {
  utl::error FLW 944 "chains hold $stitched flops, the design [expr {[llength $flops] + [llength $spare_flops]}]"
}
set chain_file [open $::env(SCAN_CHAIN_SPARE_FILE) w]
puts $chain_file "\{\"cell\": \"SDFHx1, QN = not SI in shift\", \"chains\": \[\n[join $records ",\n"]\n\]\}"
close $chain_file

# REPORT
# Distance runs from each cell's centre to the outline of the nearest group.
set outlines {}
for {set g 0} {$g < $group} {incr g} {
  set boxes [lmap inst $spares {expr {[string match spare_${g}_* [$inst getName]] ? [$inst getBBox] : [continue]}}]
  lappend outlines [list [um [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]] \
    [um [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]] \
    [um [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]] \
    [um [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]]
}
set worst 0.0
foreach point $cells {
  lassign $point x y
  set closest 1e9
  foreach outline $outlines {
    lassign $outline x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
    set closest [expr {min($closest, hypot($dx, $dy))}]
  }
  set worst [expr {max($worst, $closest)}]
}
# The area of the spare cells that stand, dense groups' extra flops in and dropped
# flops out.
set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set report [open $::env(REPORTS_DIR)/3_spares.rpt w]
puts $report "spare groups: $group ($on_grid on the grid, [expr {$covering - $on_grid}] to cover gaps, [expr {$group - $covering}] in $::env(SPARE_DENSE_CELLS))"
puts $report "spare cells: [llength $spares] ([llength $spare_flops] SDFHx1)"
puts $report [format "spare area: %.1f um2, %.2f%% of %.1f um2 of cells" $spare_area \
  [expr {100.0 * $spare_area / ($cell_area + $spare_area)}] [expr {$cell_area + $spare_area}]]
puts $report [format "largest distance from a cell to a group: %.1f um" $worst]
close $report
puts [exec cat $::env(REPORTS_DIR)/3_spares.rpt]
if {$worst > 20.0} {
  utl::error FLW 945 [format "a cell lies %.1f um from the nearest spare group" $worst]
}
