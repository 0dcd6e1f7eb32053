# TRACK GRID
# The TSV pins are M7 shapes, and the kit's M7 takes rectangles only (RECTONLY) on its track
# grid (RIGHTWAYONGRIDONLY). A wire or via that meets a pin off its track joins it into a
# shape that is no rectangle, which detailed routing reports as Rect Only and cannot clear:
# three markers at each of the 4,880 TSV pins, 14,640 in all, when the pins were 0.064 um
# squares centred between the M7 tracks (top-route-r18). A pin is therefore a wire's width
# across, centred on an M7 track in x and on an M6 track in y, where the vias from M6 land.

# Nearest track of a layer's grid to a coordinate, in database units; axis x or y
proc nearest_track {layer_name axis coordinate} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    utl::error FLW 960 "no track grid on $layer_name"
  }
  set pattern [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  lassign $pattern origin count step
  set index [expr {int(round(double($coordinate - $origin) / $step))}]
  return [expr {$origin + $index * $step}]
}

# The TSV pin: width across M7 wires, and long enough for the layer's minimum area and for
# the M7 enclosure of a VIA67 (0.054 um)
set ::tsv_pin_size {0.032 0.072}

# PINS ON THE TRACK GRID
# The routing hooks bring every M7 pin to that shape and place. Pins that the pin hook
# placed so are left as they are. Pins of a database placed before the rule move by at
# most half a track, well inside their global routing cell, so a global route still holds.
proc snap_tsv_pins {} {
  set block [ord::get_db_block]
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set width [ord::microns_to_dbu [lindex $::tsv_pin_size 0]]
  set height [ord::microns_to_dbu [lindex $::tsv_pin_size 1]]
  set kept 0
  set moved 0
  set largest 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes [$bpin getBoxes]
      if {[llength $boxes] != 1 || [[lindex $boxes 0] getTechLayer] ne $m7} {
        continue
      }
      set box [lindex $boxes 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set track_x [nearest_track M7 x $x]
      set track_y [nearest_track M6 y $y]
      if {$track_x == $x && $track_y == $y && [$box getDX] == $width && [$box getDY] == $height} {
        incr kept
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m7 [expr {$track_x - $width / 2}] [expr {$track_y - $height / 2}] \
        [expr {$track_x + $width / 2}] [expr {$track_y + $height / 2}]
      $bpin setPlacementStatus $status
      set largest [expr {max($largest, abs($track_x - $x), abs($track_y - $y))}]
      incr moved
    }
  }
  utl::info FLW 961 [format "M7 pins: %d on the track grid, %d moved to it (at most %.3f um)" \
    $kept $moved [ord::dbu_to_microns $largest]]
}
