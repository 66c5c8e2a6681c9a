Release 1.2: project checks on the ECO's database
=================================================

``make eco-checks`` (20:31 to 21:04, at f84c8a4 with the patched sources of 43f3608) ran
every project check of release 1.1 and its failing case on run 45's ECO database, run 46's
sign-off of it and the patched sources: ``ECO CHECKS PASS: 20 of 20``. The strict antenna
deck and the power windows ran beside the others at 4 threads each, while CI ran in a
clean clone.

.. code-block:: text

   handoff: pass (193 s)            HANDOFF PASS: 21 files in build/handoff_counter_clear
   upf-check: pass, upf-check-bad: pass
   xprop: pass (1 s)                XPROP PASS (rtl), on the patched RTL
   seq-sim: pass (292 s)            SEQ PASS (final netlists)
   seq-sim-bad: pass (12 s)
   scan-flush: pass (6 s)           SCAN FLUSH PASS (both levels)
   flat-timing: pass (89 s)         FLAT TIMING PASS
   flat-timing-bad, handoff-bad, model-check-bad, antenna-strict-bad, topmetal2-check-bad,
   gate-report-bad, power-windows-bad: pass (each failed on its bad input as intended)
   model-check: pass (149 s)        MODEL PASS: slow, typ, fast within 0.050 ns
   topmetal2-check: pass (73 s)     TOPMETAL2 PASS
   gate-report: pass (28 s)         GATE REPORT PASS: 4 runs
   antenna-strict: pass (1438 s)    ANTENNA PASS: 0 items, every ratio within 220
   power-windows: pass (1632 s)     POWER WINDOWS PASS

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - release 1.1 (run 42)
     - release 1.2 (this run)
   * - scan chains, top ``clk`` (ports 0 to 6)
     - 957, 956, 957, 956, 957, 956, 956
     - 957, 956, 957, 956, 957, 957, 956
   * - scan chains, ``aclk``; partition
     - 455; 603, 603, 603, 602
     - 455; 603, 603, 603, 602
   * - flat timing, setup at slow (func, cmb_off)
     - +0.129 ns
     - +0.129 ns
   * - flat timing, hold at fast; at slow
     - +0.050 ns; +0.189 ns
     - +0.049 ns (shift), +0.050 ns (func); +0.178 ns
   * - model check, arcs a corner, worst
     - 742, 6 ps
     - 742, 6 ps
   * - counter gate enable slack at slow, setup / hold
     - 5.503 / 0.600 ns
     - 3.304 / 0.915 ns
   * - power, peak workload, top + partition
     - 47.09 + 21.26 = 68.35 mW
     - 47.12 + 21.26 = 68.37 mW
   * - power, one burst per 2,885 cycles
     - 26.38 + 14.38 mW
     - 26.41 + 14.38 mW
   * - power in standby, top's own (target 31.05)
     - 12.61 mW
     - 12.63 mW
   * - strict antennas; TopMetal2
     - 0 items; none
     - 0 items; none

Power figures are at the typical corner with zero-delay activity, so they are estimates.
The counters' gate enable now passes through the clear's AND2 and OR2, which takes 2.2 ns
of its setup slack at slow. The sequencing simulation counts 7,159 always-on registers, one
more than release 1.1 (``clear_seen``). The release 1.1 figures are those of run 42's
``make signoff``.
