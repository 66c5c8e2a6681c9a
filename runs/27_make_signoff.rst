make signoff from a clean checkout at a5ce133 (release 1.0)
===========================================================

``make signoff`` (``NUM_CORES=8``, ``SIGNOFF_JOBS=4``) ran in a fresh clone of commit
a5ce133 with an empty build folder, beside run 25 until 19:23. It is the same target as run
25, with the top's hand-off views timed flat (run 26) and ``signoff/pending`` empty. Every
stage and every check passed, and the run took 2 h 31 min.

.. code-block:: text

   === cmb-flow: done (1186 s)
   === cmb-eco: done (331 s)
   === cmb-abstract: done (100 s)
   === eq-flow: done (2987 s)
   === cmb-signoff: done (686 s)          (beside the top's flow)
   camogli_cmb: SIGNOFF PASS camogli_cmb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   === eq-eco-first: done (1009 s)
   === eq-eco: done (765 s)
   === antenna-strict: done (1214 s)      (beside the top's sign-off)
   === eq-signoff: done (1417 s)
   camogli_eq: SIGNOFF PASS camogli_eq: 30 passed; not applicable: frozen, rebuilt, faults, record
   === handoff: done (165 s)
   === upf-check, xprop: done
   === seq-sim: done (484 s)
   === seq-sim-bad: done (13 s)
   === scan-flush: done (195 s)
   === flat-timing: done (82 s)
   === flat-timing-bad, handoff-bad: done
   === model-check: done (132 s)
   === model-check-bad: done (129 s)
   === antenna-strict-bad: done (2 s)
   === topmetal2-check: done (62 s)
   === topmetal2-check-bad: done (3 s)
   verdicts: camogli_cmb PASS, camogli_eq PASS

The layouts are those of run 25 (and of runs 22 and 23): the flow's slack and violation
lines after global routing are the same as run 22's (-0.542 ns after repair, 0 overflow),
the two ECO rounds of the top gave the same figures, and ``signoff run --record`` wrote
``runs/signoff.csv`` unchanged.

.. code-block:: text

   eq-eco-first  ECO with the test ports at 0: setup WNS -0.195 ns, TNS -0.308 ns
                 ECO after setup repair:       setup WNS 0.020 ns, TNS 0.000 ns
                 ECO: 23 cells new, moved or resized, 83 nets to route again
   eq-eco        ECO with the test ports at 0: setup WNS -0.006 ns, TNS -0.006 ns
                 ECO after setup repair:       setup WNS 0.136 ns, TNS 0.000 ns; hold WNS 0.053 ns
                 ECO: 6 cells new, moved or resized, 44 nets to route again

Sign-off's figures (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - partition ``camogli_cmb``
     - top ``camogli_eq``
   * - setup WNS, slow, every mode (ns)
     - +0.417
     - +0.088
   * - hold WNS, every corner (ns)
     - +0.067
     - +0.052
   * - pins over slew, capacitance, fanout
     - 0
     - 0
   * - power, peak workload, typical (mW)
     - 32.15
     - 113.25 (the partition's included)
   * - IR drop, peak workload
     - VSS 3.93 mV (0.327%), VDD_CMB 2.12 mV (0.177%)
     - VDD 7.24 mV (0.603%), VSS 6.98 mV (0.582%)
   * - cells at synthesis
     - 14,090
     - 57,659
   * - cell area (um\ :sup:`2`)
     - 320,477
     - 1,020,400
   * - burst cycles, peak workload
     - 1,151
     - 1,151

Sign-off's ``mutants`` group gave the top 90% (27 of 30 caught, 3 proved equivalent)
where run 25 gave 86.7% (26 of 30, 2 proved equivalent) on the same RTL and bench: mutant
11, the lost reset of ``u_cmb.u_accumulate.add_write``, was proved equivalent here and
survived there, and the run named as catching several other mutants differs between the
two. The partition's figures (93.3% and 100%) and coverage at both levels were the same.

Project checks on the final databases:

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
   HANDOFF PASS: 21 files in build/handoff, listed in build/handoff/MANIFEST (commit a5ce133)
   MODEL slow_1p08V_125C: 742 of 742 arcs matched; worst view - flat in ns: setup -0.000,
     hold +0.000, clock to output -0.006 (clk rising -> m_axis_tuser[5] rise),
     combinational -0.001, clock tree +0.000; 0 faults
   MODEL typ_1p20V_25C: 742 of 742 arcs matched; ... clock to output -0.006; 0 faults
   MODEL fast_1p32V_m40C: 742 of 742 arcs matched; ... clock to output -0.005; 0 faults
   MODEL PASS: slow, typ, fast within 0.050 ns

Each ``-bad`` target (sequencing simulation, flat timing, hand-off, model check, antenna,
TopMetal2) saw its check fail on its bad input. The pictures in ``runs/`` (layout and the
four IR maps) were made from this run's databases by ``make pictures
PICTURE_RUN="run 27, make signoff at a5ce133"``.

Not run in ``make signoff``: the kit's extra DRC rule set (left out, as sign-off leaves it
out of a release of over 10,000 cells) and the pictures (``make pictures``, run after it).
