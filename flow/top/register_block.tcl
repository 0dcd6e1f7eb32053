# REGISTER BLOCK
# The register block reads every slice's counts, so global placement spread it along the
# spine, and its pclk feed ran 825 um from the port (top-signoff-r1). Its cells are drawn
# into the spine's west end, between the APB pins and the keep-out, and the first
# 40 um of the strips beside the keep-out, keeping their order in x and y, and
# legalization follows. Drawn into the west end alone, they left 565 overflowing gcells
# there after five rounds of global routing (top-grt-r27). A placement region for the
# block made global placement diverge (GPL-0307, top-grt-r27).
set register_block_strip_um 40.0
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    set keepout $box
  }
}
set margin [ord::microns_to_dbu 1.0]
set spine_y0 [expr {[[[$block findInst u_slice4] getBBox] yMax] + $margin}]
set spine_y1 [expr {[[[$block findInst u_slice0] getBBox] yMin] - 2 * $margin}]
set target_x0 [expr {[[$block getCoreArea] xMin] + $margin}]
set target_x1 [expr {[$keepout xMin] + [ord::microns_to_dbu $register_block_strip_um]}]

set members [lmap inst [$block getInsts] {
  expr {[string match u_apb_regs/* [$inst getName]] && ![$inst isFixed] ? $inst : [continue]}
}]
set xs [lsort -integer [lmap inst $members {lindex [$inst getLocation] 0}]]
set ys [lsort -integer [lmap inst $members {lindex [$inst getLocation] 1}]]
set x0 [lindex $xs 0]
set y0 [lindex $ys 0]
set x_span [expr {max(1, [lindex $xs end] - $x0)}]
set y_span [expr {max(1, [lindex $ys end] - $y0)}]

# A cell drawn east of the keep-out's west edge goes to the strip on its side.
foreach inst $members {
  lassign [$inst getLocation] x y
  set along [expr {double($x - $x0) / $x_span}]
  set across [expr {double($y - $y0) / $y_span}]
  set new_x [expr {round($target_x0 + $along * ($target_x1 - $target_x0))}]
  if {$new_x < [$keepout xMin]} {
    set new_y [expr {round($spine_y0 + $across * ($spine_y1 - $spine_y0))}]
  } elseif {$across < 0.5} {
    set new_y [expr {round($spine_y0 + 2 * $across * ([$keepout yMin] - $margin - $spine_y0))}]
  } else {
    set new_y [expr {round([$keepout yMax] + $margin + (2 * $across - 1) * ($spine_y1 - [$keepout yMax] - $margin))}]
  }
  $inst setLocation $new_x $new_y
}
utl::info FLW 991 "register block: [llength $members] cells drawn into the spine's west end"
