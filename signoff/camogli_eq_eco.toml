# Release 1.2: counters that clear on write, a functional ECO on release 1.1's signed-off top level
# (eco/counter_clear). The same locked limits and shared settings as the top; the RTL, bench, model
# and cases are the patched copies that scripts/eco_apply.sh writes, and the layout is the ECO stage's.
include = ["signoff/camogli_eq.limits.toml", "signoff/camogli_eq.common.toml"]
design = "build/eco/counter_clear/design.json"

[vars]
# the partition's views: release 1.1's, byte for byte
cmb_views = "eco"
# the ECO stage's database; -D eco_db=6_0_clear_patch judges the patch before routing
eco_db = "6_final"

[files]
# the patched RTL, synthesized with release 1.1's settings
synth = "build/flow/camogli_eq/results/ihp-sg13g2/camogli_eq/counter_clear/1_2_yosys.v"
odb = "build/flow/camogli_eq/results/ihp-sg13g2/camogli_eq/counter_clear/$eco_db.odb"
gds = "build/flow/camogli_eq/results/ihp-sg13g2/camogli_eq/counter_clear/6_final.gds"

# What the ECO keeps of release 1.1's signed-off top level (after its two ECO rounds)
[frozen]
start = "build/flow/camogli_eq/results/ihp-sg13g2/camogli_eq/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_scheduler.clear_seen$_DFF_PN0_"]
reason = "The clear's clk register is a new sink of the ungated clk tree, on a leaf that had 4 sinks. No start cell moves or changes size, and the tree keeps every other cell, place and sink."

# The ECO's own budget: at most 400 cells added, removed or resized, repair buffers included
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

# the patched bench's extra run (signoff/camogli_eq.toml)
[[extra_bench]]
top = "camogli_eq_tb"
files = ["build/eco/counter_clear/src/tb/axil_master.sv", "build/eco/counter_clear/src/tb/axis_source.sv", "build/eco/counter_clear/src/tb/axis_sink.sv", "build/eco/counter_clear/src/tb/camogli_eq_tb.sv"]
defines = ["FUNCTIONAL"]
plusargs = ["+test=staging_fields"]
