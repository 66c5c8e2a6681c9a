Partition: buffers at the SRAM outputs, whole sign-off
======================================================

Run 17 left three outputs of the context SRAM over their 64 fF limit (``A_DOUT[47]``
66.7 fF), on nets whose loads lie across the partition. ``flow/sram_pins.tcl`` now also
puts a buffer (``sg13g2_buf_2``) beside every SRAM output whose loads spread over more than
100 um, and the partition was rebuilt from global placement with ``NUM_CORES=8`` (commit
4391620 for the flow, the same flow files as d627c41).

.. code-block:: text

   [INFO FLW-0001] SRAM pin buffers: 683 inputs, 123 outputs
   global route, repair_timing:  final WNS 0.030 ns (flow's estimate), overflow 0
   ECO before (sign-off's SPEF): setup WNS 0.424 ns, TNS 0.000 ns; hold WNS -0.012 ns; slew 0, capacitance 0 pins over
   ECO after hold repair:        setup WNS 0.424 ns; hold WNS 0.060 ns; slew 0, capacitance 0 pins over
   ECO: 12 cells new, moved or resized, 21 nets to route again

The routed database before the ECO stage meets setup, recovery, slew and capacitance in
sign-off's view; the ECO stage only adds hold buffers. Stage times: global placement
193 s, clock tree 39 s, global route 186 s, detailed route 910 s; the whole partition with
its ECO stage and views took 37 minutes.

A whole sign-off run of the result (``signoff run signoff/camogli_cmb.toml -j 2``, without
``--record``, on the pending list of the time) passed every check but two pending rows that
had nothing left under them, and ``record``, whose figures differ from run 14's:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row camogli_cmb:electrical: remove the row
   FAIL  slack        42 of 43 items passed
           fail pending/*: nothing fails under the pending row camogli_cmb:slack: remove the row
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   figures: ... die_area_um2=2.8689e+06 cell_area_um2=3.2048e+05 wire_length_um=2.1033e+06 power_mw=32.149
            period_ns=8.333 setup_slack_ns=0.4173 hold_slack_ns=0.067483

.. list-table::
   :header-rows: 1

   * - partition, sign-off
     - run 14
     - run 20
   * - setup WNS, slow (ns)
     - -0.243
     - +0.417
   * - hold WNS, fast (ns)
     - +0.052
     - +0.067
   * - pins over slew / capacitance
     - 5 / 6
     - 0 / 0
   * - power, peak workload, typical (mW)
     - 28.16 (old workload)
     - 32.15
   * - IR drop VSS / VDD_CMB (mV)
     - 3.62 / 1.80
     - 3.93 / 2.12
   * - coverage lines / branches
     - 99.0% / 98.5%
     - 99.3% / 98.8%
   * - mutants all / control
     - 93.3% / 95%
     - 93.3% / 100%

Both pending rows are removed, so that the next whole run can pass.
