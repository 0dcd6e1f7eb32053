source [file join [file dirname [info script]] routing_layers.tcl]
source [file join [file dirname [info script]] track_grid.tcl]
snap_tsv_pins

# M5 OVER THE SLICES
# The slice's abstract blocks M5 only along its pin edges (flow/abstract/write_view.tcl),
# and the rest of each slice is blocked on M5 here, once, ahead of the first route. The
# grid is built by then, so its vias onto the slices' M5 straps do not meet these blocks.
set block [ord::get_db_block]
set slice_master [[ord::get_db] findMaster swe_slice]
set m5 [[ord::get_db_tech] findLayer M5]
set bands [lmap box [$slice_master getObstructions] {
  expr {[$box getTechLayer] eq $m5 ? $box : [continue]}
}]
if {[llength $bands] != 2} {
  utl::error FLW 956 "expected two M5 bands in the slice's abstract, found [llength $bands]"
}
set inner_x1 [tcl::mathfunc::min {*}[lmap box $bands {$box xMin}]]
set inner_x2 [tcl::mathfunc::max {*}[lmap box $bands {$box xMax}]]
set inner_y1 [tcl::mathfunc::min {*}[lmap box $bands {$box yMax}]]
set inner_y2 [tcl::mathfunc::max {*}[lmap box $bands {$box yMin}]]
set existing {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m5} {
    lappend existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set blocked 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice_master} {
    continue
  }
  set origin [$inst getBBox]
  set height [$slice_master getHeight]
  lassign [list $inner_y1 $inner_y2] y1 y2
  if {[$inst getOrient] eq "MX"} {
    lassign [list [expr {$height - $inner_y2}] [expr {$height - $inner_y1}]] y1 y2
  } elseif {[$inst getOrient] ne "R0"} {
    utl::error FLW 957 "[$inst getName] stands [$inst getOrient]"
  }
  set rect [list [expr {[$origin xMin] + $inner_x1}] [expr {[$origin yMin] + $y1}] \
    [expr {[$origin xMin] + $inner_x2}] [expr {[$origin yMin] + $y2}]]
  if {$rect ni $existing} {
    odb::dbObstruction_create $block $m5 {*}$rect
    incr blocked
  }
}
utl::info FLW 958 "$blocked M5 blocks added over the slices"

# INCREMENTAL ROUTES
# The stage's later incremental routes pass neither -allow_congestion nor a round count, so
# with overflow left they ran the default 50 rounds (over 45 minutes, top-grt-r14) and then
# stopped the stage with GRT-0116 (top-grt-r15). No repair runs between them here
# (SKIP_INCREMENTAL_REPAIR, no power recovery), so they are skipped, and the first route
# stands.
rename global_route global_route_stock
proc global_route {args} {
  if {"-start_incremental" in $args || "-end_incremental" in $args} {
    utl::info FLW 968 "global_route $args skipped"
    return
  }
  global_route_stock {*}$args
}

# REPAIR
# The stage repairs nothing after global routing (SKIP_INCREMENTAL_REPAIR), so slew and load
# are repaired here from the placement's estimate, on the built tree, and the new buffers
# are legalised before routing.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -verbose
detailed_placement
