# DETAILED ROUTE OF AN ECO
# An ECO's detailed route can stop with DRT-1231 on a pin whose access the new wires took,
# often on a net that the ECO left alone. The router cannot start again in the same
# session (its second run sees the first one's design as well and leaves thousands of
# shorts), so the named nets are written to a list and the session stops. The next run
# of the ECO takes the wires off those nets too before its global route.
proc eco_access_nets {} {
  set list_file $::env(RESULTS_DIR)/6_access_nets.txt
  if {![file exists $list_file]} {
    return {}
  }
  set file [open $list_file]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}

proc eco_pin_net {block name} {
  if {[regexp {^PIN/(.+)$} $name -> port]} {
    set bterm [$block findBTerm $port]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return "NULL"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# The listed nets of earlier runs lose their wires, and their names are returned.
proc eco_destroy_access_nets {} {
  set block [ord::get_db_block]
  set destroyed {}
  foreach name [eco_access_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 976 "no net $name from the list of nets without pin access"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend destroyed $name
  }
  utl::info FLW 977 "[llength $destroyed] nets routed again for earlier stops on pin access"
  return $destroyed
}

proc eco_detailed_route {args} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $pins]} {
    error $message
  }
  set block [ord::get_db_block]
  set names [eco_access_nets]
  foreach {match pin} $pins {
    set net [eco_pin_net $block [string map {\\ {}} $pin]]
    if {$net eq "NULL"} {
      set net [eco_pin_net $block $pin]
    }
    if {$net eq "NULL" || [$net isSpecial]} {
      utl::error FLW 978 "DRT-1231 named $pin, whose net cannot be routed again"
    }
    lappend names [$net getName]
  }
  set file [open $::env(RESULTS_DIR)/6_access_nets.txt w]
  puts $file [join [lsort -unique $names] \n]
  close $file
  utl::error FLW 979 "detailed route stopped on pin access ([lindex $pins 1]); its net is listed for the next run"
}
