# Camogli-EQ top level: the sign-off settings that release 1.1's layout (signoff/camogli_eq.toml) and
# release 1.2's ECO (signoff/camogli_eq_eco.toml) share

# aclk is the synchronous half of clk from the same source, rising edges aligned at the ports within
# 100 ps, and the SDC times every path between them with one clk period
related_clocks = [["aclk", "clk"]]

# Scan, added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched after global placement, so the synthesized netlist has neither. scan_out is tied low in the RTL and carries the chain tails after layout, the partition's through the clamps."

# Resets. The shift entry comes first, since test mode bypasses the reset synchronizers.
[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "In test mode the reset synchronizers are bypassed, so that the tester drives every clear pin straight from the reset ports. It holds rst_n and aresetn high throughout shift."

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func", "cmb_off"]
reason = "Both resets are asserted and released on clock edges through a two-flop synchronizer on each clock."

# Register interface bits that the register map leaves unused (see the interface's register table)
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]",
         "s_axil_rdata[20]", "s_axil_rdata[21]", "s_axil_rdata[22]", "s_axil_rdata[23]",
         "s_axil_rdata[24]", "s_axil_rdata[26]", "s_axil_rdata[28]", "s_axil_rdata[29]"]
reason = "Every response is OKAY, so both response codes are 0. No register has a field above bit 19, so read data bits 20 to 31 are 0 except where the ID value has a 1 (bits 25, 27, 30 and 31 of both 0xCA0E0100 and release 1.2's 0xCA0E0102)."

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
         "s_axil_wdata[2]", "s_axil_wdata[3]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]",
         "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
         "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "Registers are whole words, so the two low address bits are not decoded. No writable field sits at bits 2, 3 or above 19 (CONTROL uses 0, 1, 4 to 6 and 8 to 11, SCHED 0 and 4 to 19), so those write data bits and the strobe of byte 3 are not stored."

# Power-good of the switched supply, the one asynchronous input
[[crossing]]
scheme = "synchroniser"
from = ["cmb_pwr_good"]
reason = "Power-good of VDD_CMB from the chip's power switch, asynchronous to both clocks; the sequencer reads it through a two-flop synchronizer on aclk (u_pwr_good_sync) with no reset."

[[mode]]
name = "func"
sdc = ["constraints/camogli_eq.func.sdc"]

[[mode]]
name = "cmb_off"
sdc = ["constraints/camogli_eq.cmb_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/camogli_eq.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "camogli_cmb"
lef = "build/flow/camogli_cmb/results/ihp-sg13g2/camogli_cmb/$cmb_views/camogli_cmb.lef"
gds = "build/flow/camogli_cmb/results/ihp-sg13g2/camogli_cmb/$cmb_views/6_final.gds"
lib = { slow = "build/flow/camogli_cmb/results/ihp-sg13g2/camogli_cmb/$cmb_views/camogli_cmb_slow.lib", typical = "build/flow/camogli_cmb/results/ihp-sg13g2/camogli_cmb/$cmb_views/camogli_cmb_typ.lib", fast = "build/flow/camogli_cmb/results/ihp-sg13g2/camogli_cmb/$cmb_views/camogli_cmb_fast.lib" }

# Chip taps that feed the top (flow/taps.toml), each at mid-height on a TopMetal1 strap of its net:
# VDD at 10 and 30% of the die, a ground tap beside each of them and on the partition's ground straps
# at 50, 70 and 90%, VDD_CMB at 47.5, 62.5, 77.5 and 92.5%
[power]
mode = "func"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD = [["TopMetal1", 488.4, 489.51], ["TopMetal1", 1465.2, 489.51]]
sources.VSS = [["TopMetal1", 529.1, 489.51], ["TopMetal1", 1505.9, 489.51], ["TopMetal1", 2442.0, 489.51], ["TopMetal1", 3418.8, 489.51], ["TopMetal1", 4395.6, 489.51]]
sources.VDD_CMB = [["TopMetal1", 2319.9, 489.51], ["TopMetal1", 3052.5, 489.51], ["TopMetal1", 3785.1, 489.51], ["TopMetal1", 4517.7, 489.51]]

# Port budgets of the project's own: resets and test ports get a quarter of the clk period, and in scan
# shift the functional interfaces keep their budgets against the 40 ns clocks
[[timing.port]]
name = "rst_n"
modes = ["func", "cmb_off"]
input_ns = [0.0, 2.083]

[[timing.port]]
name = "aresetn"
modes = ["func", "cmb_off"]
input_ns = [0.0, 2.083]

[[timing.port]]
name = "test_mode"
modes = ["func", "cmb_off"]
input_ns = [0.0, 2.083]

[[timing.port]]
name = "scan_en"
modes = ["func", "cmb_off"]
input_ns = [0.0, 2.083]

[[timing.port]]
name = "scan_in*"
modes = ["func", "cmb_off"]
input_ns = [0.0, 2.083]

[[timing.port]]
name = "scan_out*"
modes = ["func", "cmb_off"]
output_ns = [0.0, 2.083]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "aresetn"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

# DRC: the kit's main rule decks. The extra (maximum) rule set is left out, as a release leaves it out
# over 10,000 cells: run flat on one core a deck, one of its decks had not ended after 78 minutes on
# the partition alone (run 09), where the seven others found no violation.
[decks]
extra_rules = false

# Release 1.1: the whole block at the peak workload at least 15% below release 1.0's 113.25 mW (run 27)
[[goal]]
figure = "power_mw"
max = 96.3
