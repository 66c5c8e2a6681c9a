make signoff from a clean checkout at 50f9f59
=============================================

``make signoff`` (``NUM_CORES=8``, ``SIGNOFF_JOBS=4``) ran in a fresh clone of commit
50f9f59 with an empty build folder: both levels from the RTL to GDS, one ECO round for the
partition and two for the top (``eq-eco-first``, then ``eq-eco`` on sign-off's extraction of
the first), the whole sign-off run of each level with ``--record``, the strict antenna deck
beside the top's sign-off, the hand-off views and every project check. Run 27, the same
target at a5ce133, shared the machine from 17:34 on.

.. code-block:: text

   === cmb-flow: done (1276 s)
   === cmb-eco: done (324 s)
   === cmb-abstract: done (101 s)
   === eq-flow: done (3033 s)
   === cmb-signoff: done (712 s)          (beside the top's flow)
   camogli_cmb: SIGNOFF PASS camogli_cmb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   === eq-eco-first: done (1020 s)
   === eq-eco: done (760 s)
   === antenna-strict: done (1192 s)      (beside the top's sign-off)
   === eq-signoff: done (1392 s)
   camogli_eq: SIGNOFF PASS camogli_eq: 30 passed; not applicable: frozen, rebuilt, faults, record
   === handoff: done (145 s)
   === seq-sim: done (488 s)
   === scan-flush: done (198 s)
   === flat-timing: done (80 s)
   === model-check: FAILED (128 s)
   verdicts: camogli_cmb PASS, camogli_eq PASS
   failed: model-check

It took 2 h 33 min. Both levels sign off from one ``make signoff`` at one commit. The
partition reproduced runs 20 and 22 to the figure (setup +0.417295 ns, hold +0.067483 ns,
power 32.1485 mW, cell area 320,477 um\ :sup:`2`). The top's routed database before the ECO
stage matched run 22's: every slack and violation line of the flow's logs of placement,
clock tree, global and detailed routing and final report is the same. Its two ECO rounds
matched run 23's variants eco24 and eco25:

.. code-block:: text

   eq-eco-first  ECO with the test ports at 0: setup WNS -0.195 ns, TNS -0.308 ns
                 ECO after setup repair:       setup WNS 0.020 ns, TNS 0.000 ns
                 ECO: 23 cells new, moved or resized, 83 nets to route again
   eq-eco        ECO after setup repair:       setup WNS 0.136 ns, TNS 0.000 ns; hold WNS 0.053 ns
                 ECO: 6 cells new, moved or resized, 44 nets to route again
   sign-off:     setup_slack_ns=0.087631 hold_slack_ns=0.051876 power_mw=113.25 cell_area_um2=1.0204e+06

The top's whole sign-off run passed every group, ``slack``, ``electrical``, ``ir``,
``drc``, ``lvs``, ``levels`` and ``goals`` among them. Project checks on the final
databases:

.. code-block:: text

   SEQ PASS (final netlists)       4 outputs checked against the model, 4 power-ups and 5 power-downs
   SCAN FLUSH PASS                 top chains 956 955 955 956 955 955 955 / 455; partition 599 598 598 598
   FLAT func    slow setup WNS    0.088  hold WNS    0.115
   FLAT func    fast setup WNS    2.890  hold WNS    0.052
   FLAT cmb_off slow setup WNS    0.088  hold WNS    0.238
   FLAT cmb_off fast setup WNS    2.901  hold WNS    0.052
   FLAT shift   slow setup WNS    4.716  hold WNS    0.115
   FLAT shift   fast setup WNS    4.886  hold WNS    0.052
   FLAT TIMING PASS
   ANTENNA PASS: 8 items, every ratio within 220   worst ratio 200.6 on Metal4 at (1044.235, 299.840) um
   TOPMETAL2 PASS                  0 TopMetal2 and 0 TopVia2 shapes, TM2.bR 0
   HANDOFF PASS: 21 files in build/handoff
   MODEL FAIL: fast, slow, typ beyond 0.050 ns or not matched   (186, 149 and 2 faults, as in runs 22 and 23)

Every ``-bad`` check (sequencing simulation, flat timing, hand-off, model check, antenna,
TopMetal2) failed on its bad input as it should. The model check failed because this
commit still wrote the top's views through the partition's Liberty views; run 26 traced
that, and run 27 is the same ``make signoff`` with the views timed flat.
