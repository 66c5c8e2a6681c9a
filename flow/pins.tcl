# Pin placement for both levels, by port name

proc port_names {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  if {![llength $names]} {
    error "no port matches $args"
  }
  return $names
}

if {$::env(DESIGN_NAME) eq "camogli_cmb"} {
  # Every signal enters at the west edge, facing the clamps and link registers of the top level. Data in
  # and out sit by the west end of the wide channel, where the datapath is.
  set_io_pin_constraint -region left:190-400 -group -order -pin_names [port_names cmd_* wr_*]
  set_io_pin_constraint -region left:410-480 -group -order -pin_names [port_names clk rst_n test_mode scan_en scan_in* scan_out*]
  set_io_pin_constraint -region left:490-700 -group -order -pin_names [port_names rd_* cmb_idle]
} else {
  # Samples in on the north edge between the burst buffers, soft bits out on the south edge east of the
  # traceback memory, everything else on the west edge
  set_io_pin_constraint -region top:705-895 -group -order -pin_names [port_names s_axis_*]
  set_io_pin_constraint -region bottom:1260-1700 -group -order -pin_names [port_names m_axis_*]
  set_io_pin_constraint -region left:40-380 -group -order -pin_names [port_names test_mode scan_en scan_in* scan_out*]
  set_io_pin_constraint -region left:400-480 -group -order -pin_names [port_names clk aclk rst_n aresetn cmb_pwr_*]
  set_io_pin_constraint -region left:500-860 -group -order -pin_names [port_names s_axil_*]
}

# Where a TopMetal1 supply strap crosses the rail at the north or south edge, the grid drops a via
# stack from Metal1 to TopMetal1 whose Metal2 to Metal4 pads reach the die edge, so a pin there shorts
# to the supply (run 14: 14 shorts at the top). Pins keep 2 um clear of every such strap.
set block [ord::get_db_block]
set strap_ranges {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      dict set strap_ranges [format "%.2f-%.2f" [expr {max(0.0, [ord::dbu_to_microns [$box xMin]] - 2.0)}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + 2.0}]] 1
    }
  }
}
set excludes {}
foreach range [dict keys $strap_ranges] {
  lappend excludes -exclude top:$range -exclude bottom:$range
}
puts "Pins kept clear of [dict size $strap_ranges] TopMetal1 supply straps on the north and south edges"

# Metal3 on the west edge, Metal2 on the north and south edges
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -corner_avoidance 20 {*}$excludes

