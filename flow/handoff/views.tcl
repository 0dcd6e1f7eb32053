# Each session writes the views of one level for one step: the layout views, the
# parasitics and the netlist, one mode's constraints, or one corner's timing model. A
# timing model is written with only its own corner loaded, because with several corners
# every model would take the slow corner's clock-to-output delays.
set step $::env(HANDOFF_STEP)
set design $::env(HANDOFF_DESIGN)
set views $::env(HANDOFF_DIR)
set spef $views/${design}_SS.spef

# LIBRARIES
set corner SS
if {[info exists ::env(HANDOFF_CORNER)]} {
  set corner $::env(HANDOFF_CORNER)
}
array set corner_libs {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {$step ne "layout"} {
  foreach lib [concat $::env($corner_libs($corner)) $::env(HANDOFF_LIBS)] {
    read_liberty $lib
  }
}
read_db $::env(HANDOFF_DB)

# LAYOUT, PARASITICS AND NETLIST
# The kit's extraction rules have one corner, so the three files hold the same parasitics
# under each corner's name.
if {$step eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach name {SS TT FF} {
    write_spef $views/${design}_$name.spef
  }
  exit
}

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $spef

# CONSTRAINTS
# The committed constraint files pick their mode from SIGNOFF_MODE and take the port
# budgets from this layout's clock arrival, so each mode is read here and written out
# with its figures resolved.
if {$step eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp $views/${design}_$mode.sdc
  exit
}

# TIMING MODEL
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
