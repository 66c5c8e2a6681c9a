Release 1.2: sign-off after the RTL patch's strobe change
=========================================================

The reset X simulation on the patched RTL (``make xprop`` with the ECO's settings, during
run 47's first try) failed to build: Icarus takes the constant selects ``write_mask[0]``
and ``write_mask[8]`` in the new ``always_comb`` of ``eq_regs`` only with a "sorry", which
the check counts as a failed build. Commit 43f3608 ORs the two strobes in a continuous
assignment (``counter_strobe``), with the same function, and ``make xprop`` on the patched
sources then passed.

The layout of run 45 does not depend on the RTL (the ECO stage builds its patch gate by
gate), so it stands. The patched RTL was synthesized again (``make eco-synth``, 58,296
cells against 58,271) and the ECO's configuration signed off again on run 45's database
(``signoff run signoff/camogli_eq_eco.toml -j 6 --record --out build/so/eco3``, 20:08 to
20:30; the folder then replaced ``build/signoff/camogli_eq_eco``, and ``runs/signoff.csv``
holds this run's figures for ``camogli_eq_eco``).

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS camogli_eq_eco: 31 passed; not applicable: rebuilt, faults, record
   figures: synth_cells=58296 power_mw=68.373 setup_slack_ns=0.12877 hold_slack_ns=0.049448 eco_cells_changed=197

Every layout and timing figure is run 45's. Coverage stayed at 99.5% of lines and 98.8%
of branches. The mutant draw changed with the RTL: 90% of all (27 of 30) and 90% of the
control draw (18 of 20). Of the five survivors, four are those of run 45 and the fifth,
``sum_valid`` inverted in the gate enable of mac lane 2, is run 42's, reasoned in
*Testbench runs*. None of the mutants drawn fell in the new logic.

The comparison with release 1.1 on the new patch ran in a clean clone of f84c8a4 with an
empty ``HOME`` (``.ci/run``, 20:31 to 20:57: 15 steps passed, 0 failed), with the same
cuts and first differences as run 45:

.. code-block:: text

   test=workload                  168306  SAME
   test=resets                     75270  CUT   at clk 40787 (339914.691 ns, read 0x000), first difference at clk 40790 (339939.693 ns) s_axil_rdata ref=ca0e0100 new=ca0e0102
   test=reset_length,seed=1        37964  CUT   at clk 13395 (111629.763 ns, read 0x000), first difference at clk 13398 ...
   test=reset_length,seed=2        35934  CUT   at clk 15545 (129547.863 ns, read 0x000), first difference at clk 15548 ...
   test=registers                   9056  CUT   at clk 29 (237.519 ns, read 0x000), first difference at clk 32 (262.521 ns) ...
   (single, combine, midblock, drain, power, backpressure and latency SAME)
   ECO COMPARE PASS
   === eco-compare-bad-input: pass (105 s)
   === cut-bad-input: pass (1 s)
   === eco-function: pass (244 s)
