# Partition's clock gate beside the partition's clock pin (sourced after global placement)

set block [ord::get_db_block]
# At the top, after global placement, the clock gate that drives the partition's clock pin is moved
# beside that pin, just outside the partition's keep-out, for detailed placement to legalize. Left
# to the placer, it went 1.7 mm west towards its enable's register in release 1.1's top (run 37):
# over the long wire to the pin its output slew was 0.70 ns, the tree's estimate of the partition's
# clock came 0.55 ns early at the gate, and in flat timing the partition's registers were clocked
# 1.25 ns after the top's. The gate is found as flow/sram_clock.tcl finds it: the clock gate cell
# that drives the block's clock pin.
set cmb [$block findInst u_cmb]
set gate NULL
if {$cmb ne "NULL"} {
  foreach iterm [[[$cmb findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
}
if {$gate ne "NULL"} {
  set pin [[$cmb findITerm clk] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {[[$cmb getBBox] xMin] - [um 20.0] - [um 2.0] - [[$gate getMaster] getWidth]}]
  set dbu [$block getDbUnitsPerMicron]
  set placed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_y < [$box yMin] || $pin_y >= [$box yMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    $gate setOrient [$row getOrient]
    $gate setLocation $x [$box yMin]
    $gate setPlacementStatus PLACED
    puts "clock gate [$gate getName] at [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double([$box yMin]) / $dbu}]] um, beside [$cmb getName]/clk"
    set placed 1
    break
  }
  if {!$placed} {
    utl::error FLW 9213 "No row beside [$cmb getName]/clk for [$gate getName]."
  }
}
