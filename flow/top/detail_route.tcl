source [file join [file dirname [info script]] track_grid.tcl]
snap_tsv_pins
