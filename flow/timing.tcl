# Timing of a saved database in one sign-off mode, at both corners, from placement estimates. From the
# clock tree on, the clocks are propagated and the port budgets follow the tree.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(CAMOGLI_FLOW)/layer_rc.tcl

# After global routing, from a global route of its own, since parasitics can't be estimated from the
# saved guides (GRT-0008)
if {[string match 5_1_grt* [file tail $::env(CHECK_ODB)]]} {
  source $::env(CAMOGLI_FLOW)/route.tcl
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set clock_tree_built [expr {[string index [file tail $::env(CHECK_ODB)] 0] >= 4}]
read_sdc $::env(CHECK_SDC)

foreach corner {slow fast} {
  set setup [sta::worst_slack -scene $corner -max]
  set tns [sta::total_negative_slack -scene $corner -max]
  set hold [sta::worst_slack -scene $corner -min]
  puts [format "TIMING %s %s setup WNS %.3f TNS %.3f hold WNS %.3f" [file tail $::env(CHECK_SDC)] $corner $setup $tns $hold]
}
report_checks -scenes slow -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {fanout capacitance slew input_pin} -digits 3
report_checks -scenes fast -path_delay min -group_path_count 3 -fields {slew input_pin} -digits 3

if {$clock_tree_built} {
  report_clock_skew

  # Spread of the registers' clock arrivals about their mean, at the slow corner
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set cell [get_property [$pin instance] ref_name]
    if {$path ne "NULL" && ![string match *lgcp* $cell] && ![string match RM_IHPSG13_* $cell]} {
      lappend arrivals [list [expr {[$path arrival] * 1e9}] [get_full_name $pin]]
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  puts [format "CLOCK ARRIVAL %d registers, mean %.3f ns, earliest %.3f (%s), latest %.3f (%s)" \
    [llength $arrivals] $mean $earliest $earliest_pin $latest $latest_pin]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
