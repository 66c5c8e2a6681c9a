# isolation clamp of rd_data[7] held open: the partition's unknown outputs reach the link while VDD_CMB is off
/g_clamp\[9\]\.u_clamp\.u_cell /{
n
s/\.B([^)]*)/.B(1'b1)/
}
