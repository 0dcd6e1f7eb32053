source $::env(COMMON_FLOW_DIR)/spares.tcl

# SPARE SCAN ENABLE
# The shared script hangs the spare flops on the scan enable port, which at the top would
# add their loads to the port's net ahead of the enable's tree. Each moves to its nearest
# leaf of the tree instead.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_0_* [$inst getName]]} {
    lappend leaves [list [[$inst findITerm Y] getNet] {*}[$inst getLocation]]
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 992 "no scan enable tree to hang the spare flops on"
}
set moved 0
set port_net [[$block findBTerm scan_en] getNet]
set spare_loads [$port_net getITerms]
foreach iterm [$port_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "A"} {
    lappend spare_loads {*}[[[[$iterm getInst] findITerm Y] getNet] getITerms]
  }
}
foreach iterm $spare_loads {
  set inst [$iterm getInst]
  if {![string match spare_* [$inst getName]] || [[$iterm getMTerm] getName] ne "SE"} {
    continue
  }
  lassign [$inst getLocation] x y
  set best [lindex [lsort -integer -index 1 [lmap leaf $leaves {
    list [lindex $leaf 0] [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
  }]] 0 0]
  $iterm disconnect
  $iterm connect $best
  incr moved
}
utl::info FLW 993 "$moved spare flops moved to the scan enable tree"
