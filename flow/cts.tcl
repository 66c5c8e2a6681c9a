# After the register tree: the early tree of SRAMs and hardened blocks, the registers' insertion delay
# set against it, then port budgets move to the registers' mean clock arrival, so the SDC is read again
# with the tree built, and timing is repaired.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

# Instance name as a plain identifier, for the cells and nets added here
proc plain {name} {
  return [regsub -all {[^A-Za-z0-9_]+} $name _]
}

proc place_beside {inst box} {
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Cell put in ahead of an input pin, on a new net of its own
proc insert_ahead {iterm master name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$cell findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$cell findITerm X] connect $net
  place_beside $cell [[$iterm getInst] getBBox]
  return $cell
}

# Clock nets over the library's fanout limit of 8. The tree builder leaves out the buffers of short
# branches, so a node of a small gated tree could drive 16 buffers (the partition's operand gate, the
# top's status counters). Such loads are split by location into groups of up to 8, each behind a
# buffer of the driver's kind placed among them.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list [[$iterm getInst] getLocation] $iterm]
    }
  }
  if {$driver eq "" || [llength $loads] <= 8} {
    continue
  }
  set master [[$driver getInst] getMaster]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -integer -index {0 0} $loads]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "[plain [$net getName]]_split_$group"
    set leaf [odb::dbNet_create $block "${name}_net"]
    $leaf setSigType CLOCK
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    set x 0
    set y 0
    foreach member $members {
      lassign $member location iterm
      $iterm disconnect
      $iterm connect $leaf
      incr x [expr {[lindex $location 0] / [llength $members]}]
      incr y [expr {[lindex $location 1] / [llength $members]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  utl::report "Clock net [$net getName]: [llength $loads] loads split behind $groups buffers"
}

# Roots of the register trees, by clock: what each clock port drives once the tree is built
set register_roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [$block findNet [get_full_name $source]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend register_roots [get_name $clock] $iterm
      }
    }
  }
}

# Early tree: a root buffer at the middle of the early pins, on a trunk from the clock root that
# repair_clock_nets buffers, and a buffer beside each pin. The tree builder is not used here, since a
# second run of it in one session stops in characterization (CTS-0065).
set clock_buffer sg13g2_buf_8
set early_buffers {}
dict for {name pins} $::early_clock_pins {
  set root [$block findNet $name]
  set trunk [odb::dbNet_create $block "${name}_early"]
  $trunk setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] "${name}_early_root"]
  [$buffer findITerm A] connect $root
  [$buffer findITerm X] connect $trunk
  set x 0
  set y 0
  foreach pin $pins {
    set box [$pin getBBox]
    incr x [expr {[$box xCenter] / [llength $pins]}]
    incr y [expr {[$box yCenter] / [llength $pins]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach pin $pins {
    set owner [$pin getInst]
    set leaf [odb::dbNet_create $block "[plain [$owner getName]]_clock"]
    $leaf setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] "[plain [$owner getName]]_clock_buffer"]
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm X] connect $leaf
    $pin connect $leaf
    place_beside $buffer [$pin getBBox]
    dict set early_buffers [$owner getName] [$buffer findITerm A]
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
repair_clock_nets -max_wire_length 500
detailed_placement

# Insertion delays. Each round adds delay cells where the worst miss is: ahead of a clock's register
# roots while an SRAM leads by less than sram_clock_lead or a block's registers come later than the
# top level's, ahead of a block's early buffer or a channel tap while its registers come earlier, and
# ahead of the earlier clock's roots while clk and aclk are apart. An SRAM that leads by a delay cell
# more than it must is moved later too, since its input paths lose the lead. A delay cell takes about
# 0.6 ns at the slow corner and a small buffer about 0.1 ns. The tolerance is a quarter of a delay cell.
# A channel tap's registers may come up to twice the tolerance late, since nothing ahead of a tap can
# be made faster, and delay ahead of the clk roots moves the taps too.
set ::tolerance 0.15
set ::step 0.6

# Delay cells and a buffer for the remainder, ahead of a pin. Where the delay may not overshoot (an
# SRAM moved later), only whole delay cells go in, counted at their largest delay of 0.7 ns.
proc insert_delay {iterm amount name {overshoot 1}} {
  if {$overshoot} {
    set cells [expr {int(($amount + $::step / 3) / $::step)}]
  } else {
    set cells [expr {int($amount / 0.7)}]
  }
  for {set index 0} {$index < $cells} {incr index} {
    insert_ahead $iterm sg13g2_dlygate4sd3_1 "${name}_$index"
  }
  if {$overshoot && $amount > $cells * $::step} {
    insert_ahead $iterm sg13g2_buf_2 "${name}_$cells"
    incr cells
  }
  return $cells
}

if {[llength $::block_clock_pins]} {
  set block_latency [string trim [read [open $::env(CAMOGLI_BLOCK_LATENCY)]]]
}
# Registers behind a channel tap. A clock gate on a tap counts by the registers of its own tree,
# which the gate and that tree clock later than the gate's pin (flow/clock_gates.tcl).
source $::env(CAMOGLI_FLOW)clock_gates.tcl
set tap_registers {}
dict for {tap pins} $::channel_taps {
  dict set tap_registers $tap {}
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      dict lappend tap_registers $tap {*}[gated_registers $inst]
    } else {
      dict lappend tap_registers $tap $pin
    }
  }
}

set_propagated_clock [all_clocks]

# Late gated groups. The tree builder balances a gate's pin like a register's, and the delay buffers
# it puts ahead of the gate then clock the gate's registers up to 0.59 ns after the mean (the
# partition's read_data behind 20 delay buffers, run 34). Such a gate takes its clock through a
# buffer of its own from the point of its branch that brings its registers nearest the mean, and
# what is left of the branch without loads is removed.
set clock_buffer_delay 0.07
estimate_parasitics -placement
# arrivals are read after a full timing update
sta::worst_slack_cmd max
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
    continue
  }
  set registers [gated_registers $gate]
  set blocks [lmap pin $registers {expr {[[[$block findInst [file dirname $pin]] getMaster] isBlock]}}]
  if {![llength $registers] || [lsearch $blocks 1] >= 0} {
    continue
  }
  # branch above the gate, up to the clock port or a channel tap
  set points {}
  set net [[$gate findITerm CLK] getNet]
  set port ""
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      break
    }
    lappend points [list [[$driver findITerm A] getNet] [get_property [get_pins "[$driver getName]/A"] arrival_max_rise]]
    if {[string match channel_tap_* [$driver getName]]} {
      set port clk
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$port eq ""} {
    continue
  }
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  set late [expr {$total / [llength $registers] - [mean_clock_arrival $port slow]}]
  if {$late <= $::tolerance} {
    continue
  }
  # a clock pin that is no register's has no arrival path, only the property
  set gate_arrival [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]
  set best ""
  set best_late $late
  foreach point $points {
    lassign $point net arrival
    set new_late [expr {$late - ($gate_arrival - $arrival) + $clock_buffer_delay}]
    if {abs($new_late) < abs($best_late) && [llength [$net getITerms]] < 8} {
      set best $net
      set best_late $new_late
    }
  }
  if {$best eq ""} {
    continue
  }
  set old [[$gate findITerm CLK] getNet]
  set name "[plain [$gate getName]]_clock_feed"
  set feed [odb::dbNet_create $block "${name}_net"]
  $feed setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $feed
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $feed
  place_beside $buffer [$gate getBBox]
  set removed [remove_dead_branch $old]
  utl::report [format "Clock gate %s: registers %.3f ns late, fed %.3f ns earlier, %d buffers of its branch removed" \
    [$gate getName] $late [expr {$late - $best_late}] $removed]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
global_connect
detailed_placement

for {set round 0} {1} {incr round} {
  estimate_parasitics -placement
  report_worst_slack -max
  set means {}
  foreach clock [dict keys $register_roots] {
    dict set means $clock [mean_clock_arrival $clock slow]
  }
  set leads [report_sram_clock_leads]
  set lead [tcl::mathfunc::min {*}[dict values $leads]]
  set action ""
  if {$lead < $::sram_clock_lead} {
    set action [list roots clk [expr {$::sram_clock_lead - $lead}]]
  }
  # The block's registers count from its own clock pin, past the clock gate ahead of it: from the
  # gate's pin, the gate and its wire were left out, 1.36 ns of them in run 37
  foreach entry $::block_clock_pins {
    lassign $entry inst iterm
    set pin_arrival [clock_arrival [get_pins "[$inst getName]/clk"]]
    set arrival [expr {$pin_arrival + $block_latency}]
    set miss [expr {[dict get $means clk] - $arrival}]
    utl::report [format "Block %s: clock %.3f ns at its pin, %.3f ns at %s, its registers %.3f ns, the top's clk registers %.3f ns" \
      [$inst getName] $pin_arrival [clock_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] \
      [[$iterm getInst] getName] $arrival [dict get $means clk]]
    if {$action eq "" && $miss < -$::tolerance} {
      set action [list roots clk [expr {-$miss}]]
    } elseif {$action eq "" && $miss > $::tolerance} {
      set action [list block [[$iterm getInst] getName] $miss]
    }
  }
  dict for {tap pins} $tap_registers {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [clock_arrival [get_pins $pin]]}]
    }
    set miss [expr {[dict get $means clk] - $total / [llength $pins]}]
    utl::report [format "Channel tap %s: its registers %.3f ns, all clk registers %.3f ns" \
      $tap [expr {$total / [llength $pins]}] [dict get $means clk]]
    if {$action eq "" && $miss > $::tolerance} {
      set action [list tap $tap $miss]
    } elseif {$miss < -2 * $::tolerance} {
      utl::error FLW 9205 "Channel tap $tap is [format %.3f [expr {-$miss}]] ns late."
    }
  }
  if {$action eq "" && [dict exists $means aclk]} {
    set apart [expr {[dict get $means clk] - [dict get $means aclk]}]
    utl::report [format "Register clock means: clk %.3f ns, aclk %.3f ns" [dict get $means clk] [dict get $means aclk]]
    if {$apart > $::tolerance} {
      set action [list roots aclk $apart]
    } elseif {$apart < -$::tolerance} {
      set action [list roots clk [expr {-$apart}]]
    }
  }
  if {$action eq ""} {
    dict for {name sram_lead} $leads {
      if {$sram_lead > $::sram_clock_lead + $::tolerance + 0.7} {
        lappend action [list sram $name [expr {$sram_lead - $::sram_clock_lead - $::tolerance}]]
      }
    }
    if {$action ne ""} {
      set action [list srams {} $action]
    }
  }
  if {$action eq ""} {
    break
  }
  if {$round == 12} {
    utl::error FLW 9204 "Clock insertion delays not met after $round rounds: $action"
  }
  lassign $action where name amount
  if {$where eq "roots"} {
    foreach iterm [dict get $register_roots $name] {
      insert_delay $iterm $amount "[plain [[$iterm getInst] getName]]_delay_$round"
    }
  } elseif {$where eq "tap"} {
    insert_delay [[$block findInst $name] findITerm A] $amount "${name}_delay_$round"
  } elseif {$where eq "block"} {
    insert_delay [dict get $early_buffers $name] $amount "[plain $name]_clock_delay_$round"
  } else {
    foreach entry $amount {
      lassign $entry - sram sram_amount
      insert_delay [dict get $early_buffers $sram] $sram_amount "[plain $sram]_clock_delay_$round" 0
    }
  }
  puts "Round $round: delay ahead of the $where $name, $amount ns"
  global_connect
  detailed_placement
}
utl::report [format "SRAM clock lead at least %.3f ns after %d rounds" $lead $round]

# Port budgets from the built tree, then repair
set ::clock_tree_built 1
read_sdc $::env(CAMOGLI_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_sram_clock_leads
