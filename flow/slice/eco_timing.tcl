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
  report_check_types -max_slew -violators > $report_file
  set report [open $report_file]
  set misses [regexp -all -line {VIOLATED} [read $report]]
  close $report
  return $misses
}

# Connections of every signal net, to find the nets that the repair changes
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

# Sign-off writes the tree's escaped names (clknet_0_u_fill\/beat_clk) with a plain slash
# and | as its divider. The copy read here names them as the database does.
proc signoff_spef {spef copy block} {
  set escaped {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[string first "\\/" [$object getName]] >= 0} {
      dict set escaped [string map {\\ {}} [$object getName]] 1
    }
  }
  set in [open $spef]
  set out [open $copy w]
  while {[gets $in line] >= 0} {
    if {[string match {\*DIVIDER *} $line]} {
      set line "*DIVIDER /"
    } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]
              && [dict exists $escaped [string map {\\ {}} $name]]} {
      set line "$index [string map {/ \\/} $name]"
    }
    puts $out $line
    if {[string match {\*D_NET *} $line]} {
      break
    }
  }
  fcopy $in $out
  close $in
  close $out
}

# TIMING AS SIGNED OFF
# Sign-off's parasitics are read when they belong to this routed database, that is when
# they are newer and hold exactly one net for each routed net in it. Otherwise the routed
# database is extracted in a session of its own. Extraction rewrites every wire in path
# order and drops the router's patch shapes, and the router would then find every net in
# violation and route the whole slice again.
set wired 0
foreach net [$block getNets] {
  incr wired [expr {[$net getWire] ne "NULL"}]
}
set signoff_dir [expr {[info exists ::env(ECO_PARASITICS_DIR)] ? $::env(ECO_PARASITICS_DIR) : ""}]
set signoff_parasitics [expr {$signoff_dir ne ""}]
set spef_files {}
foreach {corner file} {slow SS fast FF} {
  set spef $signoff_dir/$file.spef
  if {!$signoff_parasitics || ![file exists $spef] || [file mtime $spef] < [file mtime $routed_dir/6_final.odb]
      || [exec grep -c {^\*D_NET} $spef] != $wired} {
    set signoff_parasitics 0
    break
  }
  signoff_spef $spef $::env(RESULTS_DIR)/signoff_$file.spef $block
  read_spef -corner $corner $::env(RESULTS_DIR)/signoff_$file.spef
  lappend spef_files $corner $::env(RESULTS_DIR)/signoff_$file.spef
}
if {$signoff_parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation
  if {![regexp {Found 0 partially} [sta::redirect_string_end]]} {
    set signoff_parasitics 0
  }
}
if {$signoff_parasitics} {
  utl::info FLW 963 "timing as routed from the parasitics in $signoff_dir"
} else {
  utl::warn FLW 963 "no sign-off parasitics of this database, extracted again"
  exec {*}$::env(OPENROAD_CMD) $::env(COMMON_FLOW_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
  set spef_files {}
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_routed.spef
    lappend spef_files $corner $::env(RESULTS_DIR)/6_eco_routed.spef
  }
}

# Endpoints within 30 ps of failing as routed, for the estimate's calibration below
set near_ends {}
set extracted_slacks {}
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack < 30} {
    lappend near_ends [get_full_name $pin]
    lappend extracted_slacks $slack
  }
}

report_corner_timing $::env(REPORTS_DIR)/6_eco_before.rpt
utl::info FLW 964 "[report_slew $::env(REPORTS_DIR)/6_eco_before_slew.rpt] max slew misses as routed"

# Loads that miss the slew limit as routed, by net, and each net's worst miss
set slow_loads {}
set slew_miss {}
set report [open $::env(REPORTS_DIR)/6_eco_before_slew.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-([0-9.]+) \(VIOLATED\)} $line -> pin_name miss]} {
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] eq "input"} {
      set net_name [get_full_name [get_nets -of_objects $pin]]
      dict lappend slow_loads $net_name [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $slew_miss $net_name] || [dict get $slew_miss $net_name] < $miss} {
        dict set slew_miss $net_name $miss
      }
    }
  }
}
close $report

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

# LOCK THE ROUTED CELLS
# Only the cells that the repair adds or resizes may move, so that the rest of the
# routing stands.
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

# REPAIR
# The HB delay cells are freed here as in the clock tree's repair. Setup comes first
# so that the hold buffers are not undone by it, and slew last, so that it also covers
# the nets that the first two leave long. Nets left alone keep the parasitics read above,
# and the global router, which takes its routes from the guides kept in the database,
# gives the others theirs. Such guides need not reach every pin of a net, and a buffer
# tree built on them stops the run (RSZ-0074), so setup repair does not rebuffer and the
# slew repair works from Steiner trees.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# ESTIMATE AGAINST EXTRACTION
# The repair estimates each net that it changes from its global route with the platform's
# layer resistances. On the routed slice that estimate read 31 ps optimistic on average
# over the endpoints within 30 ps of failing, and each round stopped while the routed
# slack still missed (slice-route-r9). Every layer's and via's resistance is scaled here
# until the estimate of this database meets its extraction on those endpoints, within
# 2 ps on average, and the extracted parasitics are then read again for the nets that the
# repair leaves alone.
set platform_rc {}
set rc_file [open $::env(SET_RC_TCL)]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    lappend platform_rc -layer $layer $resistance $capacitance
  } elseif {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
    lappend platform_rc -via $via $resistance {}
  }
}
close $rc_file
proc scale_resistance {platform_rc scale} {
  foreach {kind name resistance capacitance} $platform_rc {
    if {$kind eq "-layer"} {
      set_layer_rc -layer $name -resistance [expr {$resistance * $scale}] -capacitance $capacitance
    } else {
      set_layer_rc -via $name -resistance [expr {$resistance * $scale}]
    }
  }
}
proc estimate_shift {platform_rc scale ends slacks} {
  scale_resistance $platform_rc $scale
  estimate_parasitics -global_routing
  set shift 0.0
  foreach pin $ends slack $slacks {
    set shift [expr {$shift + [get_property [get_pins $pin] slack_max] - $slack}]
  }
  return [expr {$shift / [llength $ends]}]
}
set scale 1.0
if {[llength $near_ends] > 0 && [llength $platform_rc] > 0} {
  set low 1.0
  set high 2.0
  set shift [estimate_shift $platform_rc $low $near_ends $extracted_slacks]
  for {set step 0} {$step < 12 && abs($shift) > 2.0} {incr step} {
    set scale [expr {($low + $high) / 2}]
    set shift [estimate_shift $platform_rc $scale $near_ends $extracted_slacks]
    if {$shift > 0} {
      set low $scale
    } else {
      set high $scale
    }
  }
  utl::info FLW 973 [format "resistance scaled by %.3f: the estimate meets the extraction within %.1f ps on %d endpoints" \
    $scale $shift [llength $near_ends]]
  foreach {corner spef} $spef_files {
    read_spef -corner $corner $spef
  }
}
# A resized cell's net whose guides miss one of its pins stops the setup repair with
# RSZ-0074 (slice-route-r9, at a 30 ps margin). The sizes chosen up to then stand, and the
# repair goes on with the placement's estimate for the nets that it changes.
# SETUP BY THRESHOLD VOLTAGE
# A cell that takes another size moves, every net on it is routed again, and the detailed
# route reroutes nets around it too. On this slice those routes came out slower than the
# ones they replaced: one match address load went from 26 to 126 ps of wire and from 110
# to 384 ps of slew, and a round whose estimate read +30.5 ps read -70.6 ps as routed
# (slice-route-r10). Setup is therefore repaired by threshold voltage alone, which keeps
# every pin and so every wire, and the routed parasitics stand.
if {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -skip_gate_cloning \
              -skip_buffering -skip_pin_swap -skip_buffer_removal -verbose} message]} {
  utl::warn FLW 971 "setup repair on the global routes stopped: $message"
  est::set_parasitics_src placement
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -skip_gate_cloning \
    -skip_buffering -skip_pin_swap -skip_buffer_removal -verbose
}

# WIDE NETS
# Nets with more than 12 loads are held for the hold, design and slew repairs, which
# would otherwise put buffers on them and have them routed again.
set wide_nets {}
foreach net [get_nets -hierarchical *] {
  if {[llength [get_pins -quiet -of_objects $net]] > 13} {
    lappend wide_nets $net
  }
}
set_dont_touch $wide_nets
utl::info FLW 980 "[llength $wide_nets] nets with more than 12 loads held for the repair"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
est::set_parasitics_src placement
repair_design -verbose

# Hold repair can leave endpoints behind (RSZ-0064). Each gets a delay cell of its own
# in front of the pin.
set delay_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_L] 0]
set mended 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max [expr {$::env(ECO_HOLD_MARGIN) - 0.001}]] {
  set pin [get_property $path_end endpoint]
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set name eco_hold_$mended
  insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name $name -net_name ${name}_net
  incr mended
}
utl::info FLW 960 "$mended hold endpoints given a delay cell"

# SLEW AS ROUTED
# The slew repair above sees the placement's estimate, which put the far loads of three
# high-fanout nets under the limit while their routes gave 330 to 380 ps against 320
# (slice-route-r9). Those loads get a buffer of their own at their centre.
set slew_buffer [lindex [get_lib_cells */BUFx6f_ASAP7_75t_R] 0]
set split 0
# The setup repair may have swapped a load's pins since, so the loads are found again by
# their cells on the net.
set swapped 0
dict for {net_name cell_names} $slow_loads {
  # A load split off its net has the whole net routed again. A miss of up to 40 ps takes
  # the driver's fastest threshold voltage instead, which keeps its pins and so the net's
  # wires.
  set driver [get_pins -quiet -of_objects [get_nets -quiet $net_name] -filter "direction==output"]
  if {[llength $driver] == 1 && [dict get $slew_miss $net_name] <= 40} {
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master_name [[$driver_inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $master_name {_ASAP7_75t_SL} fast_name] && $fast_name ne $master_name} {
      set fast [[ord::get_db] findMaster $fast_name]
      if {$fast ne "NULL" && [same_pins [$driver_inst getMaster] $fast]} {
        $driver_inst swapMaster $fast
        incr swapped
        continue
      }
    }
  }
  set loads {}
  set x 0
  set y 0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net_name] -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    if {[lsearch -exact $cell_names [get_full_name $cell]] < 0} {
      continue
    }
    lappend loads $pin
    set box [[sta::sta_to_db_inst $cell] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $loads] == 0} {
    continue
  }
  # A held net keeps its loads: split off, they had the net routed again, and the round
  # read 46.7 ps worse at SS as routed than the same round with them left (slice-route-r10).
  # Their misses are left for sign-off to report.
  set name eco_slew_$split
  if {[catch {insert_buffer -buffer_cell $slew_buffer -load_pins $loads -buffer_name $name -net_name ${name}_net}]} {
    utl::warn FLW 981 "slow loads of the held net $net_name left on it"
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction==output"]
  set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  incr split
}
utl::info FLW 972 "$split nets' slow loads given a buffer of their own, $swapped nets' drivers at their fastest threshold voltage"
unset_dont_touch $wide_nets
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
# A net is rerouted when its pins changed, or when one of its cells moved or took a
# master whose pins lie elsewhere. A threshold voltage swap keeps the layout of the
# pins, so its nets keep their wires.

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
global_route -end_incremental -verbose

# The tree's non-default rules (double spacing) are taken off for the route and put back
# after it. The router writes the tree's pin connections on M1 and M2 with the default
# rule (TAPER in the DEF) but checks them under the net's rule when it reads them back,
# which gave 267 spacing violations, mostly to the rails beside the pins. It cannot
# repair them on nets that keep their wires, and a run with the rules in place went on
# to a third iteration over the whole die and stopped there with DRT-1231. Sign-off holds
# these nets to the LEF's spacing. The tree's wires are written back unchanged, marked
# TAPER.
set rules {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set rules [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}
if {![design_is_routed]} {
  utl::error FLW 966 "nets left unrouted after the ECO"
}
# The ECO must add no violation to those that its source database was left with, as the
# router's report of that database (ECO_SOURCE_DRC) counts them. Its own route need not
# clear those: two M4 spacing markers where a staging read data net drops into the
# 0.08 um gap between two macros stayed through 64 rounds (slice-eco-r6).
set routed_report $::env(ECO_SOURCE_DRC)
if {![file exists $routed_report]} {
  utl::error FLW 969 "no routing report $routed_report"
}
set report [open $routed_report]
set routed_violations [regexp -all {violation type:} [read $report]]
close $report
if {[detailed_route_num_drvs] > $routed_violations} {
  utl::error FLW 968 "[detailed_route_num_drvs] routing violations left after the ECO, $routed_violations before it"
}
if {[detailed_route_num_drvs] > 0} {
  utl::warn FLW 970 "[detailed_route_num_drvs] routing violations left after the ECO, as before it"
}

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

# The database is written ahead of extraction, which drops the router's patch shapes.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $routed_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# TIMING AFTER
# The extraction reads the layer resistances that the estimate was scaled with, and with
# them read 22 ps worse at SS than a session of its own (slice-route-r10), so they are
# put back first.
scale_resistance $platform_rc 1.0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco.spef
}
report_corner_timing $::env(REPORTS_DIR)/6_eco_after.rpt
utl::info FLW 967 "[report_slew $::env(REPORTS_DIR)/6_eco_after_slew.rpt] max slew misses after the ECO"
