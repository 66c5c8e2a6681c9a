Camogli-EQ integration notes
============================

These notes are for the chip team that places Camogli-EQ between the front-end and the
channel decoder. The block is a strip of 4,884 by 979.02 um, die equal to core, with the
front-end to the north and the decoder to the south. The west 40% is the top level on VDD,
and the east 60% (from x = 1,953.6 um) is the combining partition ``camogli_cmb`` on the
switched supply VDD_CMB. The ports and registers are in *Camogli-EQ interface*, and the
outline, grid and port budgets are derived in *Camogli-EQ floorplan*. Coordinates below
are in um from the block's south-west corner, and measured figures name the run that made
them.

Pins
----

Every signal pin is on the west, north or south edge. The east edge has none.

.. list-table::
   :header-rows: 1
   :widths: 10 44 12 17 17

   * - edge
     - ports
     - layer
     - range allowed (um)
     - placed in runs 15, 27 and 42 (um)
   * - west
     - ``test_mode``, ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - Metal3
     - y 40 to 380
     - y 358.2 to 379.2
   * - west
     - ``clk``, ``aclk``, ``rst_n``, ``aresetn``, ``cmb_pwr_en``, ``cmb_pwr_good``
     - Metal3
     - y 400 to 480
     - y 474.9 to 479.1
   * - west
     - ``s_axil_*``
     - Metal3
     - y 500 to 860
     - y 603.4 to 691.6
   * - north
     - ``s_axis_*``
     - Metal2
     - x 705 to 895
     - x 796.3 to 887.5
   * - south
     - ``m_axis_*``
     - Metal2
     - x 1,260 to 1,700
     - x 1,637.3 to 1,699.7

The LEF of each build gives the exact positions. The flow keeps the north and south pins
2 um clear of every TopMetal1 strap, so they are not one contiguous group. Every port has a
buffer next to its pin. The constraints assume each input is driven by ``sg13g2_buf_4`` and
each output loads 20 fF.

The LEF has three supply pins, all with full-height TopMetal1 straps 10 um wide:

.. list-table::
   :header-rows: 1
   :widths: 12 12 24 52

   * - pin
     - use
     - layers
     - straps
   * - VDD
     - power
     - TopMetal1, Metal1
     - 23 straps at x 81.4 to 1,872.2, every 81.4 um, over the top level only, and the
       ends of the Metal1 row rails at the west edge
   * - VSS
     - ground
     - TopMetal1, Metal1
     - one strap every 81.4 um along the whole length, 40.7 um from each VDD or VDD_CMB
       strap, and the ends of the Metal1 row rails at the west edge
   * - VDD_CMB
     - power
     - TopMetal1
     - 36 straps at x 1,994.3 to 4,843.3, every 81.4 um, over the partition

The LEF obstructs Metal1 to TopMetal1 over the whole block, so the chip reaches it only
through these pins.

Clocks
------

``clk`` runs at 120 MHz and ``aclk`` at exactly half of it, from the same source, with
rising edges aligned at the block's ports. The block times every path between the two
clocks as a single ``clk`` period and has no synchronizer between them, so the chip must
keep the skew between the ``clk`` and ``aclk`` ports within 100 ps at every corner, in
both directions. The block's constraints already spend that 100 ps as extra uncertainty
between the two clocks. The timing model cannot show these paths, because they start and
end inside the block, so this skew must be checked at chip level as a separate rule.

The following check is suggested in the chip's timing run, at the slow and fast corners with
the chip's own derates. Take the latest arrival of ``clk`` at the block's pin less the
earliest arrival of ``aclk`` at its pin, and the other way round. Both must be at most
0.1 ns. Note that a divider that makes ``aclk`` from ``clk`` adds its clock-to-output to
``aclk`` alone, so the chip's tree has to make up for it on ``clk``.

In scan shift both clock ports are driven by the tester at 25 MHz.

Resets
------

``rst_n`` and ``aresetn`` are synchronized inside, both for assertion and release, so
either can be driven from any clock or none. Each must stay low for at least 8 ``clk``
cycles (66.7 ns, or 4 ``aclk`` cycles) with both clocks running. A reset that is shorter,
or that comes while the clocks are stopped, is not guaranteed to take effect. In test
mode the synchronizers are bypassed and every clear pin follows its port, so the tester
must hold both resets high throughout shift.

Power
-----

The block has three supplies: VDD (always on), VDD_CMB (switched, east 60% of the block)
and VSS. The UPF ``upf/camogli_eq.upf`` gives both domains and the isolation. The clamps
that isolate the partition's outputs are on VDD at the top level, and VSS is common to
both domains.

VDD_CMB is switched by a load switch on the board. ``cmb_pwr_en`` (a register output on
``aclk``, 8.3 ns budget) turns it on, and ``cmb_pwr_good`` must report the rail. The load
switch must:

- turn VDD_CMB on while ``cmb_pwr_en`` is high and off while it is low;
- hold ``cmb_pwr_good`` low until the rail is within its tolerance, and only then raise it;
- drop ``cmb_pwr_good`` whenever the rail leaves its tolerance, which includes every
  power-down after ``cmb_pwr_en`` falls;
- keep ``cmb_pwr_good`` free of glitches while the rail is up.

The sequencer waits for each edge of power-good with no time limit. Power-up starts only
once power-good is seen low, and power-down ends only when it is seen low again. A
power-good that never rises therefore leaves the partition powering up (``STATUS`` power
state 1), and one that never falls leaves it powering down (state 3). A fall of power-good
while the partition is powered, however short, is taken as an abrupt off if the
synchronizer catches it. The partition is then reset and the burst whose combining
command was cut is dropped and counted (see *Camogli-EQ interface*, section Power
control). Power-good is read by a two-stage synchronizer on ``aclk``, so any source will
do, and a pulse shorter than one ``aclk`` period (16.7 ns) may or may not be seen.

The testbench plays the load switch as follows, with each edge of power-good 0.3 of a
``clk`` period away from the clock edges:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - rail
     - ``cmb_pwr_good`` rises after ``cmb_pwr_en`` rises
     - ``cmb_pwr_good`` falls after ``cmb_pwr_en`` falls
   * - normal
     - 37 ``clk`` cycles (308 ns)
     - 13 ``clk`` cycles (108 ns)
   * - slow
     - 160 ``clk`` cycles (1.33 us)
     - 60 ``clk`` cycles (0.50 us)

In that model an enable pulse shorter than the fall time leaves the rail up. Since the
block only waits on power-good, other rise and fall times change only how long a power
change takes, but only the two sets above were simulated.

Supply taps
-----------

The chip lands its supply from TopMetal2 on the block's TopMetal1 straps, one feed point
per tap at mid-height (y = 489.51 um), each tap that carries current on a strap of its own
net. Sign-off measures the block's IR drop with exactly these feed points as its sources.

.. list-table::
   :header-rows: 1
   :widths: 12 22 34 32

   * - net
     - fraction of the length
     - x (um)
     - current
   * - VDD
     - 10, 30%
     - 488.4, 1,465.2
     - feeds the top level
   * - VDD
     - 50.4, 70.4, 90.4%
     - 2,462.35, 3,439.15, 4,415.95
     - none, unused
   * - VSS
     - beside the VDD taps
     - 529.1, 1,505.9
     - top level
   * - VSS
     - 50, 70, 90%
     - 2,442, 3,418.8, 4,395.6
     - partition
   * - VDD_CMB
     - 47.5, 62.5, 77.5, 92.5%
     - 2,319.9, 3,052.5, 3,785.1, 4,517.7
     - partition

The VDD taps over the partition carry no current, since there is no VDD metal there.
They lie in the gaps between the partition's TopMetal1 straps, 20.35 um east of the VSS
taps at 50, 70 and 90%, so a VDD via at any of them touches no metal of the block.
``make check-taps`` holds every point in this table to the straps of both levels'
databases and to the sign-off sources.

Current from the two VDD taps reaches the other VDD straps of the top level only through
the Metal1 rails, since no TopMetal1 joins the straps. The flow therefore adds Metal5 ties
west of the partition (``flow/pdn_ties.tcl``). They are 4 um wide, alternate between VSS
and VDD every 30 um of height, each centred on a Metal1 rail of its own net, and join every
TopMetal1 strap of that net that they cross. They stop 2 um short of every macro. The
ties are in the top from run 21 on, and the views of runs 27 and 42 have them. They lie
under the block's Metal5 obstruction and change nothing at its boundary.

TopMetal2
---------

The block uses no TopMetal2, which belongs to the chip. ``make topmetal2-check``
(``scripts/topmetal2_check.py``) measures it on the top's GDS with the partition merged
in. On the GDS of runs 15, 25, 27 and 42 it found no shape on TopMetal2 or TopVia2, so the block's TopMetal2
density is 0% of its 4,781,534 um\ :sup:`2`, and no TM2.bR space. The LEF has no
obstruction on TopMetal2, so the chip may route and fill over the whole block.

TM2.bR is the kit's recommended rule for wide TopMetal2: two lines must be at least 5 um
apart where either is wider than 5 um and they run side by side for more than 50 um. It
applies to the chip's own straps and rings, including those that land the taps above. The
kit's global density rules apply to the chip as a whole: TopMetal2 must cover 25% to 70%
of the die (TM2.c and TM2.d). The block adds 4.78 mm\ :sup:`2` with none, so the chip's
grid or fill must make up that share, for example with TopMetal2 fill over the block.

Note that the kit's KLayout deck does not see every TM2.bR fault. In
``make topmetal2-check-bad`` it finds the 6 um line that stands 4 um from a 3 um line, but
not the two 6 um lines 4 um apart, which the project's script finds. The chip should
therefore measure TM2.bR on its own TopMetal2 rather than trust that deck's count.

IR drop
-------

The specification allows 2% of static drop on each rail at 1.25 times the power of the
peak workload, which is 1.6% at the workload's own power. The drops of the two levels add
at their common ground boundary, so each level has 0.8% (9.6 mV at 1.2 V). Sign-off takes
each tap as an ideal source over the workload's steady state, so the chip's own drop up to
the taps comes on top of these figures.

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 20 20

   * - rail
     - level
     - worst drop
     - limit
     - run
   * - VDD
     - top
     - 4.33 mV (0.361%)
     - 0.8%
     - run 50
   * - VSS
     - top
     - 4.09 mV (0.341%)
     - 0.8%
     - run 50
   * - VDD_CMB
     - partition
     - 1.60 mV (0.133%)
     - 0.8%
     - run 50
   * - VSS
     - partition
     - 3.65 mV (0.304%)
     - 0.8%
     - run 50

These are at the peak workload (all 24 contexts combining back to back), averaged over its
steady state, at the typical corner, with the Metal5 ties in the top's grid. Even if both
worst VSS drops fell at the boundary, they would add to 0.65%, within the 1.6%. The top's
figures are those of release 1.2's ECO, and the tree's layout before it read the same to
0.01 mV. The drop maps of run 50 are in the README, each with its scale in mV, the taps and the worst
point. Release 1.0 dropped more (run 27: VDD 7.24 mV, VSS 6.98 mV at the top; VDD_CMB
2.12 mV, VSS 3.93 mV in the partition), since its clock trees ran in every cycle.

Test
----

In test mode (``test_mode`` 1) every internal reset follows its port, every clock gate
passes the clock (the register groups' gates of release 1.1 included), the isolation is
held off and ``cmb_pwr_en`` is held high. VDD_CMB must therefore be up during test, and
the partition's chains reach their ports through the clamps. Scan shift runs with ``scan_en`` 1 and both clocks at 25 MHz. The scan ports have
10 ns budgets in shift and 2.083 ns in the functional modes.

.. list-table::
   :header-rows: 1
   :widths: 18 38 14 30

   * - scan port
     - chain
     - clock
     - flops each
   * - 0 to 6
     - top level, VDD
     - ``clk``
     - 959, except 958 on chain 6
   * - 7
     - top level, VDD
     - ``aclk``
     - 455
   * - 8 to 11
     - partition chains 0 to 3, VDD_CMB
     - ``clk``
     - 602 or 603

The lengths are those of the scan flush on release 1.2's final netlists in run 50. The
chains of release 1.1 were 956 or 957 at the top (run 42), and release 1.2 adds 16
registers that carry ``soft_shift`` and the counter clears' ``clear_seen``. The longest
chain takes 959 shift cycles, 38.4 us at 25 MHz. The eight flops of
the reset and power-good synchronizers are on no chain. Sign-off times scan shift only.
Capture (``test_mode`` 1, ``scan_en`` 0) is not a mode of its own, so capture timing is not
signed off.

Modes
-----

Sign-off times the block in three modes, and the hand-off has a self-contained SDC for
each. The SDC files give the port delays against a register's clock pin inside the block
(``-reference_pin``), so they are read with the block's netlist, not with the Liberty
views.

.. list-table::
   :header-rows: 1
   :widths: 12 30 38 20

   * - mode
     - hand-off SDC
     - case analysis
     - clocks
   * - ``func``
     - ``sdc/camogli_eq.func.sdc``
     - ``test_mode`` 0, ``scan_en`` 0
     - ``clk`` 8.333 ns, ``aclk`` 16.666 ns
   * - ``cmb_off``
     - ``sdc/camogli_eq.cmb_off.sdc``
     - as ``func``, and the partition's clock gate enable at 0
     - as ``func``
   * - ``shift``
     - ``sdc/camogli_eq.shift.sdc``
     - ``test_mode`` 1, ``scan_en`` 1
     - both 40 ns

In ``cmb_off`` the isolation enable is left live, so the link registers behind the clamps
are timed from the isolation register (see *Camogli-EQ plan*, section Clocks and resets).

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff`` with a ``MANIFEST`` of their SHA-256
sums and the commit: the GDS (the partition merged in), the LEF abstract with the VDD,
VDD_CMB and VSS pins, Liberty at the slow, typical and fast corners, one self-contained SDC
for each of the modes ``func``, ``cmb_off`` and ``shift``, and the UPF. These come from the
ECO stage of each level.

The netlists and SPEF of both levels come from each level's whole sign-off run, with one
SPEF for each corner as sign-off extracted it (``spef/camogli_eq.slow_1p08V_125C.spef`` and
so on). The partition's SPEF is read at instance ``u_cmb``. The netlist is the one that the
extraction read, so it keeps the antenna diodes that the SPEF names. The flow's own netlist
leaves them out and would not match the SPEF net for net.

Timing model
------------

The Liberty model is written one corner per session, by ``write_timing_model`` in sta, from
flat timing of both levels: the sign-off netlists of the top and the partition and each
level's sign-off SPEF of that corner (``scripts/flat_views.tcl``). Paths inside the block
are not in it, including those between ``clk`` and ``aclk``. Port budgets are those of the
specification: 3.75 ns on ``s_axis_*``, 3.3 ns on ``m_axis_*`` and 8.3 ns on ``s_axil_*``
and ``cmb_pwr_en``, each counted from the mean clock arrival at the block's port registers,
with ``cmb_pwr_good`` asynchronous. The views are written from the flow's SDC without its
driving cell and without its 20 fF output load: each output's table is indexed by the whole
load on its driver, whose share inside the block is the pin's ``capacitance``. The cell's
``area`` is the sum of its cells and SRAMs (2,872,258 um\ :sup:`2` in the slow view of run
42), not the outline, which is in the LEF.

The flow's own views of the top, which read the partition through the partition's Liberty
views, are not handed off. In run 26 they were 81 to 96 ps late on every output (the tool
counted the SDC's output load twice), gave the latest clock-tree latency of ``clk`` as
1.18 ns against 4.24 ns (the tool left out the partition's own tree), and read the setup
of ``rst_n`` and ``test_mode`` up to 87 ps early, since the partition's views are timed with
ideal slews at its pins while the top drives some of them slowly.

``make model-check`` holds each corner's view to flat timing of both levels in sta, on the
netlists and SPEF of the sign-off runs, measured path by path rather than by
``write_timing_model``. The constraints are read as the views were written (no driving
cell, propagated clocks from the ports with no source latency, no derates), with the SDC's
20 fF on the outputs, at which the views' tables are read. Every arc of the view is
compared with its flat figure:

.. list-table::
   :header-rows: 1

   * - arc
     - flat figure
   * - setup and hold at an input, against each clock that captures it
     - data delay from the port, less the capture clock's latency, plus the register's
       setup or hold time (recovery and removal included), worst over the registers
   * - clock to output
     - arrival at the port from the clock's edge, at 20 fF beyond the pin's own load
   * - input to output (``test_mode`` to ``cmb_pwr_en`` and ``scan_out[11:8]``)
     - the longest delay, false path or not
   * - clock tree (``min_clock_tree_path``, ``max_clock_tree_path``)
     - earliest and latest latency at the sinks, as ``report_clock_latency`` gives it

A view passes when every arc is within 50 ps of flat timing and no arc is found on one
side only. Hold repair and the ECO's setup repair leave 50 ps on every path, so a larger
error in the view can hide a violation at chip level. Since both sides time the same flat
design, the check holds the way the views are written and read, not the partition's own
views.

Release 1.2's views in run 50 (``make signoff`` at 8b9a0c6) pass:

.. code-block:: text

   MODEL slow_1p08V_125C: 742 of 742 arcs matched; worst view - flat in ns: setup +0.000,
     hold +0.000, clock to output -0.003 (aclk rising -> scan_out[8] rise),
     combinational -0.003, clock tree +0.000; 0 faults
   MODEL typ_1p20V_25C: 742 of 742 arcs matched; ... clock to output -0.004; 0 faults
   MODEL fast_1p32V_m40C: 742 of 742 arcs matched; ... clock to output -0.006; 0 faults
   MODEL PASS: slow, typ, fast within 0.050 ns

Release 1.1's views (run 42) and release 1.0's (run 27) passed the same check, with at
most 6 ps.

What the views leave out
------------------------

Some things are missing from every view, whatever run wrote it:

- the Liberty views have no supply pins at all (the sign-off netlists have no supply
  ports), so a power-aware flow must take VDD, VDD_CMB and VSS and the supply of each pin
  from the LEF and the UPF;
- the paths between ``clk`` and ``aclk`` inside the block, which the skew check under
  Clocks stands for;
- the LEF carries no antenna areas on its pins, so the chip must check antennas on the
  merged GDS rather than trust its router's count at the block's pins;
- the block has no power view for chip-level IR analysis, only the drops above and the
  drop maps in the run records.

Release 1.2 and earlier releases
--------------------------------

These notes describe release 1.2 (8b9a0c6, run 50), the release. Its top level is the
counter-clear ECO on the tree's routed top, so its views come from ``make eco-checks``,
which writes them to ``build/handoff_counter_clear`` from the ECO stage's database and the
ECO's whole sign-off run. ``make handoff`` writes the views of the tree's layout before the
ECO, whose ``ID`` reads 0xCA0E0100 and whose counters a write does not clear.

Release 1.1 (b2c7ebc, run 42) has the same pins, supplies, modes and budgets. It differs
at the registers (``ID`` 0xCA0E0100, no counter clears, ``soft_shift`` taken when the
trellis takes a burst's header), in its scan chains (956 or 957 at the top), and in its
power, 68.35 mW at the peak workload. Its integration notes publish the unused VDD taps at
50, 70 and 90% of the die, on the partition's ground straps, where a chip must land no VDD
via. Release 1.0 (a5ce133, run 27) has no clock gating, and drew 113.25 mW at the peak
workload, 105.75 mW at one burst per 2,885 cycles and 77.62 mW with VDD_CMB off (typical
corner, estimates; release 1.2 in run 50: 70.23, 41.87 and 13.19 mW).

What was run
------------

The hand-off views, the IR figures and maps, the TopMetal2 measurement, the scan chain
lengths, the tap check and the model check above come from run 50 (``make signoff`` at
8b9a0c6), whose ``make eco-checks`` built release 1.2's views with a ``MANIFEST`` naming
that commit; release 1.1's figures come from run 42 and release 1.0's from run 27. Not run
here, since they belong to the chip: the ``clk`` to ``aclk`` skew check, the drop from the
package to the taps, antennas on the chip's own routing to the pins, and any power-aware
read of the views.
