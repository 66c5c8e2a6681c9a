# Camogli-EQ

Camogli-EQ is the uplink equalizer of an EC-GSM-IoT base-station chip. It takes bursts of up
to 24 carriers from two antennas, estimates each burst's channel and noise covariance from
its training sequence, sums the blind repetitions of a block in phase, whitens the result
spatially with the Cholesky factor of the covariance and runs a 16-state MLSE that gives
soft bits. It is built in IHP SG13G2 for 120 MHz, with twelve SRAMs. The combiner and its
nine SRAMs form a hardened partition, `camogli_cmb`, on a switched supply (VDD_CMB) that
the site turns off when no extended-coverage device is scheduled.

![placed layout of both levels](runs/layout.png)

## Targets and results

Figures name the run that made them (`runs/`, or a `signoff run` with its check) and the
commit of the files it ran on. Timing figures before routing rest on placement or global
route parasitics and are estimates; the sign-off figures are extracted. Run 14 is
`make signoff` from a clean checkout of 41eb944; run 15 rebuilt the top level on run 14's
partition with the pin fix of bea5505. `runs/signoff.csv` is written by `signoff run
--record`: the partition's rows from run 14, the top's from run 15.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | at most 2,885 cycles a burst | 1,580 (workload, 24 contexts); 1,858 with every burst equalized | bench `workload`, 3c76bdd; sign-off `bench` in run 14 |
| core clock, slow corner, 5% OCV, 250 ps, every mode | WNS >= 0 | partition -0.243 ns setup (45 endpoints); top +0.005 ns setup in every mode (the trellis), met | runs 14 (41eb944), 15 (bea5505) |
| hold, every corner | >= 0 | partition +0.052 ns; top +0.048 ns, met | runs 14 (41eb944), 15 (bea5505) |
| SRAM clock ahead of its registers (DR9) | at least 0.8 ns, slow | 1.081 ns partition, 1.217 ns top (flow's clock script) | runs 08, 10; 79c4a14 |
| flat timing across both levels, 3 modes, slow and fast | WNS >= 0 | `func` slow -0.243 ns (the partition's own miss); `cmb_off` and `shift` and every fast corner met, hold met at every corner (run 14: top -0.020 ns in `cmb_off`) | `make flat-timing`, runs 14 (41eb944), 15 (bea5505) |
| flat utilization (DR10) | 52% | 52.3% on a 4,884 x 979.02 um core | run 08 (`make utilization`); 79c4a14 |
| cells | about 31,000 (estimate) | 71,749 at synthesis (top 57,659, partition 14,090) | sign-off `size`, run 14; 41eb944 |
| workload power, typical corner | (none) | partition 28.16 mW; whole block 108.7 mW | sign-off `power`, runs 14 (41eb944), 15 (bea5505) |
| IR drop, each rail, taps as sources | 0.8% | partition VSS 3.62 mV (0.30%), VDD_CMB 1.80 mV (0.15%); top VDD 8.93 mV (0.744%), VSS 8.58 mV (0.715%) | sign-off `ir`, runs 14 (41eb944), 15 (bea5505) |
| coverage | 90% lines and branches | 99.4% / 98.8% top, 99.0% / 98.5% partition | sign-off `coverage`, run 14; 41eb944 |
| mutants | 85% of 30, 70% of 20 control | 86.7% / 90% top, 93.3% / 95% partition | sign-off `mutants`, run 14; 41eb944 |
| routing, DRC (main decks), LVS | clean | partition passes all three; top passes all three in run 15 (run 14 had 14 pins shorted to the supply via stacks, fixed in bea5505) | runs 14 (41eb944), 15 (bea5505) |

![IR drop of VDD_CMB in the partition](runs/ir_VDD_CMB.png)

## Status

The RTL is frozen at commit 3c76bdd; the first full pass called for no RTL change after it.
Closed: specification, reference model, RTL of every unit, the top-level testbench (11
runs), coverage and mutants at both levels (also in CI), constraints by mode, the outline
from 52% flat utilization, floorplan, grid and scan at both levels, the clock trees with
early SRAM clocks, both levels routed to GDS with an ECO stage on sign-off's extraction,
the partition's views, the UPF (read in CI), the hand-off views (`make handoff`), and the
project's own checks on the final netlists: reset X simulation, sequencing simulation,
scan flush of all 16 chains, flat timing, each seen to fail on a bad input.

`signoff` verdicts: partition **OPEN** (run 14: 26 groups pass; slack and electrical are
listed misses); top **OPEN** (run 15, second sign-off of its database with the pending list of this commit: 29 groups pass; electrical is a listed miss and levels stays open while the partition is). Run 15's own sign-off ended FAIL only on the pending row for the top's slack, which had nothing left under it and is removed. Nothing is signed off. Open, each with its figure in
`signoff/pending`:
- the partition misses setup by 0.243 ns on one register that drives 251 fF across it, and
  5 SRAM data inputs miss slew where their nets route round an SRAM column (Metal2 and
  Metal4 are blocked over the SRAMs and Metal5 is horizontal); a second ECO round meets
  its setup (run 13) and is not yet part of `make signoff`;
- the top misses slew on 2 SRAM data inputs (0.658 ns against 0.595) and capacitance on 7 buffers of placement (355 fF against 300), and stays open while the partition is;
- DRC ran the kit's main decks; the extra rule set is left out (`decks.extra_rules = false`,
  as a release does over 10,000 cells), since one of its decks ran over 78 minutes alone;
- the top's hand-off Liberty views fail the model check against flat timing at every
  corner (run 16): written on the flow's nominal extraction, the typical one without the
  partition's Liberty, and with the latest clock-tree latency of `clk` at 1.23 ns against
  4.76 ns at the registers;
- the design is about 71,700 cells against an estimate of 31,000, mostly the trellis
  (a one-step-a-cycle 16-state add-compare-select), so `LANES` is 3;
- six mutant survivors at the top and three in the partition; four are reasoned
  unobservable at the ports (`tb/runs.md`), the top's `u_solver.busy` survivor is not yet
  analysed.

## Using it

The project needs OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys (with
read_slang), OpenROAD, Verilator, Icarus Verilog, Python 3, and the `signoff` command,
which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the flow through the top's global placement, early sign-off and the floorplan checks (`.ci/run` calls it) |
| `make bench` | the top-level testbench, every run |
| `make unit` | the unit benches |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make signoff` | both levels from RTL to GDS through the ECO stage, the whole sign-off run of each level (recorded in `runs/signoff.csv`), the hand-off views and the project's checks; about 2 h 20 min |
| `make cmb-final`, `make eq-final` | the partition, then the top, to GDS; `cmb-eco`, `eq-eco` then repair on sign-off's extraction |
| `make handoff` | the hand-off views in `build/handoff` with a `MANIFEST` |
| `make model-check` | the top's Liberty views against flat timing of both levels on sign-off's netlists and SPEF, arc by arc at each corner; `model-check-bad` shows it failing |
| `make signoff-early` | `signoff run --early` on both levels |
| `make project-checks` | the project's own checks: reset X simulation, sequencing simulation, flat timing, scan flush, UPF; `seq-sim-bad`, `flat-timing-bad`, `handoff-bad`, `upf-check-bad` show them failing |
| `make pictures` | the layout picture and IR maps in `runs/` |

The specification is `doc/plan.rst`, with the ports and registers in `doc/interface.rst`,
the floorplan in `doc/floorplan.rst`, the review table in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`. The reference model is `model/camogli_model.py`.
Runs are recorded in `runs/`.
