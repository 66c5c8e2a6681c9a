# Camogli-EQ

Camogli-EQ is the uplink equalizer of an EC-GSM-IoT base-station chip. It takes bursts of up
to 24 carriers from two antennas, estimates each burst's channel and noise covariance from
its training sequence, sums the blind repetitions of a block in phase, whitens the result
spatially with the Cholesky factor of the covariance and runs a 16-state MLSE that gives
soft bits. It is built in IHP SG13G2 for 120 MHz, with twelve SRAMs. The combiner and its
nine SRAMs form a hardened partition, `camogli_cmb`, on a switched supply (VDD_CMB) that
the site turns off when no extended-coverage device is scheduled.

![layout of both levels, run 22](runs/layout.png)

## Targets and results

Figures name the run that made them (`runs/`) and the commit it ran on. Run 22 is
`make signoff` from a clean checkout of d627c41. Run 23 is the top level's ECO stage as it
now stands (two rounds, commits c2e2c15 and 1810896), run on run 22's routed top level,
then the top's whole sign-off run at 3ae7633. `runs/signoff.csv` holds the partition's
figures from run 22 and the top's from run 23, as `signoff run --record` wrote them. Timing
figures before routing rest on placement or global-route parasitics and are estimates; the
sign-off figures are extracted.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | at most 2,885 cycles a burst | 1,151 (peak workload, all 24 contexts combining); 1,858 with every burst equalized | sign-off `bench`, run 22 (d627c41); bench of 3c76bdd for the second figure |
| core clock, slow corner, 5% OCV, 250 ps, every mode | WNS >= 0 | partition +0.417 ns (run 22); top +0.088 ns after the two ECO rounds (run 23), -0.203 ns on 3 trellis endpoints after run 22's one round | runs 22 (d627c41), 23 (1810896, 3ae7633) |
| hold, every corner | >= 0 | partition +0.067 ns (run 22); top +0.052 ns (run 23), met | runs 22 (d627c41), 23 (1810896, 3ae7633) |
| slew, capacitance, fanout | Liberty and SRAM limits | no pin over at either level, every mode and corner | runs 22 (d627c41), 23 (1810896, 3ae7633) |
| SRAM clock ahead of its registers (DR9) | at least 0.8 ns, slow | 1.081 ns partition, 1.217 ns top (flow's clock script) | runs 08, 10; 79c4a14 |
| flat timing across both levels, 3 modes, slow and fast | WNS >= 0 | every mode and corner met: setup +0.088 ns (func and cmb_off, slow), hold +0.052 ns (fast); run 22's top before the two ECO rounds: -0.203 ns | `make flat-timing`, runs 22 (d627c41), 23 (1810896, 3ae7633) |
| outline | 4,884 x 979.02 um; partition 2,930.4 um wide | die 4,781,534 um2 top, 2,868,920 um2 partition; sign-off `goals` pass | run 22 (d627c41) |
| cells | about 31,000 (estimate) | 71,749 at synthesis (top 57,659, partition 14,090) | sign-off `size`, run 22 (d627c41) |
| peak power, typical corner | (none) | partition 32.15 mW; whole block 113.3 mW | sign-off `power`, runs 22 (d627c41), 23 (1810896, 3ae7633) |
| IR drop at the peak workload, each rail, taps as sources | 0.8% | top VDD 7.24 mV (0.603%), VSS 6.98 mV (0.582%); partition VSS 3.93 mV (0.327%), VDD_CMB 2.12 mV (0.177%) | sign-off `ir`, runs 22 (d627c41), 23 (1810896, 3ae7633); the top's figures are equal in both |
| antennas across the partition's edge | ratio within 200 (220 may stand) | worst 200.6 on the top's GDS with the kit's deck made strict (run 15's GDS: 509.2) | `make antenna-strict`, run 22 (d627c41) |
| coverage | 90% lines and branches | 99.5% / 98.9% top, 99.3% / 98.8% partition | sign-off `coverage`, run 22 (d627c41) |
| mutants | 85% of 30, 70% of 20 control | 86.7% / 90% top, 93.3% / 100% partition | sign-off `mutants`, run 22 (d627c41) |
| routing, DRC (main decks), LVS | clean | both levels pass all three | runs 22 (d627c41), 23 (1810896, 3ae7633) |

IR drop at the peak workload, run 22 (scale in mV, taps as squares, worst point circled):

![VDD of the top level](runs/ir_VDD.png)
![VSS of the top level](runs/ir_VSS.png)
![VDD_CMB of the partition](runs/ir_VDD_CMB.png)
![VSS of the partition](runs/ir_VSS_CMB.png)

## Status

The RTL is frozen at commit 3c76bdd, and nothing after it called for an RTL change.

`signoff` verdicts: partition **SIGNOFF PASS** in run 22, `make signoff` at d627c41 (29
groups pass). Top level **SIGNOFF PASS** (30 groups pass) in run 23, its whole sign-off run on the
database of run 22 after the two ECO rounds of the flow as it now stands (levels, with the
partition's PASS, and goals among the groups that pass). In run 22 itself the top failed
one group, slack (-0.203 ns on three trellis endpoints), since its single ECO round timed
the flow's SDC and stopped on the partition's `scan_en` pin. So both levels pass on the
databases of runs 22 and 23, and `signoff run --release` passes at both levels on them
(run 24, at 7f54034), but no single `make signoff` at one commit has yet shown SIGNOFF PASS
at both levels: a run at 1810896 or later is the next step (about 2 h 50 min), and the
release waits for it.

Closed: specification, reference model, RTL of every unit, the top-level testbench (12
runs, the workload at the specification's peak), coverage and mutants at both levels (also
in CI), constraints by mode, the outline, floorplan, grid (with Metal5 ties at the top) and
scan at both levels, the clock trees with early SRAM clocks, both levels routed to GDS with
an ECO stage on sign-off's extraction, the partition signed off, the partition's views on
sign-off's extraction, the UPF (read in CI), the hand-off views (`make handoff`), antennas
across the partition's edge, TopMetal2 kept free, and the project's own checks: reset X
simulation, sequencing simulation, scan flush of all 16 chains, flat timing, the hand-off
check, each seen to fail on a bad input.

Open (the model check is the one row of `signoff/pending`, with its figures):
- one `make signoff` at one commit that signs off both levels (above);
- the top's Liberty views fail the model check against flat timing (`make model-check`,
  runs 22 and 23): the latest clock-tree latency of `clk` reads 1.18 ns against 4.24 ns at
  the partition's registers, clock-to-output arcs are up to 115 ps pessimistic and the
  setup of the reset and test ports up to 87 ps optimistic at the slow corner;
- on run 23's database the sequencing simulation and the strict antenna deck were not run
  again (both passed on run 22's top, before the two ECO rounds); flat timing and the scan
  flush pass on it;
- DRC ran the kit's main decks; the extra rule set is left out (`decks.extra_rules = false`,
  as a release does over 10,000 cells), since one of its decks ran over 78 minutes alone;
- the design is about 71,700 cells against an estimate of 31,000, mostly the trellis (a
  one-step-a-cycle 16-state add-compare-select), so `LANES` is 3;
- seven mutant survivors are reasoned unobservable at the ports and one is caught only by
  the sequencing simulation (`tb/runs.md`); the top's mutant score is 86.7% against 85%.

## Using it

The project needs OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys (with
read_slang), OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3, and the `signoff`
command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off. The
IR maps of `make pictures` need matplotlib for Python 3 (`python3 -m pip install
matplotlib`).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the flow through the top's global placement, early sign-off and the floorplan checks (`.ci/run` calls it) |
| `make bench` | the top-level testbench, every run |
| `make unit` | the unit benches |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make signoff` | both levels from RTL to GDS through the ECO stage, the whole sign-off run of each level (recorded in `runs/signoff.csv`), the hand-off views and the project's checks; about 2 h 50 min on 8 cores |
| `make cmb-final`, `make eq-final` | the partition, then the top, to GDS; `cmb-eco`, `eq-eco` then repair on sign-off's extraction |
| `make handoff` | the hand-off views in `build/handoff` with a `MANIFEST` |
| `make model-check` | the top's Liberty views against flat timing of both levels on sign-off's netlists and SPEF, arc by arc at each corner |
| `make antenna-strict` | the top's GDS against the kit's antenna deck made strict |
| `make topmetal2-check` | no TopMetal2 of the block's own, and TM2.bR, on the top's GDS |
| `make signoff-early` | `signoff run --early` on both levels |
| `make project-checks` | reset X simulation, sequencing simulation, flat timing, scan flush, UPF |
| `make pictures` | the layout picture and IR maps in `runs/` |

Each check has a `-bad` target that shows it failing on a bad input (`seq-sim-bad`,
`flat-timing-bad`, `handoff-bad`, `upf-check-bad`, `model-check-bad`, `antenna-strict-bad`,
`topmetal2-check-bad`, `pictures-bad`, `check-floorplan-bad`).

The specification is `doc/plan.rst`, with the ports and registers in `doc/interface.rst`,
the floorplan in `doc/floorplan.rst`, the review table in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`. The reference model is `model/camogli_model.py`.
Runs are recorded in `runs/`.
