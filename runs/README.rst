Physical design runs
====================

One line for each run that decided something. Timing is the flow's own report at the
stage reached (slow corner for setup, the worse corner for hold), in ns. Overflow is
global routing's total, DRC the detailed router's count, area the standard cell area.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um\ :sup:`2`)
   * - `01 <01_outline.rst>`_ outline from the netlists
     - 2026-12-25
     - utilization
     - 
     - 
     - 
     - 
     - 
     - 1,020,433 (synthesis)
   * - `02 <02_scan.rst>`_ scan at both levels
     - 2026-12-25
     - placement, both levels
     - 
     - 
     - 
     - 
     - 
     - 259,753 and 873,579 (after the swap)
   * - `03 <03_cmb_cts.rst>`_ partition clock tree
     - 2026-12-25
     - partition clock tree
     - -0.013
     - -0.056
     - 0.052
     - 
     - 
     - 
   * - `04 <04_cmb_grt.rst>`_ partition global route
     - 2026-12-25
     - partition global route (hold repair)
     - 0.009
     - 0
     - -0.466 before repair
     - 0
     - 
     - 
   * - `05 <05_eq_cts.rst>`_ top clock tree
     - 2026-12-25
     - top clock tree
     - 0.007 (func)
     - 0
     - 0.052 (func, fast)
     - 
     - 
     - 
   * - `06 <06_cmb_final.rst>`_ partition to GDS
     - 2026-12-25
     - partition GDS and views, sign-off
     - -1.014 (sign-off)
     - 
     - -0.066 (sign-off, fast)
     - 0
     - 0
     - 
   * - `07 <07_eq_grt.rst>`_ top global route
     - 2026-12-25
     - top global route
     - -0.027
     - -0.0
     - 0.062
     - 0
     - 
     - 
   * - `08 <08_cmb_channel_taps.rst>`_ partition clock taps, frozen RTL
     - 2026-12-25
     - partition global route
     - 0.008
     - 0
     - 0.052 (0.033 before repair)
     - 0
     - 
     - 223,068 (synthesis)
   * - `09 <09_cmb_final.rst>`_ partition to GDS on the taps
     - 2026-12-25
     - partition GDS and views, sign-off
     - -1.420 (sign-off)
     - -17.4
     - 0.043 (sign-off, fast)
     - 0
     - 0
     - 
   * - `10 <10_eq_route.rst>`_ top level from the frozen RTL
     - 2026-12-25
     - top GDS, sign-off timing groups
     - -0.436 (sign-off)
     - -5.6
     - -0.032 (sign-off, fast)
     - 0
     - 0
     - 811,873 (synthesis)
   * - `11 <11_cmb_eco.rst>`_ partition ECO on extracted parasitics
     - 2026-12-25
     - partition ECO database, sign-off slack and electrical
     - -0.243 (sign-off)
     - -5.97
     - 0.052 (sign-off, fast)
     - 
     - 0
     - 
   * - `12 <12_eq_eco.rst>`_ top-level ECO trial
     - 2026-12-25
     - top ECO database (trial), sign-off slack, electrical, clocks
     - -0.094 (sign-off)
     - -0.26
     - 0.054 (sign-off, fast)
     - 
     - 0
     - 
   * - `13 <13_cmb_eco_second_round.rst>`_ partition, a second ECO round
     - 2026-12-25
     - partition ECO database (second round), sign-off slack and electrical
     - -0.013 (recovery; setup +0.004)
     - -0.09
     - 0.052 (sign-off, fast)
     - 
     - 0
     - 
   * - `14 <14_make_signoff.rst>`_ ``make signoff`` from a clean checkout
     - 2026-12-25
     - both levels to GDS through the ECO stage, whole sign-off of each
     - -0.243 partition, -0.020 top (sign-off)
     - -5.97, -0.02
     - 0.052, 0.047 (sign-off, fast)
     - 
     - 0
     - 1,011,443 top, 320,448 partition
   * - `15 <15_eq_pins.rst>`_ top rebuilt with its pins off the supply via stacks
     - 2026-12-25
     - top GDS through the ECO stage, whole sign-off
     - +0.005 (sign-off)
     - 0
     - 0.048 (sign-off, fast)
     - 
     - 0
     - 1,010,915
   * - `16 <16_model_check.rst>`_ hand-off views held to flat timing
     - 2026-12-25
     - run 15's hand-off views, model check (fails)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `17 <17_cmb_calibrated.rst>`_ partition on wire estimates fitted to sign-off's extraction
     - 2026-12-25
     - partition GDS through the ECO stage, sign-off slack and electrical
     - +0.322 (sign-off)
     - 0
     - 0.067 (sign-off, fast)
     - 0
     - 0
     - 
   * - `18 <18_eq_calibrated.rst>`_ top on the fitted estimates (trial)
     - 2026-12-25
     - top routed, sign-off slack and electrical (no ECO)
     - -0.858 (sign-off)
     - -1.42
     - -0.008 (sign-off, fast)
     - 0
     - 
     - 
   * - `19 <19_peak_ir.rst>`_ peak workload, power and IR; Metal5 ties (trial)
     - 2026-12-25
     - runs 14 and 15's databases, sign-off power and IR
     - 
     - 
     - 
     - 
     - 
     - 
   * - `20 <20_cmb_sram_pins.rst>`_ partition with SRAM output buffers
     - 2026-12-25
     - partition GDS through the ECO stage, whole sign-off
     - +0.417 (sign-off)
     - 0
     - 0.067 (sign-off, fast)
     - 0
     - 0
     - 320,480
   * - `21 <21_eq_trial.rst>`_ top with ties, SRAM buffers and diodes (trial)
     - 2026-12-25
     - top GDS through the ECO stage, sign-off slack and electrical
     - -0.018 (sign-off)
     - -0.035
     - 0.066 (sign-off, fast)
     - 0
     - 0
     - 
   * - `22 <22_make_signoff.rst>`_ ``make signoff`` from a clean checkout of d627c41
     - 2026-12-25
     - both levels to GDS through the ECO stage, whole sign-off of each, project checks
     - +0.417 partition, -0.203 top (sign-off)
     - 0, -0.29
     - 0.067, 0.053 (sign-off, fast)
     - 0
     - 0
     - 320,480 partition, about 1,020,300 top
   * - `23 <23_eq_eco_rounds.rst>`_ top: two ECO rounds on run 22's routed database
     - 2026-12-25
     - top ECO database, whole sign-off (SIGNOFF PASS)
     - +0.088 (sign-off)
     - 0
     - 0.052 (sign-off, fast)
     - 
     - 0
     - about 1,020,400
   * - `24 <24_release_bars.rst>`_ release bars on the databases of runs 22 and 23
     - 2026-12-25
     - ``signoff run --release`` at both levels (SIGNOFF PASS)
     - +0.417, +0.088 (sign-off)
     - 0
     - 0.067, 0.052 (sign-off, fast)
     - 
     - 0
     - 
   * - `25 <25_make_signoff.rst>`_ ``make signoff`` from a clean checkout of 50f9f59
     - 2026-12-25
     - both levels to GDS through the ECO stages, whole sign-off of each (SIGNOFF PASS at both), project checks
     - +0.417 partition, +0.088 top (sign-off)
     - 0
     - 0.067, 0.052 (sign-off, fast)
     - 0
     - 0
     - 320,477 partition, 1,020,400 top
   * - `26 <26_flat_views.rst>`_ hand-off timing views timed flat, on the databases of runs 22 and 23
     - 2026-12-25
     - hand-off views and model check (0 faults)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `27 <27_make_signoff.rst>`_ ``make signoff`` from a clean checkout of a5ce133 (release 1.0)
     - 2026-12-25
     - both levels to GDS through the ECO stages, whole sign-off of each (SIGNOFF PASS at both), project checks
     - +0.417 partition, +0.088 top (sign-off)
     - 0
     - 0.067, 0.052 (sign-off, fast)
     - 0
     - 0
     - 320,477 partition, 1,020,400 top
   * - `28 <28_release.rst>`_ release bars on the databases of run 27
     - 2026-12-25
     - ``signoff run --release`` at both levels
     - +0.417, +0.088 (sign-off)
     - 0
     - 0.067, 0.052 (sign-off, fast)
     - 
     - 0
     - 
   * - `29 <29_power_baseline.rst>`_ power windows on run 27's final netlists (release 1.0)
     - 2026-12-26
     - peak, rate and standby power, both levels
     - 
     - 
     - 
     - 
     - 
     - 
   * - `30 <30_gating_trials.rst>`_ release 1.1 trials, ``make signoff`` started and stopped (runs 30 to 32)
     - 2026-12-26
     - partition to sign-off, top to GDS on release 1.0's partition views
     - +0.440 partition (ECO stage's view), -0.241 top (global route, flow's view)
     - 
     - 0.051 partition (ECO stage's view)
     - 0
     - 
     - 
   * - `33 <33_make_signoff.rst>`_ ``make signoff`` at af71808, stopped after the partition's sign-off
     - 2026-12-26
     - partition to GDS and sign-off (FAIL: slack, clocks, electrical), top to global route
     - +0.543 partition (sign-off), -0.309 top (global route, flow's view)
     - 0
     - -0.040 partition (sign-off, removal, fast)
     - 0
     - 0
     - 345,840 partition
   * - `34 <34_make_signoff.rst>`_ ``make signoff`` at 4b612f0 (release 1.1), the top stopped in its second ECO round
     - 2026-12-26
     - partition to sign-off (FAIL: clocks, port skew 0.586 ns), top's first ECO round with power, clocks and slack
     - +0.179 partition, -1.353 top (sign-off)
     - 
     - 0.101, 0.045 (sign-off)
     - 0
     - 0
     - 345,572 partition
   * - `35 <35_cmb_late_gates.rst>`_ the partition alone at 32ae764, late gates fed earlier
     - 2026-12-26
     - partition to sign-off (FAIL: clocks, port skew 0.523 ns; electrical, one pin)
     - +0.081 (sign-off)
     - 0
     - 0.101 (sign-off)
     - 0
     - 0
     - 346,124
   * - `36 <36_eco_trials.rst>`_ ECO stage trials on runs 34 and 35's routed databases
     - 2026-12-26
     - partition through both ECO rounds with late gates fed earlier; top ECO rounds with rebuffer chains removed and with useful skew; sign-off's slack, clocks and electrical groups
     - +0.108 partition; top -0.082, -0.114 (rebuffer chains out), -0.037, +0.163 (useful skew) (sign-off)
     - 
     - 0.101 partition, 0.051 top (sign-off)
     - 
     - 0
     - 
   * - `37 <37_make_signoff.rst>`_ ``make signoff`` at 0425c0f (release 1.1)
     - 2026-12-26
     - both levels SIGNOFF PASS (29 and 30 groups), power 68.50 mW; FAIL: flat timing (-0.118 ns, func slow) and seq-sim-bad
     - +0.108 partition, +0.162 top (sign-off)
     - 0
     - 0.101 partition, 0.050 top (sign-off)
     - 0
     - 0
     - 345,327 partition, 1,059,760 top
   * - `38 <38_release_bars.rst>`_ ``signoff run --release`` on run 37's databases
     - 2026-12-26
     - SIGNOFF PASS at both levels (30 and 31 groups), record matched
     - 
     - 
     - 
     - 
     - 
     - 
   * - `39 <39_cmb_gate_placement.rst>`_ the top with the partition's clock gate beside the partition, to global routing
     - 2026-12-26
     - top from global placement to global routing on run 37's floorplan and partition views
     - -0.652 (global route, test ports at 0)
     - -3.787
     - 0.050
     - 0
     - 
     - 
   * - `40 <40_make_signoff.rst>`_ ``make signoff`` at c6ee08a (release 1.1), stopped in the top's second ECO round
     - 2026-12-26
     - partition SIGNOFF PASS (29 groups, run 37's database again); top's first ECO round +0.150 in its view; second round stopped on a buffer name of the first (fixed in b2c7ebc, then that round alone and the top's sign-off groups but record passed, flat timing passed)
     - +0.108 partition, +0.129 top (sign-off, after the second round alone)
     - 0
     - 0.101 partition, 0.050 top (sign-off)
     - 0
     - 0
     - 345,327 partition
   * - `41 <41_cmb_release_bars.rst>`_ ``signoff run --release`` on run 40's partition
     - 2026-12-26
     - SIGNOFF PASS (30 groups), record matched
     - 
     - 
     - 
     - 
     - 
     - 
   * - `42 <42_make_signoff.rst>`_ ``make signoff`` at b2c7ebc (release 1.1)
     - 2026-12-26
     - both levels SIGNOFF PASS (29 and 30 groups), power 68.35 mW; every project check passed, flat timing +0.129 (func slow)
     - +0.108 partition, +0.129 top (sign-off)
     - 0
     - 0.101 partition, 0.050 top (sign-off)
     - 0
     - 0
     - 345,327 partition, 1,063,157 top
   * - `43 <43_release_bars.rst>`_ ``signoff run --release`` on run 42's databases
     - 2026-12-26
     - SIGNOFF PASS at both levels (30 and 31 groups), record matched; release 1.1 signed off
     - 
     - 
     - 
     - 
     - 
     - 
   * - `44 <44_eco_stage.rst>`_ release 1.2 ECO stage on run 42's top database, first version
     - 2026-12-26
     - ECO stage to GDS; ECO sign-off FAIL (placement and LVS on fill placed twice, record), 29 groups pass
     - +0.129 (sign-off)
     - 0
     - 0.049 (sign-off)
     - 
     - 0
     - 1,065,116 top
   * - `45 <45_eco_signoff.rst>`_ release 1.2 ECO stage again, fill placed anew (e529e64)
     - 2026-12-26
     - ECO stage to GDS, 197 cells added, none moved; ``camogli_eq_eco`` SIGNOFF PASS (31 groups); ``make compare-eco`` PASS
     - +0.129 (sign-off)
     - 0
     - 0.049 (sign-off)
     - 
     - 0
     - 1,065,116 top
   * - `46 <46_eco_signoff_rtl.rst>`_ ECO sign-off after the RTL patch's strobe change (43f3608)
     - 2026-12-26
     - ``camogli_eq_eco`` SIGNOFF PASS (31 groups), recorded; CI 15 of 15 at f84c8a4
     - +0.129 (sign-off)
     - 0
     - 0.049 (sign-off)
     - 
     - 
     - 1,065,116 top
   * - `47 <47_eco_checks.rst>`_ ``make eco-checks`` on run 45's database
     - 2026-12-26
     - ECO CHECKS PASS, 20 of 20; flat timing +0.129 / +0.049
     - +0.129 (flat)
     - 0
     - 0.049 (flat)
     - 
     - 
     - 
   * - `48 <48_eco_release_bars.rst>`_ ``signoff run --release`` on the ECO of run 45
     - 2026-12-26
     - ``camogli_eq_eco`` SIGNOFF PASS (32 groups), record matched
     - 
     - 
     - 
     - 
     - 
     - 
   * - `49 <49_eq_clear_repeat.rst>`_ ``make eq-clear`` at 43e4462 on run 42's top database
     - 2026-12-26
     - ECO stage to GDS; database byte for byte run 45's
     - +0.129 (stage)
     - 0
     - 0.050 (stage)
     - 
     - 0
     - 
   * - `50 <50_make_signoff.rst>`_ ``make signoff`` at 8b9a0c6: release 1.2 (the tree's layout and the counter-clear ECO)
     - 2026-12-27
     - SIGNOFF PASS at both levels and on the ECO; every project check passes
     - +0.092 (sign-off)
     - 0
     - 0.049 (sign-off)
     - 0
     - 0
     - 1,065,460 top, 1,067,470 with the ECO
   * - `51 <51_release_bars.rst>`_ ``signoff run --release`` on run 50's databases
     - 2026-12-27
     - SIGNOFF PASS, 30, 31 and 32 groups, records matched
     - 
     - 
     - 
     - 
     - 
     - 
