Peak workload: power and IR drop on run 14 and 15's databases
=============================================================

The ``workload`` run of the testbench is now the peak that the specification defines: all
24 contexts combine two-repetition blocks back to back, with source and sink never idle
(``tb/runs.md``). The bench marks the steady state by two bursts and prints it as
``FIGURE steady_start_ns 265346`` and ``FIGURE steady_end_ns 1186003``, and sign-off now
averages power over that window (``power.from_ns`` and ``power.to_ns``), where it had
averaged over the whole run, reset and start-up included. ``FIGURE burst_cycles`` over the
same window is 1,151.

``signoff run --only power,ir`` ran on the databases of runs 14 (partition) and 15
(top), with the new bench and window:

.. code-block:: text

   camogli_cmb  figures: power_mw=31.212 (run 14's workload: 28.16)  ir_drop_mv=4.027
   camogli_eq   figures: power_mw=109.34 (run 15's workload: 108.7)  ir_drop_pct=0.7554 ir_drop_mv=9.065

.. list-table::
   :header-rows: 1

   * - rail
     - run 14 and 15's workload
     - peak workload
   * - VDD (top)
     - 8.93 mV (0.744%)
     - 9.07 mV (0.755%)
   * - VSS (top)
     - 8.58 mV
     - 8.72 mV
   * - VSS (partition)
     - 3.62 mV
     - 4.03 mV
   * - VDD_CMB (partition)
     - 1.80 mV
     - 1.94 mV

The partition draws 11% more at the peak, the top little more, since the old workload
already kept the equalizer busy (its multiply-accumulate unit is busy 81% of the peak's
steady state, against 98% before). VDD stays under the 0.8% limit, by 0.5 mV. The top's
sign-off counted the partition at the 28.16 mW of its run 14 record.

The IR map of VDD puts the worst drop half-way between the two VDD taps and at the west
edge, away from every TopMetal1 strap that a tap lands on. The grid has TopMetal1 straps
upright and Metal1 rails across, so current from a tap's strap reaches the next strap
only through the Metal1 rails. ``flow/pdn_ties.tcl`` adds 4 um Metal5 ties across the
top level west of the partition, each centred on a Metal1 rail of its own net (so that it
stays clear of the other net's via stacks) and joined to every TopMetal1 strap of that
net by the strap's own via stack. Laid on run 15's routed database as a trial (the ties
cross signal wires there, which the drop analysis does not see) and judged on run 15's
workload:

.. code-block:: text

   PASS  ir           3 of 3 items passed, 547 s
   figures: ir_drop_pct=0.6132 ir_drop_mv=7.358    (VDD 7.36 mV, VSS 6.67 mV)

A first trial with the ties across any rail took out the other net's via stacks in each
tie's band and left those rails unjoined (``VDD is not in one piece``). The ties take
about 18% of Metal5's tracks west of the partition, where global routing used 15% of
Metal5 in run 18. They are in the top's floorplan from run 21 on.
