set top_flow_dir [file dirname [info script]]
source $top_flow_dir/scan_stitch.tcl
source $top_flow_dir/scan_enable_tree.tcl
source $top_flow_dir/port_ties.tcl
