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

# WIRE RESISTANCE
# The platform's layer and via resistances read low against the extraction. The timing
# ECO scaled them by 1.375 to meet the extracted slack (slice-route-r10), and the far
# loads of two 28-load match address nets, whose slew this stage's repair read under the
# limit, came out at up to 347 ps against 320 when routed (slice-signoff-r5). The stage's
# repairs therefore see the same scaling.
set rc_file [open $::env(SET_RC_TCL)]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance [expr {$resistance * 1.375}] -capacitance $capacitance
  } elseif {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
    set_layer_rc -via $via -resistance [expr {$resistance * 1.375}]
  }
}
close $rc_file
