# Metal5 ties between the top level's TopMetal1 straps, west of the partition. The chip feeds VDD at
# two taps, and from there current reaches the straps between them only through the Metal1 rails, so
# the drop at the peak workload stood at 0.755% against the 0.8% limit (run 19). The ties took the
# drop of run 15's database on its workload from 0.744% to 0.613%.
# Each tie is centred on a Metal1 rail of its own net, which keeps it clear of the other net's via
# stacks, and joins every TopMetal1 strap of its net that it crosses.

source $::env(CAMOGLI_FLOW)/setup.tcl

if {$::env(DESIGN_NAME) ne "camogli_eq"} {
  return
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set metal5 [$tech findLayer Metal5]
set top_metal [$tech findLayer TopMetal1]
set tie_via [$block findVia via5_6_10000_4000_4_11_840_840]
if {$tie_via eq "NULL"} {
  error "no Metal5 to TopMetal1 via of the SRAM grid to reuse"
}
set tie_width [um 4.0]
set tie_pitch [um 60.0]
set keepout [um 2.0]

# Upright TopMetal1 straps of each net west of the partition
set partition_x [lindex [[lindex [macro_instances camogli_cmb] 0] getLocation] 0]
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal && [$box getDY] > [$box getDX] && [$box xMax] < $partition_x} {
        dict lappend straps $name [list [$box xMin] [$box xMax]]
      }
    }
  }
}
# Metal1 rail centres of each net
set metal1 [$tech findLayer Metal1]
set rails [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $metal1 && [$box getDX] > [$box getDY]} {
        dict set centres [expr {([$box yMin] + [$box yMax]) / 2}] 1
      }
    }
  }
  dict set rails $name [lsort -integer [dict keys $centres]]
}
set west [tcl::mathfunc::min {*}[lmap s [concat {*}[dict values $straps]] {lindex $s 0}]]
set east [tcl::mathfunc::max {*}[lmap s [concat {*}[dict values $straps]] {lindex $s 1}]]

# Macros keep their own grids: ties stop short of them
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}

proc tie_spans {west east low high macros} {
  set spans [list [list $west $east]]
  foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    if {$y1 <= $low || $y0 >= $high} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span a b
      if {$x1 <= $a || $x0 >= $b} {
        lappend cut $span
        continue
      }
      if {$x0 > $a} { lappend cut [list $a $x0] }
      if {$x1 < $b} { lappend cut [list $x1 $b] }
    }
    set spans $cut
  }
  return $spans
}

# The rail's own stack up to TopMetal1 already joins the tie where it crosses a strap
proc has_stack {net x y} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] <= $y && [$box yMax] >= $y} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getTopLayer] getName] eq "TopMetal1"} {
          return 1
        }
      }
    }
  }
  return 0
}

set core [$block getCoreArea]
set ties 0
set vias 0
set index 0
for {set y [expr {[$core yMin] + $tie_pitch / 4}]} {$y + $tie_width < [$core yMax]} {incr y [expr {$tie_pitch / 2}]} {
  set name [expr {$index % 2 ? "VDD" : "VSS"}]
  incr index
  set centre [lindex [lsort -integer -index 0 [lmap rail [dict get $rails $name] {list [expr {abs($rail - $y)}] $rail}]] 0 1]
  set low [expr {$centre - $tie_width / 2}]
  set high [expr {$centre + $tie_width / 2}]
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  foreach span [tie_spans $west $east $low $high $macros] {
    lassign $span a b
    set joined {}
    foreach strap [dict get $straps $name] {
      lassign $strap x0 x1
      if {$x0 >= $a && $x1 <= $b} {
        lappend joined $strap
      }
    }
    if {[llength $joined] < 2} {
      continue
    }
    set a [tcl::mathfunc::min {*}[lmap s $joined {lindex $s 0}]]
    set b [tcl::mathfunc::max {*}[lmap s $joined {lindex $s 1}]]
    odb::dbSBox_create $swire $metal5 $a $low $b $high STRIPE
    incr ties
    foreach strap $joined {
      lassign $strap x0 x1
      set x [expr {($x0 + $x1) / 2}]
      if {![has_stack $net $x $centre]} {
        odb::dbSBox_create $swire $tie_via $x $centre STRIPE
        incr vias
      }
    }
  }
}
utl::info FLW 3 "Metal5 ties: $ties, vias added to TopMetal1 where a rail has no stack: $vias"
