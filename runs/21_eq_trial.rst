Top level on run 20's partition: ties, SRAM buffers, diodes, no rebuffering
===========================================================================

The top was built from RTL at commit 932fb99 (``NUM_CORES=8`` to the clock tree, then 10),
on run 20's partition views, in a checkout of its own: Metal5 ties in the grid, buffers at
the SRAM pins, the diodes at the partition's edge before global routing, and setup repair
without rebuffering after global routing. The clock tree had been built before the
rebuffering change and used it.

.. code-block:: text

   [INFO FLW-0003] Metal5 ties: 41, vias added to TopMetal1 where a rail has no stack: 15
   [INFO FLW-0001] SRAM pin buffers: 145 inputs, 71 outputs
   Partition edge diodes: 125 (125 new), 69 at its inputs (up to 28.9 um from the pin), 56 at gates it drives
   global route, repair_timing: Repair move sequence: UnbufferMove SizeUpMove SwapPinsMove CloneMove SplitLoadMove
                                final WNS -0.382 ns (run 18: -0.760 ns with rebuffering), overflow 0
   detailed route: 1,571 s, 0 violations
   ECO before (sign-off's SPEF): setup WNS -0.148 ns, TNS -0.349 ns; hold WNS 0.029 ns; slew 0, capacitance 0 pins over
   ECO after setup repair:       setup WNS -0.148 ns (u_cmb/scan_en), TNS -0.148 ns

Sign-off on the ECO's database (``--only slack,electrical,clocks``):

.. code-block:: text

   PASS  electrical   (no pin over slew, capacitance or fanout in any mode or corner)
   fail setup/func/slow_1p08V_125C: -0.018238 ns (at least 0), u_trellis/u_acs/g_butterfly[3].old1[1]$_DFFE_PN0P_/Q
        to u_trellis/u_acs/g_butterfly[6].old0[30]$_DFFE_PN0P_/D; 3 of 14502 endpoints miss, by 0.03452 ns in all
   figures: period_ns=8.333 setup_slack_ns=-0.018238 hold_slack_ns=0.065621

Every electrical miss of runs 15 and 18 is gone; the trellis misses setup by 18 ps on three
endpoints. The ECO stage times the flow's SDC, in which ``scan_en`` is free, so its worst
endpoint was the partition's ``scan_en`` pin at a quarter period (-0.148 ns), which no sizing
meets and which sign-off does not time in a functional mode; repair stopped there.
``flow/eco.tcl`` now repairs setup with ``test_mode`` and ``scan_en`` held at 0. Run again
that way on the same routed database (variant ``eco_case``), the stage read -0.090 ns before
and +0.056 ns after setup repair, but its only changes were the same 12 pin swaps, and
sign-off read the same -0.018 ns: the stage's estimate of the trellis path is about 70 ps
kinder than sign-off's after the touched nets are routed again. A third try aims setup
repair 0.15 ns high (``ECO_SETUP_MARGIN=0.15``, variant ``eco_m15``).
