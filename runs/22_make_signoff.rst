make signoff from a clean checkout at d627c41
=============================================

``make signoff`` (``NUM_CORES=8``, ``SIGNOFF_JOBS=4``) ran in a fresh clone of commit
d627c41 with an empty build folder: both levels from RTL to GDS through one ECO round a
level, the whole sign-off run of each with ``--record`` (``runs/signoff.csv``), the strict
antenna check beside the top's sign-off, the hand-off views and the project's checks. Two
trial runs on the top (runs 21 and 23) shared the machine for most of it.

.. code-block:: text

   === cmb-flow: done (1462 s)
   === cmb-eco: done (372 s)
   === cmb-abstract: done (117 s)
   === cmb-signoff: done (772 s)          (beside the top's flow)
   === eq-flow: done (3373 s)
   === eq-eco: done (1131 s)
   === antenna-strict: done (1503 s)      (beside the top's sign-off)
   camogli_cmb: SIGNOFF PASS camogli_cmb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   camogli_eq: SIGNOFF FAIL camogli_eq (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

The partition reproduced run 20 to the figure and signs off. The top fails one group:

.. code-block:: text

   FAIL  slack        61 of 63 items passed
     fail setup/func/slow_1p08V_125C: -0.20256 ns (at least 0), u_trellis/u_branch/branch[298]$_DFF_PN0_/Q
          to u_trellis/u_acs/g_butterfly[6].old0[30]$_DFFE_PN0P_/D; 3 of 14502 endpoints miss, by 0.2917 ns in all
     fail setup/cmb_off/slow_1p08V_125C: the same path
   figures: power_mw=113.25 period_ns=8.333 setup_slack_ns=-0.20256 hold_slack_ns=0.053383

Every other group of the top passes: electrical (no pin over any limit in any mode or
corner), routing, DRC (main decks), LVS, IR, power, clocks, structure, crossings, levels
(the partition's PASS) and goals (both outlines). Its ECO stage had timed the flow's SDC,
stopped on the partition's ``scan_en`` pin (-0.345 ns in its view) and left the trellis as
it was; see run 23 for the same database with the stage as it now stands.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top level
   * - setup WNS, slow, every mode (ns)
     - +0.417
     - -0.203 (3 endpoints, the trellis)
   * - hold WNS, fast (ns)
     - +0.067
     - +0.053
   * - pins over slew, capacitance, fanout
     - 0
     - 0
   * - power, peak workload, typical (mW)
     - 32.15
     - 113.25 (the partition's included)
   * - IR drop, peak workload
     - VSS 3.93 mV (0.327%), VDD_CMB 2.12 mV (0.177%)
     - VDD 7.24 mV (0.603%), VSS 6.98 mV (0.582%)
   * - coverage lines / branches
     - 99.3% / 98.8%
     - 99.5% / 98.9%
   * - mutants all / control
     - 93.3% / 100%
     - 86.7% / 90%
   * - die area (um\ :sup:`2`)
     - 2,868,920 (goal 2,868,921)
     - 4,781,534 (goal 4,781,534)
   * - cell area (um\ :sup:`2`)
     - 320,480
     - about 1,020,300

The strict antenna deck on the top's GDS (partition merged in) passed with the diodes at
the partition's edge; run 15's GDS had failed it at a ratio of 509.2 on ``wr_valid``:

.. code-block:: text

   top cell camogli_eq: 8 items on 2 gates
   worst ratio 200.6 on Metal4 at (1044.235, 299.840) um
   ANTENNA PASS: 8 items, every ratio within 220

The pictures in ``runs/`` (layout and the four IR maps) are from this run.
