# Camogli-EQ

Camogli-EQ is the uplink equalizer of an EC-GSM-IoT base-station chip. It takes bursts of up
to 24 carriers from two antennas, estimates each burst's channel and noise covariance from
its training sequence, sums the blind repetitions of a block in phase, whitens the result
spatially with the Cholesky factor of the covariance and runs a 16-state MLSE that gives
soft bits. It is built in IHP SG13G2 for 120 MHz, with twelve SRAMs. The combiner and its
nine SRAMs form a hardened partition, `camogli_cmb`, on a switched supply (VDD_CMB) that
the site turns off when no extended-coverage device is scheduled.

![layout of both levels, release 1.2, run 50](runs/layout.png)

## Release 1.2

Release 1.2 makes a write to a status counter clear it (a write that enables byte 0 or
byte 1 of `BURSTS_IN` to `ABRUPT_OFFS`), `ID` reads 0xCA0E0102, and each burst takes
`soft_shift` when it starts staging, as it takes `tsc` (*Camogli-EQ interface*, section
Registers). It is built in two steps. The tree's RTL is release 1.1's with `soft_shift`
carried with each burst (*Camogli-EQ plan*, section Soft-bit scaling of a burst), and
`make` lays it out at both levels from the RTL. The counter clears are a functional ECO on
that routed top level: the locked testbench and cases stay release 1.1's, so the change
lives as patches in `eco/counter_clear/`, and the ECO stage (`make eq-clear`) patches the
top's routed database at the changed pins. The chip's unused VDD taps over the partition
stand in the gaps between its straps (*Camogli-EQ integration notes*, section Supply
taps).

Run 50 is `make signoff` from a clean checkout of 8b9a0c6: the comparisons with release
1.1, both levels from the RTL to GDS through two ECO rounds each, the whole sign-off run of
each level, the tap check, the hand-off views and every project check, then the ECO stage
on the top's signed-off database, its own sign-off and every project check again on it.
All three sign-off runs give **SIGNOFF PASS**, the top's power goal and the ECO's cell
budget met, every project check passes on the tree's layout and on the ECO's, and
`signoff run --release` passes on all three (run 51). Release 1.2 (8b9a0c6, run 50) is
the release.

| level | `signoff` verdict (run 50) | release bars (run 51) |
|---|---|---|
| `camogli_cmb` (partition) | SIGNOFF PASS, 29 groups | SIGNOFF PASS, 30 groups |
| `camogli_eq` (top, the tree's RTL) | SIGNOFF PASS, 30 groups (levels with the partition's PASS, and goals with `power_mw` at most 96.3, among them) | SIGNOFF PASS, 31 groups |
| `camogli_eq_eco` (top, release 1.2) | SIGNOFF PASS, 31 groups (frozen, equivalence with the patched RTL's synthesis, the patched bench with coverage and mutants, 199 cells added against at most 400, none moved) | SIGNOFF PASS, 32 groups |

`runs/signoff.csv` holds run 50's figures for all three, as `signoff run --record` wrote
them. The commits after 8b9a0c6 change documents, run records and pictures, and how
`make pictures` finds the top's taps: it follows the sign-off TOML's includes.

Release 1.1 (b2c7ebc, run 42) and release 1.0 (a5ce133, run 27) are rebuilt by checking out
their commit and running `make signoff` there (3 h 21 min and about 2 h 30 min on 8 cores);
each commit's `runs/signoff.csv` is its own release's. The counter-clear ECO on release
1.1's database runs at 53d2214 (runs 44 to 49).

## Targets and results

Figures name the run that made them (`runs/`) and the commit it ran on: release 1.2 is run
50 at 8b9a0c6 (the tree's layout, and the ECO on it), release 1.1 run 42 at b2c7ebc.
Timing figures before routing rest on placement or global-route parasitics and are
estimates; the sign-off figures are extracted. Power figures are at the typical corner with
zero-delay activity, so they are estimates too.

| target | specification | release 1.2 (run 50) | release 1.1 (run 42) |
|---|---|---|---|
| throughput | at most 2,885 cycles a burst | 1,151 (peak workload, all 24 contexts combining; sign-off `bench`) | 1,151 |
| core clock, slow corner, 5% OCV, 250 ps, every mode | WNS >= 0 | partition +0.108 ns; top +0.092 ns, with the ECO +0.092 ns (sign-off `slack`) | partition +0.108 ns; top +0.129 ns |
| hold, every corner | >= 0 | partition +0.101 ns; top +0.049 ns, with the ECO +0.049 ns | partition +0.101 ns; top +0.050 ns |
| slew, capacitance, fanout | Liberty and SRAM limits | no pin over at either level, every mode and corner (sign-off `electrical`) | same |
| clock arrival at port registers | within 0.5 ns of the mean (sign-off `clocks`) | partition 0.460 ns; top 0.200 ns (`clk`), 0.095 ns (`aclk`) | partition 0.460 ns; top 0.248 / 0.134 ns |
| clock gates' enables and skew | timed at the gate (plan, Clock gating) | every enable met at slow and fast; gated groups against the ungated registers in `make gate-report` (`GATE REPORT PASS`, 24 gates a level, slow and fast) | every enable met; `GATE REPORT PASS` |
| flat timing across both levels, 3 modes, slow and fast | WNS >= 0 | setup +0.092 ns (func and cmb_off at slow), hold +0.049 ns (fast) (`make flat-timing`); the same with the ECO (`make eco-checks`) | setup +0.129 ns, hold +0.050 ns |
| outline | 4,884 x 979.02 um; partition 2,930.4 um wide | die 4,781,534 um2 top, 2,868,920 um2 partition; sign-off `goals` pass | same |
| cells | about 31,000 (estimate) | 72,034 at synthesis (top 57,855, partition 14,179); the ECO adds 199 | 72,089 (57,910 and 14,179) |
| peak power, whole block (sign-off `power`) | at most 96.3 mW (goal, 15% below release 1.0) | 70.21 mW (top's own 48.95, partition 21.26); with the ECO 70.23 mW | 68.35 mW |
| standby power, VDD_CMB off, top's own | at most 31.05 mW (60% below release 1.0) | 13.18 mW (`make power-windows`); with the ECO 13.19 mW | 12.61 mW |
| power at one burst per 2,885 cycles | (none) | top 27.48 mW, partition 14.38 mW (`make power-windows`); with the ECO 27.49 and 14.38 mW | top 26.38 mW, partition 14.38 mW |
| IR drop at the peak workload, each rail, the chip's taps as sources | 0.8% | top VDD 4.33 mV (0.361%), VSS 4.09 mV (0.341%); partition VSS 3.65 mV (0.304%), VDD_CMB 1.60 mV (0.133%) (sign-off `ir`); the same with the ECO | top 4.16 / 4.10 mV; partition 3.65 / 1.60 mV |
| chip taps | on a strap of their own net, unused VDD taps over no metal of another net | every published tap met (`make check-taps`, 14 taps) | three unused VDD taps on partition VSS straps |
| antennas across the partition's edge | ratio within 200 (220 may stand) | 8 items, worst ratio 203.0 on Metal4, none over 220 (`make antenna-strict`); the same with the ECO | 0 items |
| timing views against flat timing | within 50 ps (project's tolerance) | 742 arcs at each corner, 0 beyond; worst 5 ps, with the ECO 6 ps (`make model-check`) | worst 6 ps |
| coverage | 90% lines and branches | 99.5% / 98.8% top, 99.3% / 98.8% partition | 99.5% / 98.8%, 99.3% / 98.8% |
| mutants | 85% of 30, 70% of 20 control | 93.3% / 85% top, 90% / 85% partition, 86.7% / 90% on the ECO's patched RTL (sign-off draws anew each run) | 93.3% / 85%, 90% / 90% |
| routing, DRC (main decks), LVS | clean | both levels and the ECO pass all three | same |

IR drop at the peak workload, run 50 (release 1.2; scale in mV, taps as squares, worst point circled):

![VDD of the top level](runs/ir_VDD.png)
![VSS of the top level](runs/ir_VSS.png)
![VDD_CMB of the partition](runs/ir_VDD_CMB.png)
![VSS of the partition](runs/ir_VSS_CMB.png)

The ECO's new cells lie among the register file and the counters (`runs/eco_cells.png`, run 50):

![the ECO's new cells over the die, run 50](runs/eco_cells.png)

## Status

Release 1.2 (8b9a0c6) is the release, signed off in one `make signoff` (run 50) with
every project check passing, and its release bars pass (run 51). `signoff/pending` is
empty. Run 50's record, with the tree's layout and the ECO against release 1.1, is
`runs/50_make_signoff.rst`.

Closed: specification (with the clock gating of release 1.1, the counter clears and the
per-burst `soft_shift` of release 1.2), reference model, RTL of every unit, the top-level
testbench (12 runs, the workload at the specification's peak, and the extra run
`staging_fields`), the comparisons with release 1.1, coverage and mutants at both levels
and on the ECO's patched sources (also in CI), constraints by mode, the outline,
floorplan, grid (with Metal5 ties at the top), the chip taps, and scan at both levels, the
clock trees (through the gates) with early SRAM clocks, both levels routed to GDS with ECO
stages on sign-off's extraction, the counter-clear ECO on the routed top, all three
signed off in one `make signoff`, the release bars, the power goal and the standby target,
the hand-off views (`make handoff`, the top's Liberty timed flat on both levels) and their
model check, the UPF (read in CI), antennas across the partition's edge, TopMetal2 kept
free, and the project's own checks: release and ECO comparisons, tap check, power windows,
clock gate report, reset X simulation, sequencing simulation, scan flush of all 12 chains,
flat timing, the hand-off check, the model check, the strict antenna deck and the
TopMetal2 check, each seen to fail on a bad input. CI's early sign-off reads the
partition's placed database, and the floorplan check fails a keep-out that differs from
its target either way.

Open:
- the sequencing simulation does not see an open clamp on `rd_data`, since nothing loads
  `rd_data` while the partition is off (`tests/cases/clamp_open.sed`, a listed miss;
  `seq-sim-bad` holds `rd_valid`'s clamp open instead);
- the partition's port skew is 0.460 ns against 0.5 at slow, on an ungated register
  (`u_control/bank_select[4]`) that the ECO stage's late-gate step does not move;
- DRC ran the kit's main decks; the extra rule set is left out (`decks.extra_rules = false`,
  as a release does over 10,000 cells), since one of its decks ran over 78 minutes alone;
- the partition's own Liberty views, which the top's flow reads and sign-off reads when it
  times the top, are timed with ideal slews at the partition's pins, while the top drives
  its clock pin and `rst_n` with real slews; in release 1.0 the setup of `rst_n` and
  `test_mode` read up to 87 ps early through them and the partition's clock latency 111 ps
  short (run 26), and their output tables carry the partition SDC's 20 fF twice (not
  measured). Flat timing of both levels sees the real combination; the hand-off views do
  not depend on them;
- the design is about 72,000 cells against an estimate of 31,000, mostly the trellis (a
  one-step-a-cycle 16-state add-compare-select), so `LANES` is 3;
- mutants that survive are reasoned in `tb/runs.md`; the clamp enable stuck at 1 is
  caught only by the sequencing simulation, and bit 5 of `DROPPED` would need 32 cut
  commands, which no run has. No mutant of sign-off's draws has fallen in the logic that
  carries `soft_shift` or in the counter clears; release 1.1's RTL, which fails
  `staging_fields` with 24 errors, and hand-made faults stand in;
- `staging_fields` is an extra bench run, outside `design.json`'s twelve (sign-off takes
  twelve at most): coverage and mutants count it, but sign-off's `bench` and gate
  simulation do not run it, so it has not run on the netlists, and the release bars do not
  count it. It places each register change by cycle counts measured on the RTL and held
  as constants in the generator, keeps every change at least 30 cycles from the staging
  edge and the trellis header rather than sweeping them, has one `aresetn` position, and
  combines blocks of two only;
- the power figures rest on zero-delay activity without glitches and on the typical
  corner; the power windows' netlists lack the antenna diodes and fillers of sign-off's
  tables;
- enables of the clock gates are never exercised in scan capture, since `test_mode` opens
  every gate (review row DR31);
- the throughput with every burst equalized (1,858 cycles) comes from the bench at 3c76bdd
  and was not measured again;
- `make unit` stops at the `eq_control` unit bench, whose file list lacks `eq_clock_gate`
  since release 1.1 (`tb/unit/eq_control.mk`), and the mac's and trellis's unit benches,
  whose port lists follow the per-burst `soft_shift`, have not run since either;
- the ECO comparison has never cut at a counter write in a bench run, since every run's
  first such access is an `ID` read (the write cut is tested on hand-made traces, `make
  compare-cut-bad`); the counter-clear tests see a clear and an event at one edge only
  through the spacing of read-and-clear pairs that the bench enforces, sweep `aresetn` and
  `rst_n` over writes of `BURSTS_IN` and `BURSTS_OUT` only, and cannot confirm through
  `STATUS` that a combining command was running when a `DROPPED` train cut it (*Testbench
  runs* of release 1.2, section Counter clears);
- the ECO stage repeats the incremental-route steps of the flow's own ECO stage
  (`flow/eco.tcl`), and its hold repair left RSZ-0064 (hold margin 0.05 ns not met
  everywhere; sign-off's hold is +0.049 ns).

## Using it

The project needs OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys (with
read_slang), OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3, and the `signoff`
command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off. The
IR maps of `make pictures` need matplotlib for Python 3 (`python3 -m pip install
matplotlib`).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels and on release 1.2's patched sources, the comparisons with release 1.1, the flow through the partition's placement and the top's global placement, early sign-off on those databases, the floorplan and tap checks (`.ci/run` calls it) |
| `make bench` | the top-level testbench, every run and the extra run |
| `make unit` | the unit benches |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make signoff` | the release comparisons, both levels from RTL to GDS through two ECO rounds each, the whole sign-off run of each level (recorded in `runs/signoff.csv`), the hand-off views and the project's checks, the power windows and the gate report among them; the tap check; then release 1.2's ECO stage, its sign-off and the same checks on it; 4 h 41 min on 10 cores for release 1.2 (run 50), 3 h 21 min on 8 for release 1.1 (run 42) |
| `make cmb-final`, `make eq-final` | the partition, then the top, to GDS; `cmb-eco`, `eq-eco` then repair on sign-off's extraction |
| `make handoff` | the hand-off views in `build/handoff` with a `MANIFEST`, the top's Liberty timed flat on both levels (`scripts/flat_views.tcl`) |
| `make model-check` | the top's Liberty views against flat timing of both levels on sign-off's netlists and SPEF, arc by arc at each corner |
| `make antenna-strict` | the top's GDS against the kit's antenna deck made strict |
| `make gate-report` | the clock tree through the clock gates at both levels, func mode, slow and fast: arrival at each gate's sinks and at the ungated sinks, their skew and each gate's enable slack (`build/gates/gates.csv`); `GATE_BUILD` reads another build's layouts |
| `make topmetal2-check` | no TopMetal2 of the block's own, and TM2.bR, on the top's GDS |
| `make signoff-early` | `signoff run --early` on both levels |
| `make project-checks` | reset X simulation, sequencing simulation, flat timing, scan flush, UPF |
| `make compare-release` | the bench on the working tree's RTL against release 1.1's (`COMPARE_REFERENCE`), every port at every clock edge of all 12 runs up to a change of `soft_shift` after a beat (`tb/runs.md`) |
| `make eco-sources`, `make eco-bench` | release 1.2's patched RTL, bench, model and cases in `build/eco/counter_clear` (`scripts/eco_apply.sh`), and its bench there |
| `make eco-synth`, `make eq-clear` | the patched RTL synthesized with the tree's settings, and the ECO stage on the top's signed-off database (flow variant `counter_clear`) |
| `make compare-eco` | release 1.2's bench and RTL against release 1.1's, every port at every clock edge up to each run's first `ID` read, counter write or change of `soft_shift` after a beat |
| `make check-taps` | the published chip taps (`flow/taps.toml`) against both levels' TopMetal1 straps and sign-off sources (`TAPS_EQ_ODB`, `TAPS_CMB_ODB` name the databases) |
| `make eco-checks` | every project check on the ECO's database, its sign-off run and its patched sources |
| `make eco-picture` | the ECO's new cells over the die (`runs/eco_cells.png`) |
| `make pictures` | the layout picture and IR maps in `runs/` |
| `make power-windows` | power at the specified burst rate and in standby on the final netlists (`POWER_BUILD` names another build folder), beside sign-off's peak, by level, unit and kind |

Each check has a `-bad` target that shows it failing on a bad input (`seq-sim-bad`,
`flat-timing-bad`, `handoff-bad`, `upf-check-bad`, `model-check-bad`, `antenna-strict-bad`,
`topmetal2-check-bad`, `pictures-bad`, `check-floorplan-bad`, `check-taps-bad`, `gate-report-bad`,
`compare-release-bad`, `compare-eco-bad`, `compare-cut-bad`, `power-windows-bad`).

The specification is `doc/plan.rst`, with the ports and registers in `doc/interface.rst`,
the floorplan in `doc/floorplan.rst`, the review table in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`. The reference model is `model/camogli_model.py`.
Runs are recorded in `runs/`.
