# Both levels' final netlists linked flat in sta, for flat_timing.tcl and check_timing_model.tcl

# Standard cells and memories at a corner (slow, typ or fast). The memories have no -40 C view, so
# the fast corner takes theirs at -55 C.
proc flat_libraries {corner} {
  set name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set sram_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$name.lib]
  foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist} {
    lappend libraries $sram/${macro}_$sram_name.lib
  }
  return $libraries
}

# The partition's Liberty view is not read, so its own cells are timed
proc read_flat_design {libraries top_netlist cmb_netlist} {
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $top_netlist
  read_verilog $cmb_netlist
  link_design camogli_eq
  if {[get_cells -quiet u_cmb] eq "" || [llength [get_cells -quiet u_cmb/*]] == 0} {
    error "u_cmb was not linked to the partition's netlist"
  }
}
