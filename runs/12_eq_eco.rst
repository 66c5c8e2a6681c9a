Top-level ECO trial
===================

The ECO stage of run 11 (sizing-only setup repair on sign-off's SPEF) was tried on the top's
routed database of run 10, with the partition's views of run 09 (``make eq-eco
ECO_VARIANT=eco_try CMB_VIEW_VARIANT=base``). It is a trial of the stage, not the top's
final state: ``make signoff`` rebuilds the top on the partition's ECO views.

Sign-off's extraction of the top took 373 s. The stage's view again equalled sign-off's on
the input (run 10: setup -0.436 ns, hold -0.032 ns, 5 slew and 7 capacitance pins):

.. code-block:: text

   ECO before: setup WNS -0.436 ns, TNS -5.601 ns; hold WNS -0.031 ns; slew 5, capacitance 7 pins over
   ECO after repair_design: setup WNS -0.436 ns, TNS -5.601 ns; hold WNS -0.031 ns; slew 2, capacitance 5 pins over
   [INFO RSZ-0051] Resized 11 instances: 11 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 19 instances.
   ECO after setup repair: setup WNS 0.004 ns, TNS 0.000 ns; hold WNS -0.031 ns; slew 2, capacitance 5 pins over
   [INFO RSZ-0032] Inserted 5 hold buffers.
   ECO after hold repair: setup WNS 0.004 ns, TNS 0.000 ns; hold WNS 0.054 ns; slew 2, capacitance 5 pins over
   ECO: 25 cells new, moved or resized, 97 nets to route again

The incremental route cleared 232 violations in four passes with no antenna violation,
and the stage wrote its database 8 minutes after the extraction. Sign-off on the result
(``signoff run --only slack,electrical,clocks -D stage=eco_try -D cmb_views=base``):

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_buffers.u_buffer_a/u_macro/A_DIN[32] 0.6535 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst place16014/X 346.3 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -0.094044 ns (at least 0), u_trellis/u_branch/branch[136]$_DFF_PN0_/Q to u_trellis/u_acs/g_butterfly[2].old1[29]$_DFFE_PN0P_/D; 5 of 14502 endpoints miss, by 0.2626 ns in all
   PASS  clocks       24 of 24 items passed, 422 s
   figures: period_ns=8.333 setup_slack_ns=-0.094044 hold_slack_ns=0.053892

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - run 10
     - after the ECO trial
   * - setup WNS, slow
     - -0.436 ns, 48 endpoints
     - -0.094 ns, 5 endpoints
   * - hold WNS, fast
     - -0.032 ns
     - +0.054 ns
   * - pins over slew / capacitance, slow
     - 5 / 7
     - 2 / 5

The five endpoints left are path metric registers of the trellis, the same add-compare-
select path as in run 10. The capacitance pins are placement buffers whose nets
``repair_design`` counts before and after both of its rounds without changing them.

Flat timing on this trial with the partition's ECO database (``TOP_SIGNOFF`` and
``CMB_SIGNOFF`` set to the two sign-off folders) read:

.. code-block:: text

   FLAT func    slow setup WNS   -0.243 TNS     -6.242  hold WNS    0.204 TNS      0.000
   FLAT func    fast setup WNS    3.075 TNS      0.000  hold WNS    0.052 TNS      0.000
   FLAT cmb_off slow setup WNS   -0.094 TNS     -0.263  hold WNS    0.204 TNS      0.000
   FLAT cmb_off fast setup WNS    3.107 TNS      0.000  hold WNS    0.054 TNS      0.000
   FLAT shift   slow setup WNS    4.691 TNS      0.000  hold WNS    0.204 TNS      0.000
   FLAT shift   fast setup WNS    4.879 TNS      0.000  hold WNS    0.052 TNS      0.000

The functional slow figure is the partition's own miss (run 11); the top's shows in
``cmb_off``, where the partition is unclocked.

``make handoff ECO_VARIANT=eco_try CMB_VIEW_VARIANT=base`` wrote the 16 hand-off files from
this trial and passed its checks; ``make handoff-bad`` on the same files failed as it
must (``no supply pin VDD_CMB``).
