# ECO stage on the routed database: timing and design rules repaired on sign-off's extracted parasitics,
# the touched nets routed again, fill put back. The result is 6_1_fill.odb of the eco
# variant, which the flow's final report and GDS steps then take as usual.
#
# The detailed router takes some nets far round the SRAM columns where global routing had them
# short, so the repairs at global route never see their real load (run 09). Here they do.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set_propagated_clock [all_clocks]
# Sign-off's own extraction of the routed database, a SPEF a corner. Placement is then named as the
# source of estimates, so that the nets that the repairs make or change are estimated from placement
# while every other net keeps its extracted parasitics. (Estimates made before the SPEF is read stop
# repair_design with EST-0104; with no source named, new nets get no wire at all, EST-0027.)
read_spef -corner slow $::env(RESULTS_DIR)/6_0_eco_in.slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_0_eco_in.fast.spef
est::set_parasitics_src placement

set block [ord::get_db_block]

proc eco_figures {when} {
  utl::report [format "ECO %s: setup WNS %s ns, TNS %s ns; hold WNS %s ns; slew %d, capacitance %d pins over" \
    $when [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Where each instance stands and what each net joins, to find what the repairs change
proc snapshot {} {
  set places {}
  set joins {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set joins [$net getName] [lsort $pins]
  }
  return [list $places $joins]
}

# Chains of more than most rebuffer cells in a row, each driving only the next, are removed and
# setup is repaired again by sizing: setup repair can string dozens of them on a side path (run 34).
proc remove_rebuffer_chains {most} {
  set block [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [file tail [$inst getName]]]} {
      continue
    }
    # a chain starts where the input's driver is no rebuffer cell
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {[string match rebuffer* [file tail $driver]]} {
      continue
    }
    set chain [list [$inst getName]]
    set cell $inst
    while {1} {
      set loads [lsearch -all -inline -not [lmap iterm [[[$cell findITerm X] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : ""}}] ""]
      if {[llength $loads] != 1 || ![string match rebuffer* [file tail [[lindex $loads 0] getName]]]} {
        break
      }
      set cell [lindex $loads 0]
      lappend chain [$cell getName]
    }
    if {[llength $chain] > $most} {
      lappend chains $chain
    }
  }
  set names [concat {*}$chains]
  utl::report "ECO: [llength $chains] chains of more than $most rebuffer cells, [llength $names] cells removed"
  if {[llength $names]} {
    # remove_buffers with no cell would take every buffer, the clock tree's too
    if {[llength [get_cells $names]] != [llength $names]} {
      utl::error FLW 9212 "ECO: the rebuffer chains' cells are not all found"
    }
    remove_buffers {*}$names
    eco_figures "after removing rebuffer chains"
    repair_timing -setup -verbose -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal
  }
}

# Useful skew: a flip-flop whose D misses the setup margin gets its clock later through up to
# four sg13g2_buf_1 ahead of its clock pin, one at a time, while the paths that it launches keep the
# margin and its D keeps the hold margin, each with 0.15 ns to spare for the next buffer. At the top
# the worst trellis endpoints are the high bits of path metrics, whose own paths end after the few
# last bits of the compare (run 36: -0.114 ns at g_butterfly[6].old0[29], whose Q paths had 2.9 ns).
proc skew_late_endpoints {margin hold_margin} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin -format end
  set text [sta::redirect_string_end]
  set buffers 0
  set registers 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/D\s+\(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+} $line -> name]} {
      continue
    }
    set escaped [string map {[ \\[ ] \\]} $name]
    set inst [$block findInst $escaped]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set before [get_property [get_pins $escaped/D] slack_max]
    set plain [regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]
    # A flip-flop that an earlier round skewed has its buffers already: the count goes on from them
    # (run 40's second round stopped on a buffer name that its first round had made; the routed
    # database names the buffers' nets with a suffix "_net")
    set first 0
    while {$first < 4 && ([$block findInst "${plain}_skew_$first"] ne "NULL" || \
        [$block findNet "${plain}_skew_$first"] ne "NULL")} {
      incr first
    }
    set added 0
    for {set k $first} {$k < 4} {incr k} {
      set setup [get_property [get_pins $escaped/D] slack_max]
      set hold [get_property [get_pins $escaped/D] slack_min]
      set launch [get_property [get_pins $escaped/Q] slack_max]
      if {$setup >= $margin || $launch < $margin + 0.15 || $hold < $hold_margin + 0.15} {
        break
      }
      set net [odb::dbNet_create $block "${plain}_skew_$k"]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "${plain}_skew_$k"]
      if {$net eq "NULL" || $buffer eq "NULL"} {
        utl::error FLW 9212 "ECO: useful skew buffer or net ${plain}_skew_$k exists already"
      }
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $net
      [$buffer findITerm X] connect $net
      $buffer setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
      $buffer setPlacementStatus PLACED
      incr added
    }
    if {$added} {
      incr registers
      incr buffers $added
      utl::report [format "ECO: %s clocked later through %d buffers, setup %.3f ns before, %.3f ns after" \
        $name $added $before [get_property [get_pins $escaped/D] slack_max]]
    }
  }
  utl::report "ECO: useful skew at $registers registers, $buffers buffers"
}

eco_figures "before"
remove_fillers
lassign [snapshot] places_before joins_before

global_route -start_incremental
# Clock gates whose registers come late on sign-off's extraction are fed from earlier on their branch
# (flow/clock_gates.tcl). The tree step judges them on placement estimates and saw about half of the
# partition's read_data lateness (0.523 ns after the mean at sign-off, run 35).
if {[env_var_exists_and_non_empty ECO_GATE_SKEW]} {
  source /opt/signoff/sdc.tcl
  source $::env(CAMOGLI_FLOW)clock_gates.tcl
  refeed_late_gates clk slow $::env(ECO_GATE_SKEW) $::env(ECO_GATE_AIM)
  eco_figures "after feeding late clock gates"
}
# The margins allow for the routes of new nets, which are estimated on straight lines here
# A second round takes the nets that the first one made
repair_design -verbose -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)
eco_figures "after repair_design"
repair_design -verbose -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)
eco_figures "after the second repair_design"
# Drivers that repair_design leaves over their capacitance limit take the next larger drive of
# their own cell (a buf_1 left at 344 fF for 300 in a trial of the partition)
for {set round 0} {$round < 3 && [sta::max_capacitance_violation_count] > 0} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {![regexp {^(\S+)/\S+\s.*\(VIOLATED\)} $line -> name]} {
      continue
    }
    # the database keeps the brackets of a flattened name escaped, the report not
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
    }
    if {$inst eq "NULL"} {
      utl::warn FLW 9211 "ECO: no instance $name for a capacitance violation"
      continue
    }
    if {![regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> base drive]} {
      continue
    }
    foreach larger {2 4 8 16} {
      if {$larger > $drive && [[ord::get_db] findMaster ${base}_$larger] ne "NULL"} {
        replace_cell $name ${base}_$larger
        utl::report "ECO: $name $base from drive $drive to $larger, over its capacitance limit"
        break
      }
    }
  }
}
eco_figures "after sizing capacitance violators"
# Setup is repaired with the test ports held at 0, as the functional modes hold them. With them free,
# the flow's SDC times the partition's scan_en pin at a quarter period, which no sizing meets, and
# repair stopped there with the trellis 18 ps short (run 21). Shift runs at 40 ns.
set_case_analysis 0 [get_ports {test_mode scan_en}]
eco_figures "with the test ports at 0"
# Useful skew comes first, while every net still has sign-off's parasitics: after repair, the
# changed nets are timed on estimates, which read the trellis 0.26 ns kinder than sign-off, and the
# step then found one flip-flop short of the margin (run 36)
if {[env_var_equals ECO_USEFUL_SKEW 1]} {
  skew_late_endpoints $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
  eco_figures "after useful skew"
}
# Setup by sizing and pin swaps only, unless ECO_SETUP_BUFFERS is 1: a new or merged net is timed on
# a straight-line estimate, and the detailed router may take it round the SRAM columns (run 11)
# With buffers, ECO_SETUP_SEQUENCE may name the moves. At the top the default ones strung 44 rebuffer
# cells on a trellis side path, timed at -0.074 ns here and -1.353 ns at sign-off, and the next
# round's buffer removal crashed on that chain (run 34); ECO_CHAIN_MAX then removes such chains.
if {[env_var_equals ECO_SETUP_BUFFERS 1]} {
  set sequence {}
  if {[env_var_exists_and_non_empty ECO_SETUP_SEQUENCE]} {
    set sequence [list -sequence $::env(ECO_SETUP_SEQUENCE)]
  }
  repair_timing -setup -verbose -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 {*}$sequence
  if {[env_var_exists_and_non_empty ECO_CHAIN_MAX]} {
    remove_rebuffer_chains $::env(ECO_CHAIN_MAX)
  }
} else {
  repair_timing -setup -verbose -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
eco_figures "after setup repair"
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -verbose -hold_margin $::env(ECO_HOLD_MARGIN)
eco_figures "after hold repair"

# Only new and resized cells move: every other cell is locked while they are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or whose cells moved or changed are taken up
lassign [snapshot] places_after joins_after
set moved {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $joins_before $name] || [dict get $joins_before $name] ne [dict get $joins_after $name]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
utl::report "ECO: [dict size $moved] cells new, moved or resized, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 9210 "ECO: the design has unrouted nets."
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
