source $::env(SCRIPTS_DIR)/load.tcl
set eco_dir $::env(RESULTS_DIR)
set routed_dir $::env(ECO_SOURCE_DIR)
set ::env(RESULTS_DIR) $routed_dir
load_design 6_final.odb 6_final.sdc
set ::env(RESULTS_DIR) $eco_dir
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc extract_corners {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
  }
}

# TIMING AS ROUTED
extract_corners
source $::env(COMMON_FLOW_DIR)/corner_timing.tcl
report_corner_timing $::env(REPORTS_DIR)/6_eco_before.rpt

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
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# The HB delay cells are freed here as in the clock tree's repair. Setup comes first
# so that the hold buffers are not undone by it.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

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

# PLACE THE NEW CELLS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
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
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# FILL AND SUPPLY
# global_connect skips instances marked dont_touch (ODB-0383), such as the spare cells, so
# the mark comes off for the connection.
filler_placement $::env(FILL_CELLS)
set touched [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $touched {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $touched {
  $inst setDoNotTouch 1
}
check_placement

# TIMING AFTER
extract_corners
report_corner_timing $::env(REPORTS_DIR)/6_eco_after.rpt

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $routed_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
