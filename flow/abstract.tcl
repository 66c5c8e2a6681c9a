# Abstract views of the partition: its LEF and one Liberty corner a session (CORNERS holds one).
# The views are timed from the flow's SDC read without its driving cell, since write_timing_model
# counts the clock port's driving cell into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stem $::env(ABSTRACT_SOURCE)
set stage [string index $stem 0]
read_db $::env(RESULTS_DIR)/$stem.odb
source $::env(CAMOGLI_FLOW)/layer_rc.tcl

# Before placement the partition's inputs still drive their whole nets, 11.5 pF on rst_n, which no
# driver at the top can take and which stops the top's timing-driven placement in repair. So the
# ports are buffered here as placement will buffer them, in this session only.
# A routed database is timed on sign-off's extraction at the view's corner (ABSTRACT_SPEF)
if {$stage < 3} {
  buffer_ports -inputs
} elseif {$stage >= 6} {
  if {![info exists ::env(ABSTRACT_SPEF)] || ![file exists $::env(ABSTRACT_SPEF)]} {
    utl::error FLW 2 "a view of a routed database needs sign-off's SPEF of its corner in ABSTRACT_SPEF"
  }
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

set sdc_views 1
set clock_tree_built [expr {$stage >= 4}]
source $::env(CAMOGLI_SDC)
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# The views hold the tree's insertion delay in their arcs. The top level balances its own tree
# against it, so the mean arrival at the registers is written out as well.
foreach corner $::env(CORNERS) {
  write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
  set latency [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.latency w]
  puts $latency [format %.3f [mean_clock_arrival clk $corner]]
  close $latency
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
