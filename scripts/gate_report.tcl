# Clock tree through the clock gates of one level in func mode at one corner:
# LEVEL=camogli_eq CORNER=slow sta -exit -no_init scripts/gate_report.tcl

source [file dirname [info script]]/flat_design.tcl

proc fail {message} {
  puts "GATE REPORT ERROR: $message"
  puts "GATE REPORT FAIL: $::label"
  exit 1
}

set level [setting LEVEL ""]
set corner [setting CORNER ""]
set label "$level func $corner"
if {$level ni {camogli_eq camogli_cmb} || $corner ni {slow fast}} {
  fail "LEVEL must be camogli_eq or camogli_cmb and CORNER slow or fast"
}

# Files
set corner_name [flat_corner_name $corner]
set build [setting GATE_BUILD build]
# Sign-off exports the final netlist from eco/6_final.odb with the antenna diodes, which the flow's
# eco/6_final.v leaves out. The SPEF names them, and sta drops the parasitics of every net whose
# diode it cannot find (clk_early in the partition reads 47 ps early at slow), so sign-off's is taken.
set signoff $build/signoff/$level
if {$level eq "camogli_eq"} {
  set signoff [setting TOP_SIGNOFF $signoff]
}
set netlist [setting NETLIST $signoff/layout/final.v]
set spef [setting SPEF $signoff/parasitics/$corner_name.spef]
set sdc [setting SDC constraints/$level.func.sdc]
set csv_file [setting CSV build/gates/$level.$corner.csv]
set libraries [flat_libraries $corner]
if {$level eq "camogli_eq"} {
  lappend libraries [setting CMB_LIB $build/flow/camogli_cmb/results/ihp-sg13g2/camogli_cmb/eco/camogli_cmb_$corner.lib]
}
set files [concat $libraries $netlist $spef $sdc]
set test_case [setting GATE_CASE ""]
if {$test_case ne ""} {
  lappend files $test_case
}
foreach file $files {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
puts "netlist $netlist"
puts "parasitics $spef"

# Design and parasitics
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $netlist
  link_design $level
} message]} {
  fail "reading the design: $message"
}

# Parasitics; any warning of the reader fails the run
sta::redirect_string_begin
set spef_error [catch {read_spef $spef} message]
set spef_log [string trim [sta::redirect_string_end]]
if {$spef_error} {
  fail "reading the parasitics: $message"
}
if {$spef_log ne ""} {
  fail "reading the parasitics: [lindex [split $spef_log "\n"] 0]"
}

# Constraints of the func mode, with propagated clocks from the final layout
set clock_tree_built 1
if {[catch {source $sdc} message]} {
  fail "reading $sdc: $message"
}
set_propagated_clock [all_clocks]
if {$test_case ne ""} {
  puts "TEST CASE $test_case"
  if {[catch {source $test_case} message]} {
    fail "reading $test_case: $message"
  }
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [lrange [split [sta::redirect_string_end] "\n"] 1 end] {
  set name [string trim $line]
  if {$name ne "" && ![string match "Found *" $name]} {
    lappend unannotated $name
  }
}

# Clock tree tracing
set gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set ns 1e9
set errors {}

proc ns_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    lappend ::errors "[get_full_name $pin]: $property is '$value', not a time"
    return ""
  }
  return $value
}

proc is_clock_sink {pin} {
  if {[get_property $pin is_register_clock]} {
    return 1
  }
  foreach edge [get_timing_edges -from $pin] {
    if {[$edge role] in {setup hold recovery removal}} {
      return 1
    }
  }
  return 0
}

proc net_loads {driver} {
  if {[get_ports -quiet [get_full_name $driver]] ne ""} {
    set net [get_nets -quiet [get_full_name $driver]]
  } else {
    set net [get_nets -quiet -of_objects $driver]
  }
  if {$net eq "" || $net eq "NULL"} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# The sink's rise arrival less the time of the clock edge that launched it, so an inverted sink
# takes its latency from the falling edge
proc sink_latency {pin clock inverted} {
  set arrival [ns_value $pin arrival_max_rise]
  if {$arrival eq ""} {
    return ""
  }
  set clocks [lmap one [get_property $pin clocks] {get_name $one}]
  if {$clocks ne [list $clock]} {
    lappend ::errors "[get_full_name $pin]: reached by clocks {$clocks}, traced from $clock"
    return ""
  }
  set edge [lindex [[get_clocks $clock] waveform] [expr {$inverted % 2}]]
  return [expr {$arrival - $edge * $::ns}]
}

# Walk from the clock's sources through buffers and inverters; a gate's CLK opens a new group at
# its GCLK. Returns {group {sink latency ...}} and fills ::gate_clock, ::gate_parent.
proc trace_clock {clock} {
  set groups [dict create ungated {}]
  set work {}
  foreach source [get_property [get_clocks $clock] sources] {
    lappend work [list $source ungated 0]
  }
  set seen {}
  while {[llength $work] > 0} {
    set work [lassign $work item]
    lassign $item driver group inverted
    set loads [net_loads $driver]
    if {[llength $loads] > 0 && [lsearch -exact $::unannotated [get_full_name $driver]] >= 0} {
      lappend ::errors "[get_full_name $driver]: clock $clock driver without parasitics"
    }
    foreach pin $loads {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set instance [$pin instance]
      set cell [get_property $instance ref_name]
      set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
      set instance_name [get_full_name $instance]
      if {[llength [get_pins -quiet -of_objects $instance -filter "direction == output"]] == 0} {
        dict incr ::passive_loads $clock
      } elseif {$cell in $::gate_cells} {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
          lappend ::errors "$name: clock $clock reaches the gate's [get_property $pin lib_pin_name] pin"
          continue
        }
        dict set ::gate_clock $instance_name $clock
        dict set ::gate_parent $instance_name $group
        dict set groups $instance_name {}
        lappend work [list [get_pins $instance_name/GCLK] $instance_name $inverted]
      } elseif {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        set invert [get_property $lib_cell is_inverter]
        foreach output [get_pins -of_objects $instance -filter "direction == output"] {
          lappend work [list $output $group [expr {$inverted + $invert}]]
        }
      } elseif {[is_clock_sink $pin]} {
        dict lappend groups $group $name [sink_latency $pin $clock $inverted]
        dict set ::traced_sinks $name 1
      } else {
        lappend ::errors "$name ($cell): clock $clock reaches a pin that is neither a clock pin, a buffer, an inverter nor a clock gate"
      }
    }
  }
  return $groups
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

# Worst enable slack of a gate, setup (max) or hold (min); empty when nothing constrains it
proc enable_slack {gate side} {
  set worst ""
  foreach end [find_timing_paths -to [get_pins $gate/GATE] -path_delay $side -group_path_count 1 \
    -endpoint_path_count 1] {
    if {[$end is_unconstrained]} continue
    set slack [expr {[$end slack] * $::ns}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set gate_clock {}
set latency_lists {}
set passive_loads {}
set traced_sinks {}
set gate_parent {}
set rows {}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clocks] == 0} {
  fail "$sdc defines no clock"
}
foreach clock $clocks {
  set groups [trace_clock $clock]
  set sinks 0
  dict for {group members} $groups {
    incr sinks [expr {[llength $members] / 2}]
  }
  if {$sinks == 0} {
    lappend errors "clock $clock reaches no register or macro clock pin"
    continue
  }
  dict for {group members} $groups {
    set latencies [dict values $members]
    if {"" in $latencies} continue
    if {[llength $latencies] == 0} {
      if {$group ne "ungated"} {
        lappend errors "$group: clock gate of $clock without a register or macro clock pin behind it"
      }
      dict set rows $clock $group {0 - - - - - - - -}
      continue
    }
    dict set rows $clock $group [concat [statistics $latencies] - - - - -]
    dict set latency_lists $clock $group $latencies
  }
}

# Every register and every clock gate of the netlist must sit on a clock's tree
set missed {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $traced_sinks [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
if {[llength $missed] > 0} {
  lappend errors "[llength $missed] register clock pins on no clock's tree, first [lindex $missed 0]"
}
foreach instance [get_cells -quiet -hierarchical * -filter "ref_name =~ sg13g2_*lgcp_1"] {
  set name [get_full_name $instance]
  if {[get_property $instance ref_name] in $gate_cells && ![dict exists $gate_clock $name]} {
    lappend errors "$name: clock gate on no clock's tree"
  }
}

# Skew to the ungated sinks and enable timing of each gate
dict for {gate clock} $gate_clock {
  if {![dict exists $rows $clock $gate]} continue
  lassign [dict get $rows $clock $gate] count low mean high
  set skew -
  set pair_skew -
  if {$count > 0 && [dict exists $latency_lists $clock ungated]} {
    lassign [dict get $rows $clock ungated] other_count other_low other_mean other_high
    set skew [expr {$mean - $other_mean}]
    set pair_skew [expr {max($high - $other_low, $other_high - $low)}]
  }
  set clock_arrival [ns_value [get_pins $gate/CLK] arrival_max_rise]
  set setup [enable_slack $gate max]
  set hold [enable_slack $gate min]
  foreach {side slack} [list setup $setup hold $hold] {
    if {$slack eq ""} {
      lappend errors "$gate: enable $side unconstrained"
    } elseif {$slack < 0} {
      lappend errors [format "%s: enable %s slack %.3f ns is negative" $gate $side $slack]
    }
  }
  dict set rows $clock $gate [list $count $low $mean $high $skew $pair_skew $clock_arrival $setup $hold]
  report_checks -to [get_pins $gate/GATE] -path_delay min_max -format full_clock_expanded -digits 3
}

# Table and CSV
proc cell {value} {
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  return $value
}

file mkdir [file dirname $csv_file]
set csv [open $csv_file w]
puts $csv "clock,group,sinks,min_ns,mean_ns,max_ns,skew_to_ungated_ns,enable_setup_slack_ns,enable_hold_slack_ns,worst_pair_skew_ns,gate_clock_arrival_ns,parent"
set row_format "%-6s %-28s %6s %7s %7s %7s %8s %8s %8s %8s %8s"
puts "\nClock arrival (propagated latency, rise, max) in ns, $label"
puts [format $row_format clock group sinks min mean max skew pair gate_clk setup hold]
foreach clock $clocks {
  if {![dict exists $rows $clock]} continue
  dict for {group values} [dict get $rows $clock] {
    lassign $values count low mean high skew pair_skew clock_arrival setup hold
    set parent [expr {[dict exists $gate_parent $group] ? [dict get $gate_parent $group] : "-"}]
    set cells [lmap value [list $low $mean $high $skew $pair_skew $clock_arrival $setup $hold] {cell $value}]
    puts [format $row_format $clock $group $count {*}$cells]
    puts $csv [join [list $clock $group $count {*}[lrange $cells 0 3] {*}[lrange $cells 6 7] {*}[lrange $cells 4 5] $parent] ,]
  }
  if {[dict exists $passive_loads $clock]} {
    puts "$clock: [dict get $passive_loads $clock] loads without an output (antenna diodes) left out"
  }
  if {[lsearch -exact [dict values $gate_clock] $clock] < 0} {
    puts "$clock: no clock gate on $level, ungated sinks only"
  }
}
close $csv
puts "CSV $csv_file"

if {[llength $errors] > 0} {
  foreach error [lsort -unique $errors] {
    puts "GATE REPORT ERROR: $error"
  }
  puts "GATE REPORT FAIL: $label, [llength [lsort -unique $errors]] errors"
  exit 1
}
puts "GATE REPORT PASS: $label, [dict size $gate_clock] clock gates"
exit 0
