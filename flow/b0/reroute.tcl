proc net_pins {block} {
  set pins [dict create]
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

proc start_reroute {layers_script} {
  global pins_before cells_before
  source $layers_script
  set block [ord::get_db_block]
  set pins_before [net_pins $block]
  set cells_before [lmap inst [$block getInsts] {list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]}]
  global_route -start_incremental
}

proc finish_reroute {source_sdc} {
  global pins_before cells_before
  set block [ord::get_db_block]

  # No cell may have been added, moved or resized.
  set cells_after [lmap inst [$block getInsts] {list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]}]
  if {$cells_after ne $cells_before} {
    utl::error FLW 970 "the ECO changed the cells, not only their connections"
  }

  # TOUCHED NETS
  set touched {}
  dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend touched $name
    }
  }
  set report [open $::env(REPORTS_DIR)/6_b0_nets.rpt w]
  foreach name $touched {
    set net [$block findNet $name]
    puts $report "$name [llength [$net getITerms]] pins"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $report
  utl::info FLW 971 "[llength $touched] nets to reroute"
  source [file join [file dirname [info script]] .. common eco_route.tcl]
  eco_destroy_access_nets
  global_route -end_incremental -verbose

  # DETAILED ROUTE
  # The tree's non-default rules come off for the route and go back after it, as in the
  # timing ECO: the router checks the tree's pin connections under the rule and would
  # otherwise open the whole die again.
  set rules {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set rules [$net getName] [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  eco_detailed_route -output_drc $::env(REPORTS_DIR)/6_b0_route_drc.rpt -droute_end_iter $::env(B0_ROUTE_PASSES) -verbose 1
  dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
  if {![design_is_routed]} {
    utl::error FLW 972 "nets left unrouted after the ECO"
  }
  # A copy for diagnosis is kept ahead of the checks. Only a database that passes them
  # becomes the variant's 6_1_fill.odb.
  orfs_write_db $::env(RESULTS_DIR)/6_b0_routed.odb
  set routed_violations 0
  if {[info exists ::env(B0_ROUTED_DRC)] && [file exists $::env(B0_ROUTED_DRC)]} {
    set file [open $::env(B0_ROUTED_DRC)]
    set routed_violations [regexp -all {violation type:} [read $file]]
    close $file
  } else {
    utl::warn FLW 973 "no routing report of the A0 database, so every marker counts against the ECO"
  }
  utl::info FLW 974 "[detailed_route_num_drvs] routing violations after the ECO, $routed_violations in A0"
  if {[detailed_route_num_drvs] > $routed_violations} {
    utl::error FLW 975 "the ECO's route adds violations"
  }

  # SUPPLY
  # global_connect skips instances marked dont_touch (ODB-0383), such as the spares.
  set held [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }

  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $source_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
