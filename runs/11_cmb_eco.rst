Partition ECO on extracted parasitics
=====================================

Run 09 left the routed partition 1.420 ns short of setup, with 60 pins over the slew limit
and 21 over the capacitance limit at the slow corner, on nets that the detailed router
takes round the SRAM columns. This run adds an ECO stage on the routed database
(``flow/eco.tcl``, ``make cmb-eco``, the flow variant ``eco``) and tried it four ways on
the database of run 09. Each result was judged by ``signoff run --only slack,electrical``
on the ECO's final database.

First try: the final report's SPEF
----------------------------------

The stage read the flow's own ``6_final.spef`` and repaired. Its view of the same database
was far kinder than sign-off's:

.. code-block:: text

   ECO before: setup WNS -0.694 ns, TNS -1.104 ns; hold WNS 0.044 ns; slew 33, capacitance 11 pins over
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   ECO after setup repair: setup WNS 0.050 ns, TNS 0.000 ns; hold WNS 0.044 ns; slew 14, capacitance 3 pins over

The worst path was the same in both, with less load on every net in the flow's view
(``u_control/read_load`` drives 304 fF there, 340 fF in sign-off's). Sign-off extracts
with the same rules file but sets each via layer's resistance first, and takes the slow
corner's RC as the rules' capacitance times 1.12, since the rules are nominal only (a note
of its ``corners`` check); its SPEF is the one that counts. Warning EST-0027 meant worse: every net that the repairs made was timed
with no wire at all. Sign-off on the result: setup -0.562 ns, 41 slew pins (an SRAM data
input at 2.28 ns), 13 capacitance pins.

Second try: sign-off's SPEF, estimates for new nets
---------------------------------------------------

The stage now runs ``signoff run --only parasitics -D stage=base`` on the routed database
(82 s) and reads its SPEF at each corner. Placement estimates made ahead of the SPEF
stopped ``repair_design`` with EST-0104 (inconsistent parasitics state); naming placement
as the estimate source after the SPEF (``est::set_parasitics_src placement``) keeps the
extracted nets and estimates only the new ones. The stage's view now equals sign-off's:

.. code-block:: text

   ECO before: setup WNS -1.420 ns, TNS -36.567 ns; hold WNS 0.039 ns; slew 60, capacitance 22 pins over
   ECO after repair_design: setup WNS -0.443 ns, TNS -30.330 ns; hold WNS 0.039 ns; slew 5, capacitance 10 pins over
   ECO after setup repair: setup WNS 0.014 ns, TNS 0.000 ns; hold WNS 0.039 ns; slew 5, capacitance 6 pins over
   ECO: 70 cells new, moved or resized, 161 nets to route again

Sign-off on the result: setup -1.271 ns. The worst path now ran through a buffer that
setup repair had added, ``rebuffer9731`` (sg13g2_buf_1), which came out of legalization and
routing driving 217 fF at a slew of 1.37 ns.

Third try: setup by sizing only
-------------------------------

With setup repaired by sizing and pin swaps only (no buffers, no clones, no buffer
removal), the stage's view ended at the same +0.014 ns, and sign-off on the result read:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 5 pins over; worst u_memory.g_bank[2].u_bank/u_macro/A_DIN[21] 0.8378 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_control/address[6]$_DFFE_PN0P_/Q 332.8 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -0.24252 ns (at least 0), u_control/add_field[0]$_DFF_PN0_/Q to u_accumulate/sum_low[8]$_DFFE_PN0P_/D; 45 of 5469 endpoints miss, by 5.968 ns in all
   figures: period_ns=8.333 setup_slack_ns=-0.24252 hold_slack_ns=0.052292

Recovery from ``rst_n`` now passes. The worst setup path starts at a register that drives
251 fF across the partition (under the 300 fF limit, so ``repair_design`` leaves it) and
cannot be sized further. The five slew pins are SRAM data inputs whose nets the router
still takes round a column: ``A_DIN[21]`` of bank 2 is driven from (2366.9, 461.2) to a pin
at (2385.4, 787.8), and its route runs west to x 2121 on Metal4 and back on Metal5, about
900 um for a 345 um span. ``repair_design`` counts these five both before and after its
second round, since it cannot see the detour.

.. list-table::
   :header-rows: 1

   * - figure, slow corner, sign-off
     - run 09
     - first try
     - second try
     - third try (kept)
   * - setup WNS
     - -1.420 ns
     - -0.562 ns
     - -1.271 ns
     - -0.243 ns, 45 endpoints
   * - recovery WNS from ``rst_n``
     - -0.087 ns
     - 
     - -0.006 ns
     - met
   * - pins over slew / capacitance
     - 60 / 21
     - 41 / 13
     - 5 / 7
     - 5 / 6
   * - hold WNS (fast)
     - 0.043 ns
     - 
     - 0.054 ns
     - 0.052 ns

A fourth try, with ``repair_design`` at a 20% margin in place of 10% (``ECO_DESIGN_MARGIN=20``),
changed 94 cells and read -0.272 ns, 3 slew and 7 capacitance pins at sign-off, no better;
the stage keeps 10%.

In the third try the router's first pass of the ECO left 1,435 violations, cleared in five
passes; antenna repair then found 7 nets, and a second route cleared their 267 violations,
after which no antenna violation was left. The whole stage, with sign-off's extraction,
takes about 15 minutes at 6 threads, most of it the two incremental detailed routes.
