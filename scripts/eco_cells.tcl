# Cells of an ECO's database that its start database lacks, with their places, and the macros' boxes,
# as CSV for scripts/eco_cells_png.py
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_ODB)
set start {}
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set start [$inst getName] 1
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out [open $::env(OUT_CSV) w]
puts $out "kind,name,master,x0,y0,x1,y1"
set die [$block getDieArea]
puts $out "die,,,[expr {[$die xMin] / $micron}],[expr {[$die yMin] / $micron}],[expr {[$die xMax] / $micron}],[expr {[$die yMax] / $micron}]"
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {![dict exists $start [$inst getName]] && [$master getType] ne "CORE_SPACER"} {
    set kind new
    incr added
  } else {
    continue
  }
  puts $out [join [list $kind [$inst getName] [$master getName] [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]] ,]
}
close $out
puts "ECO CELLS: $added new cells"
