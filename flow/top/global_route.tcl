source [file join [file dirname [info script]] routing_layers.tcl]
source [file join [file dirname [info script]] track_grid.tcl]
snap_tsv_pins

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
