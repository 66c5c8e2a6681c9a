# Release 1.0's bad case of make seq-sim-bad. On release 1.1 the simulation passes with it, since the
# link's returned_data is gated and loads nothing while the partition is off (run 37); kept as that
# listed miss.
# isolation clamp of rd_data[7] held open: the partition's unknown outputs reach the link while VDD_CMB is off
/g_clamp\[9\]\.u_clamp\.u_cell /{
n
s/\.B([^)]*)/.B(1'b1)/
}
