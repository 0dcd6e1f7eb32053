# DIE FROM THE SLICE OUTLINE
# Two rows of four slices, with channels between them, edge channels of 3 um on the west
# and east and 4 um on the north and south, and a 74 um spine between the rows. The
# channels west of slices 3 and 7 are 11.88 um wide. They hold the TSV registers and run
# drivers of those two slices (1,230 registers and about 1,200 inverters), and in 6 um the
# routes to both ends of their nets wandered along the channels and the die's edge channels
# (top-grt-r23). The channels west of slices 2 and 6 are 12 um wide and hold a repeater on
# each of those runs, about halfway along. The channels west of slices 1 and 5 are 6 um.
set slice [[ord::get_db] findMaster swe_slice]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]

set die_width [expr {4 * $slice_width + 6.0 + 12.0 + 11.88 + 2 * 3.0}]
set die_height [expr {2 * $slice_height + 74.0 + 2 * 4.0}]
set ::env(DIE_AREA) "0 0 $die_width $die_height"

# The core stays two rows inside the die, so the outer rails and their vias stay on it.
set margin 0.54
set ::env(CORE_AREA) "$margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]"
puts "Die $die_width x $die_height um around slices of $slice_width x $slice_height um"
