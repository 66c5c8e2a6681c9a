# Top level ahead of global routing: the layer settings, then the diodes at the partition's edge
source $::env(CAMOGLI_FLOW)route.tcl
source $::env(CAMOGLI_FLOW)cmb_diodes.tcl
