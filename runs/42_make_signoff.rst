``make signoff`` at b2c7ebc: release 1.1 signs off
==================================================

Run 42 is ``make signoff`` from a clean checkout of b2c7ebc (``NUM_CORES=8``,
``SIGNOFF_JOBS=4``): the release comparison, both levels from the RTL to GDS through two
ECO rounds each, the whole sign-off run of each level, the hand-off views and every
project check. It shares nothing with earlier builds. It took 3 h 21 min (13:37 to 16:58).

.. code-block:: text

   === compare-release: done (70 s)
   === compare-release-bad: done (75 s)
   === cmb-flow: done (1272 s)
   === cmb-eco-first: done (624 s)
   === cmb-eco: done (318 s)
   === cmb-abstract: done (103 s)
   === cmb-signoff: done (909 s)
   === eq-flow: done (3880 s)
   === eq-eco-first: done (1268 s)
   === eq-eco: done (1202 s)
   camogli_cmb: SIGNOFF PASS camogli_cmb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   === antenna-strict: done (1219 s)
   === eq-signoff: done (1459 s)
   camogli_eq: SIGNOFF PASS camogli_eq: 30 passed; not applicable: frozen, rebuilt, faults, record
   === handoff: done (182 s)
   === upf-check: done (2 s)
   === xprop: done (1 s)
   === seq-sim: done (320 s)
   === seq-sim-bad: done (12 s)
   === scan-flush: done (190 s)
   === flat-timing: done (104 s)
   === flat-timing-bad: done (2 s)
   === handoff-bad: done (3 s)
   === model-check: done (147 s)
   === model-check-bad: done (156 s)
   === antenna-strict-bad: done (3 s)
   === topmetal2-check: done (68 s)
   === topmetal2-check-bad: done (3 s)
   === gate-report: done (27 s)
   === gate-report-bad: done (28 s)
   === power-windows: done (1769 s)
   === power-windows-bad: done (3 s)
   verdicts: camogli_cmb PASS, camogli_eq PASS

Both levels give ``SIGNOFF PASS``, the top with its power goal met, and every project check
passes. ``runs/signoff.csv`` is the file that the two sign-off runs wrote with
``--record``. The release bars passed on these databases (run 43), so this run signs off
release 1.1.

The partition
-------------

The partition's routed database is run 37's and run 40's, byte for byte (the same DEF
after both ECO rounds), and sign-off read the same figures: ``SIGNOFF PASS camogli_cmb:
29 passed``, setup +0.108 ns (slow), hold +0.101 ns (fast), port skew 0.460 ns at slow
(``u_control/bank_select[4]``, an ungated register, against 0.5), no pin over slew,
capacitance or fanout, 21.26 mW at the peak workload, VSS 3.65 mV (0.304%) and VDD_CMB
1.60 mV (0.133%), coverage 99.3% lines and 98.8% branches, mutants 90% and 90% (control).

The top
-------

After global placement the partition's clock gate was moved beside the partition's clock
pin, and the clock script balanced the top's clk registers against the partition's,
counted from that pin:

.. code-block:: text

   clock gate u_cmb_clock_gate.u_cell at 1923.36 419.58 um, beside u_cmb/clk
   Block u_cmb: clock 1.899 ns at its pin, 1.369 ns at u_cmb_clock_gate.u_cell, its registers 5.541 ns, the top's clk registers 2.613 ns
   ...
   Block u_cmb: clock 1.850 ns at its pin, 1.320 ns at u_cmb_clock_gate.u_cell, its registers 5.492 ns, the top's clk registers 5.561 ns
   Register clock means: clk 5.561 ns, aclk 5.475 ns

The flow ended global routing with no overflow. The ECO stage's two rounds, with the test
ports held at 0 as the functional modes hold them:

.. code-block:: text

   (first round)
   ECO with the test ports at 0: setup WNS -0.368 ns, TNS -0.983 ns; hold WNS 0.014 ns; slew 0, capacitance 0 pins over
   ECO: u_trellis/u_acs/g_butterfly[2].old1[29]$_DFFE_PN0P_ clocked later through 4 buffers, setup -0.368 ns before, -0.040 ns after
   ...
   ECO: useful skew at 23 registers, 46 buffers
   ECO after useful skew: setup WNS -0.042 ns, TNS -0.042 ns; hold WNS -0.017 ns; slew 0, capacitance 0 pins over
   ECO after setup repair: setup WNS 0.150 ns, TNS 0.000 ns; hold WNS -0.017 ns; slew 0, capacitance 0 pins over
   ECO: 118 cells new, moved or resized, 222 nets to route again
   (second round, on sign-off's extraction of the first)
   ECO with the test ports at 0: setup WNS -0.033 ns, TNS -0.119 ns; hold WNS 0.045 ns; slew 0, capacitance 0 pins over
   ECO: u_trellis/u_delta/pair_value[227]$_DFF_PN0_ clocked later through 3 buffers, setup -0.033 ns before, 0.200 ns after
   ...
   ECO: useful skew at 16 registers, 34 buffers
   ECO after useful skew: setup WNS 0.021 ns, TNS 0.000 ns; hold WNS -0.022 ns; slew 0, capacitance 0 pins over
   ECO after setup repair: setup WNS 0.159 ns, TNS 0.000 ns; hold WNS -0.054 ns; slew 0, capacitance 0 pins over
   ECO: 52 cells new, moved or resized, 92 nets to route again

Each round then repaired hold with the level's margin (+0.051 ns in the stage's view). The
second round's useful skew reached 16 flip-flops, 11 of which the first round had skewed
already: 28 flip-flops and 80 buffers in all, at the high bits of ``g_butterfly[2].old1``
and ``g_butterfly[6].old0`` and 19 of the trellis delta's ``pair_value[217]`` to ``[236]``. Run
40 had stopped at this second round (run 40's record).

Sign-off: ``SIGNOFF PASS camogli_eq: 30 passed`` (levels with the partition's PASS, and
goals, among them), with setup +0.129 ns at slow, hold +0.050 ns at fast, port skew
0.248 ns on ``clk`` and 0.134 ns on ``aclk`` (func, slow), clock slew at most 95.6 ps, no pin
over slew, capacitance or fanout, VDD 4.16 mV (0.347%), VSS 4.10 mV (0.342%), coverage 99.5% lines and 98.8% branches,
mutants 93.3% and 85% (control), and the goals:

.. code-block:: text

   goals bench_burst_cycles 1151 (at most 2885)
   goals die_area_um2 4.7815e+06 (at most 4.7815e+06)
   goals power_mw 68.346 (at most 96.3)

The mutants whose verdict was ``survived`` are each reasoned in *Testbench runs*, section
Release 1.1: at the top the lost reset of ``u_staging.residual``, the open clamp on ``g_clamp[9]``, bit 5 of ``u_scheduler.dropped``, the lost reset of ``u_scheduler.hit_q`` and ``sum_valid`` inverted in lane 2's gate enable in ``u_mac``; in the partition the write of ``entry[2]`` stuck on, ``rd_q`` stuck at 1 in banks 1 and 6, ``op[0]`` in ``op == OP_LAST`` and ``angle_start`` in the zero-vector test. In run 37 sign-off had judged the ``sum_valid`` mutant equivalent; here it was drawn again and survived, so the top's control score is 85% (run 37: 90%), against 70%.

Release 1.0 against release 1.1
-------------------------------

Sign-off figures of run 27 (a5ce133) and run 42 (b2c7ebc). Power is at the typical corner
on the peak workload's steady state (estimates: zero-delay activity); the partition is
counted at its own run's figure.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 27)
     - release 1.1 (run 42)
   * - peak power, whole block
     - 113.25 mW
     - 68.35 mW (-39.7%)
   * - top's own: clock network / sequential / logic / SRAM
     - 41.54 / 32.23 / 4.54 / 2.79 = 81.11 mW
     - 24.49 / 15.22 / 4.65 / 2.73 = 47.09 mW
   * - partition: clock network / sequential / logic / SRAM
     - 15.90 / 11.94 / 2.09 / 2.21 = 32.15 mW
     - 11.72 / 5.28 / 2.04 / 2.21 = 21.26 mW
   * - cells after synthesis, top / partition
     - 57,659 / 14,090
     - 57,910 / 14,179
   * - placed cells, top / partition
     - 63,673 / 19,380
     - 65,396 / 20,085
   * - standard cell area, top / partition
     - 1,020,400 / 320,477 um\ :sup:`2`
     - 1,063,157 / 345,327 um\ :sup:`2`
   * - setup at slow, top / partition
     - +0.088 / +0.417 ns
     - +0.129 / +0.108 ns
   * - hold at fast, top / partition
     - +0.052 / +0.067 ns
     - +0.050 / +0.101 ns
   * - IR drop, top VDD / top VSS
     - 7.24 mV (0.603%) / 6.98 mV (0.582%)
     - 4.16 mV (0.347%) / 4.10 mV (0.342%)
   * - IR drop, partition VDD_CMB / VSS
     - 2.12 mV (0.177%) / 3.93 mV (0.327%)
     - 1.60 mV (0.133%) / 3.65 mV (0.304%)
   * - port skew at slow (func), top clk / aclk / partition clk
     - 0.107 / 0.030 / 0.324 ns
     - 0.248 / 0.134 / 0.460 ns
   * - clock skew figure, top / partition
     - 0.165 / 0.585 ns
     - 0.746 / 0.858 ns
   * - mean clock latency at slow, top / partition
     - 3.882 / 2.613 ns
     - 5.570 / 3.810 ns
   * - clock slew, top / partition
     - 43.6 / 55.5 ps
     - 95.6 / 71.9 ps
   * - gated groups against ungated registers at slow, worst, top / partition
     - one gate (the partition's)
     - +0.294 / -0.414 ns
   * - wire length, top / partition
     - 3,217,114 / 2,103,260 um
     - 3,299,697 / 2,052,598 um

Power windows
-------------

``make power-windows`` in the same run, on both final netlists with sign-off's typical
SPEF, in mW by level and kind, release 1.0's figures of run 29 in parentheses (estimates:
typical corner, zero-delay activity):

.. code-block:: text

   peak window      top's own    47.090 mW   partition    21.256 mW   total    68.346 mW
   rate window      top's own    26.385 mW   partition    14.377 mW   total    40.762 mW
   standby window   top's own    12.607 mW   partition     0.000 mW (VDD_CMB off)   total    12.607 mW
   standby: the top's own 12.607 mW within the target of 31.050 mW
   POWER WINDOWS PASS, figures in build/power/power_windows.csv

.. list-table::
   :header-rows: 1

   * - point, level
     - clock network
     - sequential
     - logic
     - SRAM
     - total
   * - peak, top's own
     - 24.30 (41.46)
     - 15.47 (32.33)
     - 4.59 (4.53)
     - 2.73 (2.79)
     - 47.09 (81.11)
   * - peak, partition
     - 11.63 (15.89)
     - 5.42 (11.97)
     - 2.00 (2.08)
     - 2.21 (2.21)
     - 21.26 (32.15)
   * - rate, top's own
     - 14.73 (41.47)
     - 8.66 (31.70)
     - 1.80 (1.75)
     - 1.20 (1.21)
     - 26.39 (76.13)
   * - rate, partition
     - 9.05 (15.88)
     - 3.40 (11.78)
     - 0.80 (0.83)
     - 1.13 (1.13)
     - 14.38 (29.62)
   * - standby, top's own
     - 8.35 (41.46)
     - 4.14 (36.04)
     - 0.01 (0.01)
     - 0.11 (0.11)
     - 12.61 (77.62)

By unit, in mW, release 1.0's figures of run 29 in parentheses (the units' own cells; the
glue of a level is its clock tree and the cells outside its units):

.. list-table::
   :header-rows: 1

   * - unit
     - peak
     - rate
     - standby
   * - top-level glue (clock tree, clock-delay cells)
     - 24.28 (41.82)
     - 14.59 (41.62)
     - 8.16 (41.54)
   * - top-level ``u_trellis``
     - 3.85 (10.67)
     - 2.07 (9.50)
     - 0.97 (10.40)
   * - top-level ``u_mac``
     - 9.25 (10.45)
     - 4.05 (8.81)
     - 0.39 (8.55)
   * - top-level ``u_staging``
     - 1.54 (4.09)
     - 0.71 (3.73)
     - 0.14 (4.28)
   * - top-level ``u_buffers``
     - 2.92 (3.60)
     - 1.31 (2.10)
     - 0.20 (1.22)
   * - top-level ``u_solver``
     - 0.61 (3.41)
     - 0.39 (3.41)
     - 0.23 (4.08)
   * - top-level ``u_link``
     - 2.70 (3.36)
     - 1.39 (3.27)
     - 0.49 (3.60)
   * - top-level ``u_scheduler``
     - 0.95 (1.59)
     - 0.96 (1.60)
     - 1.10 (1.75)
   * - top-level ``u_regs``
     - 0.25 (1.15)
     - 0.25 (1.15)
     - 0.25 (1.15)
   * - partition glue (clock tree, clock-delay cells)
     - 13.15 (17.66)
     - 9.86 (17.12)
     - 0.00 (0.00)
   * - partition ``u_memory``
     - 2.78 (8.39)
     - 1.44 (7.28)
     - 0.00 (0.00)
   * - partition ``u_rotate``
     - 1.77 (1.99)
     - 0.75 (1.44)
     - 0.00 (0.00)
   * - partition ``u_accumulate``
     - 1.45 (1.78)
     - 0.75 (1.54)
     - 0.00 (0.00)
   * - top level, other units (egress, ingress, power sequencer, synchronizers, clock gates)
     - 0.74
     - 0.68
     - 0.68
   * - partition, other units
     - 2.10
     - 1.58
     - 0.00

The whole block at the peak is 39.7% below release 1.0 (goal: 15%), and the top's standby
power 83.8% below (target: 60%). The kinds come from the power summary's own split of the
per-instance tables, so the peak's top figures differ from sign-off's groups above by a few
tenths. The clock trees stay the largest share at every point: the top-level glue, mostly
the trunk and the ungated branches, still draws 8.16 mW in standby, and the scheduler and
register file, which stay clocked by design (job control and the AXI4-Lite channel), draw
about the same at all three points. The "other units" rows were not split out in run 29's
table.

Project checks
--------------

.. code-block:: text

   RELEASE COMPARE PASS (12 runs SAME); bad case: DIFFER at 227189.007 m_axis_tdata, RELEASE COMPARE FAIL
   UPF CHECK PASS; XPROP PASS
   SEQ PASS (final netlists): 4 outputs checked against the model, 4 power-ups and 5 power-downs
   seq-sim-bad: SEQ FAIL 2 errors, unknown: u_link/returned$_DFF_PN0_ (rd_valid's clamp held open)
   SCAN FLUSH PASS: top chains 0-6 956/957, 7 455; partition chains 602/603
   MODEL PASS: slow, typ, fast within 0.050 ns (742 arcs each, 0 faults, worst 6 ps)
   ANTENNA PASS: 0 items, every ratio within 220
   TOPMETAL2 PASS (no TopMetal2 shape, TM2.bR 0)
   GATE REPORT PASS: 4 runs (24 clock gates a level, slow and fast)
   HANDOFF PASS: 21 files in build/handoff, listed in build/handoff/MANIFEST
   FLAT func    slow setup WNS    0.129 TNS      0.000  hold WNS    0.189 TNS      0.000
   FLAT func    fast setup WNS    2.872 TNS      0.000  hold WNS    0.050 TNS      0.000
   FLAT cmb_off slow setup WNS    0.129 TNS      0.000  hold WNS    0.189 TNS      0.000
   FLAT cmb_off fast setup WNS    2.865 TNS      0.000  hold WNS    0.050 TNS      0.000
   FLAT shift   slow setup WNS    4.709 TNS      0.000  hold WNS    0.189 TNS      0.000
   FLAT shift   fast setup WNS    4.884 TNS      0.000  hold WNS    0.050 TNS      0.000
   FLAT TIMING PASS

Every ``-bad`` target failed its bad input as intended.

Flat timing, which run 37 failed at -0.118 ns on ``m_axis_tready``, passes: with the
partition's clock gate beside the partition and the top's registers balanced against the
partition's, the flat view's func setup at slow is the top's own +0.129 ns.

The clock gate report, at slow, worst over each level's gated groups against its ungated
registers: +0.294 ns at the top (``u_mac`` lane 0; the partition's own gate, whose one sink
is the partition's clock pin ahead of the partition's tree, aside) and -0.414 ns in the
partition (an SRAM read stage, early by design); the least enable slack is 0.495 ns setup
at the top and 0.108 ns hold at fast. Every enable is met.
