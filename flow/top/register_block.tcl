# REGISTER BLOCK
# The register block reads every slice's counts, so global placement spread it along the
# spine, and its pclk feed ran 825 um from the port (top-signoff-r1). Drawn into the
# spine's west end, between the APB pins and the keep-out, it took 4,822 cells and the
# counts' 384 crossing wires from the counters east of the keep-out into 33 x 74 um beside
# the router's front end, and 439 gcells there still overflowed after ten rounds of global
# routing (top-grt-r27). A placement region for the block made global placement diverge
# (GPL-0307, top-grt-r27), and spread into the strips beside the keep-out it displaced the
# western channels' TSV port buffers (top-grt-r28).
# Its cells are therefore drawn into the spine's east end, which holds under 2% of cells
# east of the channel between slices 2 and 3 (top-grt-r27), keeping their order in x and y,
# and legalization follows. Only the APB port wires and the pclk feed then run the
# spine's length, and the feed is repeated (flow/top/clock_trunk.tcl).
set block [ord::get_db_block]
set margin [ord::microns_to_dbu 1.0]
set target_x0 [expr {[[[$block findInst u_slice3] getBBox] xMin] + 2 * $margin}]
set target_x1 [expr {$target_x0 + [ord::microns_to_dbu $::env(REGISTER_BLOCK_WIDTH)]}]
set target_y0 [expr {[[[$block findInst u_slice4] getBBox] yMax] + $margin}]
set target_y1 [expr {[[[$block findInst u_slice0] getBBox] yMin] - 2 * $margin}]

set members [lmap inst [$block getInsts] {
  expr {[string match u_apb_regs/* [$inst getName]] && ![$inst isFixed] ? $inst : [continue]}
}]
# The box spans the 2nd to the 98th percentile of the block's placement, and the cells
# beyond it go to the box's edges. Spanned from the extremes, 14 cells that global placement
# had put 200 um west of the rest squeezed the block into a quarter of its box, and the
# block's low layers were full there at global route (top-route-r34, top-grt-r36).
set xs [lsort -integer [lmap inst $members {lindex [$inst getLocation] 0}]]
set ys [lsort -integer [lmap inst $members {lindex [$inst getLocation] 1}]]
set low [expr {[llength $xs] / 50}]
set high [expr {[llength $xs] - 1 - $low}]
set x0 [lindex $xs $low]
set y0 [lindex $ys $low]
set x_span [expr {max(1, [lindex $xs $high] - $x0)}]
set y_span [expr {max(1, [lindex $ys $high] - $y0)}]
foreach inst $members {
  lassign [$inst getLocation] x y
  set x [expr {min(max($x, $x0), $x0 + $x_span)}]
  set y [expr {min(max($y, $y0), $y0 + $y_span)}]
  $inst setLocation [expr {$target_x0 + ($x - $x0) * ($target_x1 - $target_x0) / $x_span}] \
    [expr {$target_y0 + ($y - $y0) * ($target_y1 - $target_y0) / $y_span}]
}
utl::info FLW 991 "register block: [llength $members] cells drawn into the spine's east end"
