set block [ord::get_db_block]
set max_length 1200
set band [expr {2 * [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]}]

# A boustrophedon through flops: bands of the given height, west to east in the first,
# back in the next.
proc snake {flops band downwards} {
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    lappend keyed [list $flop [expr {int([ord::dbu_to_microns [$box yMin]] / $band)}] [$box xMin]]
  }
  set bands [lsort -integer -unique [lmap item $keyed {lindex $item 1}]]
  if {$downwards} {
    set bands [lreverse $bands]
  }
  set ordered {}
  set direction -increasing
  foreach row $bands {
    set in_band [lsort $direction -integer -index 2 [lsearch -all -inline -index 1 -integer $keyed $row]]
    lappend ordered {*}[lmap item $in_band {lindex $item 0}]
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $ordered
}

# The clock net that a flop's clock pin sits on before the tree: the root or one gate's
# output. Flops on one such net share a branch of the tree.
proc branch_of {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

# Flops in branch order: branches by the x of their centre, and each branch as one snake
# whose bands are as high as its flops are sparse, so that a chain steps from one gated
# branch to another only where a branch ends.
proc branch_order {flops row_band} {
  set branches {}
  foreach flop $flops {
    dict lappend branches [branch_of $flop] $flop
  }
  set keyed {}
  dict for {name members} $branches {
    set xs {}
    set ys {}
    foreach flop $members {
      set box [$flop getBBox]
      lappend xs [ord::dbu_to_microns [$box xMin]]
      lappend ys [ord::dbu_to_microns [$box yMin]]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0}]
    set band [expr {max($row_band, sqrt($width * $height / [llength $members]))}]
    set centre [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
    lappend keyed [list $name $centre $band]
  }
  set ordered {}
  set downwards 1
  foreach item [lsort -real -index 1 $keyed] {
    lassign $item name centre band
    lappend ordered {*}[snake [dict get $branches $name] $band $downwards]
    set downwards [expr {!$downwards}]
  }
  utl::info FLW 926 "[llength $flops] flops in [dict size $branches] clock branches"
  return $ordered
}

# A net left without loads takes its driver with it, and so on up through buffers to the tie.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
      return
    }
    set driver [[lindex $iterms 0] getInst]
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 921 "scan port $name is missing"
  }
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block $name]
  }
  return [$port getNet]
}

# FLOPS BY CLOCK DOMAIN
set domains {}
set seen {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      utl::error FLW 922 "[$inst getName] is clocked by [dict get $seen [$inst getName]] and [get_name $clock]"
    }
    dict set seen [$inst getName] [get_name $clock]
    dict lappend domains [get_name $clock] $inst
  }
}

# CHAINS
# Each clock domain is cut into chains of equal flop count along its branch order, so a
# chain holds whole clock branches but where it is cut. Chains stitched by location alone
# stepped between gated branches thousands of times, and the tree's skew between branches
# (about 28 ps at the fast corner) cost 4,158 hold cells in the slice (slice-grt-r2).
set records {}
set chain 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock count
  if {![dict exists $domains $clock]} {
    utl::error FLW 923 "no scan flops on clock $clock"
  }
  set flops [branch_order [dict get $domains $clock] $band]
  set length [expr {int(ceil([llength $flops] / double($count)))}]
  if {$length > $max_length} {
    utl::error FLW 924 "clock $clock needs chains of $length flops, more than $max_length"
  }

  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set order [lrange $flops [expr {$stripe * $length}] [expr {($stripe + 1) * $length - 1}]]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
    }

    # The RTL ties scan_out low, so the port moves from the tie to the last flop.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_unloaded $tied

    set names [lmap flop $order {format {"%s"} [string map {\\ {}} [$flop getName]]}]
    lappend records [format {  {"scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "clock": "%s", "length": %d, "flops": [%s]}} \
      $chain $chain $clock [llength $order] [join $names ", "]]
    utl::info FLW 925 "scan chain $chain on $clock: [llength $order] flops"
    incr chain
  }
}

# Names drop odb's escapes (u_fill/beat_q[3]$_DFF_P_). Every SDFHx1 inverts from SI to
# QN, so a chain of n flops inverts n times.
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "\{\"cell\": \"SDFHx1, QN = not SI in shift\", \"chains\": \[\n[join $records ",\n"]\n\]\}"
close $chain_file
