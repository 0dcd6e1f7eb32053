source $::env(SCRIPTS_DIR)/load.tcl
set eco_dir $::env(RESULTS_DIR)
set routed_dir $::env(ECO_SOURCE_DIR)
set ::env(RESULTS_DIR) $routed_dir
load_design 6_final.odb 6_final.sdc
set ::env(RESULTS_DIR) $eco_dir
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source $::env(COMMON_FLOW_DIR)/corner_timing.tcl

proc report_slew {report_file} {
  report_check_types -max_slew -max_capacitance -violators > $report_file
  set report [open $report_file]
  set misses [regexp -all -line {VIOLATED} [read $report]]
  close $report
  return $misses
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# TIMING AS ROUTED
# Extraction runs in a session of its own, because it rewrites every wire and drops the
# router's patch shapes.
exec {*}$::env(OPENROAD_CMD) $::env(COMMON_FLOW_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_routed.spef
}
report_corner_timing $::env(REPORTS_DIR)/6_eco_before.rpt
utl::info FLW 964 "[report_slew $::env(REPORTS_DIR)/6_eco_before_slew.rpt] slew and load misses as routed"

# LOCK THE ROUTED CELLS
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins $block]

# CLOCK REGIONS AS ROUTED
# The tree balanced each register region's root against the slices' registers with the
# placement's estimate. The route's wires to the channel regions came out up to 95 ps
# slower than that estimate (top-grt-r18), which clocks those registers late against the
# port budgets. Each region's chain of delay buffers is shortened or lengthened here at
# its root end, where the wires are short, so the long feed keeps its route.
source /opt/signoff/sdc.tcl

proc region_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isClocked]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[region_registers $output]
      }
    }
  }
  return $found
}

proc arrival_at {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  set clock [lindex [dict keys $times] 0]
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc region_mean {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival_at $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc region_chain {region} {
  set chain {}
  set index 0
  while {[set buffer [[ord::get_db_block] findInst clkbuf_delay_${region}_$index]] ne "NULL"} {
    lappend chain $buffer
    incr index
  }
  return $chain
}

set corner [lindex $::env(CORNERS) 0]
sta::worst_slack_cmd max
set view [open $::env(ABSTRACT_DIR)/swe_slice_${corner}.lib]
set text [read $view]
close $view
foreach path {min max} {
  if {![regexp "timing_type : ${path}_clock_tree_path;\[^\}\]*?values\\(\"(\[0-9.\]+)\"\\)" $text -> tree($path)]} {
    utl::error FLW 984 "no $path clock tree path on the clock pin of swe_slice_${corner}.lib"
  }
}
set slices [lmap index {0 1 2 3 4 5 6 7} {arrival_at u_slice$index/clk $corner}]
set target [expr {[tcl::mathop::+ {*}$slices] / 8.0 + ($tree(min) + $tree(max)) / 2}]

set regions {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_region(.+)$} [$inst getName] -> region]} {
    dict set regions $region [region_registers [[$inst findITerm Y] getNet]]
  }
}
set stage_sum 0.0
set stage_count 0
dict for {region pins} $regions {
  foreach buffer [region_chain $region] {
    set stage_sum [expr {$stage_sum + [arrival_at [$buffer getName]/Y $corner] - [arrival_at [$buffer getName]/A $corner]}]
    incr stage_count
  }
}
set stage [expr {$stage_count ? $stage_sum / $stage_count : 24.0}]
set apb_target 0.0
set means {}
dict for {region pins} $regions {
  dict set means $region [region_mean $pins $corner]
  if {[string match apb* $region]} {
    set apb_target [expr {max($apb_target, [dict get $means $region])}]
  }
}
utl::info FLW 970 [format "register target %.0f ps, delay buffer stage %.1f ps (%s, as routed)" $target $stage $corner]

dict for {region pins} $regions {
  set goal [expr {[string match apb* $region] ? $apb_target : $target}]
  set mean [dict get $means $region]
  set count [expr {int(floor(($goal - $mean) / $stage + 0.5))}]
  set root [$block findInst clkbuf_region$region]
  set chain [region_chain $region]
  # The tree's repair keeps a buffer for every 60 um of the feed (flow/top/clock_tree_repair.tcl),
  # and so does this one.
  set first [expr {[llength $chain] ? [lindex $chain 0] : $root}]
  set minimum 0
  foreach iterm [[[$first findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x0 y0
      lassign [$root getLocation] x1 y1
      set minimum [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / [ord::microns_to_dbu 60.0])}]
    }
  }
  for {set step 0} {$step < -$count && [llength $chain] > $minimum} {incr step} {
    remove_buffers [get_cells [[lindex $chain end] getName]]
    set chain [lrange $chain 0 end-1]
  }
  for {set step 0} {$step < $count} {incr step} {
    set name clkbuf_delay_${region}_[llength $chain]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins clkbuf_region$region/A] \
      -location [lmap coordinate [$root getLocation] {ord::dbu_to_microns $coordinate}] \
      -buffer_name $name -net_name ${name}_out
    lappend chain [$block findInst $name]
  }
  utl::info FLW 971 [format "region %s at %.0f ps against %.0f ps: %+d delay buffers, %d in its chain" \
    $region $mean $goal $count [llength $chain]]
}

# REPAIR
# Nets that the changes touch are estimated from their placement, the rest keep the
# extracted parasitics. Slew and load come first, because the eastern TSV runs' detours
# left ports with over 2 ns of slew (top-grt-r18), then setup by sizing, then hold.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
est::set_parasitics_src placement
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
# Hold buffers on the TSV input ports drove the rest of their port's wire with up to
# 470 ps of slew (top-eco-r41), so slew and load are repaired once more after them.
repair_design -verbose
report_corner_timing $::env(REPORTS_DIR)/6_eco_repaired.rpt

# PLACE THE NEW CELLS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [lindex [dict get $masters $name] 0] ne [$inst getMaster]} {
    $inst setPlacementStatus PLACED
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $placed $name]
  }
}
utl::info FLW 961 "[llength $changed] cells added or resized"

# REROUTE THE TOUCHED NETS
# Every net is given new guides by a global route of its own, since an incremental one
# on this die drops its routes over the overflow that is left (top-grt-r16). Nets that
# keep their wires keep them in detailed routing.
proc same_pins {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    foreach box [$mterm getBBox] other_box [$other getBBox] {
      if {[$box xMin] != [$other_box xMin] || [$box yMin] != [$other_box yMin]
          || [$box xMax] != [$other_box xMax] || [$box yMax] != [$other_box yMax]} {
        return 0
      }
    }
  }
  return 1
}

set touched {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach inst $changed {
  set name [$inst getName]
  if {[dict exists $masters $name]} {
    lassign [dict get $masters $name] master location orient
    if {[same_pins $master [$inst getMaster]] && $location eq [$inst getLocation]
        && $orient eq [$inst getOrient]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 965 "[dict size $touched] nets to reroute"

# The channel registers' scan enable pins lost their access to the touched nets' new
# wires on one run after another (DRT-1231), so every signal net is routed again from
# its guides, as in the first route. Clock nets that the ECO left alone keep their wires:
# rerouted, they moved the register block's pclk regions apart by up to 68 ps after the
# hold repair, and hold fell from -13.5 to -24.9 ps at FF (top-eco-r41).
proc clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isClocked] || [string match clkbuf_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}
set clock_nets_kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[clock_net $net]} {
    incr clock_nets_kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 969 "$clock_nets_kept clock nets keep their wires"

source $::env(COMMON_FLOW_DIR)/eco_route.tcl
eco_destroy_access_nets
source [file join [file dirname [info script]] routing_layers.tcl]
global_route -congestion_iterations 10 -allow_congestion -verbose
eco_detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -droute_end_iter $::env(ECO_ROUTE_PASSES) -verbose 1
if {![design_is_routed]} {
  utl::error FLW 966 "nets left unrouted after the ECO"
}
utl::info FLW 968 "[detailed_route_num_drvs] routing violations after the ECO"

# FILL AND SUPPLY
# global_connect skips instances marked dont_touch (ODB-0383), such as the spare cells, so
# the mark comes off for the connection.
filler_placement $::env(FILL_CELLS)
set held [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $held {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $routed_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# TIMING AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco.spef
}
report_corner_timing $::env(REPORTS_DIR)/6_eco_after.rpt
utl::info FLW 967 "[report_slew $::env(REPORTS_DIR)/6_eco_after_slew.rpt] slew and load misses after the ECO"
