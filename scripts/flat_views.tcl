# The top's hand-off timing views, one corner a session, written by write_timing_model from flat
# timing of both levels on their sign-off netlists and each level's sign-off SPEF of the corner:
# CORNER=slow LIB=build/.../camogli_eq_slow.lib sta -exit -no_init scripts/flat_views.tcl
# The flow's own views of the top read the partition through its Liberty views, which are timed with
# ideal slews at the partition's pins; the top drives some of them slowly (the partition's clock from
# its clock gate, rst_n and test_mode at about 0.6 ns at slow), and its clock tree and the setup of
# those ports then read 0.05 to 0.11 ns off flat timing (run 26). Timed flat, the partition's own
# cells see the slews that the top gives them.

proc fail {message} {
  puts "FLAT VIEWS ERROR: $message"
  exit 1
}

foreach name {CORNER LIB TOP_SIGNOFF CMB_SIGNOFF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {slow typ fast}} {
  fail "CORNER must be slow, typ or fast"
}
source [file dirname [info script]]/flat_design.tcl
if {[catch {read_signoff_runs $corner $::env(TOP_SIGNOFF) $::env(CMB_SIGNOFF)} message]} {
  fail $message
}

# The SDC without its driving cell (as flow/abstract.tcl reads it for the partition's views) and
# without its output load, clocks propagated from the ports with no source latency
set sdc_views 1
set sdc_views_unloaded 1
set clock_tree_built 1
if {[catch {source constraints/camogli_eq.sdc} message]} {
  fail "reading constraints/camogli_eq.sdc: $message"
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir [file dirname $::env(LIB)]
file delete -force $::env(LIB)
if {[catch {write_timing_model -library_name camogli_eq -cell_name camogli_eq $::env(LIB)} message]} {
  fail "write_timing_model: $message"
}
if {![file exists $::env(LIB)] || [file size $::env(LIB)] == 0} {
  fail "write_timing_model wrote no $::env(LIB)"
}
puts "FLAT VIEWS WRITTEN: $corner $::env(LIB)"
exit 0
