Partition: a second ECO round
=============================

The ECO stage was run again on the partition's ECO database of run 11, with sign-off's
extraction of that database (``make cmb-eco ECO_SOURCE=eco ECO_VARIANT=eco2``). The stage's
view read -0.381 ns before it started, where sign-off had -0.243 ns: the stage times the
flow's SDC, in which ``scan_en`` and ``test_mode`` are free, and sign-off the ``func`` mode's.

.. code-block:: text

   ECO before: setup WNS -0.381 ns, TNS -11.606 ns; hold WNS 0.052 ns; slew 5, capacitance 6 pins over
   [INFO RSZ-0038] Inserted 1 buffers in 42 nets.
   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 2 instances.
   ECO after hold repair: setup WNS 0.003 ns, TNS 0.000 ns; hold WNS 0.052 ns; slew 5, capacitance 6 pins over
   ECO: 5 cells new, moved or resized, 14 nets to route again

The incremental route cleared 273 violations in six passes; antenna repair found one net
and a second route cleared its 41 violations. Sign-off on the result
(``signoff run --only slack,electrical -D stage=eco2``):

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 5 pins over; worst u_memory.g_bank[2].u_bank/u_macro/A_DIN[21] 0.8378 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_control/address[6]$_DFFE_PN0P_/Q 332.3 fF (at most 300)
   fail recovery/func/slow_1p08V_125C: -0.012714 ns (at least 0), rst_n to u_rotate/b_a[7]$_DFF_PN0_/RESET_B; 11 of 2393 endpoints miss, by 0.08545 ns in all
   figures: period_ns=8.333 setup_slack_ns=-0.012714 hold_slack_ns=0.051502

Setup now passes in every mode (the worst register path has +0.004 ns); 11 reset pins miss
recovery from ``rst_n`` by up to 12.7 ps. The slew and capacitance pins are those of run 11,
which no round of ``repair_design`` changes.

``make signoff`` runs one ECO round a level, as it stood when its run started (run 14). A
second round is ``make cmb-eco ECO_SOURCE=eco ECO_VARIANT=eco2``; it is not yet part of
``make signoff``.
