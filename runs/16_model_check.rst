Hand-off views held to flat timing
==================================

The new model check was run (``make model-check``) on the build of run 15: the top's Liberty
views as ``make handoff`` collected them from the ECO stage (MANIFEST commit bea5505), and
both levels' netlists and SPEF from their whole sign-off runs. The hand-off itself was
collected again with ``scripts/handoff.py``, which now takes the UPF and sign-off's SPEF of
each corner (21 files, ``HANDOFF PASS``). The views were not written again.

The check times both levels flat in one sta session a corner, as the views were written
(no driving cell, propagated clocks, no derates), and compares every arc. The three
sessions took 3 minutes together.

.. code-block:: text

   MODEL slow_1p08V_125C: 742 of 742 arcs matched; ... 81 faults
   MODEL typ_1p20V_25C: 718 of 742 arcs matched; ... 187 faults
   MODEL fast_1p32V_m40C: 742 of 742 arcs matched; ... 213 faults
   MODEL FAIL: fast, slow, typ beyond 0.050 ns or not matched

Worst difference, view less flat, in ns, with the number of arcs beyond 50 ps:

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - clock to output
     - input to output
     - clock tree
     - found flat only
   * - slow
     - -0.391 (20 of 266)
     - +0.141 (7 of 264)
     - -0.302 (44 of 194)
     - -0.224 (8 of 10)
     - -3.630 (2 of 8)
     - 0
   * - typical
     - -0.626 (3 of 258)
     - +0.004 (0 of 256)
     - +0.076 (157 of 186)
     - +0.059 (1 of 10)
     - -0.509 (2 of 8)
     - 24
   * - fast
     - +0.145 (11 of 266)
     - +0.065 (6 of 264)
     - +0.167 (185 of 194)
     - +0.107 (9 of 10)
     - -1.585 (2 of 8)
     - 0

A negative setup, clock-to-output or input-to-output figure means the view is optimistic,
and so does a negative hold figure. The worst arcs are ``rst_n`` setup at ``clk`` (slow),
``scan_en`` setup at ``clk`` (typical and fast), ``scan_out[8]`` from ``clk`` and the
latest clock-tree latency of ``clk``.

Causes
------

The views were written on the flow's nominal extraction, while sign-off extracts each
corner on its own (capacitance times 1.12 at slow and 0.88 at fast). At the typical corner,
where the two extractions agree, setup and hold match within 4 ps wherever both sides have
the arc. At slow the views are optimistic, by up to 0.39 ns on the reset, test and scan ports
and up to 0.11 ns on the functional ports (``s_axis_tvalid``, ``m_axis_tready``). At fast
they are pessimistic by up to 0.17 ns, but for the setup of ``scan_in[11:8]``, which runs
through the partition's view, and the hold of ``scan_en`` at ``aclk``, up to 0.065 ns
optimistic.

The clock-to-output arcs are 14 to 76 ps above flat timing even at the typical corner. A
check on a wrapper netlist showed that sta reads a view's table at the SDC's 20 fF plus the pin's
own capacitance, which is where the check reads it. For ``m_axis_tuser[11]`` flat timing
gives the same arrival at 0 and 20 fF, since its output buffer sees a 1.0 ns input slew,
while the view's table rises by 85 ps over the same range. This was not traced further.

The typical view was written in a session that had no Liberty for the partition, because
the top's flow configuration adds the partition's slow and fast views only. Its 24 arcs
through the partition (setup, hold and clock-to-output of ``scan_in[11:8]`` and
``scan_out[11:8]``) are missing, the cell's area is 1,854,373 um\ :sup:`2` against
4,506,655 at the other corners, and ``scan_en`` setup is 0.63 ns short.

The latest clock-tree latency of ``clk`` is 1.23 ns in the slow view against 4.76 ns flat
(at a register of the partition), which is less than the view's own earliest latency of
2.44 ns. The earliest latency (at a memory's clock pin) and both latencies of ``aclk`` agree
with flat timing within 30 ps, so ``write_timing_model`` appears to leave the
partition's own tree out of the latest one. This was not traced in the tool.

Failing on a bad input
----------------------

``make model-check-bad`` makes the setup constraint of ``s_axis_tdata[11]`` 0.1 ns larger
in the slow view (``tests/cases/model_bad.awk``). That arc is 12 ps off in the good view,
and the bad run lists exactly one fault more than the good one:

.. code-block:: text

   setup s_axis_tdata[11] rise at clk rising: view -2.551 ns, flat -2.664 ns (+0.112)
   MODEL FAIL: slow beyond 0.050 ns or not matched

``make handoff-bad`` also rejects a UPF without its VDD_CMB supply port:

.. code-block:: text

   HANDOFF FAIL: build/handoff_bad/upf/camogli_eq.upf: no supply port VDD_CMB, which the LEF has

Not done
--------

The views were not written again, so the model check stays failed. Writing them on
sign-off's SPEF of each corner, and with the partition's typical view, touches the flow's
abstract step and the top's flow configuration. The latest clock-tree latency needs its
own fix in the way the views are written. ``make handoff`` was not run, because it writes
the views into the flow's folders. ``make signoff`` does not run the model check yet.
