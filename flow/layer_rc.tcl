# Wire parasitics for the flow's estimates, by corner
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's capacitances are nominal, and its Metal5 figure is less than half of what extraction
# gives. These are fitted to sign-off's own extraction of the routed partition and top of run 14, whose
# slow corner takes 1.12 times the nominal capacitance and whose fast corner 0.88 times. Resistances
# are the platform's.
set layer_resistance {Metal2 2.53519E-03 Metal3 1.54329E-03 Metal4 6.31424E-04 Metal5 6.84051E-04 signal 2.07259E-03}
set layer_capacitance {
  slow {Metal2 1.65e-4 Metal3 1.87e-4 Metal4 1.72e-4 Metal5 2.05e-4 signal 1.85e-4}
  fast {Metal2 1.30e-4 Metal3 1.47e-4 Metal4 1.35e-4 Metal5 1.61e-4 signal 1.45e-4}
}
dict for {corner capacitances} $layer_capacitance {
  if {[sta::find_scene $corner] eq "NULL"} {
    continue
  }
  dict for {layer capacitance} $capacitances {
    set resistance [dict get $layer_resistance $layer]
    if {$layer eq "signal"} {
      set_wire_rc -signal -corner $corner -resistance $resistance -capacitance $capacitance
    } else {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
    }
  }
}
