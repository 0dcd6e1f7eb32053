set block [ord::get_db_block]
source /opt/signoff/sdc.tcl

# ROOTS RELEASED
# The trunk held the region roots FIRM through the tree builder, so that each stays where
# the trunk put it. They are legalised from here on like the other clock buffers.
dict for {region names} $::clock_region_members {
  [$block findInst clkbuf_region$region] setPlacementStatus PLACED
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REGION DELAYS
# A slice clocks its registers through its own tree, so the top's registers must see the clock
# that much after the slices' pins. Each clk region's root gets a chain of buffers until its
# registers' mean arrival at the slow corner meets the slices' registers: the taps' arrival
# plus the middle of the slice view's clock tree paths. Each pclk region is delayed to the
# latest of them.
set corner [lindex $::env(CORNERS) 0]
set view [open $::env(ABSTRACT_DIR)/swe_slice_${corner}.lib]
set text [read $view]
close $view
foreach path {min max} {
  if {![regexp "timing_type : ${path}_clock_tree_path;\[^\}\]*?values\\(\"(\[0-9.\]+)\"\\)" $text -> tree($path)]} {
    utl::error FLW 984 "no $path clock tree path on the clock pin of swe_slice_${corner}.lib"
  }
}
set insertion [expr {($tree(min) + $tree(max)) / 2}]

proc clock_arrival_at {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc region_means {corner} {
  set by_name {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set by_name $clock [[[sta::sta_to_db_pin $pin] getInst] getName] [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  set means {}
  dict for {region names} $::clock_region_members {
    set arrivals [dict get $by_name [dict get $::clock_region_clock $region]]
    set sum 0.0
    foreach name $names {
      set sum [expr {$sum + [dict get $arrivals $name]}]
    }
    dict set means $region [expr {$sum / [llength $names]}]
  }
  return $means
}

# One buffer more or less between the region's feed and its root
proc delay_region {region} {
  set block [ord::get_db_block]
  set root [$block findInst clkbuf_region$region]
  set input [$root findITerm A]
  set feed [$input getNet]
  set chain [dict get $::clock_region_chain $region]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] \
    clkbuf_delay_${region}_[llength $chain]]
  set net [odb::dbNet_create $block [$buffer getName]_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $input disconnect
  $input connect $net
  $buffer setLocation {*}[$root getLocation]
  $buffer setPlacementStatus PLACED
  dict lappend ::clock_region_chain $region $buffer
}

proc undelay_region {region} {
  set block [ord::get_db_block]
  set input [[$block findInst clkbuf_region$region] findITerm A]
  set chain [dict get $::clock_region_chain $region]
  set buffer [lindex $chain end]
  set feed [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  $input disconnect
  $input connect $feed
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  dict set ::clock_region_chain $region [lrange $chain 0 end-1]
}

set slices {}
for {set index 0} {$index < 8} {incr index} {
  lappend slices [clock_arrival_at u_slice$index/clk $corner]
}
set target [expr {[tcl::mathop::+ {*}$slices] / 8.0 + $insertion}]
utl::info FLW 980 [format "slice clock pins at %.0f to %.0f ps, slice tree %.0f ps, register target %.0f ps (%s)" \
  [tcl::mathfunc::min {*}$slices] [tcl::mathfunc::max {*}$slices] $insertion $target $corner]

set ::clock_region_chain [dict map {region names} $::clock_region_members {list}]

# REPEATED FEEDS
# A region's root stands at its registers' centre, and its delay buffers stood beside it, so
# each feed ran unbuffered from its trunk buffer or from the pclk buffer at the west edge to
# the root. The global route took the pclk feed 825 um round the keep-out, 116 um of it on M2,
# and region apb1north's first buffer came 783 ps after the pclk buffer at the fast corner
# (top-grt-r24). Each region's chain now has at least one buffer for every 60 um between the
# feed's driver and the root, and the chain stands evenly on the straight line between them,
# each point moved out of a slice or the keep-out to the nearest edge.
set ::feed_spacing [ord::microns_to_dbu 60.0]
set ::feed_margin [ord::microns_to_dbu 0.5]
set ::feed_obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::feed_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::feed_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
set ::feed_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc feed_point {x y} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $::feed_obstacles {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set options [list \
          [list [expr {$x0 - $::feed_margin}] $y [expr {$x - $x0}]] \
          [list [expr {$x1 + $::feed_margin}] $y [expr {$x1 - $x}]] \
          [list $x [expr {$y0 - $::feed_margin}] [expr {$y - $y0}]] \
          [list $x [expr {$y1 + $::feed_margin}] [expr {$y1 - $y}]]]
        lassign [lindex [lsort -real -index 2 $options] 0] x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  lassign $::feed_core cx0 cy0 cx1 cy1
  set x [expr {min(max($x, $cx0), $cx1 - 20 * $::site_width)}]
  set y [expr {min(max($y, $cy0), $cy1 - $::row_height)}]
  return [list [expr {int($x / $::site_width) * $::site_width}] [expr {int($y / $::row_height) * $::row_height}]]
}

# The feed's driver and the region's root, as locations
proc feed_ends {region} {
  set block [ord::get_db_block]
  set root [$block findInst clkbuf_region$region]
  set chain [dict get $::clock_region_chain $region]
  set first [expr {[llength $chain] ? [lindex $chain 0] : $root}]
  foreach iterm [[[$first findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list {*}[[$iterm getInst] getLocation] {*}[$root getLocation]]
    }
  }
  utl::error FLW 987 "no driver on the feed of clock region $region"
}

proc spread_chain {region} {
  lassign [feed_ends $region] x0 y0 x1 y1
  set chain [dict get $::clock_region_chain $region]
  set count [llength $chain]
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {($index + 1.0) / ($count + 1.0)}]
    set buffer [lindex $chain $index]
    $buffer setLocation {*}[feed_point [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    $buffer setPlacementStatus PLACED
  }
}

set ::clock_region_minimum {}
dict for {region names} $::clock_region_members {
  lassign [feed_ends $region] x0 y0 x1 y1
  set minimum [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / $::feed_spacing)}]
  dict set ::clock_region_minimum $region $minimum
  for {set step 0} {$step < $minimum} {incr step} {
    delay_region $region
  }
  spread_chain $region
  utl::info FLW 988 [format "region %s: feed of %.0f um, at least %d buffers" $region \
    [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] $minimum]
}
estimate_parasitics -placement
set stage 24.0
set previous {}
for {set round 0} {$round < 5} {incr round} {
  set means [region_means $corner]
  if {$round == 0} {
    set apb_target 0.0
    dict for {region mean} $means {
      if {[dict get $::clock_region_clock $region] eq "pclk"} {
        set apb_target [expr {max($apb_target, $mean)}]
      }
    }
  }
  if {[dict size $previous]} {
    set moved 0.0
    set buffers 0
    dict for {region mean} $means {
      set moved [expr {$moved + $mean - [lindex [dict get $previous $region] 0]}]
      incr buffers [expr {[llength [dict get $::clock_region_chain $region]] - [lindex [dict get $previous $region] 1]}]
    }
    if {$buffers != 0} {
      set stage [expr {$moved / $buffers}]
    }
  }
  set previous {}
  set changed 0
  dict for {region mean} $means {
    set chain [llength [dict get $::clock_region_chain $region]]
    utl::info FLW 985 [format "round %d: region %s at %.0f ps with %d delay buffers" $round $region $mean $chain]
    dict set previous $region [list $mean $chain]
    set goal [expr {[dict get $::clock_region_clock $region] eq "clk" ? $target : $apb_target}]
    set count 0
    if {abs($goal - $mean) > 0.6 * $stage} {
      set count [expr {int(floor(($goal - $mean) / $stage + 0.5))}]
    }
    for {set step 0} {$step < $count} {incr step} {
      delay_region $region
      incr changed
    }
    for {set step 0} {$step < -$count && [llength [dict get $::clock_region_chain $region]] >
                      [dict get $::clock_region_minimum $region]} {incr step} {
      undelay_region $region
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
  dict for {region names} $::clock_region_members {
    spread_chain $region
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  set pins [lmap index {0 1 2 3 4 5 6 7} {clock_arrival_at u_slice$index/clk $corner}]
  utl::info FLW 986 [format "%s: slice clock pins %.0f to %.0f ps, register mean %.0f ps" $corner \
    [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] [mean_clock_arrival clk $corner]]
}

# CONSTRAINTS WITH THE TREE
# Port delays now count from the registers' mean clock arrival, which the committed SDC
# measures once the tree exists. The flow has unset SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HOLD BUFFERS
# The platform bars the HB delay cells with every other xp cell. They are freed for this
# repair, because the TSV inputs of the western channels need about 60 ps of hold at the
# fast corner, and BUFx2 alone ran out of buffers before.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# TIMING REPAIR
report_worst_slack -max
report_worst_slack -min
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK REPORT
set report_file $::env(REPORTS_DIR)/4_clock_tree.rpt
set report [open $report_file w]
foreach clock [all_clocks] {
  foreach corner $::env(CORNERS) {
    puts $report [format "mean arrival of %s at its registers, %s corner: %.1f" [get_name $clock] $corner \
      [mean_clock_arrival [get_name $clock] $corner]]
  }
}
foreach corner $::env(CORNERS) {
  dict for {region mean} [region_means $corner] {
    puts $report [format "region %s, %s corner: %.1f, %d delay buffers" $region $corner $mean \
      [llength [dict get $::clock_region_chain $region]]]
  }
  for {set index 0} {$index < 8} {incr index} {
    puts $report [format "u_slice%d/clk, %s corner: %.1f" $index $corner [clock_arrival_at u_slice$index/clk $corner]]
  }
}
close $report
report_clock_skew -setup >> $report_file
report_clock_skew -hold >> $report_file
puts [exec cat $report_file]

source $::env(COMMON_FLOW_DIR)/corner_timing.tcl
report_corner_timing $::env(REPORTS_DIR)/4_corners.rpt
