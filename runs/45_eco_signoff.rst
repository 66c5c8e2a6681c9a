Release 1.2: ECO stage and its sign-off on run 42's top database
================================================================

The ECO stage ran again with the stage script committed at e529e64, which places fill anew
after routing (run 44's record), on run 42's top database (b2c7ebc, variant ``eco``) and on
the sign-off extraction of it that run 44's ``make eq-clear`` had copied. It ran as flow
variant ``counter_clear_b`` beside run 44's sign-off (18:59 to 19:19, 8 threads), and its
results were then moved to ``counter_clear``. The ECO's configuration was signed off on it
with ``--record`` (``signoff run signoff/camogli_eq_eco.toml -j 6 --record``, 19:20 to
19:41). The patched RTL and its synthesis (variant ``counter_clear``, ``make eco-synth``)
are those of e529e64.

.. code-block:: text

   ECO before, test ports at 0: setup WNS 0.129 ns, TNS 0.000 ns; hold WNS 0.050 ns
   ECO: clear_seen on clknet_leaf_41_clk_regs, 4 sinks
   ECO: clear_seen ends scan chain 5 after u_staging/residual\[10\]$_DFFE_PN0P_, 957 flops
   ECO: 165 cells in the patch
   ECO patched: hold WNS -0.111 ns
   ECO: 5 buffers for new loads on start nets
   [INFO RSZ-0038] Inserted 20 buffers in 10 nets.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   ECO legalized, test ports at 0: setup WNS 0.129 ns, TNS 0.000 ns; hold WNS 0.050 ns
   ECO: 197 cells added
   ECO: 364 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

   SIGNOFF PASS camogli_eq_eco: 31 passed; not applicable: rebuilt, faults, record
   figures: cells_added=197 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=531
            power_mw=68.373 setup_slack_ns=0.12877 hold_slack_ns=0.049448 eco_cells_changed=197

The stage's own figures, on sign-off's extraction for the start nets and placement
estimates for the new ones, matched sign-off's: setup +0.129 ns and hold +0.050 ns before
and after, and sign-off read +0.129 ns and +0.049 ns on the routed result. The new cells
lie in the left 200 um of the die, among the register file and the scheduler's counters
(``runs/eco_cells.png``, ``make eco-picture``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off)
     - release 1.1 (run 42)
     - release 1.2 (this run)
   * - cells added, removed, resized
     - (start)
     - 197, 0, 0 (goal at most 400)
   * - start cells moved; ports, pins, outline, clock tree
     - (start)
     - 0; unchanged, one sink added (``clear_seen``)
   * - setup, slow, func and cmb_off
     - +0.129 ns
     - +0.129 ns
   * - hold, fast
     - +0.050 ns
     - +0.049 ns
   * - hold, slow
     - +0.189 ns
     - +0.178 ns
   * - port skew, slow, ``clk`` / ``aclk``
     - 0.248 / 0.134 ns
     - 0.248 / 0.133 ns
   * - clock slew
     - 95.6 ps
     - 95.6 ps
   * - power at the peak workload (typical, estimate)
     - 68.35 mW
     - 68.37 mW
   * - IR drop VDD / VSS, top
     - 4.16 / 4.10 mV
     - 4.16 / 4.11 mV
   * - registers, placed cells at the top
     - 7,166, 65,396
     - 7,167, 65,593
   * - wire length
     - 3.300 m
     - 3.329 m
   * - coverage, lines / branches
     - 99.5% / 98.8%
     - 99.5% / 98.8%
   * - mutants, all / control
     - 93.3% / 85%
     - 90% / 95%

Equivalence with the patched RTL's synthesis and the RTL check on the patched RTL passed
(``equiv`` 6 of 6, ``rtl`` 6 of 6, with scan held off), as did gate simulation of the
patched bench on both netlists (24 of 24), DRC with the main decks and LVS. Sign-off drew
its mutants from the patched RTL: none of the 56 drawn (redraws included) fell in the new logic, and the four
survivors (``u_staging.residual`` and ``u_cmb.command_shift`` never reset, the clamp
enable of ``g_clamp[9]`` stuck at 1, ``u_scheduler.hit_q`` never reset) are release 1.1's,
reasoned in *Testbench runs*. The wire grew by 29 mm, 11 mm of it on Metal5: the router
took up the wires of 364 nets and, as sign-off counts them, rerouted 531.

``make compare-eco`` (19:23) passed: the eight runs without an ``ID`` read or counter
write gave the same value on every port at every edge, and the four with one agreed up to
it (``registers`` to ``clk`` edge 29, ``resets`` 40,787, ``reset_length`` 13,395 and
15,545) and first differed three edges later, on the new ``ID``. ``compare-eco-bad`` (a
clear on any write) failed, first in ``reset_length`` seed 2 at ``clk`` edge 8,444 before
its cut, and ``compare-cut-bad`` failed on its hand-made traces, both as intended.

Not run here: ``make signoff`` from a clean checkout, which builds release 1.1 and this
stage in one run. The start database and its extraction are run 42's.
