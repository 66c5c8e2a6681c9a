Hand-off timing views timed flat
================================

The model check (``make model-check``) had failed in runs 22 and 23: the top's Liberty views,
written by ``write_timing_model`` in the flow's session of the top's routed database, where
the partition is its Liberty view, differed from flat timing of both levels by more than
50 ps on 186, 149 and 2 arcs at slow, typical and fast (run 23's databases, commit 3ae7633).
This run traced the three causes on run 23's databases (the top's ECO database of its second
round and its whole sign-off run, run 22's partition and its whole sign-off run) and
changed how the views are written. The layout flow did not change.

Causes
------

**The outputs' tables, 81 to 96 ps late at slow.** ``m_axis_tdata[0]`` is driven by
``output639`` (``sg13g2_buf_1``). Flat timing gives 4.406 ns from ``clk`` with the SDC's
20 fF on the port (0.0263 pF on the buffer's output with the wire); the slow view's table
gives 4.381 ns at its first point (1 fF) and 4.497 ns at 26.3 fF. The table's slope is
4.62 ns/pF rising and 4.12 falling, so its offset, +0.092 and +0.081 ns, is the 20 fF
counted twice. ``write_timing_model`` sets the ports' external loads aside while it measures,
but the delay that it measures still carries them: in an sta session on the same design,
setting the port's load from 0.020 to 0.001 pF left the buffer's load at 0.0263 pF and the
arrival at 4.406 ns, while 0.1 and 0.3 pF were taken. It then adds the driver's delay at
each load of the table on top. The same offset was on every output and on the
``test_mode`` to ``cmb_pwr_en`` arc.

**The latest clock-tree latency of clk, 1.18 ns for 4.24.** In the view's session,
``report_clock_latency`` gives the latest latency of ``clk`` as 1.184 ns of network latency
to ``u_cmb/clk`` plus 2.870 ns of the partition view's internal latency (4.054 ns);
``write_timing_model`` writes only the first part.

**The partition's pins, 52 to 111 ps.** With the views written without the output load and
the clock-tree arcs rewritten from ``report_clock_latency -include_internal_latency`` (with
the derates set aside, as ``write_timing_model`` sets them aside; with them left on, the
clock-tree arcs were 5% off), 6, 4 and 0 faults remained: the latest latency of ``clk``
(-0.111 ns at slow, -0.063 at typical), the setup of ``rst_n`` and ``test_mode`` (-0.087 at
slow, -0.053 at typical) and of ``scan_en`` (+0.052 at slow). All run through the
partition's Liberty view, which is timed with ideal slews at its pins. At the top the
partition's clock pin is driven by the clock gate ``u_cmb_clock_gate.u_cell``
(``sg13g2_slgcp_1``) at a 0.228 ns slew at slow, and ``rst_n`` reaches ``u_cmb/rst_n`` at a
0.645 ns slew from ``place15194`` (``sg13g2_buf_4`` driving 0.327 pF): flat, the
partition's first buffers on those nets are slower than its views assume (internal latency
2.980 ns flat against 2.870 in the view).

Change
------

The top's hand-off views are now written in sta from both levels' sign-off netlists and
each level's sign-off SPEF of the corner, one corner a session (``scripts/flat_views.tcl``,
called by ``make handoff``), with the SDC's driving cell and output load left out
(``sdc_views`` and ``sdc_views_unloaded``; the flow and sign-off keep both). The flow's
session of the top now only writes the LEF abstract. The two trial changes to
``flow/abstract.tcl`` were not kept; with them, the partition's views of run 22 came out
byte for byte the same as before.

.. code-block:: text

   make handoff HANDOFF=build/handoff_mc EQ_SIGNOFF=<run 23's whole sign-off run> ...
   HANDOFF PASS: 21 files in build/handoff_mc, listed in build/handoff_mc/MANIFEST
   MODEL slow_1p08V_125C: 742 of 742 arcs matched; worst view - flat in ns: setup -0.000,
     hold +0.000, clock to output -0.006 (clk rising -> m_axis_tuser[5] rise),
     combinational -0.001, clock tree +0.000; 0 faults
   MODEL typ_1p20V_25C: 742 of 742 arcs matched; ... clock to output -0.006; 0 faults
   MODEL fast_1p32V_m40C: 742 of 742 arcs matched; ... clock to output -0.005; 0 faults
   MODEL PASS: slow, typ, fast within 0.050 ns

The three sta sessions took about 30 s each. The check now measures ``write_timing_model``'s
arcs against the paths of the same flat design, so it holds the way the views are written
(the two faults above would show), not the partition's views.

``make model-check-bad`` on the new views: one fault, as before.

.. code-block:: text

   setup s_axis_tdata[11] rise at clk rising: view -2.192 ns, flat -2.292 ns (+0.100)
   MODEL FAIL: slow beyond 0.050 ns or not matched

Left open
---------

The partition's own views, which the top's flow reads and which sign-off reads for the
partition when it times the top, keep both weaknesses: ideal slews at the partition's pins
(the figures above), and output tables that, by the same mechanism, carry the partition
SDC's 20 fF twice (not measured). Writing them otherwise changes the top's build, so it is
left for a later run; flat timing of both levels (``make flat-timing``) is the check that
sees the combination.
