Partition: wire estimates fitted to sign-off's extraction
=========================================================

Run 14 left the routed partition 1.420 ns short of setup in sign-off's view, with 60 pins
over the slew limit and 22 over the capacitance limit, while the flow's own repair after
global routing had reported +0.008 ns. The ECO stage took most of it back, but not the
causes. The flow's wire estimates were compared with what sign-off extracts from the same
routed databases: a least-squares fit of each net's extracted capacitance (slow corner) to
its routed length on each layer, over 6,695 nets of the partition and 17,017 of the top
(run 14's databases).

.. list-table::
   :header-rows: 1

   * - layer
     - platform estimate (fF/um)
     - partition fit
     - top fit
   * - Metal2
     - 0.169
     - 0.156
     - 0.172
   * - Metal3
     - 0.183
     - 0.186
     - 0.188
   * - Metal4
     - 0.166
     - 0.179
     - 0.164
   * - Metal5
     - 0.086
     - 0.216
     - 0.195

Metal5 carries the long horizontal runs over the SRAM rows, and the flow took it at
less than half its capacitance. Sign-off also takes the slow corner at 1.12 times the
nominal capacitance and the fast corner at 0.88 times. ``flow/layer_rc.tcl`` now sets each
layer's capacitance at each corner from the two fits (slow 0.165, 0.187, 0.172 and
0.205 fF/um, fast 0.88/1.12 of these); resistances stay the platform's.

Two further causes were read off the nets. Bank 2's ``A_DIN[21]`` was driven by a
placement buffer (``place8017``) at y = 461 um, in the wide channel, while the pin sits at
y = 788 um on the far side of the middle SRAM row, so its route went round the column.
``flow/sram_pins.tcl`` now puts a buffer beside every SRAM signal input after global
placement (683 in the partition, each within 33 um of its pin). And ``rst_n`` reaches
2,393 reset pins with 3.08 ns left by its 5 ns input budget, while the top's side of the
same path had 3.50 ns of slack in run 15; the partition now budgets 3.5 ns for the top's
side (``constraints/camogli_cmb.sdc``).

.. code-block:: text

   global route, repair_timing:  WNS -0.688 ns before, +0.093 ns after (run 14: -0.155, +0.008)
   global route overflow:        0 (Metal2 37.8%, Metal3 39.0%, Metal4 11.0%, Metal5 24.8%)
   ECO before (sign-off's SPEF): setup WNS 0.322 ns, TNS 0.000 ns; hold WNS 0.009 ns; slew 0, capacitance 3 pins over
   ECO after hold repair:        setup WNS 0.322 ns; hold WNS 0.069 ns; slew 0, capacitance 3 pins over

Sign-off on the ECO's database (``signoff run --only slack,electrical``):

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_memory.u_context/u_macro/A_DOUT[47] 66.73 fF (at most 64)
   figures: period_ns=8.333 setup_slack_ns=0.32187 hold_slack_ns=0.06728

.. list-table::
   :header-rows: 1

   * - routed database, sign-off's view
     - run 14
     - run 17
   * - setup WNS (ns)
     - -1.420
     - +0.322
   * - recovery from ``rst_n`` (ns)
     - -0.087
     - met
   * - pins over slew
     - 60
     - 0
   * - pins over capacitance
     - 22
     - 3

Every setup, hold and recovery check passes without a second ECO round. The three pins
left are outputs of the context SRAM, whose limit is 64 fF. ``flow/sram_pins.tcl`` now
also buffers every SRAM output whose loads spread over more than 100 um (run 20).
Not run on this database: the rest of sign-off.
