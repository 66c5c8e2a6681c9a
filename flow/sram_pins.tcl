# Buffers at the SRAM pins, each set just outside the macro edge that holds its pin.
#
# Every signal input gets one. Placement's own repair buffers a long net on its straight-line route,
# which can land a bank's last buffer across an SRAM row from its pin (bank 2 A_DIN[21], run 14).
# Metal2 and Metal4 are blocked over the SRAMs, so that net then routes round the whole column and
# breaks the pin's 0.595 ns slew limit. With a buffer at each pin, the long run ends in the channel
# beside its bank, where repair_design can see it.
#
# An output whose loads spread over more than 100 um gets one too, since the SRAM's 64 fF limit on
# A_DOUT is too small for such a net (u_context A_DOUT[47], 66.7 fF in run 17).

source $::env(CAMOGLI_FLOW)/setup.tcl

set block [ord::get_db_block]
set input_buffer sg13g2_buf_1
set output_buffer sg13g2_buf_2
set output_span [um 100.0]

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set inputs 0
set outputs 0
foreach inst [macro_instances RM_IHPSG13_*] {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match *CLK* [[$iterm getMTerm] getName]]} {
      continue
    }

    # Tied inputs and short outputs stay as they are
    if {[$iterm isInputSignal]} {
      set driver [driver_master $net]
      if {$driver eq "" || [string match *tie* $driver]} {
        continue
      }
    } elseif {[$iterm isOutputSignal]} {
      if {[net_span $net] <= $output_span} {
        continue
      }
    } else {
      continue
    }

    set shape [$iterm getBBox]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    if {[$shape yMin] - [$box yMin] < [$box yMax] - [$shape yMax]} {
      set y [expr {[$box yMin] - [um 2.0]}]
    } else {
      set y [expr {[$box yMax] + [um 2.0]}]
    }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      insert_buffer -buffer_cell $input_buffer -load_pins $pin -location $location \
        -buffer_name sram_input -net_name sram_input
      incr inputs
    } else {
      insert_buffer -buffer_cell $output_buffer -net [sta::find_net [$net getName]] -location $location \
        -buffer_name sram_output -net_name sram_output
      incr outputs
    }
  }
}
utl::info FLW 1 "SRAM pin buffers: $inputs inputs, $outputs outputs"

source $::env(CAMOGLI_FLOW)/cmb_clock_gate.tcl
source $::env(CAMOGLI_FLOW)/place.tcl
