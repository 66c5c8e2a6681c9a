Top level: the ECO stage on run 22's routed database
====================================================

Run 22's top level missed setup by 0.203 ns on three trellis endpoints after one ECO round.
That round had timed the flow's SDC, in which ``scan_en`` is free, stopped on the
partition's ``scan_en`` pin (-0.345 ns in its view, not timed by sign-off in a functional
mode) and left the trellis alone. The ECO stage as it now stands was run on run 22's routed
top (``flow/eco.tcl`` with the test ports held at 0 for setup repair, commits c2e2c15 and
1810896), in the build folder of run 22, as extra flow variants; the partition and its
views are run 22's.

.. code-block:: text

   variant eco23, sizing only, margin 0.15 ns, from the routed database
   ECO with the test ports at 0: setup WNS -0.195 ns, TNS -0.308 ns
   ECO after setup repair:       setup WNS -0.130 ns, TNS -0.130 ns     (4 resized, 19 pin swaps)

   variant eco24, buffers allowed, margin 0.15 ns, from the routed database
   ECO with the test ports at 0: setup WNS -0.195 ns, TNS -0.308 ns
   ECO after setup repair:       setup WNS 0.020 ns, TNS 0.000 ns      (8 buffers, 3 resized, 20 pin swaps)
   sign-off: fail setup/func/slow_1p08V_125C: -0.006017 ns, branch[298] to g_butterfly[6].old0[30]; 1 of 14502 endpoints

   variant eco25, a second round with buffers on sign-off's extraction of eco24
   ECO with the test ports at 0: setup WNS -0.006 ns, TNS -0.006 ns
   ECO after setup repair:       setup WNS 0.136 ns, TNS 0.000 ns
   ECO: 6 cells new, moved or resized, 44 nets to route again

In the second round the stage's view matched sign-off's to the picosecond before repair.
``make signoff`` now runs the top's stage twice with buffers allowed (``Makefile``,
``scripts/make_signoff.sh``); this run is those two rounds, on run 22's routed database,
not a rebuild at one commit.

The whole sign-off run of the result (``signoff run signoff/camogli_eq.toml -D stage=eco25
--record``, at 3ae7633 for the configuration, which the ECO commits did not change):

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           3 of 3 items passed      VDD 7.24 mV (0.603%), VSS 6.98 mV (0.582%)
   PASS  lvs          12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   figures: ... cell_area_um2=1.0204e+06 wire_length_um=3.2171e+06 power_mw=113.25 period_ns=8.333
            setup_slack_ns=0.087631 hold_slack_ns=0.051876 timed_endpoints=65142
   SIGNOFF PASS camogli_eq: 30 passed; not applicable: frozen, rebuilt, faults, record

Project checks on it: flat timing of both levels (run 22's partition, this top) passes in
every mode and corner, the scan flush passes on all 16 chains, and the hand-off views were
built from it (``make handoff ECO_VARIANT=eco25 EQ_SIGNOFF=build/so/eq25_full``).

.. code-block:: text

   FLAT func    slow setup WNS    0.088 TNS      0.000  hold WNS    0.115 TNS      0.000
   FLAT func    fast setup WNS    2.890 TNS      0.000  hold WNS    0.052 TNS      0.000
   FLAT cmb_off slow setup WNS    0.088 TNS      0.000  hold WNS    0.238 TNS      0.000
   FLAT cmb_off fast setup WNS    2.901 TNS      0.000  hold WNS    0.052 TNS      0.000
   FLAT shift   slow setup WNS    4.716 TNS      0.000  hold WNS    0.115 TNS      0.000
   FLAT shift   fast setup WNS    4.886 TNS      0.000  hold WNS    0.052 TNS      0.000
   FLAT TIMING PASS
   SCAN FLUSH PASS
   HANDOFF PASS: 21 files in build/handoff23, listed in build/handoff23/MANIFEST
   MODEL FAIL: fast, slow, typ beyond 0.050 ns or not matched   (186, 149 and 2 faults, as in run 22)

Not run on this database: the sequencing simulation and the strict
antenna deck (run 22's passed on the database before these two ECO rounds, which placed or resized 29
cells and routed 127 nets again).
