set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set slice_master [[ord::get_db] findMaster swe_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# SLICES
# Slices 0 to 3 form the north row from west to east and are mirrored, so that every slice
# has its L3 edge on the die edge and its spine edge on the spine.
set north_y [snap [expr {$die_height - 4.0 - $slice_height}] $row_height]
set south_y [snap 4.0 $row_height]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "swe_slice"} {
    continue
  }
  regexp {u_slice(\d)$} [$inst getName] -> index
  set column [expr {$index % 4}]
  set x [snap [expr {3.0 + $column * $slice_width + [lindex {0.0 6.0 18.0 29.88} $column]}] $site_width]
  if {$column == 3} {
    set x [snap [expr {$die_width - 3.0 - $slice_width}] $site_width]
  }
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0
  }
}

# SPINE AND TSV KEEP-OUT
# The keep-out covers a tenth of the die, centred a third of the way along the spine, and
# leaves an 11 um strip above and below it for top cells and M1-M5 routing. Only M6 and M7
# may cross it, and the rows stop at its edges so that no tap, endcap or filler lands inside.
# The rows that touch its north and south edges stop there too, because their outer rail
# would lie on the edge, where the grid leaves it out.
set spine_bottom [expr {$south_y + $slice_height}]
set spine_top $north_y
set keepout_y0 [snap [expr {$spine_bottom + 11.0}] $row_height]
set keepout_y1 [snap [expr {$spine_top - 11.0}] $row_height]
set keepout_width [expr {0.1 * $die_width * $die_height / ($keepout_y1 - $keepout_y0)}]
set keepout_x0 [snap [expr {$die_width / 3.0 - $keepout_width / 2.0}] $site_width]
set keepout_x1 [snap [expr {$die_width / 3.0 + $keepout_width / 2.0}] $site_width]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [ord::microns_to_dbu $keepout_y0] || [$box yMin] > [ord::microns_to_dbu $keepout_y1]} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set west_sites [expr {([ord::microns_to_dbu $keepout_x0] - [$box xMin]) / [$site getWidth]}]
  set east_start [ord::microns_to_dbu $keepout_x1]
  set east_sites [expr {([$box xMax] - $east_start) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL \
    $west_sites [$site getWidth]
  odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL \
    $east_sites [$site getWidth]
}
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [ord::microns_to_dbu $keepout_x0] [ord::microns_to_dbu $keepout_y0] \
    [ord::microns_to_dbu $keepout_x1] [ord::microns_to_dbu $keepout_y1]
}
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
