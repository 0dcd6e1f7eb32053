# REGISTER BLOCK
# The register block reads every slice's counts, so global placement spread it along the
# spine, and its pclk feed ran 825 um from the port (top-signoff-r1). Its cells are drawn
# into the spine's west end, between the APB pins and the keep-out, keeping their order
# in x and y, and legalization follows. A placement region for the block made global
# placement diverge (GPL-0307, top-grt-r27). Spread into the strips beside the keep-out as
# well, it displaced the western channels' TSV port buffers there, and 12,705 gcells
# overflowed after five rounds of global routing (top-grt-r28).
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    set keepout_x0 [$box xMin]
  }
}
set margin [ord::microns_to_dbu 1.0]
set target_x0 [expr {[[$block getCoreArea] xMin] + $margin}]
set target_x1 [expr {$keepout_x0 - 2 * $margin}]
set target_y0 [expr {[[[$block findInst u_slice4] getBBox] yMax] + $margin}]
set target_y1 [expr {[[[$block findInst u_slice0] getBBox] yMin] - 2 * $margin}]

set members [lmap inst [$block getInsts] {
  expr {[string match u_apb_regs/* [$inst getName]] && ![$inst isFixed] ? $inst : [continue]}
}]
set xs [lsort -integer [lmap inst $members {lindex [$inst getLocation] 0}]]
set ys [lsort -integer [lmap inst $members {lindex [$inst getLocation] 1}]]
set x0 [lindex $xs 0]
set y0 [lindex $ys 0]
set x_span [expr {max(1, [lindex $xs end] - $x0)}]
set y_span [expr {max(1, [lindex $ys end] - $y0)}]
foreach inst $members {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$target_x0 + ($x - $x0) * ($target_x1 - $target_x0) / $x_span}] \
    [expr {$target_y0 + ($y - $y0) * ($target_y1 - $target_y0) / $y_span}]
}
utl::info FLW 991 "register block: [llength $members] cells drawn into the spine's west end"
