# Camogli-EQ

Camogli-EQ is the uplink equalizer of an EC-GSM-IoT base-station chip. It takes bursts of up
to 24 carriers from two antennas, estimates each burst's channel and noise covariance from
its training sequence, sums the blind repetitions of a block in phase, whitens the result
spatially with the Cholesky factor of the covariance and runs a 16-state MLSE that gives
soft bits. It is built in IHP SG13G2 for 120 MHz, with twelve SRAMs. The combiner and its
nine SRAMs form a hardened partition, `camogli_cmb`, on a switched supply (VDD_CMB) that
the site turns off when no extended-coverage device is scheduled.

![layout of both levels, run 42 (release 1.1)](runs/layout.png)

## Release 1.2 (in progress)

Release 1.2 makes a write to a status counter clear it (a write that enables byte 0 or
byte 1 of `BURSTS_IN` to `ABRUPT_OFFS`), and `ID` reads 0xCA0E0102 (*Camogli-EQ plan*,
section Counter clears; *Camogli-EQ interface*, section Registers). It is a functional ECO
on release 1.1's signed-off top level: release 1.1's RTL, bench, constraints and flow
scripts stay as they are, the change lives as patches in `eco/counter_clear/`, and the ECO
stage (`make eq-clear`) patches the top's routed database at the changed pins. The
partition is release 1.1's, byte for byte.

| item | result | run |
|---|---|---|
| ECO stage on run 42's top database (`make eq-clear`) | 197 cells added (165 patch, 32 repair buffers), 0 removed, resized or moved, against at most 400; routed with no violation; `make eq-clear` at 43e4462 gave the same database byte for byte (run 49) | 45 (e529e64), 49 |
| `signoff run signoff/camogli_eq_eco.toml` | **SIGNOFF PASS**, 31 groups (frozen, equivalence with the patched RTL's synthesis, the patched bench with its coverage and mutants, and the goals among them); setup +0.129 ns, hold +0.049 ns, 68.37 mW | 46 (43f3608) |
| comparison with release 1.1 (`make compare-eco`) | 8 runs the same throughout, 4 the same up to their first `ID` read; `compare-eco-bad` and `compare-cut-bad` fail as intended | 46 (CI at f84c8a4) |
| project checks on the ECO's database (`make eco-checks`) | 20 of 20 pass: hand-off views, flat timing (+0.129 / +0.049 ns), scan flush (chain 5 now 957 flops), sequencing and reset X simulation, model check, gate report, power windows (rate 26.41 + 14.38 mW, standby 12.63 mW), strict antennas, TopMetal2, and each failing case | 47 |
| release bars (`signoff run --release`) on the ECO | **SIGNOFF PASS**, 32 groups, record matched (the partition's are run 43's) | 48 |

Open: release 1.2 has not yet been built in one `make signoff` from a clean checkout at one
commit, which builds release 1.1 and then the ECO stage; runs 44 to 49 start from run 42's
databases in a copy of its build folder. Until that run passes, release 1.1 stays the
release. The new cells lie among the register file and the counters
(`runs/eco_cells.png`, run 45):

![the ECO's new cells over the die, run 45](runs/eco_cells.png)

## Release 1.1

Release 1.1 is commit b2c7ebc, and it is the release. It gates the clocks of register
groups while they have nothing to take, with the function, the cycle timing at the ports
and every limit of release 1.0 unchanged (*Camogli-EQ plan*, section Clock gating). Run 42
is `make signoff` from a clean checkout of b2c7ebc: the cycle-by-cycle comparison with
release 1.0, both levels from the RTL to GDS through their ECO stages, the whole sign-off
run of each level, the hand-off views and every project check. Both levels give
**SIGNOFF PASS**, the top with its power goal met, every project check passes, and
`signoff run --release` passes at both levels on run 42's databases (run 43).
`runs/signoff.csv` holds run 42's figures for both levels, as `signoff run --record` wrote
them, and run 45's for release 1.2's ECO. The commits after b2c7ebc add release 1.2 beside
release 1.1. Release 1.1's RTL, bench, constraints and flow scripts are unchanged, and its
sign-off settings moved to `signoff/camogli_eq.common.toml` unchanged.

| level | `signoff` verdict (run 42) | release bars (run 43) |
|---|---|---|
| `camogli_cmb` (partition) | SIGNOFF PASS, 29 groups pass | SIGNOFF PASS, 30 groups |
| `camogli_eq` (top) | SIGNOFF PASS, 30 groups pass (levels with the partition's PASS, and goals with `power_mw` at most 96.3, among them) | SIGNOFF PASS, 31 groups |

Power, typical corner, in mW (estimates: zero-delay activity):

| point | release 1.0 (runs 27, 29; a5ce133) | release 1.1 (run 42; b2c7ebc) | target |
|---|---|---|---|
| peak workload, whole block (sign-off `power`) | 113.25 | 68.35 | at most 96.3 (goal in `signoff/camogli_eq.toml`) |
| peak, top's own / partition | 81.10 / 32.15 | 47.09 / 21.26 | |
| one burst per 2,885 cycles, top's own / partition (`make power-windows`) | 76.13 / 29.62 | 26.38 / 14.38 | |
| standby, VDD_CMB off, top's own (`make power-windows`) | 77.62 | 12.61 | at most 31.05 (60% below release 1.0) |

The RTL gates 23 register groups at the top and 23 in the partition through
`eq_clock_gate` (4fb83c4 to 28094a3). The layout work it took (*Camogli-EQ floorplan*,
sections Top level, Clock trees and ECO stage): the partition's clock gate is moved beside
the partition's clock pin after global placement, and the top's tree balances the
partition's registers from that pin; in the partition's ECO stage, gated groups that come
late on sign-off's extraction are fed from earlier on their branch; in the top's, chains of
rebuffer cells are taken out, and flip-flops at the high bits of trellis path metrics and
deltas that still miss setup take a later clock where their own paths have time to spare
(useful skew, 28 flip-flops in run 42). Run 42's full record, with release 1.0
against release 1.1 by level, unit and kind, is `runs/42_make_signoff.rst`.

Runs 37 and 40, the two `make signoff` runs of release 1.1 before it, are kept in `runs/`:
run 37 (0425c0f) missed flat timing by 0.118 ns, since the placer had put the partition's
clock gate 1.7 mm from the partition, and its `seq-sim-bad` case no longer failed; run 40
(c6ee08a) stopped in the top's second ECO round, on a buffer name that the first round had
made.

## Release 1.0

Release 1.0 is commit a5ce133. Run 27 is `make signoff` from a clean checkout of it, with
**SIGNOFF PASS** at both levels (29 and 30 groups), every project check passing, and the
release bars passing on its databases (run 28). To rebuild release 1.0, check out a5ce133
and run `make signoff` there (about 2 h 30 min on 8 cores); its `runs/signoff.csv` is run
27's.

## Targets and results

Figures name the run that made them (`runs/`) and the commit it ran on: release 1.1 (the
release) is run 42 at b2c7ebc, release 1.0 run 27 at a5ce133. Timing figures before
routing rest on placement or global-route parasitics and are estimates; the sign-off
figures are extracted. Power figures are at the typical corner with zero-delay activity,
so they are estimates too.

| target | specification | release 1.1 (run 42) | release 1.0 (run 27) |
|---|---|---|---|
| throughput | at most 2,885 cycles a burst | 1,151 (peak workload, all 24 contexts combining; sign-off `bench`) | 1,151; 1,858 with every burst equalized (bench of 3c76bdd) |
| core clock, slow corner, 5% OCV, 250 ps, every mode | WNS >= 0 | partition +0.108 ns; top +0.129 ns (sign-off `slack`) | partition +0.417 ns; top +0.088 ns |
| hold, every corner | >= 0 | partition +0.101 ns; top +0.050 ns | partition +0.067 ns; top +0.052 ns |
| slew, capacitance, fanout | Liberty and SRAM limits | no pin over at either level, every mode and corner (sign-off `electrical`) | same |
| clock arrival at port registers | within 0.5 ns of the mean (sign-off `clocks`) | partition 0.460 ns; top 0.248 ns (`clk`), 0.134 ns (`aclk`) | partition 0.324 ns; top 0.107 / 0.030 ns |
| clock gates' enables and skew | timed at the gate (plan, Clock gating) | every enable met at slow and fast; gated groups against the ungated registers in `make gate-report` (`GATE REPORT PASS`, 24 gates a level, slow and fast) | one gate |
| flat timing across both levels, 3 modes, slow and fast | WNS >= 0 | setup +0.129 ns (func and cmb_off at slow), hold +0.050 ns (fast) (`make flat-timing`) | setup +0.088 ns, hold +0.052 ns |
| outline | 4,884 x 979.02 um; partition 2,930.4 um wide | die 4,781,534 um2 top, 2,868,920 um2 partition; sign-off `goals` pass | same |
| cells | about 31,000 (estimate) | 72,089 at synthesis (top 57,910, partition 14,179) | 71,749 (57,659 and 14,090) |
| peak power, whole block (sign-off `power`) | at most 96.3 mW (goal, 15% below release 1.0) | 68.35 mW (top's own 47.09, partition 21.26) | 113.25 mW (81.10 and 32.15) |
| standby power, VDD_CMB off, top's own | at most 31.05 mW (60% below release 1.0) | 12.61 mW (`make power-windows`) | 77.62 mW (run 29) |
| power at one burst per 2,885 cycles | (none) | top 26.38 mW, partition 14.38 mW (`make power-windows`) | top 76.13 mW, partition 29.62 mW (run 29) |
| IR drop at the peak workload, each rail, taps as sources | 0.8% | top VDD 4.16 mV (0.347%), VSS 4.10 mV (0.342%); partition VSS 3.65 mV (0.304%), VDD_CMB 1.60 mV (0.133%) (sign-off `ir`) | top 7.24 / 6.98 mV; partition 3.93 / 2.12 mV |
| antennas across the partition's edge | ratio within 200 (220 may stand) | no ratio over 220 reported, 0 items (`make antenna-strict`) | worst 200.6 |
| timing views against flat timing | within 50 ps (project's tolerance) | 0 arcs beyond at slow, typical and fast; worst 6 ps (`make model-check`) | 0 arcs beyond |
| coverage | 90% lines and branches | 99.5% / 98.8% top, 99.3% / 98.8% partition | 99.5% / 98.9%, 99.3% / 98.8% |
| mutants | 85% of 30, 70% of 20 control | 93.3% / 85% top, 90% / 90% partition | 90% / 90%, 93.3% / 100% |
| routing, DRC (main decks), LVS | clean | both levels pass all three | same |

IR drop at the peak workload, run 42 (release 1.1; scale in mV, taps as squares, worst point circled):

![VDD of the top level](runs/ir_VDD.png)
![VSS of the top level](runs/ir_VSS.png)
![VDD_CMB of the partition](runs/ir_VDD_CMB.png)
![VSS of the partition](runs/ir_VSS_CMB.png)

## Status

Release 1.1 (b2c7ebc) is the release. Its RTL changes release 1.0's, frozen at commit
3c76bdd, for clock gating alone (4fb83c4 to 28094a3). Release 1.1 signs off in one `make
signoff` (run 42) with every project check passing, and its release bars pass (run 43).
`signoff/pending` is empty.

Release 1.2 (counters that clear on write, an ECO on release 1.1's top level) signs off on
run 42's top database, with every project check passing on it (runs 45 to 48), but has not
yet been built in one `make signoff` from a clean checkout.

Closed for both releases: specification (with the clock gating of release 1.1), reference
model, RTL of every unit, the top-level testbench (12 runs, the workload at the
specification's peak) and the cycle-by-cycle comparison of release 1.1 with release 1.0,
coverage and mutants at both levels (also in CI), constraints by mode, the outline,
floorplan, grid (with Metal5 ties at the top) and scan at both levels, the clock trees
(through the gates in release 1.1) with early SRAM clocks, both levels routed to GDS with
ECO stages on sign-off's extraction, both levels signed off in one `make signoff`, the
release bars, the power goal and the standby target, the hand-off views (`make handoff`,
the top's Liberty timed flat on both levels) and their model check, the UPF (read in CI),
antennas across the partition's edge, TopMetal2 kept free, and the project's own checks:
release comparison, power windows, clock gate report, reset X simulation, sequencing
simulation, scan flush of all 16 chains, flat timing, the hand-off check, the model check,
the strict antenna deck and the TopMetal2 check, each seen to fail on a bad input.

Open:
- the sequencing simulation does not see an open clamp on `rd_data` in release 1.1, since
  nothing loads `rd_data` while the partition is off (`tests/cases/clamp_open.sed`, a
  listed miss; `seq-sim-bad` holds `rd_valid`'s clamp open instead);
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
- mutants that survive are reasoned in `tb/runs.md` (release 1.0's seven, and six in the
  gate enables of release 1.1); the clamp enable stuck at 1 is caught only by the
  sequencing simulation, and bit 5 of `DROPPED` would need 32 cut commands, which no run
  has;
- the power figures rest on zero-delay activity without glitches and on the typical
  corner; the power windows' netlists lack the antenna diodes and fillers of sign-off's
  tables;
- enables of the clock gates are never exercised in scan capture, since `test_mode` opens
  every gate (review row DR31);
- the throughput with every burst equalized (1,858 cycles) comes from the bench at 3c76bdd
  and was not measured again;
- `make unit` stops at the `eq_control` unit bench, whose file list lacks `eq_clock_gate`
  since release 1.1 (`tb/unit/eq_control.mk`), so release 1.1's unit benches have not all
  run since then; `tb/` stays release 1.1's while release 1.2 is an ECO on it;
- release 1.2: the comparison with release 1.1 has never cut at a counter write in a bench
  run, since every run's first such access is an `ID` read (the write cut is tested on
  hand-made traces, `make compare-cut-bad`); the new tests see a clear and an event
  at one edge only through the spacing of read-and-clear pairs that the bench enforces,
  sweep `aresetn` and `rst_n` over writes of `BURSTS_IN` and `BURSTS_OUT` only, and cannot
  confirm through `STATUS` that a combining command was running when a `DROPPED` train cut
  it; no mutant of sign-off's draws has fallen in the new logic, and hand-made faults stand
  in (*Testbench runs* of release 1.2, section Counter clears);
- release 1.2's ECO stage repeats the incremental-route steps of release 1.1's
  (`flow/eco.tcl`), which stays as it is so that release 1.1 rebuilds unchanged.

## Using it

The project needs OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys (with
read_slang), OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3, and the `signoff`
command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off. The
IR maps of `make pictures` need matplotlib for Python 3 (`python3 -m pip install
matplotlib`).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels and on release 1.2's patched sources, the comparisons with release 1.0 and of release 1.2 with release 1.1, the flow through the top's global placement, early sign-off and the floorplan checks (`.ci/run` calls it) |
| `make bench` | the top-level testbench, every run |
| `make unit` | the unit benches |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make signoff` | the release comparisons, both levels from RTL to GDS through two ECO rounds each, the whole sign-off run of each level (recorded in `runs/signoff.csv`), the hand-off views and the project's checks, the power windows and the gate report among them; then release 1.2's ECO stage, its sign-off and the same checks on it; about 2 h 30 min on 8 cores for release 1.0 (run 27), 3 h 21 min for release 1.1 (run 42) |
| `make cmb-final`, `make eq-final` | the partition, then the top, to GDS; `cmb-eco`, `eq-eco` then repair on sign-off's extraction |
| `make handoff` | the hand-off views in `build/handoff` with a `MANIFEST`, the top's Liberty timed flat on both levels (`scripts/flat_views.tcl`) |
| `make model-check` | the top's Liberty views against flat timing of both levels on sign-off's netlists and SPEF, arc by arc at each corner |
| `make antenna-strict` | the top's GDS against the kit's antenna deck made strict |
| `make gate-report` | the clock tree through the clock gates at both levels, func mode, slow and fast: arrival at each gate's sinks and at the ungated sinks, their skew and each gate's enable slack (`build/gates/gates.csv`); `GATE_BUILD` reads another build's layouts |
| `make topmetal2-check` | no TopMetal2 of the block's own, and TM2.bR, on the top's GDS |
| `make signoff-early` | `signoff run --early` on both levels |
| `make project-checks` | reset X simulation, sequencing simulation, flat timing, scan flush, UPF |
| `make compare-release` | the bench on the working tree's RTL against release 1.0's (`COMPARE_REFERENCE`), every port at every clock edge of all 12 runs (`tb/runs.md`) |
| `make eco-sources`, `make eco-bench` | release 1.2's patched RTL, bench, model and cases in `build/eco/counter_clear` (`scripts/eco_apply.sh`), and its bench there |
| `make eco-synth`, `make eq-clear` | the patched RTL synthesized with release 1.1's settings, and the ECO stage on the top's signed-off database (flow variant `counter_clear`) |
| `make compare-eco` | release 1.2's bench and RTL against release 1.1's, every port at every clock edge up to each run's first `ID` read or counter write |
| `make eco-checks` | every project check on the ECO's database, its sign-off run and its patched sources |
| `make eco-picture` | the ECO's new cells over the die (`runs/eco_cells.png`) |
| `make pictures` | the layout picture and IR maps in `runs/` |
| `make power-windows` | power at the specified burst rate and in standby on the final netlists (`POWER_BUILD` names another build folder), beside sign-off's peak, by level, unit and kind |

Each check has a `-bad` target that shows it failing on a bad input (`seq-sim-bad`,
`flat-timing-bad`, `handoff-bad`, `upf-check-bad`, `model-check-bad`, `antenna-strict-bad`,
`topmetal2-check-bad`, `pictures-bad`, `check-floorplan-bad`, `gate-report-bad`,
`compare-release-bad`, `compare-eco-bad`, `compare-cut-bad`, `power-windows-bad`).

The specification is `doc/plan.rst`, with the ports and registers in `doc/interface.rst`,
the floorplan in `doc/floorplan.rst`, the review table in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`. The reference model is `model/camogli_model.py`.
Runs are recorded in `runs/`.
