``make signoff`` at 8b9a0c6: release 1.2 signs off
==================================================

Run 50 is ``make signoff`` from a clean checkout of 8b9a0c6 (``NUM_CORES=10``,
``SIGNOFF_JOBS=4``), in a build folder of its own that shares nothing with earlier builds.
The tree's RTL is release 1.1's with ``soft_shift`` taken when a burst starts staging, so
both levels are laid out again from the RTL. On the top's signed-off database the run then
lays in the counter clears by the ECO stage, signs the ECO off and runs every project check
on it. The chip's unused VDD taps over the partition moved into the gaps between the
partition's straps, which changes the tap list and no metal. It took 4 h 41 min (06:01 to
10:42); a CI run on the same machine took cores for the first 40 minutes.

Two earlier starts of ``make signoff`` that day, at f64e39f and 374c555, had the counter
clears folded into the tree's RTL, testbench and cases. They were stopped within 30 minutes,
before any layout result, when CI at f745782 showed that tree failing sign-off's
``lock`` (6 of 56 locked files changed: the testbench and the registers and resets cases)
and ``design`` (13 bench runs, at most 12). Release 1.2's counter clears therefore stay a
functional ECO, and ``staging_fields`` is an extra bench run.

.. code-block:: text

   === compare-release: done (107 s)
   === compare-release-bad: done (114 s)
   === compare-eco: done (113 s)
   === compare-eco-bad: done (142 s)
   === compare-cut-bad: done (1 s)
   === cmb-flow: done (1548 s)
   === cmb-eco-first: done (701 s)
   === cmb-eco: done (376 s)
   === cmb-abstract: done (140 s)
   === eco-synth: done (70 s)
   === cmb-signoff: done (1049 s)
   === eq-flow: done (3598 s)
   === eq-eco-first: done (1016 s)
   === eq-eco: done (964 s)
   camogli_cmb: SIGNOFF PASS camogli_cmb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   === check-taps: done (3 s)
   === check-taps-bad: done (3 s)
   === eq-clear: done (1452 s)
   === antenna-strict: done (1563 s)
   === eq-signoff: done (1802 s)
   camogli_eq: SIGNOFF PASS camogli_eq: 30 passed; not applicable: frozen, rebuilt, faults, record
   === handoff: done (240 s)
   === upf-check ... gate-report-bad: done (16 checks)
   === power-windows: done (2001 s)
   === power-windows-bad: done (4 s)
   === eco-signoff: done (1825 s)
   camogli_eq_eco: SIGNOFF PASS camogli_eq_eco: 31 passed; not applicable: rebuilt, faults, record
   === eco-checks: done (2324 s)
   verdicts: camogli_cmb PASS, camogli_eq PASS, camogli_eq_eco PASS

All three sign-off runs give ``SIGNOFF PASS``, and every project check passes on both the
tree's layout and the ECO's. ``runs/signoff.csv`` is the file that the three sign-off runs
wrote with ``--record``. The release bars passed on these databases (run 51).

The partition
-------------

The partition's RTL, constraints and flow are release 1.1's, and sign-off read the same
figures as in run 42: ``SIGNOFF PASS camogli_cmb: 29 passed``, setup +0.108 ns (slow),
hold +0.101 ns (fast), port skew 0.460 ns at slow (``u_control/bank_select[4]``, against
0.5), 21.26 mW at the peak workload, VSS 3.65 mV (0.304%) and VDD_CMB 1.60 mV (0.133%),
coverage 99.3% lines and 98.8% branches, mutants 90% and 85% (control; sign-off draws them
anew in each run).

The top
-------

The scheduler, the mac and the trellis carry ``soft_shift`` with each burst, which adds 16
``clk`` flops. Synthesis gave 57,855 cells (run 42: 57,910). The top's ECO stage found no
rebuffer chains and needed no useful skew in either round:

.. code-block:: text

   ECO with the test ports at 0: setup WNS 0.105 ns, TNS 0.000 ns; hold WNS 0.046 ns
   ECO after setup repair: setup WNS 0.133 ns, TNS 0.000 ns; hold WNS 0.046 ns
   setup/func/slow_1p08V_125C | 0.091974 ns, u_trellis/u_branch/branch[163]$_DFF_PN0_/Q to u_trellis/u_acs/g_butterfly[4].old1[29]$_DFFE_PN0P_/D
   hold/func/fast_1p32V_m40C | 0.048807 ns, u_trellis/out_data[29]$_DFFE_PN0P_/Q to u_egress.m_axis_tdata[29]$_DFFE_PN0P_/D

The stage's own report with the test ports free reads -1.04 ns, on scan paths that
sign-off's modes hold by case analysis, as in earlier runs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - top, sign-off
     - release 1.1 (run 42)
     - tree's layout (run 50)
     - release 1.2, ECO (run 50)
   * - setup, slow
     - +0.129 ns
     - +0.092 ns
     - +0.092 ns
   * - hold, fast
     - +0.050 ns
     - +0.049 ns
     - +0.049 ns
   * - port skew, func slow, ``clk`` / ``aclk``
     - 0.248 / 0.134 ns
     - 0.200 / 0.095 ns
     - 0.214 / 0.094 ns
   * - peak power, whole block
     - 68.35 mW
     - 70.21 mW
     - 70.23 mW
   * - IR drop VDD / VSS
     - 4.16 / 4.10 mV
     - 4.33 / 4.09 mV
     - 4.33 / 4.09 mV
   * - cells at synthesis
     - 57,910
     - 57,855
     - 58,329
   * - mutants, all / control
     - 93.3% / 85%
     - 93.3% / 85%
     - 86.7% / 90%

Power at the peak workload rose by 1.9 mW (2.7%) against run 42's layout. The
worst VDD drop is at ``delaybuf_39_clk`` (874.8, 487.1 um), half-way between the two VDD
taps, as before.

Chip taps
---------

``make check-taps`` on both final databases passed all 14 published taps: the two fed VDD
taps and every VSS and VDD_CMB tap on a strap of their own net, the three unused VDD taps
(2,462.35, 3,439.15 and 4,415.95 um) over no metal, a ground tap within 20.35 or 40.7 um of
each VDD tap, and both levels' sign-off sources equal to the tap list (11 at the top, 7 in
the partition). ``check-taps-bad`` fails on the old points::

   FAIL tap metal: VDD tap at x 2442.00 um lies on VSS
   FAIL tap metal: VDD tap at x 3418.80 um lies on VSS
   FAIL tap metal: VDD tap at x 4395.60 um lies on VSS

The sign-off sources did not change, so IR at both levels reads the same taps as run 42.

The ECO
-------

``eco/counter_clear/eco.tcl`` ran on the top's signed-off database for the first time
since release 1.1's. It now ends the shortest ``clk`` chain, since the tree's chains are 958
and 959 flops:

.. code-block:: text

   ECO: clear_seen on clknet_leaf_7_clk_regs, 7 sinks
   ECO: clear_seen ends scan chain 3 after u_staging/u_covariance/product_low\[15\]$_DFF_PN0_, 959 flops
   ECO: 165 cells in the patch
   ECO: 3 buffers for new loads on start nets
   [INFO RSZ-0038] Inserted 22 buffers in 10 nets.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   ECO: 199 cells added
   [INFO GRT-0015] Inserted 4 diodes.

Sign-off's frozen check found 0 changes of ports, pins, pin order, outline, placement and
clock tree, 199 cells added, none removed, resized or moved (goal at most 400), and the
ECO's goals passed. ``runs/eco_cells.png`` shows the 203 new instances (the 199 cells and
the 4 antenna diodes) among the register file and the counters. Hold repair warned that it
could not meet its 0.05 ns margin everywhere (RSZ-0064); sign-off's hold is +0.049 ns.

Comparisons
-----------

``compare-release`` (the tree's RTL against release 1.1's, on the tree's bench) passed:
eight runs the same throughout and four cut where ``soft_shift`` changes after a beat
(``registers`` at ``clk`` 5,653, ``single`` at 3,053, ``reset_length`` seeds 1 and 2 at 755
and 127, the last two differing later in soft-bit magnitudes). ``compare-eco`` passed with
``registers`` and ``resets`` cut at their first ``ID`` read. Both bad cases and the
hand-made cut pairs failed as intended.

Project checks
--------------

On the tree's layout: flat timing setup +0.092 ns (func and cmb_off, slow) and hold
+0.049 ns (fast); scan flush 959, 959, 959, 958, 959, 959, 958 / 455 / 603, 603, 603, 602;
model check 742 arcs at each corner, worst 5 ps; gate report PASS; power windows rate
27.48 + 14.38 mW, standby 13.18 mW (target 31.05); strict antennas 8 items, worst ratio
203.0 on Metal4 (220 may stand); TopMetal2 0; sequencing and reset X simulation PASS.
On release 1.2's ECO (``make eco-checks``, 20 of 20 PASS): the same flat timing (+0.092 /
+0.049 ns), scan flush 959 on chains 0 to 5 and 958 on chain 6 / 455 / 603, 603, 603, 602,
model check 742 arcs, worst 6 ps, power windows rate 27.49 + 14.38 mW and standby 13.19
mW, strict antennas 8 items at worst 203.0, TopMetal2 0, and every failing case failing as
intended. Release 1.2's hand-off views are those that ``make eco-checks`` wrote to
``build/handoff_counter_clear``.

Not run here: the extra bench run ``staging_fields`` on the netlists (sign-off's gate
simulation takes ``design.json``'s runs only), and the unit benches.
