# Drivers without parasitics, for the flat timing check. A driver whose net has no load, an
# unread input or a spare cell's output, has no wire and is left out; any other, and any name
# that cannot be found again, counts.
proc annotation_object {name} {
  set divider [string last / $name]
  if {$divider > 0} {
    set instance [string map {/ \\/} [string range $name 0 [expr {$divider - 1}]]]
    set pin [get_pins -quiet "$instance/[string range $name [expr {$divider + 1}] end]"]
    if {[llength $pin]} {
      return [list pin $pin]
    }
  }
  return [list port [get_ports -quiet [string map {/ \\/} $name]]]
}

proc report_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set counts {unannotated 0 partial 0 loadless 0}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
      set section unannotated
      continue
    }
    if {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
      continue
    }
    lassign [annotation_object $name] kind object
    if {$section eq "unannotated" && [llength $object] == 1} {
      if {$kind eq "port"} {
        set net [get_nets -quiet [string map {/ \\/} $name]]
      } else {
        set net [get_nets -quiet -of_objects $object]
      }
      if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
          [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
        dict incr counts loadless
        continue
      }
    }
    dict incr counts $section
    puts "FLAT unannotated $section $name"
  }
  puts "FLAT annotation unannotated [dict get $counts unannotated]"
  puts "FLAT annotation partial [dict get $counts partial]"
  puts "FLAT annotation loadless [dict get $counts loadless]"
}
