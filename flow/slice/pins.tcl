# Every port goes to the place it had in the A0 slice, from the table that
# pin_table.tcl wrote from that slice. The top's pin plan and the slice's abstract
# rest on these places, which place_pins would move with every new placement.
set table [open $::env(SLICE_PIN_TABLE)]
set placed {}
while {[gets $table line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line name layer x_min y_min x_max y_max
  if {[llength [get_ports -quiet $name]] != 1} {
    utl::error FLW 921 "the pin table names $name, which is no port of the slice"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]] \
    -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
  lappend placed $name
}
close $table

set missing {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[[$term getNet] getSigType] ni {POWER GROUND} && [lsearch -exact $placed [$term getName]] < 0} {
    lappend missing [$term getName]
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 922 "[llength $missing] ports have no place in the pin table: [lrange $missing 0 9]"
}
