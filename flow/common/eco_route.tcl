# DETAILED ROUTE OF AN ECO
# An ECO's detailed route can stop with DRT-1231 on a pin whose access the new wires took,
# often on a net that the ECO left alone. The named pin's net loses its wires and gets new
# guides, and the route starts again, up to eight times.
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

proc eco_detailed_route {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 8} {incr attempt} {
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
    global_route -start_incremental
    foreach {match pin} $pins {
      set net [eco_pin_net $block $pin]
      if {$net eq "NULL" || [$net isSpecial]} {
        utl::error FLW 976 "DRT-1231 named $pin, whose net cannot be routed again"
      }
      utl::info FLW 977 "attempt $attempt: [$net getName] routed again for its pin $pin"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -verbose
  }
  utl::error FLW 978 "the ECO's detailed route still stops on pins without access after eight attempts"
}
