# A buffer at every SRAM signal input, set where the pin is. Placement's own repair buffers a long net
# on its straight-line route, which can land a bank's last buffer across an SRAM row from its pin
# (bank 2 A_DIN[21], run 14). Metal2 and Metal4 are blocked over the SRAMs, so that net then routes
# round the whole column and breaks the pin's 0.595 ns slew limit. With a buffer at each pin, the long
# run ends in the channel beside its bank, where repair_design can see it.

source $::env(CAMOGLI_FLOW)/setup.tcl

set block [ord::get_db_block]
set sram_buffer sg13g2_buf_1
set count 0
foreach inst [macro_instances RM_IHPSG13_*] {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [string match *CLK* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }

    # Tied inputs stay as they are
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[[$other getInst] getMaster] getName]
      }
    }
    if {$driver eq "" || [string match *tie* $driver]} {
      continue
    }

    # Just outside the macro edge that holds the pin
    set shape [$iterm getBBox]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    if {[$shape yMin] - [$box yMin] < [$box yMax] - [$shape yMax]} {
      set y [expr {[$box yMin] - [um 2.0]}]
    } else {
      set y [expr {[$box yMax] + [um 2.0]}]
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell $sram_buffer -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_input -net_name sram_input
    incr count
  }
}
utl::info FLW 1 "SRAM input buffers: $count"

source $::env(CAMOGLI_FLOW)/place.tcl
