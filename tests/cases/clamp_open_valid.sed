# isolation clamp of rd_valid held open: the partition's unknown output reaches the link's ungated
# input register while VDD_CMB is off
/g_clamp\[1\]\.u_clamp\.u_cell /{
n
s/\.B([^)]*)/.B(1'b1)/
}
