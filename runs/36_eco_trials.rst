ECO stage trials on runs 34 and 35 (0bd3915 to 0425c0f)
=======================================================

Run 36 tried the ECO stage's answers to the two misses of runs 34 and 35 on their routed
databases, each level judged by sign-off's groups that the change touches. It is not a
``make signoff``.

Partition: late gates on sign-off's extraction
----------------------------------------------

Run 35's routed partition (32ae764) went through both ECO rounds at 0bd3915 (6 threads),
with the new step of ``flow/clock_gates.tcl`` at a limit of 0.3 ns and an aim of 0.1 ns.
The first round found two gated groups late on sign-off's extraction and fed them from
earlier on their branches:

.. code-block:: text

   ECO: clock gate u_memory.u_context/u_read_gate.u_cell, registers 0.336 to 0.368 ns after the mean of clk at slow, fed from delaynet_56_clk (latest 0.096 ns after), 0 buffers of its branch removed
   ECO: clock gate u_memory.u_read_data_gate.u_cell, registers 0.504 to 0.526 ns after the mean of clk at slow, fed from delaynet_57_clk (latest 0.064 ns after), 2 buffers of its branch removed
   ECO: u_memory.bank_near[432]$_DFF_PN0_ sg13g2_sdfrbpq from drive 1 to 2, over its capacitance limit

The capacitance sizing now finds the flip-flop that run 35 left at 331 fF: the loop had
looked it up by the report's name, while the database keeps the brackets escaped. The
second round found no late group and no violator, and changed 2 cells.

``signoff run --only slack,clocks,electrical -D stage=eco`` then read:

.. code-block:: text

   clocks pass port_skew/func/slow_1p08V_125C/clk 0.45957 ns (at most 0.5), u_control/bank_select[4]$_DFF_PN0_/CLK at 4.27, mean 3.81; 0 of 2411 port registers over
   figures: period_ns=8.333 setup_slack_ns=0.10801 hold_slack_ns=0.10106

and no capacitance pin over. The two groups failed only on the pending rows of runs 34
and 35, which say that nothing fails under them any more. The worst port register is now an
ungated one, ``bank_select[4]``, 0.46 ns after the mean, which the step does not move.

Top: rebuffer chains
--------------------

Run 34's first top ECO round strung 44 rebuffer cells in a row on the side path from
``u_trellis/u_acs/_21742_`` to ``place12051``. The stage's view read -0.074 ns after it,
sign-off -1.353 ns through the chain, and the second round crashed in OpenROAD's buffer
removal (``UnbufferMove``, ``stitchTrees``) on that chain. Both trials start from run 34's
routed top (-0.322 ns in the stage's view with the test ports at 0) with run 34's partition
views.

.. list-table::
   :header-rows: 1

   * - trial
     - setup repair
     - stage's view after repair
     - sign-off, slow
   * - A, first round (0bd3915)
     - the flow's moves without rebuffering (unbuffer, sizeup, swap, clone, split)
     - -0.265 ns
     - -0.331 ns, 3 endpoints
   * - B, first round (077a311)
     - OpenROAD's moves; 2 chains of more than 3 rebuffer cells (49 cells) removed, then
       sizing and pin swaps again
     - -0.100 ns after the removal, +0.008 ns after sizing
     - -0.082 ns, 2 endpoints
   * - B, second round
     - as B, on sign-off's extraction of B's first round; no chain formed
     - -0.082 ns before, +0.142 ns after (3 cells changed, 28 nets routed again)
     - -0.114 ns, 2 endpoints

Trial A's second round was stopped. B's chain removal is what the Makefile now runs at the
top (``EQ_ECO_CHAIN_MAX = 3``). B's second round shows the limit of repair on this path:
the stage's view starts equal to sign-off's (-0.082 ns) but its own changes, timed on
placement estimates until they are routed, came out 0.26 ns kinder than sign-off found
them. Sign-off of that round (``--only slack,clocks,electrical``) passed clocks (port skew
0.141 ns on ``clk``, 0.065 ns on ``aclk``) and electrical, and hold (+0.051 ns at fast).

The endpoints that miss are the high bits of path metrics:

.. code-block:: text

   u_trellis/u_acs/g_butterfly[6].old0[29]$_DFFE_PN0P_  setup -0.119  Q-launch 2.936  D-hold (slow) 0.981
   u_trellis/u_acs/g_butterfly[6].old0[27]$_DFFE_PN0P_  setup -0.08   Q-launch 2.785  D-hold (slow) 1.189
   u_trellis/u_acs/g_butterfly[6].old0[28]$_DFFE_PN0P_  setup  0.03   Q-launch 2.748  D-hold (slow) 0.922

A metric's compare runs from its low bits to its high bits, so the paths that a high bit
launches are short, 2.7 to 2.9 ns to spare. A later clock at those flip-flops therefore
gives their D the time that their Q does not need. The ECO stage's useful skew
(``ECO_USEFUL_SKEW``) puts up to four ``sg13g2_buf_1`` ahead of the clock pin of each
flip-flop whose D misses the setup margin, one at a time, while its Q paths keep the margin
and its D the hold margin, each with 0.15 ns to spare. Both trials start from B's second
round (sign-off -0.114 ns):

- C (300fa00), useful skew after setup repair: repair first read +0.124 ns in the stage's
  view, so the step found one flip-flop (``old0[29]``, one buffer) short of the margin.
  Sign-off: -0.037 ns at ``g_butterfly[6].old0[27]``, 1 endpoint.
- D (0425c0f), useful skew before setup repair, while every net still has sign-off's
  parasitics:

  .. code-block:: text

     ECO with the test ports at 0: setup WNS -0.114 ns, TNS -0.191 ns; hold WNS 0.051 ns; slew 0, capacitance 0 pins over
     ECO: u_trellis/u_acs/g_butterfly[6].old0[29]$_DFFE_PN0P_ clocked later through 4 buffers, setup -0.114 ns before, 0.215 ns after
     ECO: u_trellis/u_acs/g_butterfly[6].old0[27]$_DFFE_PN0P_ clocked later through 3 buffers, setup -0.078 ns before, 0.169 ns after
     ECO: u_trellis/u_acs/g_butterfly[6].old0[28]$_DFFE_PN0P_ clocked later through 2 buffers, setup 0.031 ns before, 0.196 ns after
     ECO: u_trellis/u_acs/g_butterfly[2].old1[29]$_DFFE_PN0P_ clocked later through 2 buffers, setup 0.054 ns before, 0.219 ns after
     ECO: u_trellis/u_acs/g_butterfly[6].old0[26]$_DFFE_PN0P_ clocked later through 1 buffers, setup 0.092 ns before, 0.176 ns after
     ECO: u_trellis/u_acs/g_butterfly[6].old0[30]$_DFFE_PN0P_ clocked later through 1 buffers, setup 0.116 ns before, 0.200 ns after
     ECO: useful skew at 6 registers, 13 buffers
     ECO after useful skew: setup WNS 0.163 ns, TNS 0.000 ns; hold WNS 0.051 ns; slew 0, capacitance 0 pins over

  Setup repair then had nothing left to do. ``signoff run --only slack,clocks,electrical
  -D stage=eco_skewfirst``: SIGNOFF PARTIAL with slack, clocks and electrical passing,
  setup +0.163 ns (as the stage's view), hold +0.051 ns at fast (func and shift), port skew
  0.141 ns on ``clk``, clock slew at most 81.6 ps.

D's order is what the Makefile runs at the top (``EQ_ECO_USEFUL_SKEW = 1``).

Project checks on release 1.1's netlists
----------------------------------------

The project checks ran on run 34's partition and trial A's first top round, the first
time on release 1.1's netlists (``build`` linking those databases and sign-off's
extraction of trial A): UPF check, reset X simulation, the sequencing simulation (4
outputs against the model, 4 power-ups), scan flush of all chains, the hand-off, the
model check (0 faults at every corner; worst 4 ps) and the gate report (24 clock gates at
each level, PASS at slow and fast) passed. Flat timing failed
on trial A's top setup alone (-0.331 ns at slow in func and cmb_off); hold was +0.026 ns at
fast.
