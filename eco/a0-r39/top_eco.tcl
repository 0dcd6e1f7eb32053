source $::env(SCRIPTS_DIR)/load.tcl
set b0_dir $::env(RESULTS_DIR)
set source_dir $::env(B0_SOURCE_DIR)
set source_sdc [lindex [lmap name {6_final.sdc 6_1_fill.sdc} {expr {[file exists $source_dir/$name] ? $name : [continue]}}] 0]
set ::env(RESULTS_DIR) $source_dir
load_design 6_final.odb $source_sdc
set ::env(RESULTS_DIR) $b0_dir
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
source [file join [file dirname [info script]] eco_cells.tcl]
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] top_logic.tcl]
start_reroute [file join [file dirname [info script]] .. top routing_layers.tcl]

# UNCORRECTABLE FLAG, CELLS
# The flop stores the flag inverted, so its QN is the flag, which takes every load of the
# compare's "not equal". D = not ((flag and not clear) or (count and hold)), where the
# reference's hold keeps the count out of the cycle in which a core reset's marker
# arrives.
set data3 [[$block findBTerm "apb_pwdata\[3\]"] getNet]
if {$data3 eq "NULL"} {
  set data3 [new_net apb_pwdata_3]
  [$block findBTerm "apb_pwdata\[3\]"] connect $data3
}

foreach slice [lsort -integer [dict keys $terms]] {
  set id [$shared($slice) getId]
  if {[info exists bit3($id)]} {
    continue
  }
  set nand [take_spare flag NAND2xp5 $write_point($id)]
  [$nand findITerm A] connect $shared($slice)
  [$nand findITerm B] connect $data3
  set inv [take_spare flag INVx1 $write_point($id)]
  [$inv findITerm A] connect [output_net $nand b0_clear_bit3_${slice}_n]
  set bit3($id) [output_net $inv b0_clear_bit3_$slice]
}

for {set slice 0} {$slice < 8} {incr slice} {
  set point $compare_point($slice)
  set flop [take_spare flag SDFHx1 $point on_pclk]
  set flag [net_of $flop QN]
  foreach iterm $flag_pins($slice) {
    wire $iterm $flag
  }
  if {[llength $flag_n_pins($slice)]} {
    set inv [take_spare flag INVx1 $point]
    [$inv findITerm A] connect $flag
    set flag_n [output_net $inv b0_flag_${slice}_n]
    foreach iterm $flag_n_pins($slice) {
      wire $iterm $flag_n
    }
  }

  set count $count_net($slice)
  if {[llength $count_cell($slice)]} {
    set inputs [lassign $count_cell($slice) base]
    set cell [take_spare flag $base $point]
    foreach pin {A B} net $inputs {
      if {$net ne ""} {
        [$cell findITerm $pin] connect $net
      }
    }
    set count [output_net $cell b0_flag_${slice}_count]
  }

  set clear [take_spare flag AOI21xp5 $point]
  [$clear findITerm A1] connect $own($slice)
  [$clear findITerm A2] connect $bit3([$shared($slice) getId])
  [$clear findITerm B] connect $reset
  set next [take_spare flag AOI22xp5 $point]
  [$next findITerm A1] connect $flag
  [$next findITerm A2] connect [output_net $clear b0_flag_${slice}_keep]
  [$next findITerm B1] connect $count
  [$next findITerm B2] connect $hold_net($slice)
  wire [$flop findITerm D] [output_net $next b0_flag_${slice}_next]
  utl::info FLW 1005 "slice $slice: [llength $flag_pins($slice)] loads on the flag, [llength $flag_n_pins($slice)] on its inverse, count [$count getName], hold [$hold_net($slice) getName], on [$flop getName]"
}

# CHECKS
set flag_spares [report_spares flag]
if {$flag_spares >= 30} {
  utl::error FLW 1006 "the uncorrectable flag takes $flag_spares spare cells"
}

finish_reroute $source_dir/$source_sdc
