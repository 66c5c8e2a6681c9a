# Partition's clock gate beside the partition's clock pin (sourced after global placement)

set block [ord::get_db_block]
# At the top, after global placement, the partition's clock gate is moved beside the partition's
# clock pin, just outside its keep-out, for detailed placement to legalize. Left to the placer, it
# went 1.7 mm west towards its enable's register in release 1.1's top (run 37): over the long wire to
# the pin its output slew was 0.70 ns, the tree's estimate of the partition's clock came 0.55 ns early
# at the gate, and in flat timing the partition's registers were clocked 1.25 ns after the top's.
set gate [$block findInst u_cmb_clock_gate.u_cell]
set cmb [$block findInst u_cmb]
if {$gate ne "NULL" && $cmb ne "NULL"} {
  set pin [[$cmb findITerm clk] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$gate getMaster] getWidth]
  set placed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_y < [$box yMin] || $pin_y >= [$box yMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x [expr {[[$cmb getBBox] xMin] - [um 20.0] - [um 2.0] - $width}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    $gate setOrient [$row getOrient]
    $gate setLocation $x [$box yMin]
    $gate setPlacementStatus PLACED
    set dbu [$block getDbUnitsPerMicron]
    puts "clock gate [$gate getName] at [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double([$box yMin]) / $dbu}]] um, beside [$cmb getName]/clk"
    set placed 1
    break
  }
  if {!$placed} {
    utl::error FLW 9213 "No row beside [$cmb getName]/clk for [$gate getName]."
  }
}
