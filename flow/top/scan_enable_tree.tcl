# The scan enable reaches every top register and the eight slices, about 9,000 pins over
# the whole die. Left to repair, it became one chain of 55 buffers, 5.9 ns from the port to
# slice 3 against the shift mode's 5 ns (top-signoff-r4). It is built here as a tree by
# halving the loads along their wider spread, so that each leaf buffer drives a compact
# group, and each level above it drives at most eight buffers.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable getITerms]
if {[llength $port_loads] == 1} {
  set scan_enable [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
set leaf_loads 24
set branch_loads 8

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc halve {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [halve [lrange $sorted 0 $middle-1] $limit] [halve [lrange $sorted $middle end] $limit]]
}

# A group's buffer stands on the member nearest the group's centre, which is a legal spot
# or a slice pin, never the middle of a slice.
proc group_point {group} {
  set count [llength $group]
  set cx [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / $count}]
  set cy [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / $count}]
  set best {}
  set distance -1
  foreach item $group {
    set d [expr {abs([lindex $item 1] - $cx) + abs([lindex $item 2] - $cy)}]
    if {$distance < 0 || $d < $distance} {
      set distance $d
      set best [lrange $item 1 2]
    }
  }
  return $best
}

# LOADS
set items {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend items [list $iterm {*}[pin_point $iterm]]
  }
}
set load_count [llength $items]

# LEVELS
set level 0
set limit $leaf_loads
set masters [list BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R]
while {[llength $items] > $branch_loads || $level == 0} {
  set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, 1)}]]]
  set drivers {}
  set index 0
  foreach group [halve $items $limit] {
    set name scan_enable_${level}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $scan_enable
    lassign [group_point $group] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
  }
  utl::info FLW 990 "scan enable level $level: [llength $drivers] buffers"
  set items $drivers
  set limit $branch_loads
  incr level
}
utl::info FLW 991 "scan enable tree: $load_count loads, $level levels, [llength $items] buffers on the port"
