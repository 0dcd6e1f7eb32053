# Constant outputs (apb_prdata's unused bits) were driven from one tie in the register
# block, at the spine's east end, through a BUFx2 each, with 500 um of wire to the west edge
# (680 ps of slew, top-signoff-r4). Repair leaves them, since its timer holds a tied net
# constant. Each such port gets a tie of its own beside its pin.
set block [ord::get_db_block]

proc tie_behind {iterm} {
  while {$iterm ne "NULL"} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return "NULL"
    }
    set upstream [[$inst findITerm A] getNet]
    if {$upstream eq "NULL"} {
      return "NULL"
    }
    set iterm "NULL"
    foreach candidate [$upstream getITerms] {
      if {[$candidate isOutputSignal]} {
        set iterm $candidate
      }
    }
  }
  return "NULL"
}

set tied 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set tie [tie_behind $driver]
  if {$tie eq "NULL"} {
    continue
  }
  set port_tie [odb::dbInst_create $block [$tie getMaster] port_tie_$tied]
  set port_net [odb::dbNet_create $block port_tie_${tied}_net]
  $bterm disconnect
  $bterm connect $port_net
  foreach iterm [$port_tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $port_net
    }
  }
  set pin_box [$bterm getBBox]
  $port_tie setLocation [$pin_box xMin] [$pin_box yMin]
  $port_tie setPlacementStatus PLACED
  remove_unloaded $net
  incr tied
}
utl::info FLW 994 "$tied constant outputs tied at their pins"
