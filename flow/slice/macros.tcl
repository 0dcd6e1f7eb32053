set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_middle [expr {($core_bottom + $core_top) / 2}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc macros_of {master pattern} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

proc on_grid {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# place_macro moves a macro until its pins are on routing tracks. Step a row at a time
# until that move is nil, so the macro ends on the tracks and the row grid.
proc place {inst x y orientation step} {
  for {set row 0} {$row < 16} {incr row} {
    set wanted [expr {$y + $row * $step}]
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name [$inst getName] -location [list $x $wanted] -orientation $orientation
    if {abs([ord::dbu_to_microns [[$inst getBBox] yMin]] - $wanted) < 0.0005} {
      $inst setPlacementStatus FIRM
      return $wanted
    }
  }
  utl::error FLW 911 "no row puts [$inst getName] on its pin tracks"
}

# STAGING BANKS
# Each bank is three macros on the side edge facing two across the pin channel. The
# pins sit on the macro's west edge, so the west side column and the east facing pair
# are mirrored (MY) to turn their pins towards the channel.
set regfile [[ord::get_db] findMaster fakeregfile_64x64]
set regfile_width [ord::dbu_to_microns [$regfile getWidth]]
set regfile_pitch [expr {ceil([ord::dbu_to_microns [$regfile getHeight]] / $row_height) * $row_height}]
set channel 15.0

set outbound [macros_of fakeregfile_64x64 *staging_out*]
set inbound [macros_of fakeregfile_64x64 *staging_in*]
if {[llength $outbound] != 5 || [llength $inbound] != 5} {
  utl::error FLW 910 "expected five outbound and five inbound staging macros, found [llength $outbound] and [llength $inbound]"
}

set column_bottom [on_grid [expr {$core_middle - 1.5 * $regfile_pitch}] $core_bottom $row_height]
# The facing pairs stand ten rows apart. Their read data pins face the pin channel, but
# most of their loads lie on the far side: in slice-route-r9, 81 of the inbound pair's 128
# read data nets and 16 of the outbound pair's had a load beyond the pair. With the pair
# stacked 0.08 um apart, a wall of 56 um that only M5 crosses, and M5 runs north-south,
# those nets went round the wall's ends through the pin channel, and the detailed route
# left an M4 short inside bank 4's obstruction after 64 passes (in_read_data[263]). The
# gap gives them a way across on M2 and M4 in the middle of the wall; the rows' halo
# keeps the cells out of most of it.
set pair_gap [expr {10 * $row_height}]
set pair_bottom [on_grid [expr {$core_middle - $regfile_pitch - $pair_gap / 2}] $core_bottom $row_height]
set west_pair [on_grid [expr {$core_left + $regfile_width + $channel}] $core_left $site_width]
set east_column [expr {$core_left + floor(($core_right - $regfile_width - $core_left) / $site_width) * $site_width}]
set east_pair [on_grid [expr {$east_column - $channel - $regfile_width}] $core_left $site_width]

set column_bottom [place [lindex $outbound 0] $core_left $column_bottom MY $row_height]
set pair_bottom [place [lindex $outbound 3] $west_pair $pair_bottom R0 $row_height]
foreach i {0 1 2} {
  set y [expr {$column_bottom + $i * $regfile_pitch}]
  place [lindex $outbound $i] $core_left $y MY $row_height
  place [lindex $inbound $i] $east_column $y R0 $row_height
}
foreach i {3 4} {
  set y [expr {$pair_bottom + ($i - 3) * ($regfile_pitch + $pair_gap)}]
  place [lindex $outbound $i] $west_pair $y R0 $row_height
  place [lindex $inbound $i] $east_pair $y MY $row_height
}

# GAPS IN THE STACKS
# Macros stacked on whole rows stand 0.08 um apart, which no wire can use, since M4
# keeps 0.072 um from the macros' wide obstructions. A via stack the router put there
# left two M4 spacing markers (slice-route-r4). Each gap is blocked on M1 to M4, and
# M5 still runs over the stacks. Abutted, the upper macro would stand off the row grid
# and its M4 pins 0.016 um off their tracks.
set stacked [concat $outbound $inbound]
foreach lower $stacked {
  foreach upper $stacked {
    set low [$lower getBBox]
    set high [$upper getBBox]
    set gap [expr {[$high yMin] - [$low yMax]}]
    if {$gap <= 0 || $gap >= [$site getHeight] || [$low xMin] != [$high xMin]} {
      continue
    }
    foreach layer {M1 M2 M3 M4} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$low xMin] [$low yMax] [$low xMax] [$high yMin]
    }
  }
}

# The pin channels get no partial blockage. The detailed placer treats one as hard and
# empties the channel, which must hold the pin registers.

# TRACKER AND OWNERSHIP TABLE
# Both sit on the spine edge beside the snoop pins, their pins facing each other.
set tracker [lindex [macros_of fakeram_32x46 *] 0]
set table [lindex [macros_of fakeram7_64x28 *] 0]
set core_center [expr {($core_left + $core_right) / 2}]
set gap 12.0
set tracker_width [ord::dbu_to_microns [[$tracker getMaster] getWidth]]
set tracker_height [ord::dbu_to_microns [[$tracker getMaster] getHeight]]
set table_height [ord::dbu_to_microns [[$table getMaster] getHeight]]
set rows [expr {floor(($core_top - $core_bottom) / $row_height)}]
place $tracker [on_grid [expr {$core_center - $gap / 2 - $tracker_width}] $core_left $site_width] \
  [expr {$core_bottom + ($rows - ceil($tracker_height / $row_height)) * $row_height}] MY -$row_height
place $table [on_grid [expr {$core_center + $gap / 2}] $core_left $site_width] \
  [expr {$core_bottom + ($rows - ceil($table_height / $row_height)) * $row_height}] R0 -$row_height
