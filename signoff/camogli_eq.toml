include = ["signoff/camogli_eq.limits.toml", "signoff/camogli_eq.common.toml"]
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

# Sign-off takes twelve runs of the bench at most, so the run that moves register fields under a
# burst in flight is an extra run of the same bench
[[extra_bench]]
top = "camogli_eq_tb"
files = ["tb/axil_master.sv", "tb/axis_source.sv", "tb/axis_sink.sv", "tb/camogli_eq_tb.sv"]
defines = ["FUNCTIONAL"]
plusargs = ["+test=staging_fields"]
