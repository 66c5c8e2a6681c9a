# Clock gates' registers, shared by the tree step (flow/cts.tcl) and the ECO stage (flow/eco.tcl).

# The register clock pins and block clock pins behind a clock gate, through the buffers of its tree.
# A trial of release 1.1 had the pocket's gates counted at their pins, and their registers ended
# 0.75 ns after the mean.
proc gated_registers {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]]} {
        # the tree builder's dummy loads drive nothing
        if {[[$load findITerm X] getNet] ne "NULL"} {
          lappend nets [[$load findITerm X] getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" || [[$load getMaster] isBlock]} {
        lappend pins "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Driver instance of a net, or "" where a port drives it
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The tree buffers and delay cells ahead of a net that, with the net's one load gone, drive nothing
# any more, taken out from the net upwards. Returns how many.
proc remove_dead_branch {net} {
  set removed 0
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]
         && [regexp {^(delaybuf_|clkbuf_)} [[[lindex [$net getITerms] 0] getInst] getName]]} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}

# Latency of a rising clock at an instance pin at one corner, in ns, midway between early and late as
# sign-off's clocks check takes it (the SDC helper's ::clock_arrival); "" where the clock is absent.
proc clock_latency_at {pin clock corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# Gated groups whose latest register comes more than limit ns after the mean of all registers of the
# clock are fed from a point earlier on their branch, chosen on the session's parasitics so that the
# latest comes nearest aim ns after the mean while the earliest stays within limit before it. A gate
# with a feed buffer of its own (flow/cts.tcl) has that buffer's input moved; any other gets such a
# buffer beside it. What is left of the branch without loads is removed. Returns the gates changed.
proc refeed_late_gates {clock corner limit aim} {
  set block [ord::get_db_block]
  # a sg13g2_buf_16 with its wire, ahead of a gate that had none
  set feed_delay 0.1
  set mean [mean_clock_arrival $clock $corner]
  set changed 0
  foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
      continue
    }
    set times {}
    foreach pin [gated_registers $gate] {
      if {![[[$block findInst [file dirname $pin]] getMaster] isBlock]} {
        set time [clock_latency_at $pin $clock $corner]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
    if {![llength $times]} {
      continue
    }
    set late [expr {[tcl::mathfunc::max {*}$times] - $mean}]
    set early [expr {[tcl::mathfunc::min {*}$times] - $mean}]
    if {$late <= $limit} {
      continue
    }
    set net [[$gate findITerm CLK] getNet]
    set feed [clock_net_driver $net]
    if {$feed ne "" && [string match *_clock_feed [$feed getName]] && [llength [$net getITerms]] == 2} {
      set input [$feed findITerm A]
      set extra 0.0
    } else {
      set feed ""
      set input [$gate findITerm CLK]
      set extra $feed_delay
    }
    set reference [clock_latency_at "[[$input getInst] getName]/[[$input getMTerm] getName]" $clock $corner]
    if {$reference eq ""} {
      continue
    }
    # branch above the input, up to the clock port or a channel tap
    set best ""
    set best_late $late
    set net [$input getNet]
    while {1} {
      set driver [clock_net_driver $net]
      if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      set arrival [clock_latency_at "[$driver getName]/A" $clock $corner]
      if {$arrival eq ""} {
        break
      }
      set shift [expr {$reference - $arrival - $extra}]
      if {[llength [$net getITerms]] < 8 && $early - $shift >= -$limit
          && abs($late - $shift - $aim) < abs($best_late - $aim)} {
        set best $net
        set best_late [expr {$late - $shift}]
      }
      if {[string match channel_tap_* [$driver getName]]} {
        break
      }
    }
    if {$best eq ""} {
      utl::report [format "ECO: clock gate %s, registers up to %.3f ns after the mean, has no earlier point" \
        [$gate getName] $late]
      continue
    }
    set old [$input getNet]
    if {$feed eq ""} {
      set name "[regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]_clock_feed"
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      set feed [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
      [$feed findITerm X] connect $net
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $net
      $feed setLocation [[$gate getBBox] xMin] [[$gate getBBox] yMin]
      $feed setPlacementStatus PLACED
      [$feed findITerm A] connect $best
    } else {
      $input disconnect
      $input connect $best
    }
    set removed [remove_dead_branch $old]
    utl::report [format "ECO: clock gate %s, registers %.3f to %.3f ns after the mean of %s at %s, fed from %s (latest %.3f ns after), %d buffers of its branch removed" \
      [$gate getName] $early $late $clock $corner [$best getName] $best_late $removed]
    incr changed
  }
  return $changed
}
