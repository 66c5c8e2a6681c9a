include = "signoff/camogli_cmb.limits.toml"
design = "designs/camogli_cmb.json"

# The routed database that sign-off reads: the ECO stage's, or with -D stage=base the one before it,
# whose parasitics the ECO stage repairs on
[vars]
stage = "eco"

[files]
synth = "build/flow/camogli_cmb/results/ihp-sg13g2/camogli_cmb/base/1_2_yosys.v"
odb = "build/flow/camogli_cmb/results/ihp-sg13g2/camogli_cmb/$stage/6_final.odb"
gds = "build/flow/camogli_cmb/results/ihp-sg13g2/camogli_cmb/$stage/6_final.gds"

# Scan, added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched after global placement, so the synthesized netlist has neither. scan_out is tied low in the RTL and carries the chain tails after layout."

[[mode]]
name = "func"
sdc = ["constraints/camogli_cmb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/camogli_cmb.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The top's memories, for the top-level bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Chip taps over the partition (flow/taps.toml), in its own coordinates, each at mid-height on a
# TopMetal1 strap of its net: VDD_CMB at 47.5, 62.5, 77.5 and 92.5% of the die, ground at 50, 70 and 90%
[power]
mode = "func"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD_CMB = [["TopMetal1", 366.3, 489.51], ["TopMetal1", 1098.9, 489.51], ["TopMetal1", 1831.5, 489.51], ["TopMetal1", 2564.1, 489.51]]
sources.VSS = [["TopMetal1", 488.4, 489.51], ["TopMetal1", 1465.2, 489.51], ["TopMetal1", 2442.0, 489.51]]

# Port budgets, derived from the top level: each crossing gets 5 ns on the top level's side, and test
# ports a quarter of the clock period, as at the top
[[timing.port]]
name = "cmd_*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "wr_*"
input_ns = [0.0, 5.0]

# The reset keeps 3.5 ns on the top level's side (constraints/camogli_cmb.sdc)
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.5]

[[timing.port]]
name = "rd_*"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "cmb_idle"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 2.083]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 2.083]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.083]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.083]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# DRC: the kit's main rule decks. The extra (maximum) rule set is left out, as a release leaves it out
# over 10,000 cells: run flat on one core a deck, one of its decks had not ended after 78 minutes on
# the partition alone (run 09), where the seven others found no violation.
[decks]
extra_rules = false
