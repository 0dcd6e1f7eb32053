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
# Each cell takes its rank in x and in y, spread evenly over the box. Mapped linearly
# from the 2nd to the 98th percentile, the block kept its global placement's dense core:
# tiles of 10 um held up to 540 of its cells at 0.73 cell density, and every one of the
# detailed route's 2,204 markers after its fifth pass lay there (top-route-r38). Mapped
# from the extremes, 14 outlying cells had squeezed it into a quarter of the box
# (top-grt-r35).
set count [llength $members]
set step_x [expr {($target_x1 - $target_x0) / double(max(1, $count - 1))}]
set step_y [expr {($target_y1 - $target_y0) / double(max(1, $count - 1))}]
set rank 0
foreach item [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [$inst getLocation] 0]}]] {
  dict set new_x [lindex $item 0] [expr {$target_x0 + int($rank * $step_x)}]
  incr rank
}
set rank 0
foreach item [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [$inst getLocation] 1]}]] {
  set inst [lindex $item 0]
  $inst setLocation [dict get $new_x $inst] [expr {$target_y0 + int($rank * $step_y)}]
  incr rank
}
utl::info FLW 991 "register block: $count cells drawn into the spine's east end"
