# Ahead of the pin placement at placement (PRE_IO_PLACEMENT_TCL), once the grid is built: where a
# TopMetal1 supply strap crosses the row rail at the north or south edge, the grid drops a via stack
# from Metal1 to TopMetal1 whose Metal2 pad reaches the die edge, and a pin there shorts to the supply
# (run 14: 14 shorts at the top). The placer keeps pins 2 um clear of every such strap.
set block [ord::get_db_block]
set strap_ranges {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      dict set strap_ranges [format "%.2f-%.2f" [expr {max(0.0, [ord::dbu_to_microns [$box xMin]] - 2.0)}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + 2.0}]] 1
    }
  }
}
if {![dict size $strap_ranges]} {
  utl::error FLW 9220 "No TopMetal1 supply strap found ahead of pin placement."
}
set excludes {}
foreach range [dict keys $strap_ranges] {
  lappend excludes -exclude top:$range -exclude bottom:$range
}
set ::env(PLACE_PINS_ARGS) $excludes
utl::report "Pins kept clear of [dict size $strap_ranges] TopMetal1 supply straps on the north and south edges"
