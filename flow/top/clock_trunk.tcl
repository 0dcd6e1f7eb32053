set block [ord::get_db_block]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# CLOCK WIRES
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x / $::site_width) * $::site_width}] [expr {int($y / $::row_height) * $::row_height}]
  $buffer setPlacementStatus PLACED
  lappend ::clock_trunk_buffers $buffer
  return $output
}

# SLICE CLOCK PINS
set port_net [[$block findBTerm clk] getNet]
set slice_pins {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_pins $iterm
  }
}
foreach iterm $slice_pins {
  $iterm disconnect
}
set ::clock_trunk_buffers {}

# SLICE TRUNKS
# Two mirrored H-trees, one in the strip north of the keep-out for the north row and one in
# the strip south of it for the south row, each from a split at the spine's axis west of the
# keep-out to the middle of the four slice columns, then to the middle of each half, then to
# each column, and from there to one tap buffer at each slice's clock pin. Every slice sees
# the same buffers and about the same wire, so the taps stay balanced at both corners. No
# clock net crosses the keep-out: with one trunk in the north strip, the nets to the south
# taps and to the south register regions crossed it on M7, where the TSV wires come down
# into the field, and the global route took them round it (region 1south's feed 391 um for
# 72, slices 1 and 5 75 to 145 ps late, 1,119 hold misses in region 1south, top-grt-r22).
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M1"} {
    set keepout [$obstruction getBBox]
  }
}
set spine_axis [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
set trunk_y [dict create north [expr {[$keepout yMax] + 2 * $::row_height}] \
                         south [expr {[$keepout yMin] - 3 * $::row_height}]]
set columns {}
foreach iterm $slice_pins {
  dict lappend columns [[$iterm getBBox] xCenter] $iterm
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 4} {
  utl::error FLW 981 "slice clock pins in [llength $column_x] columns, not 4"
}
set middle_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}]
set ::spine_y0 [[[$block findInst u_slice4] getBBox] yMax]
set ::spine_y1 [[[$block findInst u_slice0] getBBox] yMin]
set ::east_channel_x0 [[[$block findInst u_slice2] getBBox] xMax]
set ::east_channel_x1 [[[$block findInst u_slice3] getBBox] xMin]
set channel_x [expr {($::east_channel_x0 + $::east_channel_x1) / 2}]

# Port to the split at the spine's axis, halfway between the port and the keep-out
set port_box [[$block findBTerm clk] getBBox]
set net [add_buffer clkbuf_trunk_0 BUFx16f_ASAP7_75t_L [$port_box xMax] [$port_box yMin] $port_net]
set split_x [expr {([$port_box xMax] + [$keepout xMin]) / 2}]
set split_net [add_buffer clkbuf_trunk_split BUFx24_ASAP7_75t_L $split_x $spine_axis $net]

# Split to the middle of each strip, repeated about every 160 um
foreach side {north south} {
  set y [dict get $trunk_y $side]
  set net [add_buffer clkbuf_trunk_${side}_0 BUFx16f_ASAP7_75t_L $split_x $y $split_net]
  set run [expr {$middle_x - $split_x}]
  set repeats [expr {int(ceil($run / double([ord::microns_to_dbu 160.0]))) - 1}]
  for {set step 1} {$step <= $repeats} {incr step} {
    set x [expr {$split_x + $step * $run / ($repeats + 1)}]
    set net [add_buffer clkbuf_trunk_${side}_$step BUFx16f_ASAP7_75t_L $x $y $net]
  }
  set middle_net($side) [add_buffer clkbuf_trunk_${side}_middle BUFx24_ASAP7_75t_L $middle_x $y $net]
}

# Halves, columns and taps
# The column buffer stands in its strip, about 10 um from its slice's clock pin, and the
# tap buffer beside the pin. The runs from the middle to the halves are repeated by the
# same 160 um rule. Unrepeated, the north strip's east half (170 um) went 112 um on M2 in
# the global route and read 90 ps against 38 ps for its west half, so slices 2 and 3 were
# clocked 65 ps after slices 0 and 1 at the slow corner (top-grt-r34).
foreach side {north south} {
  set y [dict get $trunk_y $side]
  foreach half {west east} pair [list [lrange $column_x 0 1] [lrange $column_x 2 3]] {
    set half_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
    set net $middle_net($side)
    set run [expr {$half_x - $middle_x}]
    set repeats [expr {int(ceil(abs($run) / double([ord::microns_to_dbu 160.0]))) - 1}]
    for {set step 1} {$step <= $repeats} {incr step} {
      set x [expr {$middle_x + $step * $run / ($repeats + 1)}]
      set net [add_buffer clkbuf_trunk_${side}_${half}_$step BUFx16f_ASAP7_75t_L $x $y $net]
    }
    set half_net [add_buffer clkbuf_trunk_${side}_$half BUFx16f_ASAP7_75t_L $half_x $y $net]
    if {$channel_x > [lindex $pair 0] && $channel_x < [lindex $pair 1]} {
      add_buffer clkbuf_trunk_channel$side BUFx16f_ASAP7_75t_L $channel_x $y $half_net
    }
    foreach x $pair {
      set column [lsearch $column_x $x]
      set column_net [add_buffer clkbuf_trunk_column$column$side BUFx16f_ASAP7_75t_L $x $y $half_net]
      add_buffer clkbuf_trunk_registers$column$side BUFx16f_ASAP7_75t_L $x $y $half_net
      foreach iterm [dict get $columns $x] {
        set pin_y [[$iterm getBBox] yCenter]
        if {($pin_y > $spine_axis) != ($side eq "north")} {
          continue
        }
        set slice [[$iterm getInst] getName]
        if {$side eq "north"} {
          set tap_y [expr {$pin_y - 2 * $::row_height}]
        } else {
          set tap_y [expr {$pin_y + $::row_height}]
        }
        $iterm connect [add_buffer clkbuf_tap_$slice BUFx12_ASAP7_75t_L $x $tap_y $column_net]
      }
    }
  }
}

# REGISTER TREES
# The top's registers hang on the trunks too, from a second buffer at each column of the
# trunk on their side, in eight regions: the nearest column, north or south of the spine's
# axis, and the eastern channel on each side, fed from a buffer on the east half's net at
# the channel's mouth. Each region gets a root buffer at its registers' centre and a tree of
# its own, and the tree repair delays each root to the slices' register arrival. The APB
# registers get regions of the same shape. Their feed runs from a buffer at the pclk port to
# a split and along both strips, with a repeater every 100 um, and each region root hangs on
# the last repeater west of it. The pclk regions are delayed to their latest one, so that
# the port registers at the west edge stay near the mean.
# The channel registers of the eastern slices stand between two slices, away from the
# spine, and get regions of their own, rooted at the channel's mouth in the spine. Cells
# that the placer puts at the mouths of the other channels stay in the spine's regions:
# with regions of their own, rooted at the die edge, they were clocked 280 ps late
# (top-cts-r13). Hung on column 2's register buffer, the channel's feed ran 85 um back east
# and up the channel through two delay buffers at least, and u_channel3's registers were
# clocked 208 ps after the TSV ports' reference register (top-grt-r34).
proc nearest_region {inst column_x spine_axis} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 0
  for {set column 1} {$column < [llength $column_x]} {incr column} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest])} {
      set nearest $column
    }
  }
  set side [expr {$y > $spine_axis ? "north" : "south"}]
  if {($y > $::spine_y1 || $y < $::spine_y0) && $x > $::east_channel_x0 && $x < $::east_channel_x1} {
    return [list ${side}channel $x $y]
  }
  return [list $nearest$side $x $y]
}

set apb_port [[$block findBTerm pclk] getBBox]
set apb_net [[$block findBTerm pclk] getNet]
set apb_root [add_buffer clkbuf_apb_root BUFx16f_ASAP7_75t_L [$apb_port xMax] [$apb_port yMin] $apb_net]

# PCLK FEED
# The register block stands in the spine's east end, about 500 um from the pclk port. One
# unrepeated feed to its regions read 1.97 ns of slew and hid a 351 ps hold miss
# (top-signoff-r1), so the feed runs like the trunk: from a split at the spine's axis west
# of the keep-out into each strip, four rows off the trunk's line, repeated every 100 um,
# and each region root takes the last repeater west of it.
set ::apb_split_net [add_buffer clkbuf_apb_split BUFx16f_ASAP7_75t_L $split_x \
                       [expr {$spine_axis + 3 * $::row_height}] $apb_root]
set ::apb_feed_y [dict create north [expr {[dict get $trunk_y north] + 4 * $::row_height}] \
                              south [expr {[dict get $trunk_y south] - 4 * $::row_height}]]
set ::apb_feed_step [ord::microns_to_dbu 100.0]
set ::apb_feed_x0 $split_x
set ::apb_feed [dict create]
proc apb_feed {side x} {
  if {![dict exists $::apb_feed $side]} {
    set net [add_buffer clkbuf_apb_${side}_0 BUFx12_ASAP7_75t_L $::apb_feed_x0 \
               [dict get $::apb_feed_y $side] $::apb_split_net]
    dict set ::apb_feed $side [list [list $::apb_feed_x0 $net]]
  }
  set chain [dict get $::apb_feed $side]
  while {$x - [lindex $chain end 0] > $::apb_feed_step} {
    set next_x [expr {[lindex $chain end 0] + $::apb_feed_step}]
    set net [add_buffer clkbuf_apb_${side}_[llength $chain] BUFx12_ASAP7_75t_L $next_x \
               [dict get $::apb_feed_y $side] [lindex $chain end 1]]
    lappend chain [list $next_x $net]
  }
  dict set ::apb_feed $side $chain
  set feed [lindex $chain 0 1]
  foreach repeater $chain {
    if {[lindex $repeater 0] <= $x} {
      set feed [lindex $repeater 1]
    }
  }
  return $feed
}
set ::clock_region_nets {}
set ::clock_region_members {}
set ::clock_region_clock {}
foreach {clock net prefix} [list clk $port_net "" pclk $apb_net apb] {
  set regions {}
  set centres {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [lsearch -exact $::clock_trunk_buffers $inst] >= 0} {
      continue
    }
    lassign [nearest_region $inst $column_x $spine_axis] region x y
    dict lappend regions $prefix$region $iterm
    dict lappend centres $prefix$region [list $x $y]
  }
  dict for {region iterms} [lsort -stride 2 $regions] {
    set x 0
    set y 0
    foreach centre [dict get $centres $region] {
      set x [expr {$x + [lindex $centre 0]}]
      set y [expr {$y + [lindex $centre 1]}]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    if {[string match *channel $region]} {
      set y [expr {$y > $spine_axis ? $::spine_y1 - 2 * $::row_height : $::spine_y0 + $::row_height}]
    }
    if {$clock eq "clk" && [regexp {^(north|south)channel$} $region -> side]} {
      set feed [$block findNet clkbuf_trunk_channel${side}_out]
    } elseif {$clock eq "clk"} {
      regexp {^(\d)(north|south)} $region -> column side
      set feed [$block findNet clkbuf_trunk_registers$column${side}_out]
    } else {
      regexp {(north|south)} $region -> side
      set feed [apb_feed $side $x]
    }
    set region_net [add_buffer clkbuf_region$region BUFx12_ASAP7_75t_L $x $y $feed]
    # The tree builder moves a placed root to its registers' centre, which took the channel
    # roots 54 um up the channel (top-grt-r34). The roots stay FIRM until the tree repair.
    [lindex $::clock_trunk_buffers end] setPlacementStatus FIRM
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $region_net
    }
    lappend ::clock_region_nets [$region_net getName]
    dict set ::clock_region_members $region [lmap iterm $iterms {[$iterm getInst] getName}]
    dict set ::clock_region_clock $region $clock
    utl::info FLW 983 "$clock region $region: [llength $iterms] registers"
  }
}

foreach buffer $::clock_trunk_buffers {
  if {[string match clkbuf_trunk_column* [$buffer getName]] || [string match clkbuf_tap_* [$buffer getName]]} {
    set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
  }
}
utl::info FLW 982 "clock trunk and region roots: [llength $::clock_trunk_buffers] buffers, [llength $slice_pins] slice taps"

# The tree builder takes the region nets only, so that it leaves the trunk as built.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$::clock_region_nets}"
