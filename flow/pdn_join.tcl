# Ground join between the two levels. pdngen doesn't reach into the partition's abstract, and no
# TopMetal2 is used, so horizontal TopMetal1 bridges run from the top level's last ground strap onto the
# partition's ground strap along its west edge, one every strap pitch.
source $::env(CAMOGLI_FLOW)/taps.tcl

if {$::env(DESIGN_NAME) ne "camogli_eq"} {
  return
}
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
set ground [$block findNet VSS]

set partition [lindex [macro_instances camogli_cmb] 0]
set edge_pin {}
foreach mpin [[[$partition getMaster] findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[$box getTechLayer] eq $layer && [$box xMin] == 0} {
      set edge_pin $box
    }
  }
}
if {$edge_pin eq ""} {
  error "the partition has no ground strap on TopMetal1 along its west edge"
}
set partition_x [lindex [$partition getLocation] 0]
set bridge_end [expr {$partition_x + [$edge_pin xMax]}]

set strap_end 0
foreach swire [$ground getSWires] {
  foreach box [$swire getWires] {
    if {[$box getTechLayer] eq $layer && [$box xMax] < $partition_x && [$box xMax] > $strap_end} {
      set strap_end [$box xMax]
      set strap_start [$box xMin]
    }
  }
}
if {!$strap_end} {
  error "no top-level ground strap on TopMetal1 west of the partition"
}

set height [$block getDieArea]
set bridge_width [um 10.0]
set swire [lindex [$ground getSWires] 0]
for {set y [um [expr {$::strap_pitch / 2}]]} {$y + $bridge_width < [$height yMax]} {incr y [um $::strap_pitch]} {
  odb::dbSBox_create $swire $layer $strap_start $y $bridge_end [expr {$y + $bridge_width}] STRIPE
}
puts "ground bridges from x [expr {$strap_start / 1000.0}] to [expr {$bridge_end / 1000.0}] um"

# The partition's supply straps, repeated on the top level's nets as its own TopMetal1 pins, so that the
# block's abstract carries VDD_CMB and the ground over the east as well
foreach name {VDD_CMB VSS} {
  set net [$block findNet $name]
  set net_wire [lindex [$net getSWires] 0]
  if {$net_wire eq ""} {
    set net_wire [odb::dbSWire_create $net ROUTED]
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  foreach mpin [[[$partition getMaster] findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      set x0 [expr {$partition_x + [$box xMin]}]
      set x1 [expr {$partition_x + [$box xMax]}]
      set y0 [expr {max([$box yMin], 0)}]
      set y1 [expr {min([$box yMax], [$height yMax])}]
      odb::dbSBox_create $net_wire $layer $x0 $y0 $x1 $y1 STRIPE
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
      $bpin setPlacementStatus FIRM
    }
  }
}

source $::env(CAMOGLI_FLOW)/pdn_ties.tcl
