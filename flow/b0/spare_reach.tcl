read_db $::env(B0_REACH_DB)
source [file join [file dirname [info script]] eco_cells.tcl]
source [file join [file dirname [info script]] $::env(B0_LEVEL)_logic.tcl]
set spare_reach $::env(B0_REACH_UM)
set spare_dry 1

# GROUPS IN REACH
# A group is in reach of a part when one of its cells lies within the reach of the point
# where the part joins the logic. The parts take their cells in the order of the ECO, as
# the ECO would.
proc groups_near {point radius} {
  global spare_cells
  lassign $point x y
  set groups {}
  foreach inst $spare_cells {
    lassign [center $inst] sx sy
    if {hypot($sx - $x, $sy - $y) <= $radius} {
      regexp {^spare_([0-9]+)_} [$inst getName] -> group
      lappend groups $group
    }
  }
  return [lsort -unique -integer $groups]
}

# Free cells of a base within reach of a point, before the part takes its own.
proc free_near {base point radius test} {
  global spare_cells spares_taken
  lassign $point x y
  set count 0
  foreach inst $spare_cells {
    if {![string match ${base}_* [[$inst getMaster] getName]] || [dict exists $spares_taken [$inst getName]]
        || ![spare_free $inst] || ($test ne "" && ![{*}$test $inst])} {
      continue
    }
    lassign [center $inst] sx sy
    if {hypot($sx - $x, $sy - $y) <= $radius} {
      incr count
    }
  }
  return $count
}

set report [open $::env(B0_REACH_REPORT) w]
puts $report [format "reach %.1f um, %s" $spare_reach $::env(B0_REACH_DB)]
puts $report [format "%-8s %-8s %-14s %6s  %-44s %-40s %s" change part point groups needed "free in reach" short]
set short_total 0
foreach part $change_parts {
  lassign $part change name point mix tests
  set short {}
  set farthest 0.0
  set offered {}
  dict for {base count} $mix {
    set test [expr {[dict exists $tests $base] ? [dict get $tests $base] : ""}]
    lappend offered "[free_near $base $point $spare_reach $test] $base"
    for {set k 0} {$k < $count} {incr k} {
      lassign [take_spare $change/$name $base $point $test] inst distance
      if {$inst eq "NULL"} {
        lappend short [format "%s (nearest %.1f um)" $base $distance]
      } else {
        set farthest [expr {max($farthest, $distance)}]
      }
    }
  }
  incr short_total [llength $short]
  set needed [join [lmap {base count} $mix {string cat $count " " $base}] ", "]
  puts $report [format "%-8s %-8s %-14s %6d  %-44s %-40s %s" $change $name \
    [format "%.1f,%.1f" {*}$point] [llength [groups_near $point $spare_reach]] \
    "$needed ([format %.1f $farthest] um)" [join $offered ", "] [expr {[llength $short] ? [join $short ", "] : "-"}]]
}
puts $report "cells short: $short_total"

# CELLS PER CHANGE
# The count takes in the tie cells that go with their inverters.
set totals [dict create]
set kinds [dict create]
dict for {name owner} $spares_taken {
  set change [lindex [split $owner /] 0]
  regexp {^spare_[0-9]+_(.*)_[0-9]+$} $name -> base
  dict incr totals $change
  dict incr kinds $change,$base
}
set over {}
dict for {change total} $totals {
  set mix [lmap key [lsort [dict keys $kinds $change,*]] {string cat [dict get $kinds $key] " " [lindex [split $key ,] 1]}]
  puts $report "$change: $total spare cells ([join $mix ", "])"
  if {$total >= 30} {
    lappend over $change
  }
}
close $report
puts [exec cat $::env(B0_REACH_REPORT)]
if {$short_total} {
  utl::error FLW 1010 "$short_total spare cells are out of reach of their logic"
}
if {[llength $over]} {
  utl::error FLW 1013 "[join [lmap change $over {string cat $change " (" [dict get $totals $change] ")"}] ", "] at 30 spare cells or more"
}
