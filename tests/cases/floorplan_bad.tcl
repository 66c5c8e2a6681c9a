# A partition floorplan with four known faults, for the floorplan check to find
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

proc find_bank {block index} {
  set bank [$block findInst "u_memory.g_bank\\\[$index\\\].u_bank/u_macro"]
  if {$bank eq "NULL"} {
    error "bank $index not found"
  }
  return $bank
}

proc keepouts_of {block inst} {
  set box [$inst getBBox]
  set found {}
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      lappend found $blockage
    }
  }
  if {$found eq {}} {
    error "[$inst getName] has no keep-out"
  }
  return $found
}

# South-row bank turned to face the edge
set bank [find_bank $block 5]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation $x $y

# Keep-out of bank 0 removed
foreach blockage [keepouts_of $block [find_bank $block 0]] {
  odb::dbBlockage_destroy $blockage
}

# Keep-out of bank 3 narrowed to 10 um on its south pin edge
set bank [find_bank $block 3]
set blockage [lindex [keepouts_of $block $bank] 0]
set area [$blockage getBBox]
set x0 [$area xMin]
set x1 [$area xMax]
set y1 [$area yMax]
odb::dbBlockage_destroy $blockage
set y0 [expr {[[$bank getBBox] yMin] - 10 * [$block getDbUnitsPerMicron]}]
odb::dbBlockage_create $block $x0 $y0 $x1 $y1

# Command valid pin moved to the north edge
set north [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
place_pin -pin_name cmd_valid -layer Metal2 -location [list 400 $north] -pin_size {0.3 0.6}

write_db $::env(BAD_ODB)
