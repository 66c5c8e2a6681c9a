# Combining partition. Each sign-off mode file sets sdc_mode and sources this file; the flow reads it
# alone, with test_mode and scan_en left free.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# Clock, gated at the top level
if {$sdc_mode eq "shift"} {
  set clk_period 40.0
} else {
  set clk_period 8.333
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Modes
switch $sdc_mode {
  func {
    # Test logic idle in functional mode
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  }
  shift {
    # Scan shift with every chain enabled
    set_case_analysis 1 [get_ports {test_mode scan_en}]
  }
}

# Drivers, loads and derates. The partition's timing views are written without the driving cell
# (flow/abstract.tcl sets sdc_views), since write_timing_model counts it into every arc.
if {![info exists sdc_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Link from and to the top level. Every crossing is a register at each end with buffered wire and at
# most one clamp between, so the top-level side gets 5 ns and the partition keeps about 3 ns for the
# short run from its west-edge pins to the registers beside them.
set link_budget 5.0
set link_inputs [get_ports {cmd_valid cmd_op[*] cmd_context[*] cmd_shift[*] wr_valid wr_data[*]}]
set link_outputs [get_ports {rd_req rd_valid rd_data[*] rd_done cmb_idle}]
set_input_delay {*}$clk_outside -max $link_budget $link_inputs
set_input_delay {*}$clk_outside -min 0.0 $link_inputs
set_output_delay {*}$clk_outside -max $link_budget $link_outputs
set_output_delay {*}$clk_outside -min 0.0 $link_outputs

# The reset reaches about 2,400 registers across the partition, while its top-level side is one
# register and a short buffered run (+3.5 ns of slack against the 5 ns split in run 15), so the
# budget moves to the partition's side.
set reset_budget 3.5
set_input_delay {*}$clk_outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]

# Test and scan ports get a quarter of the clk period, as at the top level
set test_budget [expr {$clk_period / 4}]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$clk_outside -max $test_budget $test_inputs
set_input_delay {*}$clk_outside -min 0.0 $test_inputs
set_output_delay {*}$clk_outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[*]}]
