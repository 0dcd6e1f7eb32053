# The top's own chains follow the 48 slice chains, which pass straight through to the slices,
# so they start at scan_in[48]. Every scan port is on the west edge, so each clock domain is
# cut into horizontal bands of equal flop count, and a chain runs east through the lower half
# of its band and back west through the upper half. Both of its ends then lie near the west
# edge, where a chain that ends in the east would leave a 600 um path from its last flop
# to scan_out within half a clk period.
source [file join [file dirname [info script]] register_block.tcl]

set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set max_length 1200

proc by_coordinate {flops axis order} {
  set keyed [lmap flop $flops {list $flop [[$flop getBBox] $axis]}]
  return [lmap item [lsort -integer -index 1 $order $keyed] {lindex $item 0}]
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

# The registers in the channels between slices count at the spine edge of their row, so
# that the chains that hold them still run through the spine and end at the west edge. By
# their own height the top band held only the channel's registers, and its chain ended
# 490 um east of its scan_out (top-place-r9).
set ::spine_y0 [[[$block findInst u_slice4] getBBox] yMax]
set ::spine_y1 [[[$block findInst u_slice0] getBBox] yMin]
proc by_spine_height {flops} {
  set keyed [lmap flop $flops {
    list $flop [expr {min(max([[$flop getBBox] yMin], $::spine_y0), $::spine_y1)}]
  }]
  return [lmap item [lsort -integer -index 1 -increasing $keyed] {lindex $item 0}]
}

# FLOPS BY CLOCK DOMAIN
set domains {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend domains [get_name $clock] $inst
    }
  }
}

# CHAINS
set records {}
set chain $::env(SCAN_CHAIN_FIRST)
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock count
  if {![dict exists $domains $clock]} {
    utl::error FLW 941 "no scan flops on clock $clock"
  }
  set flops [by_spine_height [dict get $domains $clock]]
  set length [expr {int(ceil([llength $flops] / double($count)))}]
  if {$length > $max_length} {
    utl::error FLW 942 "clock $clock needs chains of $length flops, more than $max_length"
  }

  for {set band 0} {$band < $count} {incr band} {
    set members [lrange $flops [expr {$band * $length}] [expr {($band + 1) * $length - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat [by_coordinate [lrange $members 0 [expr {$half - 1}]] xMin -increasing] \
      [by_coordinate [lrange $members $half end] xMin -decreasing]]

    # A chain must not end on the first stage of a synchronizer, whose output may be
    # metastable, so the last other flop of the chain moves to its end.
    if {[regexp {/stage1} [[lindex $order end] getName]]} {
      set others [lsearch -all -not -regexp [lmap flop $order {$flop getName}] {/stage1}]
      set moved [lindex $others end]
      set order [concat [lreplace $order $moved $moved] [list [lindex $order $moved]]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
    }

    # The RTL ties scan_out low, so the port moves from the tie to a port buffer on the last
    # flop. The flow's port buffers were inserted before the chains existed.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    remove_unloaded $tied
    set port_buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$chain]
    set port_net [odb::dbNet_create $block scan_out_buffer_${chain}_net]
    [$port_buffer findITerm A] connect $previous
    [$port_buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    set pin_box [$scan_out getBBox]
    $port_buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $port_buffer setPlacementStatus PLACED

    set names [lmap flop $order {format {"%s"} [string map {\\ \\\\} [$flop getName]]}]
    lappend records [format {  {"scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "clock": "%s", "length": %d, "flops": [%s]}} \
      $chain $chain $clock [llength $order] [join $names ", "]]
    utl::info FLW 943 "scan chain $chain on $clock: [llength $order] flops"
    incr chain
  }
}

# Every SDFHx1 inverts from SI to QN, so a chain of n flops inverts n times.
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "\{\"cell\": \"SDFHx1, QN = not SI in shift\", \"chains\": \[\n[join $records ",\n"]\n\]\}"
close $chain_file
