# Camogli-EQ top level. Each sign-off mode file sets sdc_mode and sources this file; the flow reads it
# alone, with test_mode and scan_en left free so that shift paths get hold repair too.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# Clocks
if {$sdc_mode eq "shift"} {
  set clk_period 40.0
  set aclk_period 40.0
} else {
  set clk_period 8.333
  set aclk_period [expr {2 * $clk_period}]
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clk and aclk come in on separate ports, and their edges may be up to 100 ps apart there. The skew is
# added to the uncertainty of every path between them, in both directions.
set_clock_uncertainty -setup 0.35 -from clk -to aclk
set_clock_uncertainty -setup 0.35 -from aclk -to clk
set_clock_uncertainty -hold 0.15 -from clk -to aclk
set_clock_uncertainty -hold 0.15 -from aclk -to clk

# Modes
switch $sdc_mode {
  func -
  cmb_off {
    # Test logic idle in functional mode
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  }
  shift {
    # Scan shift with every chain enabled
    set_case_analysis 1 [get_ports {test_mode scan_en}]
  }
  flow {
    # test_mode turns the partition's supply on through one OR gate. With test_mode free, that path runs
    # from the clk input budget into the aclk output budget, which no logic can meet. It is timed in
    # shift mode, where both clocks are one, and is constant in the functional modes.
    set_false_path -from [get_ports test_mode] -to [get_ports cmb_pwr_en]
  }
}

# With VDD_CMB off the sequencer holds the partition's clock gate closed. The clock then stops at the
# gate, so no path starts or ends at a register of the unpowered partition.
# The isolation enable is held at 1 in this mode as well, but it is deliberately left live. As a
# constant it would make the 52 link registers behind the clamps and the partition's 4 scan outputs
# constant too, and check_setup counts a constant endpoint as unconstrained. Left live, each of them is
# timed from the isolation register through its clamp, the only path that reaches it here.
if {$sdc_mode eq "cmb_off"} {
  set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_*df*" *power_seq*clk_en*] -filter "direction == output"]
}

# Drivers, loads and derates. The hand-off timing views are written without the driving cell
# (flow/abstract.tcl sets sdc_views), since write_timing_model counts it into every arc.
if {![info exists sdc_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
# write_timing_model sets the outputs' loads aside but keeps the delays that it found with them, and
# then adds each load of its table on top: the views read 0.08 to 0.09 ns late at slow (run 23). So
# the views are written without the load (scripts/flat_views.tcl sets sdc_views_unloaded).
if {![info exists sdc_views_unloaded]} {
  set_load 0.020 [all_outputs]
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# Samples in
set_input_delay {*}$clk_outside -max 3.75 [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$clk_outside -max 3.75 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports s_axis_tready]

# Soft bits out
set_output_delay {*}$clk_outside -max 3.3 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$clk_outside -max 3.3 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports m_axis_tready]

# AXI4-Lite and power request
set_input_delay {*}$aclk_outside -max 8.3 [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$aclk_outside -min 0.0 [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$aclk_outside -max 8.3 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$aclk_outside -min 0.0 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$aclk_outside -max 8.3 [get_ports cmb_pwr_en]
set_output_delay {*}$aclk_outside -min 0.0 [get_ports cmb_pwr_en]

# Resets, test and scan ports get a quarter of the clk period (10 ns of the 40 ns shift clock). Both
# resets are sampled by reset synchronizers in functional modes and reach every register in test mode.
set test_budget [expr {$clk_period / 4}]
set test_inputs [get_ports {rst_n aresetn test_mode scan_en scan_in[*]}]
set_input_delay {*}$clk_outside -max $test_budget $test_inputs
set_input_delay {*}$clk_outside -min 0.0 $test_inputs
set_output_delay {*}$clk_outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[*]}]

# cmb_pwr_good comes from the board's load switch, asynchronous to both clocks, and is only read through
# a two-flop synchronizer on aclk. The delay to the first stage is bounded and its hold check dropped.
set_input_delay -clock aclk 0.0 [get_ports cmb_pwr_good]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports cmb_pwr_good]
set_false_path -hold -from [get_ports cmb_pwr_good]
