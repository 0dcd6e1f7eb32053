# Drivers without parasitics, for the flat timing check. A driver whose net has no load, an
# unread input or a spare cell's output, has no wire and is left out; any other, and any name
# that cannot be found again, counts.
proc annotation_object {name} {
  # A name is a path through the block's instances, whose own flat names hold '/' as well:
  # the part before the first divider is tried as an instance of the top, then the whole
  # name as one flat name of the top. The report escapes some of those '/' already.
  set name [string map {\\/ /} $name]
  set divider [string last / $name]
  if {$divider > 0} {
    set owner [string range $name 0 [expr {$divider - 1}]]
    set pin [string range $name [expr {$divider + 1}] end]
    set first [string first / $owner]
    set candidates [list [string map {/ \\/} $owner]/$pin]
    if {$first > 0} {
      set candidates [linsert $candidates 0 \
        "[string range $owner 0 [expr {$first - 1}]]/[string map {/ \\/} [string range $owner [expr {$first + 1}] end]]/$pin"]
    }
    foreach candidate $candidates {
      set found [get_pins -quiet $candidate]
      if {[llength $found] == 1} {
        return [list pin $found]
      }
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
