set block [ord::get_db_block]

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc middle {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# MACRO CLOCK PINS
# Each macro gets a buffer of its own at its clock pins, fed from the net that feeds the
# nearest leaf buffer of its tree, so that it is clocked with the registers around it.
# Hung on the leaf itself, its pins (25 fF each) would make that leaf late.
set macro_buffer [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set macros {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm root_name
  dict lappend macros [list [[$iterm getInst] getName] $root_name] $iterm
}
# The nets of a tree that feed its registers, reached from its root through the tree's
# buffers; a clock gate ends the search, so these are the leaves of the ungated tree.
proc tree_leaves {block root_name} {
  set leaves {}
  set nets [list [$block findNet $root_name]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set is_leaf 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[is_clock_buffer [$load getInst]]} {
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The leaf driver nearest to a point, as {instance distance}
proc nearest_leaf_driver {leaves x y} {
  set nearest "NULL"
  set distance 1e12
  foreach leaf $leaves {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal] && [is_clock_buffer [$driver getInst]]} {
        lassign [middle $driver] dx dy
        set d [expr {hypot($dx - $x, $dy - $y)}]
        if {$d < $distance} {
          set distance $d
          set nearest [$driver getInst]
        }
      }
    }
  }
  return [list $nearest $distance]
}

dict for {key iterms} $macros {
  lassign $key name root_name
  set leaves [tree_leaves $block $root_name]

  lassign [middle [lindex $iterms 0]] x y
  lassign [nearest_leaf_driver $leaves $x $y] nearest distance

  if {$nearest eq "NULL"} {
    set feed [$block findNet $root_name]
    set clock_net $feed
  } else {
    set feed [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_[string map {/ _ \\ {} [ _ ] _ . _} $name]]
    set clock_net [odb::dbNet_create $block [$buffer getName]_out]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $clock_net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
  }
  foreach iterm $iterms {
    $iterm connect $clock_net
  }
  utl::info FLW 951 "$name clocked from [$feed getName] by [$clock_net getName]"
}

# SPARE FLOP CLOCK PINS
# The tree builder clusters its sinks by place, and spare flops, which stand apart from
# the logic around them, can end up on a leaf of their own across a macro: spare_22's
# leaf ran 16 um over staging bank 4 to it, and its clock pin saw 68 ps of slew at TT
# against 60 (slice-signoff-r4). Each spare flop's clock pin moves to the nearest leaf
# of its clock's ungated tree that clocks flops when that leaf's driver is nearer than
# its own. The hold repair below sees the spare flops' scan links with their new clocks. A spare
# flop's clock is the root of that tree already (flow/common/spares.tcl).
set spare_leaves {}
set moved 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {![string match spare_* [$inst getName]] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set own_net [$clock_pin getNet]
  set own_driver "NULL"
  foreach iterm [$own_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set own_driver $iterm
    }
  }
  if {$own_driver eq "NULL" || ![is_clock_buffer [$own_driver getInst]]} {
    continue
  }
  # The root: up through the tree's buffers to the net that a port drives
  set root $own_net
  while {![llength [$root getBTerms]]} {
    set up "NULL"
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal] && [is_clock_buffer [$iterm getInst]]} {
        set up [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$up eq "NULL"} {
      break
    }
    set root $up
  }
  if {![llength [$root getBTerms]]} {
    continue
  }
  if {![dict exists $spare_leaves [$root getName]]} {
    set leaves {}
    # Leaves that clock flops; not the feeds of clock gates, nor a macro's own buffer
    foreach leaf [tree_leaves $block [$root getName]] {
      set flops 0
      foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
          incr flops
        }
      }
      if {$flops > 0} {
        lappend leaves $leaf
      }
    }
    dict set spare_leaves [$root getName] $leaves
  }
  lassign [middle $clock_pin] x y
  lassign [middle $own_driver] ox oy
  lassign [nearest_leaf_driver [dict get $spare_leaves [$root getName]] $x $y] nearest distance
  if {$nearest ne "NULL" && $distance < hypot($ox - $x, $oy - $y)} {
    set leaf [[$nearest findITerm Y] getNet]
    $clock_pin connect $leaf
    incr moved
    utl::info FLW 952 [format "%s clocked from %s, %.1f um away, in place of %s, %.1f um away" \
      [$inst getName] [$leaf getName] [expr {$distance / [$block getDbUnitsPerMicron]}] [$own_net getName] \
      [expr {hypot($ox - $x, $oy - $y) / [$block getDbUnitsPerMicron]}]]
  }
}
utl::info FLW 953 "$moved spare flops moved to a nearer leaf"

# CONSTRAINTS WITH THE TREE
# Port delays now count from the registers' mean clock arrival, which the committed
# SDC measures once the tree exists. The flow has unset SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HOLD BUFFERS
# The platform bars the HB delay cells along with every other xp cell. They are freed for
# this repair, because each SRAM input needs about 50 ps of hold, and with BUFx2 alone
# the repair ran out of buffers (RSZ-0060 after 7,263).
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
close $report
report_clock_skew -setup >> $report_file
report_clock_skew -hold >> $report_file
report_clock_latency >> $report_file
puts [exec cat $report_file]

source $::env(COMMON_FLOW_DIR)/corner_timing.tcl
report_corner_timing $::env(REPORTS_DIR)/4_corners.rpt
