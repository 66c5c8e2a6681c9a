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
  # traceback memory, everything else on the west edge. The north and south pins are not kept in one
  # contiguous group, since the placement stage keeps them off the supply straps (flow/pin_excludes.tcl).
  set_io_pin_constraint -region top:705-895 -pin_names [port_names s_axis_*]
  set_io_pin_constraint -region bottom:1260-1700 -pin_names [port_names m_axis_*]
  set_io_pin_constraint -region left:40-380 -group -order -pin_names [port_names test_mode scan_en scan_in* scan_out*]
  set_io_pin_constraint -region left:400-480 -group -order -pin_names [port_names clk aclk rst_n aresetn cmb_pwr_*]
  set_io_pin_constraint -region left:500-860 -group -order -pin_names [port_names s_axil_*]
}

# Metal3 on the west edge, Metal2 on the north and south edges
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -corner_avoidance 20

