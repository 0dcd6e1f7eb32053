# One view per session: with several corners loaded, every view would get the slow corner's
# clock-to-output delays.
set view $::env(ABSTRACT_VIEW)
set database $::env(ABSTRACT_DB)

# The stage number leads the flow's own name for the database (3_place.odb), whatever
# prefix a copy of it carries (swe_slice_3_place.odb).
if {![regexp {(\d)_[a-z_]+\.odb$} [file tail $database] -> stage]} {
  utl::error FLW 950 "no flow stage in the name of $database"
}

# LIBRARIES
array set corner_libs {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
if {$view ne "lef"} {
  foreach lib [concat $::env($corner_libs($view)) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
}
read_db $database

# LEF
# The global router halves the M6 tracks over every block that has an obstruction on M5,
# because VIA67's M6 enclosure is fat against the M6 pitch, and it saw 4 tracks per gcell
# over the slices where there are 9 (top-grt-r31). The abstract's M5 obstruction therefore
# keeps only two bands along the pin edges, and the top's floorplan blocks the rest of the
# slice on M5 with obstructions of its own, which the router does not halve over.
if {$view eq "lef"} {
  set lef_file $::env(ABSTRACT_DIR)/swe_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set band 1.2
  set in [open $lef_file]
  set text [read $in]
  close $in
  set pattern {\n    LAYER M5 ;\n     RECT +(\S+) +(\S+) +(\S+) +(\S+) ;\n}
  if {[regexp -all $pattern $text] != 1} {
    utl::error FLW 955 "expected one M5 obstruction in the abstract"
  }
  regexp $pattern $text -> x1 y1 x2 y2
  set bands [format "\n    LAYER M5 ;\n     RECT  %s %s %s %.3f ;\n     RECT  %s %.3f %s %s ;\n" \
    $x1 $y1 $x2 [expr {$y1 + $band}] $x1 [expr {$y2 - $band}] $x2 $y2]
  set text [regsub $pattern $text $bands]

  # SUPPLY PIN PIECES
  # The drop analysis takes each pin shape's current at the shape's middle. With one shape a
  # strap, both nets' middles lay at the slice's middle, where only one M6 strap can cross, so
  # the top was charged for the slice's own M5 between that middle and the other net's strap.
  # Each strap is therefore written as abutting equal pieces, six for VDD and five for VSS so
  # that no VDD middle meets a VSS one, and the top crosses every piece at its middle.
  foreach {net pieces} {VDD 6 VSS 5} {
    regexp "\n  PIN $net\n.*?\n  END $net\n" $text pin
    set split_pin ""
    foreach line [split $pin \n] {
      if {![regexp {^(\s*)RECT +(\S+) +(\S+) +(\S+) +(\S+) ;$} $line -> indent x1 y1 x2 y2]} {
        append split_pin $line \n
        continue
      }
      set step [expr {($y2 - $y1) / $pieces}]
      for {set piece 0} {$piece < $pieces} {incr piece} {
        set low [expr {$piece == 0 ? $y1 : $y1 + $piece * $step}]
        set high [expr {$piece == $pieces - 1 ? $y2 : $y1 + ($piece + 1) * $step}]
        append split_pin [format "%sRECT  %s %.3f %s %.3f ;\n" $indent $x1 $low $x2 $high]
      }
    }
    set text [string map [list $pin [string range $split_pin 0 end-1]] $text]
  }

  set out [open $lef_file w]
  puts -nonewline $out $text
  close $out
  exit
}

# TIMING
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage >= 6 && [file exists [file rootname $database].spef]} {
  read_spef [file rootname $database].spef
} elseif {$stage >= 3} {
  estimate_parasitics -placement
}

# CLOCK TREE
# Before the slice's own tree, its clock port drives every clock pin directly, and the
# view would give the top that load (1.7 pF) and a clock arrival of up to 2 ns inside the
# slice. The view session therefore builds a tree as the slice's flow will, and the view
# carries its load and insertion delay. Nothing of it is saved.
if {$stage < 4} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  clock_tree_synthesis {*}$::env(CTS_ARGS)
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
write_timing_model -library_name swe_slice_$view -cell_name swe_slice $::env(ABSTRACT_DIR)/swe_slice_$view.lib
