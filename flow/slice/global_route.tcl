# LAYERS
# A quarter of every layer is kept in reserve. Keeping 45% of M2 and 30% of M3 to spread
# the wires overflowed in every round (slice-grt-r2), where a quarter had routed with no
# overflow (slice-grt-r1).
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# HOLD CELLS
# After global routing the stage bars DONT_USE_CELLS again, whose *xp* pattern takes the
# HB delay cells with every other xp cell, and hold repair then strings BUFx2 chains
# (slice-grt-r1). The stage reads the list after this hook, so the pattern is spelled
# out here as the xp cells other than the HB ones.
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  if {$pattern eq "*xp*_ASAP7*"} {
    foreach cell [get_lib_cells $pattern] {
      set name [get_name $cell]
      if {![string match HB* $name] && [lsearch -exact $dont_use $name] < 0} {
        lappend dont_use $name
      }
    }
  } else {
    lappend dont_use $pattern
  }
}
set ::env(DONT_USE_CELLS) $dont_use
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
