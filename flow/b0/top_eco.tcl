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
# count term. D = not ((flag or count) and not clear). Where the count term is the NAND
# of two halves that the read path also takes, those loads get the inverted flag.
set data3 [[$block findBTerm "apb_pwdata\[3\]"] getNet]
if {$data3 eq "NULL"} {
  set data3 [new_net apb_pwdata_3]
  [$block findBTerm "apb_pwdata\[3\]"] connect $data3
}
set reset [find_net apb_reset]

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
  set count $count_net($slice)
  set count_gate [[driver $count] getInst]
  set point [center $count_gate]
  set flop [take_spare flag SDFHx1 $point on_pclk]
  set flag [net_of $flop QN]
  set loads [lmap iterm [$count getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm $loads {
    wire $iterm $flag
  }

  set halves {}
  if {[string match NAND2* [[$count_gate getMaster] getName]]} {
    foreach pin {A B} {
      set half [net_of $count_gate $pin]
      foreach iterm [$half getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $count_gate} {
          lappend halves $iterm
        }
      }
    }
  }
  if {[llength $halves]} {
    set inv [take_spare flag INVx1 $point]
    [$inv findITerm A] connect $flag
    set flag_n [output_net $inv b0_flag_${slice}_n]
    set half_nets [list [net_of $count_gate A] [net_of $count_gate B]]
    foreach iterm $halves {
      set gate [$iterm getInst]
      if {[llength [lmap pin [$gate getITerms] {expr {[$pin getNet] in $half_nets ? $pin : [continue]}}]] != 2} {
        utl::error FLW 1004 "[$gate getName] reads one half of slice $slice's count term"
      }
    }
    foreach iterm $halves {
      wire $iterm $flag_n
    }
  }

  set clear [take_spare flag AOI21xp5 $point]
  [$clear findITerm A1] connect $own($slice)
  [$clear findITerm A2] connect $bit3([$shared($slice) getId])
  [$clear findITerm B] connect $reset
  set keep [take_spare flag OAI21xp5 $point]
  [$keep findITerm A1] connect $flag
  [$keep findITerm A2] connect $count
  [$keep findITerm B] connect [output_net $clear b0_flag_${slice}_keep]
  wire [$flop findITerm D] [output_net $keep b0_flag_${slice}_next]
  utl::info FLW 1005 "slice $slice: count term [$count getName] ([llength $loads] loads, [llength $halves] half loads) on [$flop getName]"
}

# CHECKS
set flag_spares [report_spares flag]
if {$flag_spares >= 30} {
  utl::error FLW 1006 "the uncorrectable flag takes $flag_spares spare cells"
}

finish_reroute $source_dir/$source_sdc
