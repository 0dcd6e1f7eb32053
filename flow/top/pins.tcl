set block [ord::get_db_block]

# Slice i owns bits [i*W +: W] of every port of width 8*W.
proc slice_of {bterm} {
  if {![regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base bit]} {
    return -1
  }
  return [expr {$bit / ($::bus_width($base) / 8)}]
}

array set ::bus_width {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[\d+\]$} [$bterm getName] -> base]} {
    incr ::bus_width($base)
  }
}

# L3 PINS
# Each slice's L3 pins lie on the die edge beside that slice, which its L3 edge faces.
for {set index 0} {$index < 8} {incr index} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match l3_* [$bterm getName]] && [slice_of $bterm] == $index} {
      lappend names [$bterm getName]
    }
  }
  set box [[$block findInst u_slice$index] getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set edge [expr {$index < 4 ? "top" : "bottom"}]
  set_io_pin_constraint -pin_names $names -region $edge:$x0-$x1
}

# WEST EDGE
# Snoop, APB, clocks, resets and scan enter at the west end of the spine.
set spine_bottom [ord::dbu_to_microns [[[$block findInst u_slice4] getBBox] yMax]]
set spine_top [ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] yMin]]
set names {}
foreach bterm [$block getBTerms] {
  if {[string match tsv_* [$bterm getName]] || [string match l3_* [$bterm getName]]} {
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend names [$bterm getName]
}
set_io_pin_constraint -pin_names $names -region left:$spine_bottom-$spine_top

# TSV PINS
# The TSV field lands on the keep-out, so the TSV ports are M7 pins over it. Each channel
# takes a quarter of the field: north row channels the north half, south row channels the
# south half. The first two columns take the two western quarters. The third column takes
# the eastern quarter, which lies under its slice's west end, and the fourth the quarter
# west of that. The fourth column's registers stand in the channel west of its slice, and
# its wires reach the field over the slice beside it, where from registers at the spine
# edge the third column's wires ran up to 190 um along the strips beside the field and
# overflowed them (top-place-r8).
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M1"} {
    set keepout [$obstruction getBBox]
  }
}
set field_x0 [ord::dbu_to_microns [$keepout xMin]]
set field_x1 [ord::dbu_to_microns [$keepout xMax]]
set field_y0 [ord::dbu_to_microns [$keepout yMin]]
set field_y1 [ord::dbu_to_microns [$keepout yMax]]
set field_ym [expr {($field_y0 + $field_y1) / 2.0}]
set part [expr {($field_x1 - $field_x0) / 4.0}]
# The pins stand in columns 3.072 um (48 M7 tracks) apart and rows 1.152 um (18 M6
# tracks) apart, 22 rows to half the field. A channel's 610 pins then need 28 of the 30
# columns in its part, and its wires come down into the field on the M7 tracks between
# the columns from above and below it. With rows 0.768 um apart the placer filled about
# 19 columns nearest the registers, and the M7 wires leaving them overflowed at the
# field's edges (top-grt-r20). With sites every 0.384 um it packed each channel into a
# band about 14 um wide (top-place-r5), and with columns 0.384 um apart the pins took
# most of M7 over the field, so that wires could only enter it on M6 from the east
# (top-grt-r8).
# The pattern's first pin stands at the region's corner, which is moved to the nearest M7
# track in x and M6 track in y, so that every pin centre lies on both grids.
source [file join [file dirname [info script]] track_grid.tcl]
set pattern_x0 [ord::dbu_to_microns [nearest_track M7 x [$keepout xMin]]]
set pattern_y0 [ord::dbu_to_microns [nearest_track M6 y [$keepout yMin]]]
define_pin_shape_pattern -layer M7 -x_step 3.072 -y_step 1.152 \
  -region [list $pattern_x0 $pattern_y0 $field_x1 $field_y1] -size $::tsv_pin_size -pin_keepout 0.128
for {set index 0} {$index < 8} {incr index} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match tsv_* [$bterm getName]] && [slice_of $bterm] == $index} {
      lappend names [$bterm getName]
    }
  }
  set column [lindex {0 1 3 2} [expr {$index % 4}]]
  set x0 [expr {$field_x0 + $column * $part}]
  set x1 [expr {$x0 + $part}]
  set x0 [expr {max($x0, $pattern_x0)}]
  if {$index < 4} {
    set_io_pin_constraint -pin_names $names -region up:[list $x0 $field_ym $x1 $field_y1]
  } else {
    set_io_pin_constraint -pin_names $names -region up:[list $x0 $field_y0 $x1 $field_ym]
  }
}
