# LAYERS
# The slices and the TSV keep-out block M1-M5, so the channels to the TSV pins and every
# net that crosses a slice run on M6 and M7. Those layers hold no cell pins there, and the
# cut at the field's east edge needs all of M6 (DR-17), so they keep no reserve; the layers
# below keep a quarter for pin access.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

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
