Top level rebuilt with its pins off the supply via stacks
=========================================================

Run 14 left the top with 14 pins shorted to VDD or VSS on the grid's via stacks at the north
and south edges (routing, DRC M2.b and LVS), and with structure and crossings failing on
its configuration. With commits 9f80980 and bea5505 (``flow/pin_excludes.tcl``, the
``[[allow]]`` entries, ``related_clocks`` and the power-good synchronizer entry) the top
was rebuilt from synthesis to GDS in the same clean checkout, pulled forward to bea5505,
on the partition of run 14, whose pins are all on its west edge and untouched by the
change (``make eq-final eq-eco``, ``NUM_CORES=12``), then signed off whole with
``--record``, and the hand-off views and project checks were run again.

At placement the hook read the grid and kept every pin clear of it:

.. code-block:: text

   Pins kept clear of 121 TopMetal1 supply straps on the north and south edges
   north/south pins 118, under a strap 0        (run 10's placement: 27)

The flow reached GDS in 43 minutes (detailed routing 21:48 at 12 threads, 17.6 GB), and
the ECO stage took setup from -0.239 ns to +0.038 ns and hold from -0.015 ns to +0.050 ns
in its own view:

.. code-block:: text

   ECO before: setup WNS -0.239 ns, TNS -1.525 ns; hold WNS -0.015 ns; slew 2, capacitance 15 pins over
   ECO after repair_design: setup WNS -0.607 ns, TNS -15.177 ns; hold WNS -0.015 ns; slew 1, capacitance 6 pins over
   ECO after setup repair: setup WNS 0.038 ns, TNS 0.000 ns; hold WNS -0.015 ns; slew 1, capacitance 6 pins over
   ECO after hold repair: setup WNS 0.038 ns, TNS 0.000 ns; hold WNS 0.050 ns; slew 1, capacitance 6 pins over

Whole sign-off run
------------------

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   OPEN  electrical   19 of 28 items passed
     fail slew/func/slow_1p08V_125C: 2 pins over; worst u_buffers.u_buffer_b/u_macro/A_DIN[15] 0.6583 ns (at most 0.5952)
     fail capacitance/func/slow_1p08V_125C: 7 pins over; worst place15931/X 355.4 fF (at most 300), place15922/X 346.3 fF (at most 300)
     fail capacitance/func/typ_1p20V_25C: 2 pins over; worst place15931/X 318.5 fF (at most 300)
   FAIL  slack        63 of 64 items passed
     fail pending/*: nothing fails under the pending row camogli_eq:slack: remove the row
   PASS  routing      6 of 6 items passed
   PASS  ir           3 of 3 items passed      VDD 8.93 mV (0.744%), VSS 8.58 mV (0.715%), VDD_CMB 0.006 mV
   PASS  power        4 of 4 items passed      108.7 mW on the workload, typical corner
   PASS  clocks       24 of 24 items passed    skew 0.173 ns, port skew 0.138 ns
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed      (main decks; extra rules not run)
   PASS  mutants      2 of 2 items passed      86.7% of 30, 90% of 20 control (the six survivors of run 14)
   OPEN  levels       0 of 1 items passed      build/signoff/camogli_cmb/report.json says OPEN
   figures: ... power_mw=108.75 period_ns=8.333 setup_slack_ns=0.005234 hold_slack_ns=0.048235 ...
   SIGNOFF FAIL camogli_eq (not signed off): 27 passed; failed: slack; open: electrical, levels

Setup and hold are met in every mode at every corner: setup +0.005 ns at slow (``func`` and
``cmb_off``; the trellis), +4.68 ns in ``shift``; hold +0.048 ns at fast. The one failing
item is the pending row for the top's slack, which had nothing left under it; the row is
removed. The run's figures are in ``runs/signoff.csv``.

The electrical misses are two SRAM data inputs of the burst buffers and seven buffers of
placement on long nets. The ECO stage's ``repair_design`` took its own count from 15 to 6
pins over capacitance and routing left 7.

Project checks on run 15's final netlists
-----------------------------------------

.. code-block:: text

   FLAT func    slow setup WNS   -0.243 TNS     -5.980  hold WNS    0.237 TNS      0.000
   FLAT func    fast setup WNS    2.989 TNS      0.000  hold WNS    0.048 TNS      0.000
   FLAT cmb_off slow setup WNS    0.005 TNS      0.000  hold WNS    0.237 TNS      0.000
   FLAT cmb_off fast setup WNS    3.031 TNS      0.000  hold WNS    0.048 TNS      0.000
   FLAT shift   slow setup WNS    4.682 TNS      0.000  hold WNS    0.237 TNS      0.000
   FLAT shift   fast setup WNS    4.877 TNS      0.000  hold WNS    0.048 TNS      0.000
   FLAT TIMING FAIL: 1 of 6 runs

Flat timing fails only on the partition's own miss; the top's paths and every path across
the boundary meet setup and hold. The sequencing simulation (off, on, off) passed with 4
outputs checked against the model over 4 power-ups and 5 power-downs, the scan flush
passed on all 16 chains, the UPF check passed, the hand-off views passed their checks, and
``flat-timing-bad``, ``handoff-bad`` and ``upf-check-bad`` each failed as they must.

Second sign-off of the same database
------------------------------------

With the stale row removed (the pending list of this commit), the top's whole sign-off was
run again on run 15's database (``signoff run signoff/camogli_eq.toml -j 8 --out`` a
folder of its own, without ``--record``):

.. code-block:: text

   SIGNOFF OPEN camogli_eq (not signed off): 29 passed; open: electrical, levels; not applicable: frozen, rebuilt, faults

``record`` passed: its figures equal those that run 15 wrote to ``runs/signoff.csv``.
