make signoff from a clean checkout
==================================

``make signoff`` (``scripts/make_signoff.sh``) ran in a fresh clone of commit 41eb944, with an
empty build folder, ``NUM_CORES=8`` and ``SIGNOFF_JOBS=6``: both levels from RTL to GDS
through the ECO stage (one round a level), the whole sign-off run of each level with
``--record``, the hand-off views and the project's checks. It took 2 hours 17 minutes:

.. code-block:: text

   === cmb-flow: done (1518 s)
   === cmb-eco: done (460 s)
   === cmb-abstract: done (39 s)
   === cmb-signoff: done (645 s)          (beside the top's flow)
   === eq-flow: done (3416 s)
   === eq-eco: done (821 s)
   === eq-signoff: FAILED (1133 s)
   === handoff: done (141 s)
   === upf-check: FAILED (0 s)
   === xprop: done (1 s)
   === seq-sim: done (425 s)
   === scan-flush: done (192 s)
   === flat-timing: FAILED (80 s)
   verdicts: camogli_cmb OPEN, camogli_eq FAIL

The partition reproduced run 11's ECO database to the figure (setup -0.243 ns, 5 slew and
6 capacitance pins). Its first global route also had the same size as run 08's.

Partition, whole sign-off run
-----------------------------

.. code-block:: text

   OPEN  electrical   9 of 19 items passed
   OPEN  slack        41 of 42 items passed
     fail setup/func/slow_1p08V_125C: -0.24252 ns (at least 0), u_control/add_field[0]$_DFF_PN0_/Q to u_accumulate/sum_low[8]$_DFFE_PN0P_/D; 45 of 5469 endpoints miss, by 5.968 ns in all
   PASS  power        3 of 3 items passed      28.16 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  ir           2 of 2 items passed      VSS 3.62 mV (0.302%), VDD_CMB 1.8 mV (0.150%)
   PASS  drc          3 of 3 items passed      (main decks; extra rules not run, decks.extra_rules = false)
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed      93.3% of 30, 95% of 20 control
   SIGNOFF OPEN camogli_cmb (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, goals, faults, record

Every other group passed: lock, size, design, structure, equiv, crossings, placement,
coverage (99.0% lines, 98.5% branches), bench, antenna, grid, parasitics, rtl, constrained,
exceptions, corners, clocks, sdc, gatesim, macros, routing. Both modes (``func``, ``shift``)
and all three corners were timed.

Top level, whole sign-off run
-----------------------------

.. code-block:: text

   FAIL  structure    4 of 6 items passed
     fail constant_output: 12 constant outputs not listed under [[allow]] ...: s_axil_bresp[0], s_axil_bresp[1], s_axil_rdata[20], ...
     fail unread_input: 19 unread inputs not listed under [[allow]] ...: s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], ...
   FAIL  crossings    4 of 6 items passed
     fail unlisted/func: 750 crossings with no [[crossing]] entry: cmb_pwr_good (asynchronous) to u_pwr_good_sync.stage1 (aclk), enable (aclk) to u_scheduler.state[4] (clk), ...
   OPEN  electrical   19 of 28 items passed
     fail slew/func/slow_1p08V_125C: 1 pins over; worst u_buffers.u_buffer_a/u_macro/A_DIN[32] 0.6127 ns (at most 0.5952)
     fail capacitance/func/slow_1p08V_125C: 15 pins over; worst place15995/X 356.4 fF (at most 300), place16020/X 349.7 fF (at most 300)
   OPEN  slack        61 of 63 items passed
     fail setup/func/slow_1p08V_125C: -0.020237 ns (at least 0), u_trellis/u_acs/g_butterfly[3].old1[2]$_DFFE_PN0P_/Q to u_trellis/u_acs/g_butterfly[6].old0[25]$_DFFE_PN0P_/D; 1 of 14502 endpoints miss
   FAIL  routing      5 of 6 items passed
     fail shorts: 14 shorts: VDD to s_axis_tuser[3] on Metal2 at 891.435 978.972 um, VSS to m_axis_tdata[13] on Metal2 at 1664.070 0.048 um, ...
   FAIL  lvs          11 of 12 items passed
     fail shorts: 2 shorts: VDD [...] with s_axis_tuser[1] [...] with s_axis_tuser[2] [...], VSS [...] with m_axis_tdata[...
   FAIL  drc          3 of 4 items passed
     fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (890.54, 978.92) in camogli_eq, (1673.59, 0.08) in camogli_eq
   PASS  ir           3 of 3 items passed      VDD 8.97 mV (0.748%), VSS 8.73 mV (0.727%), VDD_CMB 0.006 mV
   PASS  power        4 of 4 items passed      108.6 mW on the workload, typical corner, the partition's 28.16 mW included
   PASS  clocks       24 of 24 items passed    skew 0.163 ns, port skew 0.127 ns, clk/aclk means 4.100/4.162 ns (slow)
   OPEN  levels       0 of 1 items passed      build/signoff/camogli_cmb/report.json says OPEN
   SIGNOFF FAIL camogli_eq (not signed off): 22 passed; failed: structure, crossings, routing, drc, lvs; open: slack, electrical, levels

All three modes (``func``, ``cmb_off``, ``shift``) were timed at all three corners. The top's
setup miss is one path of the trellis, 20 ps; hold is met at every corner (+0.047 ns fast).

Diagnosis:

- **structure, crossings**: the top's configuration, not its logic. The register map leaves
  read bits 20 to 31 at 0 (except the ID's ones), the response codes at OKAY, the two low
  address bits, write bits 2, 3 and 20 to 31 and the strobe of byte 3 unused; the plan times
  ``aclk`` and ``clk`` as related clocks; and ``cmb_pwr_good`` is the one asynchronous input.
  With ``[[allow]]`` entries, ``related_clocks`` and a synchronizer entry (commit 9f80980)
  both groups pass on this run's database (``signoff run --only structure,crossings``:
  7 of 7 items each).
- **routing, drc, lvs**: one cause. Where a TopMetal1 supply strap crosses the row rail at
  the north or south die edge, the grid drops a 10 um via stack from Metal1 to TopMetal1
  whose Metal2 pad reaches the edge (``via1_2_10000_440_1_24_410_410`` at (895.4, 979.02)).
  Pin placement put 14 Metal2 pins on such pads (``s_axis_tuser[3]`` at x 891.26 to 891.46),
  which the detailed router's own check does not flag. The same nets are routed the same way
  on the database before the ECO. ``flow/pins.tcl`` now keeps pins 2 um clear of every
  TopMetal1 supply strap on those edges (commit 9f80980); run 15 rebuilds the top with it.
- **upf-check**: the script read the partition's LEF from the flow variant ``base``, which
  holds no abstract in a clean build; it now takes ``CMB_VIEW_VARIANT`` (eco, base in CI).
- **flat-timing**: real misses, the partition's -0.243 ns in ``func`` and the top's -0.020 ns
  in ``cmb_off`` (below).

Project checks
--------------

.. code-block:: text

   FLAT func    slow setup WNS   -0.243 TNS     -6.002  hold WNS    0.223 TNS      0.000
   FLAT func    fast setup WNS    3.120 TNS      0.000  hold WNS    0.052 TNS      0.000
   FLAT cmb_off slow setup WNS   -0.020 TNS     -0.020  hold WNS    0.223 TNS      0.000
   FLAT cmb_off fast setup WNS    3.157 TNS      0.000  hold WNS    0.047 TNS      0.000
   FLAT shift   slow setup WNS    4.638 TNS      0.000  hold WNS    0.223 TNS      0.000
   FLAT shift   fast setup WNS    4.864 TNS      0.000  hold WNS    0.052 TNS      0.000
   4 outputs checked against the model, 4 power-ups and 5 power-downs of the partition
   SEQ PASS (final netlists)
   SCAN FLUSH PASS            (12 chains at the top, 4 in the partition, 598-599 flops each)
   HANDOFF PASS: 16 files in build/handoff, listed in build/handoff/MANIFEST
   XPROP PASS (rtl)

Flat timing agrees with each level's own sign-off to the picosecond on setup and finds hold
met across the boundary at every corner.

The top's mutant check listed six survivors (26 of 30 caught, 86.7%, and 18 of 20 control,
90%): the four of ``tb/runs.md`` and two control mutants, ``u_scheduler.hit_q`` never reset
and the ``if (start)`` match inverted in the logic of ``u_solver.busy``. The first is
rewritten on every cycle after reset and read only when a burst is decided, which cannot
happen in the first cycle. The second has not been analysed and is listed as a weakness of
the bench.
