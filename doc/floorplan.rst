Camogli-EQ floorplan
====================

Camogli-EQ is a strip of 4,884 by 979.02 um with the front-end to the north and the
channel decoder to the south. The west 40% holds the top level, ``camogli_eq``, on VDD.
The east 60% is the combining partition, ``camogli_cmb``, hardened on its own with
VDD_CMB and placed in the top as a macro. Die and core are the same at both levels: the
block has no ring and no core margin. This document derives the outline, the macro and
pin positions, the power grid and the port budgets, and says how the flow checks them.

Outline
-------

The outline is set so that the cells and SRAMs of both levels, counted flat, fill 52% of
the top level's core. The twelve SRAMs are fixed by the plan:

.. list-table::
   :header-rows: 1
   :widths: 40 10 25 25

   * - SRAM
     - count
     - size (um)
     - area (um\ :sup:`2`)
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (banks)
     - 8
     - 784.48 x 191.34
     - 150,102 each
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (context store)
     - 1
     - 784.48 x 118.78
     - 93,181
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist`` (burst buffers)
     - 2
     - 596.48 x 118.78
     - 70,850 each
   * - ``RM_IHPSG13_1P_256x16_c2_bm_bist`` (traceback)
     - 1
     - 236.8 x 118.78
     - 28,127

Together they take 1.464 mm\ :sup:`2`. The first outline was sized from the plan's
31,000 cells at about 19 um\ :sup:`2` each (0.59 mm\ :sup:`2`), which gave a core of
3.95 mm\ :sup:`2` and a strip of 4,440 by 892.08 um. The synthesized netlists turned out
larger:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - level
     - cells
     - buffers
     - cell area (um\ :sup:`2`)
   * - ``camogli_eq``
     - 57,484
     - 4,382
     - 800,379
   * - ``camogli_cmb``
     - 14,032
     - 951
     - 220,054

With the SRAMs that is 2.484 mm\ :sup:`2`, or 62.7% of the first outline, so the outline
was derived again from the netlists. At 52%, 2.484 mm\ :sup:`2` needs a core of
4.777 mm\ :sup:`2`, and a 5:1 strip of that area is 977.5 um high. The height is rounded
up to 259 rows of 3.78 um (979.02 um). The width must be 60 supply strap pitches (see
Power grid), and both the width and the partition's offset at 40% of it must be whole
multiples of the 0.48 um site, which allows steps of 2.4 um. The width is 4,884 um, which gives
4.782 mm\ :sup:`2`, a flat utilization of 51.96% and a ratio of 4.99:1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first outline
     - outline from the netlists
   * - core (um)
     - 4,440 x 892.08
     - 4,884 x 979.02
   * - core area (mm\ :sup:`2`)
     - 3.961
     - 4.782
   * - flat utilization of the netlists
     - 62.7%
     - 51.96%
   * - partition core (um)
     - 2,664 x 892.08, at x 1,776
     - 2,930.4 x 979.02, at x 1,953.6
   * - supply strap pitch (um)
     - 74
     - 81.4
   * - partition's wide channel (um)
     - 213.06
     - 300.0
   * - placement target, partition
     - 60% +/- 5
     - 55% +/- 5
   * - placement target, top level
     - 76% +/- 5
     - 83% +/- 5

The 52% is a flat figure. ``scripts/utilization.py`` (``make utilization``) computes it
from the two synthesized netlists: it walks each netlist's hierarchy, takes every cell's
area from the LEF, counts the top's ``camogli_cmb`` instance through the partition's own
netlist, adds the SRAMs and divides by the top's core. It fails outside 52% +/- 3. Tie
cells, port buffers and scan are added after synthesis and are not in the figure. The
netlists of the frozen RTL, with the trellis pipelined again (57,659 cells at the top and
14,090 in the partition), give 52.3% (run 08), so the outline stands.

Each level also reports its own utilization at placement, and ``scripts/check_floorplan.py``
holds each to a target of its own, +/- 5 points. These targets follow from the same
netlists, with what the flow adds after synthesis:

* The partition's core (2,930.4 by 979.02 um, 2.869 mm\ :sup:`2`) holds its nine SRAMs
  (1.294 mm\ :sup:`2`) and 0.220 mm\ :sup:`2` of cells, which is 52.8% at synthesis. The
  scan flops that replace its 2,393 flops add 34,700 um\ :sup:`2` (1.2 points), and port
  buffers, tie cells and repair at placement about one more point. Placement measured
  54.9% in run 01, so the target is 55%.
* The top counts the partition as one macro of 2.869 mm\ :sup:`2`, which alone is 60.0%
  of its core. Its own SRAMs add 3.6 points and its cells 16.7 at synthesis. Scan adds
  0.104 mm\ :sup:`2` (2.2 points), and buffers, tie cells and repair the rest. Placement
  measured 83.0% in run 01, so the target is 83%. Its own cells fill about half of the
  area that is left to them in the west.

Partition
---------

The nine SRAMs of the partition stand in three columns of three, 40 um apart, with the
east column flush with the east edge. The top and bottom rows are flush with the north
and south edges. The top two rows are R0, so their pins face down, and the bottom row is
MX, so its pins face up. The banks block Metal1 to Metal4, so everything that crosses
them is on Metal5.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - row
     - y (um)
     - orientation
     - contents
   * - north
     - 787.68
     - R0
     - banks 0, 1, 2
   * - middle
     - 491.34
     - R0
     - context store (west column), banks 3, 4
   * - south
     - 0
     - MX
     - banks 5, 6, 7

The columns start at x 496.96, 1,321.44 and 2,145.92 um in the partition's own
coordinates. The narrow channel between the north and middle rows is 105 um high and the
wide channel between the middle and south rows is 300.0 um. The channels hold each bank's
output register and the write and read buses, and the datapath sits at the west end of
the wide channel next to the partition's pins. The context store takes the middle row's
west slot, nearest the datapath, with its pin edge level with the banks'.

The three bank rows take 574 of the 979 um, which is why the partition has no ring or core
margin. A row of registers at each bank's pin edge must stay within reach of the SRAM
outputs, so the keep-outs are small: 20 um on a macro's pin edge, 10 um on its other
edges and none on an edge at the core boundary. Rows stop 10 um short of every macro, and
row pieces under 30 um are removed.

Top level
---------

The burst buffers stand on the north edge, R0 with their pins facing south, at x 100 and
903.52 um, which leaves a gap from 696.48 to 903.52 um for the ``s_axis_*`` pins with
ingress and staging below them. The traceback SRAM is on the south edge at x 1,000 um,
MX with its pins facing north, with the trellis beside it. The partition is placed at
x 1,953.6 um. The clamps are placed by the placer next to the partition's pins, since
every clamp's only load is a link register and its only driver a partition pin. The
partition's clock gate has its enable's register for its other net, and the placer put it
next to the partition in release 1.0 (x 1,872 um) but 1.7 mm west of it in release 1.1
(run 37), where its output reached the partition's clock pin 1.36 ns after its clock pin,
past a chain of wire buffers at 0.70 ns of slew. After global placement
``flow/cmb_clock_gate.tcl`` therefore moves it beside the partition's clock pin, just
outside the keep-out, for detailed placement to legalize, and the clock script counts the
partition's registers from the partition's own pin (run 39; in run 42 at x 1,923.36 um).
The keep-out rules are those of the partition.

The top reads the partition through its abstract: a LEF, and one Liberty view for each of
the slow, typical and fast corners, each written in a session of its own
(``flow/abstract.tcl``) from the SDC without its driving cell, which
``write_timing_model`` would count into every arc. CI writes it from the partition's
placement, and the full flow from the partition's ECO stage. A view of a routed database
is timed on sign-off's extraction at its own corner, since views written on the flow's
nominal extraction were up to 0.39 ns optimistic at the slow corner against flat timing
(run 16). These views are timed with ideal slews at the partition's pins, while the top
drives the partition's clock pin from its clock gate at 0.23 ns and ``rst_n`` at 0.65 ns of
slew at slow; read through them, the top's setup of ``rst_n`` and ``test_mode`` came out up
to 87 ps early and the partition's clock latency 111 ps short of flat timing (run 26). Flat
timing of both levels is the check that sees the real combination, and the top's hand-off
views are timed flat (``scripts/flat_views.tcl``), not through these. Before placement the partition's inputs still drive their whole nets,
11.5 pF on ``rst_n``, and with that load the top's timing-driven placement stopped inside
repair. The abstract script therefore buffers the inputs in its own session, as placement
will. Note that an abstract written before the clock tree is built models the partition's
clock net without a tree, so the top's slack at the partition's pins means nothing until
the abstract comes from a database with its tree.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - level
     - edge
     - span (um)
     - ports
   * - top
     - north
     - 705 to 895
     - ``s_axis_*``
   * - top
     - south
     - 1,260 to 1,700
     - ``m_axis_*``
   * - top
     - west
     - 40 to 380
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - top
     - west
     - 400 to 480
     - ``clk``, ``aclk``, ``rst_n``, ``aresetn``, ``cmb_pwr_*``
   * - top
     - west
     - 500 to 860
     - ``s_axil_*``
   * - partition
     - west
     - 190 to 400
     - ``cmd_*``, ``wr_*``
   * - partition
     - west
     - 410 to 480
     - ``clk``, ``rst_n``, test and scan ports
   * - partition
     - west
     - 490 to 700
     - ``rd_*``, ``cmb_idle``

Pins on the west edges are on Metal3, those on the north and south edges on Metal2. The
partition's pins face the link registers and clamps of the top, and its data pins sit at
the height of the wide channel, where the datapath is.

Where a TopMetal1 supply strap crosses the row rail at the north or south edge, the grid
drops a via stack from Metal1 to TopMetal1 whose Metal2 pad reaches the die edge. On run
10's placed database 27 of the 118 north and south pins stood under a strap, and in run 14
14 pins shorted to VDD or VSS on such pads. The pins are placed again at placement, once
the grid exists, and ``flow/pin_excludes.tcl`` then keeps them 2 um clear of every
TopMetal1 strap on those edges (none under a strap in run 15). The north and south pins
are therefore not one contiguous group, which the straps would split.

Power grid
----------

Both levels use Metal1 rails and vertical TopMetal1 straps, 10 um wide. The straps run in
pairs on a pitch of a sixtieth of the die (81.4 um), VDD (or VDD_CMB) and VSS 40.7 um
apart. At the top the power strap is on the pitch and in the partition the ground strap
is, so that each chip tap falls on a strap centre of its own net at both levels: 10% and
30% of the die are 6 and 18 pitches, 47.5% is 28.5 pitches, and the partition starts at
exactly 24 pitches. Over
each SRAM a macro grid adds horizontal Metal5 straps, 4 um wide on a 40 um pitch, which
cross the SRAMs' upright Metal4 supply pins and join them to TopMetal1. TopMetal2 is left
to the chip.

The partition has an extra ground strap along its west edge. At the top, TopMetal1
bridges run every 81.4 um from the top level's last ground strap onto it, which joins the
two ground grids in metal. The top level also repeats the partition's TopMetal1 straps as
its own VDD_CMB and VSS pins, so that its abstract carries both supplies over the east.

The chip's taps are listed in ``flow/taps.toml``. Each is one feed point at mid-height
(489.51 um) on a strap of its own net:

.. list-table::
   :header-rows: 1
   :widths: 16 34 25 25

   * - net
     - fraction of the die
     - x, top (um)
     - x, partition (um)
   * - VDD
     - 10, 30%
     - 488.4, 1,465.2
     -
   * - VSS
     - beside each VDD tap, then 50, 70, 90%
     - 529.1, 1,505.9, 2,442, 3,418.8, 4,395.6
     - 488.4, 1,465.2, 2,442
   * - VDD_CMB
     - 47.5, 62.5, 77.5, 92.5%
     - 2,319.9, 3,052.5, 3,785.1, 4,517.7
     - 366.3, 1,098.9, 1,831.5, 2,564.1

The other three VDD taps land over the partition, where there is no VDD metal, and stay
unused. The partition's ground straps lie at 50, 70 and 90% of the die, so these taps
stand a quarter pitch east of them, at 2,462.35, 3,439.15 and 4,415.95 um, in the gap
before the next VDD_CMB strap. A VDD via placed there touches no metal of the block, and
each of them has its ground tap 20.35 um to the west. ``make check-taps``
(``scripts/check_taps.py``) reads both levels' TopMetal1 straps from their databases and
fails a tap that lies on metal of another net, a fed tap off its own strap, a VDD tap
with no ground tap within half a pitch, and sign-off sources that differ from the tap
list. Each level is fed only at the taps over its own area, so the two VSS drops add at
the boundary, and each level's limit is 0.8% on every rail (9.6 mV at 1.2 V).

Metal5 ties
~~~~~~~~~~~

The top level's VDD enters at only two taps, and no TopMetal1 runs across the upright
straps. Current from a tap's strap therefore reaches the next strap only through the
Metal1 rails. The worst VDD drop lay half-way between the two taps and at the west edge,
and at the peak workload it came to 9.07 mV, within 0.5 mV of the limit (run 19).

``flow/pdn_ties.tcl`` (run from the grid's hook, top level only) adds horizontal Metal5
ties across the top level west of the partition. They are 4 um wide and alternate between
VSS and VDD every 30 um of height, so each net has a tie every 60 um. Each tie is moved onto
the nearest Metal1 rail of its own net and centred on it. A tie laid over the other net's
rail would cut that net's via stacks in its band, and a first trial that did so left VDD
in more than one piece. Where a tie crosses a TopMetal1 strap of its net, the rail's own
via stack from Metal1 to TopMetal1 joins the two. Where that rail has no stack, the script
adds the Metal5 to TopMetal1 via of the SRAM grid (10 by 4 um). Ties stop 2 um short of
every macro, so they stay clear of the SRAM grids, and a piece that would join fewer than
two straps is left out.

The ties take about 18% of the Metal5 tracks west of the partition, where global routing
used 15% of Metal5 in run 18. They change nothing at the block's boundary, since they lie
under the abstract's Metal5 obstruction. The ties were tried on run 15's routed database,
where they cross signal wires that the drop analysis does not see. Runs 22 and 23 routed
the top with them and passed routing, DRC, LVS and IR.

IR drop
~~~~~~~

Sign-off takes each chip tap as an ideal source and averages power over the workload's
steady state. Since run 19 the testbench's ``workload`` run is the specification's peak,
and run 19 measured it on the databases of runs 14 and 15. Worst static drop in mV:

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 18 16 18

   * - rail
     - level
     - first workload (runs 14, 15)
     - peak workload (run 19)
     - peak workload, run 20's partition
     - with the ties, first workload (run 19)
   * - VDD
     - top
     - 8.93 (0.744%)
     - 9.07 (0.755%)
     -
     - 7.36 (0.613%)
   * - VSS
     - top
     - 8.58
     - 8.72
     -
     - 6.67
   * - VSS
     - partition
     - 3.62
     - 4.03
     - 3.93
     -
   * - VDD_CMB
     - partition
     - 1.80
     - 1.94
     - 2.12
     -

Every rail meets 0.8%. With the ties in the grid, the top's drop at the peak workload is
7.24 mV on VDD (0.603%) and 6.98 mV on VSS (0.582%) in runs 22, 23, 25 and 27. At the peak the partition
drew 31.2 mW on run 14's database and 32.1 mW on run 20's, against 28.2 mW on the first
workload. The top's power at the peak (109.3 mW, run 19) still counts the partition at
the 28.16 mW of run 14.

Wire estimates
--------------

Up to run 14 the flow estimated wires with the platform's nominal capacitances, and the
routed partition then missed setup by 1.420 ns in sign-off's view where the flow's own
repair had reported +0.008 ns. Each net's extracted capacitance (sign-off's extraction,
slow corner) was fitted to its routed length on each layer, over 6,695 nets of the
partition and 17,017 of the top from run 14's databases (run 17). In fF/um:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - layer
     - platform estimate
     - partition fit
     - top fit
   * - Metal2
     - 0.169
     - 0.156
     - 0.172
   * - Metal3
     - 0.183
     - 0.186
     - 0.188
   * - Metal4
     - 0.166
     - 0.179
     - 0.164
   * - Metal5
     - 0.086
     - 0.216
     - 0.195

Metal5 carries the long horizontal runs over the SRAM rows, and the platform took it at
less than half its capacitance. ``flow/layer_rc.tcl`` sets the capacitance of each layer
at each corner from the two fits: 0.165, 0.187, 0.172 and 0.205 fF/um for Metal2 to Metal5
at the slow corner, and 0.88/1.12 of these at the fast corner, because sign-off extracts the
slow corner at 1.12 times the nominal capacitance and the fast corner at 0.88 times.
Resistances stay the platform's. The flow's estimates, the partition's views and the
flow's own timing reports all read this file.

With the fitted figures the partition's repair after global routing saw the miss
(-0.688 ns before repair, +0.093 ns after, against -0.155 and +0.008 ns in run 14), and
the routed database met setup at +0.322 ns in sign-off's view (run 17). At the top, run 18
read -0.760 ns after the flow's repair at global route and -0.858 ns at sign-off on the
routed database.

SRAM pin buffers
----------------

Placement's repair buffers a long net along its straight-line route, which can leave the
last buffer across an SRAM row from its pin. Bank 2's ``A_DIN[21]`` was driven from
y = 461 um, in the wide channel, to a pin at y = 788 um, and since Metal2 and Metal4 are
blocked over the SRAMs its route went round the whole column and broke the pin's 0.595 ns
slew limit (runs 11 and 14).

After global placement ``flow/sram_pins.tcl`` therefore puts a buffer at the SRAM pins
(``POST_GLOBAL_PLACE_TCL``). Every signal input driven by anything but a tie cell gets a
``sg13g2_buf_1``, and every output whose loads span more than 100 um (half-perimeter) gets a
``sg13g2_buf_2``, since the SRAM's limit on ``A_DOUT`` is 64 fF. Clock pins are left alone.
Each buffer is asked for 2 um outside the macro edge that holds its pin, and legalization
moves it to the nearest free site outside the keep-out. The long run then ends in the
channel beside its bank, where ``repair_design`` sees it.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - run
     - inputs
     - outputs
     - result, sign-off's view
   * - 17, partition
     - 683
     -
     - no pin over slew (60 in run 14), 3 over capacitance, all outputs of the context
       store (``A_DOUT[47]`` 66.7 fF)
   * - 18, top (no ECO stage)
     - 145
     -
     - the burst buffers' data inputs no longer over slew; the traceback SRAM's
       ``A_DOUT[6]`` at 74.6 fF
   * - 20, partition
     - 683
     - 123
     - no pin over slew or capacitance

The input buffers were within 33 um of their pins in run 17. With the output buffers the
top had no pin over slew or capacitance in runs 21 to 27.

Clock trees
-----------

A register at an SRAM input has about 0.35 ns of clock-to-output, against 0.7 to 1.0 ns of
SRAM hold at the slow corner. Every SRAM is therefore clocked at least 0.8 ns ahead of the
registers around it, that is the registers that feed it and those that it feeds. The SRAM
read path gains the same lead, and the address and write data lose it, which they can
afford.

The tree builder would balance the SRAMs with the registers, so their clock pins are taken
off the clock net before it runs (``flow/sram_clock.tcl``). Once the register tree is
built, ``flow/cts.tcl`` gives them an early tree of their own: a root buffer at the middle
of their clock pins, a trunk from the clock port that ``repair_clock_nets`` buffers, and a
buffer beside each SRAM. It then reports each SRAM's lead at the slow corner and puts
delay cells ahead of the register tree's root until every lead is met. In the partition
one delay cell was needed. The least lead was 1.055 ns in run 03 (SRAMs at 1.04 to
1.89 ns, registers at about 3 ns) and 1.081 ns in run 08.

The SRAM columns block Metal1 to Metal4, so a clock wire from the wide channel to the
narrow channel goes round a column, while the tree builder plans straight lines. Before
the tree is built, ``flow/sram_clock.tcl`` therefore moves the clock pins of the registers
east of the columns' west edge and above the context store onto two taps
(``sg13g2_buf_16``) at the open west end of the narrow channel, one for the registers under
the first column and one for the rest. Each tap then gets a tree of its own inside its
channel. ``flow/cts.tcl`` would put delay cells ahead of a tap whose registers come early,
and none were needed in run 08.

Release 1.1 adds clock gates at both levels (*Camogli-EQ plan*, section Clock gating). The
tree builder treats each gate's output as a clock net of its own, builds a tree for it
from the gate, which the placer puts among its registers, and then balances the latency
of the gated trees against the ungated registers with delay buffers. Steps of the
project's own follow it. A node of a small gated tree can be left driving 16 buffers, because the
builder drops the buffers of short branches, so ``flow/cts.tcl`` splits every clock net
over the library's fanout limit of 8 behind buffers of its driver's kind (the partition's
operand gate and the top's status counters). In the partition a gate inside the pocket
above the context store joins the clock's channel tap like a register and keeps its
registers, while a gate outside the pocket gives its registers inside it a tap of their
own at the channel's west end (``context_near``). The taps' balance counts a gate on a tap
by the registers behind it, and a tap late by up to twice the tolerance stands, since
nothing ahead of a tap can be made faster. The builder balances a gate's clock pin like a
register's, so the gate's own delay and its tree come on top, and a gate behind the
builder's delay buffers clocks its registers late (``read_data`` and the bank near stages
0.586 ns after the mean in run 34). The clock script therefore feeds a gate whose registers
come more than 0.15 ns after the mean from the point of its branch that brings them
nearest it, through a buffer of its own, and removes what is left of the branch. On the
placement's estimates it sees about half of the lateness that sign-off finds (run 35), so
the ECO stage repeats the step on sign-off's extraction (``flow/clock_gates.tcl``): a gated
group whose latest register comes more than 0.3 ns after the mean of all ``clk`` registers
is fed from the point that brings its latest register nearest 0.1 ns after the mean. On
run 35's partition it moved the context read and ``read_data`` gates, and sign-off's port
skew fell from 0.523 to 0.460 ns (run 36). ``make gate-report`` gives, per level, clock
and corner, the arrival at each gate's registers and at the ungated ones, their skew and
each gate's enable slack on the final layout.

At the top, the partition's registers sit behind its own tree, whose mean insertion delay
the abstract writes out with its views (2.92 ns at the slow corner in run 09's views). The
partition's clock gate therefore joins the early tree as well, and the top's clk registers
are delayed until they meet the partition's registers within 0.15 ns. The partition's
registers are counted from the partition's own clock pin; up to release 1.1's run 37 they
were counted from the gate's clock pin, which left out the gate and its wire (1.36 ns in
run 37, where the gate stood 1.7 mm away; section Top level). The aclk registers
are then delayed to meet the clk registers, since the SDC allows only 100 ps between the
two at the ports. An SRAM that ends up more than a delay cell ahead of its registers is
delayed too, so that its input paths don't lose more than they must. On run 09's views
this took nine rounds, and the least SRAM lead at the top was 1.217 ns (run 10). The
records of later runs do not give the leads.

Setup repair at the top
-----------------------

At the top, setup repair runs without rebuffering. In run 18, repair after global routing
strung chains of 6 to 43 ``sg13g2_buf_1`` cells in a row onto side branches of the
trellis's add-compare-select, eight chains in all, the longest packed within 20 um. The
branches had slack when the chains were made and later became the worst paths. Sign-off
read -0.858 ns on the routed database, on a path that runs through 43 such buffers
(5.3 ns) after 2.2 ns of logic. The clock-tree database before global routing had no such
chain, and no database of the partition has one.

``flow/camogli_eq.mk`` therefore sets ``SETUP_MOVE_SEQUENCE`` to
``unbuffer,sizeup,swap,clone,split``, which the repairs after the clock tree and after
global routing use. Sizing, pin swaps, cloning and load splitting stay. The partition keeps
the flow's default moves. With this setting the repair after global routing ended at
-0.382 ns in the flow's view (run 21, against -0.760 ns in run 18) and at -0.542 ns in
runs 22, 25 and 27, and the top's ECO stage, two rounds with buffers allowed, takes the rest
(run 23; in one ``make signoff``, runs 25 and 27: +0.020 ns after the first round in its
view, +0.136 ns after the second, +0.088 ns at sign-off).

Antenna diodes at the partition's edge
--------------------------------------

The partition's abstract carries no antenna areas. Antenna checks and repair at the top
therefore see neither the gates behind the partition's inputs nor the wire that the
partition's outputs bring to the top's gates. Ahead of the top's global routing,
``flow/cmb_diodes.tcl`` (hooked after the layer settings by ``flow/route_eq.tcl``) places
a ``sg13g2_antennanp`` diode on every partition input, the clock included, just west of
the partition and outside any keep-out, and one beside every top-level gate input that a
partition output drives. The diode cell is ``dont_touch`` in Liberty, so repair leaves
them in place, and a second run on the same database finds them there and adds none.

The script stops if a partition pin is not on its west edge or a diode is not on its pin's
net, and reports each kind's count and its largest distance from its pin. On run 15's
clock-tree database it placed 125 diodes (69 at inputs, 56 at gates) and left the
placement legal with one other cell moved. In runs 22, 25 and 27 the top's GDS (partition merged in)
passed ``make antenna-strict`` with a worst ratio of 200.6, where run 15's had failed it at
509.2 on the partition's ``wr_valid`` input.

ECO stage
---------

Repair at global route times each net on the global router's path, and the detailed router
takes some nets of the partition much further, round the SRAM columns. On the platform's
wire estimates the routed partition therefore missed setup by 1.42 ns with 60 pins over
the slew limit (run 09). Each level ends with an ECO stage on its routed database (``make
cmb-eco``, ``make eq-eco``, ``flow/eco.tcl``), written as the flow variant ``eco``. It runs
these steps:

1. ``signoff run --only parasitics -D stage=base`` extracts the routed database as
   sign-off does, a SPEF a corner, and the stage reads them, so that it starts from
   sign-off's own figures. The flow's final report extracts with other via resistances
   and saw 0.7 ns less of run 09's miss.
2. Placement is named as the source of estimates, so that the nets that the repairs make
   are estimated from placement while every other net keeps its extracted parasitics.
3. In the partition, a gated group whose latest register comes more than 0.3 ns after
   the mean of all ``clk`` registers is fed from earlier on its branch (section Clock
   trees above).
4. ``repair_design`` runs twice with a 10% margin, and a driver still over its
   capacitance limit takes the next drive of its cell.
5. At the top, with the test ports held at 0, a flip-flop whose D misses the setup margin
   takes its clock through up to four ``sg13g2_buf_1`` ahead of its clock pin, one at a
   time, while the paths it launches keep the margin and its D keeps the hold margin, each
   with 0.15 ns to spare (useful skew). This runs before setup repair, while every net
   still has sign-off's parasitics.
6. Setup is repaired by sizing and pin swaps only (``ECO_SETUP_BUFFERS=1`` allows buffers
   too; at the top, chains of more than three rebuffer cells are then taken out and sizing
   repairs again), and hold with the level's margin.
7. Only new and resized cells are legalized, with every other cell locked. The wires of
   every net whose pins changed or whose cells moved are taken up, and global and detailed
   routing run again incrementally, with antenna repair, then fill.
8. The flow's own final report and GDS steps run on the result.

The partition's views for the top are written from the ECO stage's database, and sign-off
reads both levels' ECO databases.

With the fitted wire estimates and the SRAM pin buffers, the routed partition meets
setup, recovery, slew and capacitance in sign-off's view before the ECO stage, which then
only repairs hold. In run 20 it took hold from -0.012 to +0.060 ns in its own view with
12 cells new, moved or resized, and sign-off read +0.417 ns setup and +0.067 ns hold, with
no pin over slew or capacitance; runs 22, 25 and 27 reproduced these figures. At the top the
stage runs twice with buffers allowed and a 0.15 ns margin: from -0.195 ns (with the test
ports held at 0) to +0.020 ns in its own view, then on sign-off's extraction of that round
from -0.006 to +0.136 ns, and sign-off reads +0.088 ns setup and +0.052 ns hold (runs 23,
25 and 27).

Release 1.1's top started its ECO stage from -0.322 ns (run 34). Rebuffering then strung 44
buffers in a row on a trellis side path, which sign-off read at -1.353 ns, and OpenROAD's
buffer removal crashed on that chain in the second round. With such chains taken out the
rounds read -0.082 and -0.114 ns at sign-off, while their own view read +0.008 and +0.142
ns: each repair's new and resized nets are timed on estimates until they are routed. The
paths that still missed end at the high bits of trellis path metrics, whose own paths had
2.7 to 2.9 ns to spare, and the useful skew step closed them (+0.163 ns at sign-off, as in
its view, with 13 buffers at 6 flip-flops; run 36). In release 1.1's ``make signoff`` (run
42) the first round started from -0.368 ns and gave 23 flip-flops a later clock (46
buffers), and the second, from -0.033 ns on sign-off's extraction of the first, 34 more
buffers at 16 flip-flops, 11 of them skewed in the first round already (28 flip-flops and
80 buffers in all); sign-off read +0.129 ns. A flip-flop that the first round skewed counts its
buffers on in the second, up to four in all; the step named a new buffer after its
flip-flop and a count from 0, and stopped run 40 on a name that the first round had taken.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers on the port's path, so
the SDC is read again once the clock tree is built.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - budget
     - derivation
   * - ``s_axis_*``
     - 3.75 ns
     - specification, both directions
   * - ``m_axis_*``
     - 3.3 ns
     - specification, both directions
   * - ``s_axil_*``, ``cmb_pwr_en``
     - 8.3 ns on ``aclk``
     - specification
   * - ``rst_n``, ``aresetn``, ``test_mode``, ``scan_en``, ``scan_*``
     - 2.083 ns (10 ns in shift)
     - a quarter of the ``clk`` period
   * - ``cmb_pwr_good``
     - 5 ns, maximum delay only
     - asynchronous, read by a two-flop synchronizer on ``aclk``
   * - partition ``cmd_*``, ``wr_*``
     - 5 ns in
     - the top level's side of the crossing
   * - partition ``rst_n``
     - 3.5 ns in
     - the top level's side, one register and a short buffered run
   * - partition ``rd_*``, ``cmb_idle``
     - 5 ns out
     - the top level's side of the crossing
   * - partition test and scan ports
     - 2.083 ns (10 ns in shift)
     - as at the top

Every signal between the levels is a register at each end with buffered wire and at most
one clamp between them. The top's side runs up to 1.5 mm through a clamp, about 0.7 ns of
wire at 0.44 ns/mm plus the clamp, a register's clock-to-output and its setup, so the budget gives
it 5 ns. The partition keeps the remaining 3.1 ns (after the 250 ps uncertainty) for the
short run from its west-edge pins to the registers beside them.

The partition's reset is split the other way. It reaches 2,393 clear pins across the
partition, and with 5 ns on the top's side the partition had 3.08 ns for its reset tree
and missed recovery by 0.087 ns on its routed database (run 14). The top's side of the
same path had 3.50 ns of slack against its 5 ns in run 15. ``constraints/camogli_cmb.sdc``
and the partition's sign-off configuration therefore give the top's side 3.5 ns, which
leaves the partition 4.58 ns, and recovery from ``rst_n`` has been met on the partition's
routed database since (runs 17 and 20). Flat timing of both levels meets every path
across the boundary with it (runs 23, 25 and 27).

Modes
-----

The top is signed off in three modes: ``func``, ``cmb_off`` (VDD_CMB off) and ``shift``.
In ``cmb_off`` the sequencer holds the partition's clock gate closed and the isolation
enable at 1. The SDC sets the clock gate's enable to 0 by case analysis, which stops the
clock at the gate, so no path starts or ends at a register of the unpowered partition.

The isolation enable is deliberately left live. As a constant it would make the 52 link
registers behind the clamps, and the partition's 4 scan outputs, constant as well, and
OpenSTA's ``check_setup`` counts an endpoint with no arrival as unconstrained, whatever
the reason. On the real netlist that gave 56 unconstrained endpoints. With the enable
live, each of these endpoints is timed from the isolation register through its clamp,
which is the only path that reaches it while the partition is unclocked. The path is
real (it is the one that engages the clamps in ``func``), so timing it again is only
pessimistic, and no false path is needed.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it checks
   * - ``make cmb-floorplan``, ``cmb-place``, ``cmb-cts``, ``eq-floorplan``, ``eq-gp``,
       ``eq-place``, ``eq-cts``
     - after each stage, with each sign-off mode's SDC: a constraint that matches
       nothing, an unconstrained endpoint, an illegal macro or an unconnected supply
       stops make (``flow/check.tcl``)
   * - ``make check-floorplan STAGE=...``
     - utilization, macro counts, rows, orientations and positions, column gap,
       keep-outs, cells in keep-outs and scan chains (from detailed placement), pins,
       supply pins and layers, against ``flow/floorplan_targets.toml``
   * - ``make check-floorplan-bad``
     - the floorplan check on a partition floorplan with known faults
       (``tests/cases/floorplan_bad.tcl``); it passes only if the check fails with the
       lines in ``tests/cases/floorplan_bad.expect``
   * - ``make utilization``
     - the flat utilization, at RTL freeze
   * - ``make ci-flow``
     - the partition through placement and its abstract, the top through global
       placement on that abstract, and the floorplan check of both
   * - ``make signoff-early``
     - ``signoff run --early`` on both levels, by default on the databases of
       ``ci-flow``

Scan flops are swapped in right after the floorplan, ahead of the power grid, and the
chains are stitched by location just ahead of ``repair_design`` at placement
(``flow/scan_insert.tcl``). Until then the scan flops' SCD and SCE pins are open and the
scan outputs are tied, and the four that come from the partition through the clamps have
no arrival in ``shift``. The flow check lets only these through, and counts them, while no
scan flop has its SCD pin connected. From detailed placement on, the floorplan check
traces every chain from its ``scan_in`` to its ``scan_out`` port, through the buffers that
repair adds and, at the top, through the partition between its own scan ports.

What was run
------------

The figures in this document name their runs. Release 1.0's layouts are those of run 27,
``make signoff`` from a clean checkout of a5ce133 (run 25, and runs 22 and 23 together,
gave the same figures), and the floorplan checks above run in CI on every landing.
Release 1.1's layouts, which are signed off, are those of run 42, ``make signoff`` from a
clean checkout of b2c7ebc; run 37 (0425c0f), before the partition's clock gate was placed
beside the partition, passed sign-off at both levels and missed flat timing. Not run: the
kit's extra DRC rule set (sign-off leaves it out of a release of over 10,000 cells); the
clock script's SRAM lead report after run 10; the partition's Liberty views with the
slews that the top gives its pins, which would change the top's build (see the section Top
level, and run 26).
