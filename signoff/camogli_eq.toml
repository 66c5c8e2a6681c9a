include = "signoff/camogli_eq.limits.toml"
design = "design.json"

# The routed database that sign-off reads: the ECO stage's, or with -D stage=base the one before it,
# whose parasitics the ECO stage repairs on
[vars]
stage = "eco"
# the partition's views: those of its ECO stage
cmb_views = "eco"

[files]
synth = "build/flow/camogli_eq/results/ihp-sg13g2/camogli_eq/base/1_2_yosys.v"
odb = "build/flow/camogli_eq/results/ihp-sg13g2/camogli_eq/$stage/6_final.odb"
gds = "build/flow/camogli_eq/results/ihp-sg13g2/camogli_eq/$stage/6_final.gds"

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
reason = "Both resets are asserted asynchronously and released through a two-flop reset synchronizer on each clock."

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

# Chip taps (flow/taps.tcl), each at mid-height on its TopMetal1 strap: VDD at 10 and 30% of the die
# (those over the partition have no VDD below them), ground beside every VDD tap, VDD_CMB at 47.5,
# 62.5, 77.5 and 92.5%
[power]
mode = "func"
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
