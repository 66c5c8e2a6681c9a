# Release 1.2 on release 1.1's signed-off top level: counters that clear on write, patched at the
# changed pins. Every start cell stays where it is and keeps its size; only the patch, the repairs'
# buffers and the fill are placed. The result is 6_1_fill.odb of the flow variant
# counter_clear, which the flow's final report and GDS steps take as usual.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set_propagated_clock [all_clocks]

# Sign-off's extraction of the start database; new and changed nets are estimated from placement
read_spef -corner slow $::env(RESULTS_DIR)/6_0_eco_in.slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_0_eco_in.fast.spef
est::set_parasitics_src placement

set block [ord::get_db_block]
set db [ord::get_db]

proc eco_figures {when} {
  utl::report [format "ECO %s: setup WNS %s ns, TNS %s ns; hold WNS %s ns; slew %d, capacitance %d pins over" \
    $when [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

# A register of the netlist by its RTL name; the database escapes the brackets
proc register {name} {
  foreach suffix {{$_DFF_PN0_} {$_DFFE_PN0P_}} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]$suffix]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 9220 "ECO: no register $name"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 9221 "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# New cells and nets, all named eco_clear_*. A cell's pins are given as pin net pairs, its output's
# net last; it is placed later, beside what it connects.
set ::new_cells {}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 9222 "ECO: net $name exists already"
  }
  return $net
}

proc new_cell {name master pins} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 9222 "ECO: cannot create $name ($master)"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_cells $inst
  return $inst
}

# A gate and its output net, which is named after it
proc gate {name master pins} {
  set net [new_net ${name}_y]
  new_cell $name $master [concat $pins [list [output_pin $master] $net]]
  return $net
}

proc output_pin {master} {
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
}

# A register's D moves from its old net to a new gate's output
proc move_d {flop net} {
  set d [$flop findITerm D]
  $d disconnect
  $d connect $net
}

set_case_analysis 0 [get_ports {test_mode scan_en}]
eco_figures "before, test ports at 0"
unset_case_analysis [get_ports {test_mode scan_en}]
eco_figures "before"
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [lsort [lmap iterm [$net getITerms] {
    expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
}

# Fill comes out while the patch is legalized, and is placed again after routing. Fill cells
# are no start cells of the frozen check.
remove_fillers
set ::start_insts [$block getInsts]
set start_names {}
set start_cells {}
foreach inst $::start_insts {
  dict set start_names [$inst getName] 1
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# Clear decode from the write held in u_regs: byte 0 or byte 1 enabled, word 0x004 to 0x00B
set word {}
for {set k 0} {$k < 10} {incr k} {
  lappend word [pin_net [register "u_regs/write_word\[$k\]"] Q]
}
set strobes {}
foreach {low high} {0 7 8 15} {
  set found {}
  for {set k $low} {$k <= $high} {incr k} {
    set inst [$block findInst "u_regs/write_mask\\\[$k\\\]\$_DFFE_PN0P_"]
    if {$inst ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 9223 "ECO: [llength $found] write mask registers for bits $low to $high, 1 expected"
  }
  lappend strobes [pin_net [lindex $found 0] Q]
}
set aw_held [pin_net [register u_regs/aw_held] Q]
set w_held [pin_net [register u_regs/w_held] Q]

set high_zero [gate eco_clear_high_zero sg13g2_nor4_1 [list A [lindex $word 9] B [lindex $word 8] C [lindex $word 7] D [lindex $word 6]]]
set mid_zero [gate eco_clear_mid_zero sg13g2_nor2_1 [list A [lindex $word 5] B [lindex $word 4]]]
set strobe [gate eco_clear_strobe sg13g2_or2_1 [list A [lindex $strobes 0] B [lindex $strobes 1]]]
set held [gate eco_clear_held sg13g2_and4_1 [list A $aw_held B $w_held C $high_zero D $mid_zero]]
set write [gate eco_clear_write sg13g2_and2_1 [list A $held B $strobe]]
set group_low [gate eco_clear_group_low sg13g2_nor2b_1 [list A [lindex $word 3] B_N [lindex $word 2]]]
set group_high [gate eco_clear_group_high sg13g2_nor2b_1 [list A [lindex $word 2] B_N [lindex $word 3]]]
set match [list \
  [gate eco_clear_match_0 sg13g2_nor2_1 [list A [lindex $word 1] B [lindex $word 0]]] \
  [gate eco_clear_match_1 sg13g2_nor2b_1 [list A [lindex $word 1] B_N [lindex $word 0]]] \
  [gate eco_clear_match_2 sg13g2_nor2b_1 [list A [lindex $word 0] B_N [lindex $word 1]]] \
  [gate eco_clear_match_3 sg13g2_and2_1 [list A [lindex $word 1] B [lindex $word 0]]]]
set decode {}
for {set c 0} {$c < 8} {incr c} {
  set group [expr {$c < 4 ? $group_low : $group_high}]
  lappend decode [gate eco_clear_decode_$c sg13g2_and3_1 [list A $write B $group C [lindex $match [expr {$c % 4}]]]]
}
set counter_word [gate eco_clear_counter_word sg13g2_xor2_1 [list A [lindex $word 3] B [lindex $word 2]]]
set any_clear [gate eco_clear_any sg13g2_and2_1 [list A $write B $counter_word]]

# clear_seen: an ungated clk register beside the counters' add registers, on their reset
set counters {bursts_in bursts_out blocks_combined cmb_off_bursts invalid_context dropped overlong abrupt_offs}
set events {add_bursts_in add_out add_combined add_cmb_off add_invalid add_dropped add_overlong add_abrupt}
set seen_net [new_net u_scheduler/clear_seen]
set seen [new_cell "u_scheduler/clear_seen\$_DFF_PN0_" sg13g2_sdfrbpq_1 [list D $any_clear Q $seen_net]]

# Counter bits: bit 0 takes the event when cleared, the others 0
for {set c 0} {$c < 8} {incr c} {
  set counter [lindex $counters $c]
  set clear [gate eco_clear_n_$c sg13g2_nand2_1 [list A [lindex $decode $c] B $seen_net]]
  set event [pin_net [register u_scheduler/[lindex $events $c]] Q]
  for {set bit 0} {$bit < 16} {incr bit} {
    set flop [register "u_scheduler/$counter\[$bit\]"]
    set old [pin_net $flop D]
    if {$bit == 0} {
      set next [gate eco_clear_${counter}_$bit sg13g2_mux2_1 [list A0 $event A1 $old S $clear]]
    } else {
      set next [gate eco_clear_${counter}_$bit sg13g2_and2_1 [list A $old B $clear]]
    }
    move_d $flop $next
  }
}

# The counters' gate also opens for a clear
set counter_gate [$block findInst u_scheduler/u_counter_gate.u_cell]
if {$counter_gate eq "NULL"} {
  utl::error FLW 9220 "ECO: no u_scheduler/u_counter_gate.u_cell"
}
set enable_old [pin_net $counter_gate GATE]
set clear_now [gate eco_clear_now sg13g2_and2_1 [list A $any_clear B $seen_net]]
set enable [gate eco_clear_gate_enable sg13g2_or2_1 [list A $enable_old B $clear_now]]
[$counter_gate findITerm GATE] disconnect
[$counter_gate findITerm GATE] connect $enable

# ID 0xCA0E0102: read data bit 1 is set for word 0
set read_word {}
for {set k 0} {$k < 10} {incr k} {
  lappend read_word [pin_net [register "u_regs/read_word\[$k\]"] Q]
}
set id_low [gate eco_clear_id_low sg13g2_nor4_1 [list A [lindex $read_word 0] B [lindex $read_word 1] C [lindex $read_word 2] D [lindex $read_word 3]]]
set id_mid [gate eco_clear_id_mid sg13g2_nor4_1 [list A [lindex $read_word 4] B [lindex $read_word 5] C [lindex $read_word 6] D [lindex $read_word 7]]]
set id_high [gate eco_clear_id_high sg13g2_nor2_1 [list A [lindex $read_word 8] B [lindex $read_word 9]]]
set id_read [gate eco_clear_id_read sg13g2_and4_1 [list A [pin_net [register u_regs/ar_held] Q] B $id_low C $id_mid D $id_high]]
set rdata_1 [register "u_regs/s_axil_rdata\[1\]"]
move_d $rdata_1 [gate eco_clear_id_bit sg13g2_or2_1 [list A [pin_net $rdata_1 D] B $id_read]]

# Each new cell goes to the middle of the cells it connects, the new ones' places taken from the
# round before
set places {}
foreach inst $::start_insts {
  dict set places [$inst getName] [center $inst]
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $::new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {$name ne [$inst getName] && [dict exists $places $name]} {
          lappend xs [lindex [dict get $places $name] 0]
          lappend ys [lindex [dict get $places $name] 1]
        }
      }
    }
    if {[llength $xs]} {
      dict set places [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst $::new_cells {
  if {![dict exists $places [$inst getName]]} {
    utl::error FLW 9224 "ECO: no place for [$inst getName]"
  }
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}
set seen_place [dict get $places [$seen getName]]

# clear_seen's clock: the nearest leaf of the ungated clk tree with fewer than 8 sinks
set leaf ""
foreach net [$block getNets] {
  if {![string match clknet_*_clk_regs [$net getName]] || [string match *aclk_regs [$net getName]]} {
    continue
  }
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm Q] ne "NULL"} {
      incr sinks
    } else {
      set sinks 8
    }
  }
  if {$driver ne "" && $sinks < 8} {
    set far [distance [center $driver] $seen_place]
    if {$leaf eq "" || $far < $nearest} {
      set leaf $net
      set nearest $far
    }
  }
}
if {$leaf eq ""} {
  utl::error FLW 9225 "ECO: no clk leaf with fewer than 8 sinks"
}
[$seen findITerm CLK] connect $leaf
utl::report "ECO: clear_seen on [$leaf getName], [load_count $leaf] sinks"

# Reset and scan enable: the nearest net with fewer than 8 loads among those of the given
# registers, driven by no tie cell
proc nearest_net {pin insts place} {
  set best ""
  foreach inst $insts {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [load_count $net] >= 8} {
      continue
    }
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    set far [distance [center $inst] $place]
    if {!$tied && ($best eq "" || $far < $nearest)} {
      set best $net
      set nearest $far
    }
  }
  if {$best eq ""} {
    utl::error FLW 9226 "ECO: no $pin net with fewer than 8 loads"
  }
  return $best
}
set scheduler_registers {}
foreach counter $counters event $events {
  lappend scheduler_registers [register u_scheduler/$event]
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend scheduler_registers [register "u_scheduler/$counter\[$bit\]"]
  }
}
set reset [nearest_net RESET_B $scheduler_registers $seen_place]
[$seen findITerm RESET_B] connect $reset
set scan_registers [lmap inst [$block getInsts] {expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]}}]
set scan_enable [nearest_net SCE $scan_registers $seen_place]
utl::report "ECO: clear_seen reset from [$reset getName], scan enable from [$scan_enable getName]"

# Scan: clear_seen ends the shortest clk chain (the nearest tail among equals), ahead of its
# scan_out buffer
set chains {}
for {set k 0} {$k < 12} {incr k} {
  set port [$block findBTerm "scan_out\[$k\]"]
  if {$port eq "NULL"} {
    continue
  }
  set out_buffer ""
  set net [$port getNet]
  set tail ""
  while {$tail eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[$driver findITerm SCD] ne "NULL"} {
      set tail $driver
    } elseif {[$driver findITerm A] ne "NULL"} {
      set out_buffer [$driver findITerm A]
      set net [pin_net $driver A]
    } else {
      break
    }
  }
  if {$tail eq "" || $out_buffer eq ""} {
    continue
  }
  # back along SCD, through shift hold buffers
  set length 0
  set cell $tail
  while {$cell ne ""} {
    set input [expr {[$cell findITerm SCD] ne "NULL" ? "SCD" : "A"}]
    if {$input eq "SCD"} {
      incr length
    }
    set previous ""
    foreach iterm [[pin_net $cell $input] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && ([$driver findITerm SCD] ne "NULL" || [$driver findITerm A] ne "NULL")} {
        set previous $driver
      }
    }
    set cell $previous
  }
  set clocks [[pin_net $tail CLK] getName]
  utl::report "ECO: scan chain $k, $length flops, tail [$tail getName] on $clocks"
  if {[string match *clk* $clocks] && ![string match *aclk* $clocks]} {
    lappend chains [list $k $length [distance [center $tail] $seen_place] $tail $out_buffer]
  }
}
if {$chains eq {}} {
  utl::error FLW 9227 "ECO: no clk scan chain"
}
set shortest [tcl::mathfunc::min {*}[lmap entry $chains {lindex $entry 1}]]
set candidates [lmap entry $chains {expr {[lindex $entry 1] == $shortest ? $entry : [continue]}}]
lassign [lindex [lsort -real -index 2 $candidates] 0] chain length chain_distance chain_tail chain_buffer
[$seen findITerm SCD] connect [pin_net $chain_tail Q]
[$seen findITerm SCE] connect $scan_enable
$chain_buffer disconnect
$chain_buffer connect $seen_net
utl::report "ECO: clear_seen ends scan chain $chain after [$chain_tail getName], [expr {$length + 1}] flops"
utl::report "ECO: [llength $::new_cells] cells in the patch"
eco_figures "patched"

# A start net that the patch loads past the fanout limit of 8 hands its new loads to buffers of
# their own, and where it had 8 already, its nearest old loads too. Antenna diodes are no load.
proc load_pins {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && ![string match *antenna* \
    [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}
}
proc by_x {a b} {
  expr {[lindex [center [$a getInst]] 0] - [lindex [center [$b getInst]] 0]}
}
set split 0
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads [load_pins $net]
  set added [lmap iterm $loads {expr {[dict exists $start_names [[$iterm getInst] getName]] ? [continue] : $iterm}}]
  if {[llength $loads] <= 8 || ![llength $added]} {
    continue
  }
  set added [lsort -command by_x $added]
  set groups {}
  for {set first 0} {$first < [llength $added]} {incr first 8} {
    lappend groups [lrange $added $first [expr {$first + 7}]]
  }
  set old [lmap iterm $loads {expr {[lsearch -exact $added $iterm] < 0 ? $iterm : [continue]}}]
  set excess [expr {[llength $old] + [llength $groups] - 8}]
  if {$excess > 0} {
    set last [lindex $groups end]
    set room [expr {8 - [llength $last]}]
    if {$excess > $room} {
      utl::error FLW 9228 "ECO: [$net getName] has [llength $old] old loads, too many to share a buffer"
    }
    set near [lindex [center [[lindex $last 0] getInst]] 0]
    set old [lsort -command [list apply {{near a b} {expr {abs([lindex [center [$a getInst]] 0] - $near) - \
      abs([lindex [center [$b getInst]] 0] - $near)}}} $near] $old]
    lset groups end [concat $last [lrange $old 0 [expr {$excess - 1}]]]
  }
  foreach group $groups {
    set name eco_clear_fanout_$split
    set buffered [new_net ${name}_y]
    set buffer [new_cell $name sg13g2_buf_2 [list A $net X $buffered]]
    set xs {}
    set ys {}
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $buffered
      lappend xs [lindex [center [$iterm getInst]] 0]
      lappend ys [lindex [center [$iterm getInst]] 1]
    }
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    incr split
  }
  utl::report "ECO: [$net getName]: [llength $added] new loads on [llength $groups] buffers, with [expr {max($excess, 0)}] old ones"
}
utl::report "ECO: $split buffers for new loads on start nets"

# Legalized with every start cell locked
proc legalize {} {
  set locked {}
  foreach inst $::start_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize
set_case_analysis 0 [get_ports {test_mode scan_en}]
eco_figures "placed, test ports at 0"

# The repairs work on the patch's own nets: every start net is dont_touch. repair_design buffers the
# decode's fanout, and setup repair only sizes.
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
repair_design -verbose
eco_figures "after repair_design"
repair_timing -setup -verbose -setup_margin 0 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
eco_figures "after setup repair"
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -verbose -hold_margin $::env(ECO_CLEAR_HOLD_MARGIN)
eco_figures "after hold repair"
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
legalize
set_case_analysis 0 [get_ports {test_mode scan_en}]
eco_figures "legalized, test ports at 0"
unset_case_analysis [get_ports {test_mode scan_en}]

# No start cell may change its size or place
set changed 0
foreach inst $::start_insts {
  lassign [dict get $start_cells [$inst getName]] master x y
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]} {
    utl::warn FLW 9229 "ECO: start cell [$inst getName] changed"
    incr changed
  }
}
if {$changed} {
  utl::error FLW 9229 "ECO: $changed start cells changed"
}
utl::report "ECO: [expr {[llength [$block getInsts]] - [llength $::start_insts]}] cells added"

global_connect
orfs_write_db $::env(RESULTS_DIR)/6_0_clear_patch.odb
if {[env_var_equals ECO_CLEAR_STOP patch]} {
  utl::report "ECO: stopped after the patch (ECO_CLEAR_STOP)"
  exit
}

# Start cells stay locked while antenna repair places its diodes
foreach inst $::start_insts {
  $inst setPlacementStatus LOCKED
}

# Wires of every net whose pins changed are taken up and routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
utl::report "ECO: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clear.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_clear_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/clear_antennas.log
if {![design_is_routed]} {
  utl::error FLW 9210 "ECO: the design has unrouted nets."
}
foreach inst $::start_insts {
  $inst setPlacementStatus PLACED
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
