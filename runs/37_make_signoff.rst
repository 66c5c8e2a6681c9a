``make signoff`` at 0425c0f: release 1.1 passes sign-off, misses flat timing
============================================================================

Run 37 is ``make signoff`` from a clean checkout of 0425c0f (``NUM_CORES=8``,
``SIGNOFF_JOBS=4``): the release comparison, both levels from the RTL to GDS through two
ECO rounds each, the whole sign-off run of each level, the hand-off views and every
project check. It shares nothing with earlier builds. It took 3 h 7 min (06:27 to 09:35).

.. code-block:: text

   === compare-release: done (73 s)
   === compare-release-bad: done (77 s)
   === cmb-flow: done (1334 s)
   === cmb-eco-first: done (638 s)
   === cmb-eco: done (309 s)
   === cmb-abstract: done (110 s)
   === cmb-signoff: done (854 s)
   === eq-flow: done (3172 s)
   === eq-eco-first: done (1542 s)
   === eq-eco: done (990 s)
   === antenna-strict: done (1189 s)
   === eq-signoff: done (1485 s)
   === handoff: done (184 s)
   === upf-check: done (2 s)
   === xprop: done (1 s)
   === seq-sim: done (253 s)
   === seq-sim-bad: FAILED (279 s), log build/make_signoff/seq-sim-bad.log
   === scan-flush: done (160 s)
   === flat-timing: FAILED (88 s), log build/make_signoff/flat-timing.log
   === flat-timing-bad: done (3 s)
   === handoff-bad: done (3 s)
   === model-check: done (156 s)
   === model-check-bad: done (149 s)
   === antenna-strict-bad: done (4 s)
   === topmetal2-check: done (74 s)
   === topmetal2-check-bad: done (4 s)
   === gate-report: done (27 s)
   === gate-report-bad: done (30 s)
   === power-windows: done (1495 s)
   === power-windows-bad: done (3 s)
   camogli_cmb: SIGNOFF PASS camogli_cmb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   camogli_eq: SIGNOFF PASS camogli_eq: 30 passed; not applicable: frozen, rebuilt, faults, record
   verdicts: camogli_cmb PASS, camogli_eq PASS
   failed: seq-sim-bad flat-timing

Both levels give ``SIGNOFF PASS``, with the power goal met, and every project check passes
but two: flat timing and ``seq-sim-bad``, below. So release 1.1 is not signed off by this
run. ``runs/signoff.csv`` is the file that the two sign-off runs wrote with ``--record``.

The partition
-------------

The partition's flow gave run 35's routed database again: both ECO rounds read the same
figures as run 36's trial on it. In the first round the late-gate step fed two gates from earlier, and the capacitance sizing found the near-stage
flip-flop that run 35 had left over its limit:

.. code-block:: text

   ECO: clock gate u_memory.u_context/u_read_gate.u_cell, registers 0.336 to 0.368 ns after the mean of clk at slow, fed from delaynet_56_clk (latest 0.096 ns after), 0 buffers of its branch removed
   ECO: clock gate u_memory.u_read_data_gate.u_cell, registers 0.504 to 0.526 ns after the mean of clk at slow, fed from delaynet_57_clk (latest 0.064 ns after), 2 buffers of its branch removed
   ECO: u_memory.bank_near[432]$_DFF_PN0_ sg13g2_sdfrbpq from drive 1 to 2, over its capacitance limit
   ECO: 83 cells new, moved or resized, 170 nets to route again

The second round found nothing late and changed 2 cells. Sign-off: ``SIGNOFF PASS
camogli_cmb: 29 passed``, with setup +0.108 ns (slow), hold +0.101 ns (fast), port skew
0.460 ns at slow (``u_control/bank_select[4]``, an ungated register, against 0.5), no pin
over slew, capacitance or fanout, 21.26 mW at the peak workload, VSS 3.65 mV (0.304%) and
VDD_CMB 1.60 mV (0.133%), mutants 90% and 90% (control), coverage 99.3% lines and 98.8%
branches.

The top
-------

The top's flow ended global routing with no overflow. Its first ECO round started from
-0.213 ns (sign-off's extraction, test ports held at 0), gave 21 flip-flops a later clock
(49 buffers: the high bits of ``g_butterfly[2].old1`` and ``g_butterfly[4].old0`` and the
trellis delta's ``pair_value[217]`` to ``[236]``), and read +0.067 ns after that and
+0.159 ns after setup repair, with no rebuffer chain formed. Sign-off's extraction of that
round read +0.143 ns. The second round skewed one more flip-flop (+0.162 ns in its view):

.. code-block:: text

   ECO: u_trellis/u_acs/g_butterfly[2].old1[29]$_DFFE_PN0P_ clocked later through 4 buffers, setup -0.213 ns before, 0.116 ns after
   ECO: u_trellis/u_delta/pair_value[217]$_DFF_PN0_ clocked later through 4 buffers, setup -0.160 ns before, 0.169 ns after
   ...
   ECO: useful skew at 21 registers, 49 buffers
   ECO after useful skew: setup WNS 0.067 ns, TNS 0.000 ns; hold WNS -0.022 ns; slew 0, capacitance 0 pins over
   (second round)
   ECO with the test ports at 0: setup WNS 0.143 ns, TNS 0.000 ns; hold WNS 0.022 ns; slew 0, capacitance 0 pins over
   ECO: useful skew at 1 registers, 1 buffers
   ECO after useful skew: setup WNS 0.162 ns, TNS 0.000 ns; hold WNS 0.022 ns; slew 0, capacitance 0 pins over

Sign-off: ``SIGNOFF PASS camogli_eq: 30 passed`` (levels with the partition's PASS, and
goals, among them), with setup +0.162 ns at slow, as the stage's view, hold +0.050 ns at
fast, port skew 0.170 ns on ``clk`` and 0.135 ns on ``aclk``, clock slew at most 91.8 ps,
no pin over slew, capacitance or fanout, VDD 4.57 mV (0.381%), VSS 4.02 mV (0.335%),
mutants 93.3% and 90% (control), coverage 99.5% lines and 98.8% branches, and the goals:

.. code-block:: text

   goals bench_burst_cycles 1151 (at most 2885)
   goals die_area_um2 4.7815e+06 (at most 4.7815e+06)
   goals power_mw 68.499 (at most 96.3)

In the ECO's second round, ``repair_design`` put one buffer on a fanout violation, after
which the flow's SDC with the test ports free read -1.206 ns (it times ``scan_en`` at a
quarter period). Sign-off's modes hold those ports by case analysis and time shift at 40
ns; with them held at 0 the stage read +0.143 ns before and +0.162 ns after.

Release 1.0 against release 1.1
-------------------------------

Sign-off figures of run 27 (a5ce133) and run 37 (0425c0f). Power is at the typical corner
on the peak workload's steady state; the partition is counted at its own run's figure.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 27)
     - release 1.1 (run 37)
   * - peak power, whole block
     - 113.25 mW
     - 68.50 mW (-39.5%)
   * - top's own: clock network / sequential / logic / SRAM
     - 41.54 / 32.23 / 4.54 / 2.79 = 81.10 mW
     - 24.65 / 15.22 / 4.64 / 2.73 = 47.24 mW
   * - partition: clock network / sequential / logic / SRAM
     - 15.90 / 11.94 / 2.09 / 2.21 = 32.15 mW
     - 11.72 / 5.28 / 2.04 / 2.21 = 21.26 mW
   * - cells after synthesis, top / partition
     - 57,659 / 14,090
     - 57,910 / 14,179
   * - placed cells, top / partition
     - 63,673 / 19,380
     - 65,200 / 20,085
   * - standard cell area, top / partition
     - 1,020,400 / 320,477 um\ :sup:`2`
     - 1,059,760 / 345,327 um\ :sup:`2`
   * - setup at slow, top / partition
     - +0.088 / +0.417 ns
     - +0.162 / +0.108 ns
   * - hold at fast, top / partition
     - +0.052 / +0.067 ns
     - +0.050 / +0.101 ns
   * - IR drop, top VDD / top VSS
     - 7.24 mV (0.603%) / 6.98 mV (0.582%)
     - 4.57 mV (0.381%) / 4.02 mV (0.335%)
   * - IR drop, partition VDD_CMB / VSS
     - 2.12 mV (0.177%) / 3.93 mV (0.327%)
     - 1.60 mV (0.133%) / 3.65 mV (0.304%)
   * - port skew at slow, top clk / aclk / partition clk
     - 0.107 / 0.030 / 0.324 ns
     - 0.170 / 0.135 / 0.460 ns
   * - clock skew figure, top / partition
     - 0.165 / 0.585 ns
     - 0.691 / 0.859 ns
   * - mean clock latency at slow, top / partition
     - 3.882 / 2.613 ns
     - 4.858 / 3.810 ns
   * - clock slew, top / partition
     - 43.6 / 55.5 ps
     - 91.8 / 71.9 ps
   * - wire length, top / partition
     - 3,217,114 / 2,103,260 um
     - 3,291,003 / 2,052,598 um

Synthesis gives 251 more cells at the top and 89 in the partition (the gates and the new
enable registers). The trees through the gates, the late-gate feeds, the useful skew
buffers and the repairs make the rest of the placed cells' growth (1,527 at the top, 705 in
the partition), 3.9% and 7.8% of cell area.
The clock trees are deeper (about 1 ns more latency at slow), and the skew figures, which
include the gated groups and the useful skew, are wider; every clock check passes.

Power windows
-------------

``make power-windows`` in the same run (25 min), on both final netlists with sign-off's
typical SPEF, in mW by level and kind, release 1.0's figures of run 29 in parentheses
(estimates: typical corner, zero-delay activity):

.. code-block:: text

   peak window      top's own    47.243 mW   partition    21.256 mW   total    68.499 mW
   rate window      top's own    26.500 mW   partition    14.377 mW   total    40.876 mW
   standby window   top's own    12.580 mW   partition     0.000 mW (VDD_CMB off)   total    12.580 mW
   standby: the top's own 12.580 mW within the target of 31.050 mW
   POWER WINDOWS PASS

.. list-table::
   :header-rows: 1

   * - point, level
     - clock network
     - sequential
     - logic
     - SRAM
     - total
   * - peak, top's own
     - 24.49 (41.46)
     - 15.44 (32.33)
     - 4.59 (4.53)
     - 2.73 (2.79)
     - 47.24 (81.11)
   * - peak, partition
     - 11.63 (15.89)
     - 5.42 (11.97)
     - 2.00 (2.08)
     - 2.21 (2.21)
     - 21.26 (32.15)
   * - rate, top's own
     - 14.88 (41.47)
     - 8.63 (31.70)
     - 1.79 (1.75)
     - 1.20 (1.21)
     - 26.50 (76.13)
   * - rate, partition
     - 9.05 (15.88)
     - 3.40 (11.78)
     - 0.80 (0.83)
     - 1.13 (1.13)
     - 14.38 (29.62)
   * - standby, top's own
     - 8.35 (41.46)
     - 4.11 (36.04)
     - 0.01 (0.01)
     - 0.11 (0.11)
     - 12.58 (77.62)

The whole block at the peak is 39.5% below release 1.0 (goal: 15%), and the top's standby
power 83.8% below (target: 60%). The kinds come from the power summary's own split of the
per-instance tables, so the peak's top figures differ from sign-off's groups above by a few
hundredths. By unit at the peak, the trellis draws 3.84 mW, the mac 9.26, staging 1.54 and
the solver 0.61; the top-level clock tree and glue 24.45 mW.

Project checks
--------------

.. code-block:: text

   RELEASE COMPARE PASS (12 runs SAME); bad case: DIFFER at 227189.007 m_axis_tdata, RELEASE COMPARE FAIL
   UPF CHECK PASS; XPROP PASS
   SEQ PASS (final netlists): 4 outputs checked against the model, 4 power-ups and 5 power-downs
   SCAN FLUSH PASS: top chains 0-6 956/957, 7 455; partition chains 602/603
   MODEL PASS: slow, typ, fast within 0.050 ns (742 arcs each, 0 faults, worst 5 ps)
   ANTENNA PASS: 0 items, every ratio within 220
   TOPMETAL2 PASS (no TopMetal2 shape, TM2.bR 0)
   GATE REPORT PASS: 4 runs (24 clock gates a level, slow and fast)
   FLAT func    slow setup WNS   -0.118 TNS     -1.422  hold WNS    0.057 TNS      0.000
   FLAT func    fast setup WNS    2.726 TNS      0.000  hold WNS    0.050 TNS      0.000
   FLAT cmb_off slow setup WNS    0.162 TNS      0.000  hold WNS    0.057 TNS      0.000
   FLAT cmb_off fast setup WNS    2.858 TNS      0.000  hold WNS    0.050 TNS      0.000
   FLAT shift   slow setup WNS    4.708 TNS      0.000  hold WNS    0.056 TNS      0.000
   FLAT shift   fast setup WNS    4.884 TNS      0.000  hold WNS    0.050 TNS      0.000
   FLAT TIMING FAIL: 1 of 6 runs, logs in build/verif/flat_final_spef
   seq-sim-bad: SEQ PASS with rd_data[7]'s clamp held open, where it must fail

Every other ``-bad`` target failed its bad input as intended. The chains grew by the enable
registers (top 955/956 to 956/957, partition 598/599 to 602/603).

Flat timing
~~~~~~~~~~~

All 17 failing endpoints are ``u_egress.skid_data`` bits, from the ``m_axis_tready`` input;
no failing path passes through the partition. In the flat view the partition's 2,420
registers are clocked at 6.035 ns at slow and the top's 6,700 at 4.788 ns, so the mean
that the constraints count port budgets from moves from 4.79 to 5.12 ns, and the
``m_axis_tready`` budget, counted from a register near that mean (a useful-skew flip-flop of
the trellis delta, at 5.36 ns), leaves the egress skid, clocked at 4.58 ns, 0.118 ns short.
The top's sign-off, where the partition is its Liberty view, counts the top's registers
alone and passes.

The cause is the partition's clock gate. The placer put it at x = 226 um, 1.7 mm west of the
partition's clock pin (x = 1,953.6 um), between its enable's register and the pin; release
1.0's placement had it at x = 1,872 um. Its ``sg13g2_slgcp_1`` output then drives 0.09 pF
of wire to a chain of wire buffers, at 0.70 ns of slew, and the partition's pin is clocked
at 2.460 ns, 1.364 ns after the gate's clock pin (gate report). The top's clock script
balances the partition's registers as the gate's clock pin plus the partition's latency
(1.165 + 3.642 ns, against 4.868 ns for the top's registers), so it never saw those 1.36
ns. ``flow/cmb_clock_gate.tcl`` now moves the gate beside the partition's clock pin after
global placement (run 39).

seq-sim-bad
~~~~~~~~~~~

Its bad case held the isolation clamp of ``rd_data[7]`` open, and release 1.0's link took
``rd_data`` into ``returned_data`` in every cycle, which then went unknown while the
partition was off. In release 1.1 ``returned_data`` is behind the link's gate, which is
closed while the link is idle, so no register takes the unknown and the simulation passes.
The case now holds ``rd_valid``'s clamp open, which the link's ungated ``returned`` register
takes in every cycle. On run 37's final netlists (``make seq-sim-bad`` after 0425c0f):

.. code-block:: text

   ERROR 367000 cycle 44: unknown always-on register after a clk edge, domain     off
     unknown: u_link/returned$_DFF_PN0_
   SEQ FAIL 2 errors

The old case stays in ``tests/cases/clamp_open.sed`` as a listed miss: an open clamp on
``rd_data`` is no longer seen by the sequencing simulation.
