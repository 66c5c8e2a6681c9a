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
4.777 mm\ :sup:`2`, and a 5:1 strip of that area is 977.5 um high. We round the height
up to 259 rows of 3.78 um (979.02 um). The width must be 60 supply strap pitches (see
Power grid), and both the width and the partition's offset at 40% of it must be whole
multiples of the 0.48 um site, which allows steps of 2.4 um. We take 4,884 um, which gives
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
trellis is being pipelined again, which changes its cell count by a few percent at most
and the flat figure by well under a point. The figure is checked again with ``make
utilization`` once the new trellis is synthesized.

Each level also reports its own utilization at placement, and ``scripts/check_floorplan.py``
holds each to a target of its own, +/- 5 points. These targets follow from the same
netlists, with what the flow adds after synthesis:

* The partition's core (2,930.4 by 979.02 um, 2.869 mm\ :sup:`2`) holds its nine SRAMs
  (1.294 mm\ :sup:`2`) and 0.220 mm\ :sup:`2` of cells, which is 52.8% at synthesis. The
  scan flops that replace its 2,393 flops add 34,700 um\ :sup:`2` (1.2 points), and port
  buffers, tie cells and repair at placement about one more point. Placement measured
  54.9%, so the target is 55%.
* The top counts the partition as one macro of 2.869 mm\ :sup:`2`, which alone is 60.0%
  of its core. Its own SRAMs add 3.6 points and its cells 16.7 at synthesis. Scan adds
  0.104 mm\ :sup:`2` (2.2 points), and buffers, tie cells and repair the rest. Placement
  measured 83.0%, so the target is 83%. Its own cells fill about half of the area that is
  left to them in the west.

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
x 1,953.6 um. The clamps and the partition's clock gate are placed by the placer next to
the partition's pins, since every clamp's only load is a link register and its only
driver a partition pin. The keep-out rules are those of the partition.

The top reads the partition through its abstract: a LEF, and one Liberty view for each
corner, each written in a session of its own (``flow/abstract.tcl``) from the SDC without
its driving cell, which ``write_timing_model`` would count into every arc. CI writes it
from the partition's placement, and the full flow from its final layout. Before placement the
partition's inputs still drive their whole nets, 11.5 pF on ``rst_n``, and with that load
the top's timing-driven placement stopped inside repair. The abstract script therefore
buffers the inputs in its own session, as placement will. Note that an abstract written
before the clock tree is built models the partition's clock net without a tree, so the
top's slack at the partition's pins means nothing until the abstract comes from a
database with its tree.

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
14 pins shorted to VDD or VSS on such pads. The pins are placed again at placement, once the grid exists, and
``flow/pin_excludes.tcl`` then keeps them 2 um clear of every TopMetal1 strap on those
edges (none under a strap in run 15). The north and south pins are therefore not one
contiguous group, which the straps would split.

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

Each tap is one feed point at mid-height (489.51 um) on its strap:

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

The VDD taps at 50, 70 and 90% land over the partition, where there is no VDD metal,
and stay unused. Each level is fed only at the taps over its own area, so the two VSS
drops add at the boundary, and each level's limit is 0.8% on every rail.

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
one delay cell was needed, and the least lead is 1.06 ns (SRAMs at 1.04 to 1.89 ns,
registers at about 3 ns).

At the top, the partition's registers sit behind its own tree, whose mean insertion delay
the abstract writes out with its views (2.83 ns at the slow corner). The partition's clock
gate therefore joins the early tree as well, and the top's clk registers are delayed until
they meet the partition's registers within 0.15 ns. The aclk registers are then delayed to
meet the clk registers, since the SDC allows only 100 ps between the two at the ports. An
SRAM that ends up more than a delay cell ahead of its registers is delayed too, so that its
input paths don't lose more than they must.

ECO stage
---------

Repair at global route times each net on the global router's path, and the detailed router
takes some nets of the partition much further, round the SRAM columns, so the routed
partition missed setup by 1.42 ns with 60 pins over the slew limit (run 09). Each level
therefore ends with an ECO stage on its routed database (``make cmb-eco``, ``make eq-eco``,
``flow/eco.tcl``), written as the flow variant ``eco``:

- ``signoff run --only parasitics -D stage=base`` extracts the routed database as sign-off
  does, a SPEF a corner, and the stage reads them, so that it starts from sign-off's own
  figures (the flow's final report extracts with other via resistances and read 0.7 ns
  less of the miss);
- placement is named as the source of estimates, so that the nets that the repairs make
  are estimated from placement while every other net keeps its extracted parasitics;
- ``repair_design`` twice with a 10% margin, setup repair by sizing and pin swaps only
  (``ECO_SETUP_BUFFERS=1`` allows buffers too), hold repair with the flow's margin;
- only new and resized cells are legalized, every other cell locked; the wires of every
  net whose pins changed or whose cells moved are taken up, and global and detailed
  routing run again incrementally, with antenna repair, then fill;
- the flow's own final report and GDS steps then run on the result.

The partition's views for the top are written from the ECO stage's database, and sign-off
reads both levels' ECO databases.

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
   * - partition ``cmd_*``, ``wr_*``, ``rst_n``
     - 5 ns in
     - the top level's side of the crossing
   * - partition ``rd_*``, ``cmb_idle``
     - 5 ns out
     - the top level's side of the crossing
   * - partition test and scan ports
     - 2.083 ns (10 ns in shift)
     - as at the top

Every signal between the levels is a register at each end with buffered wire and at most
one clamp between them. The top's side runs up to 1.5 mm through a clamp, about 0.7 ns of
wire at 0.44 ns/mm plus the clamp, a register's clock-to-output and its setup, so we give
it 5 ns. The partition keeps the remaining 3.1 ns (after the 250 ps uncertainty) for the
short run from its west-edge pins to the registers beside them. The partition's reset is
a mux output at the top, which is why it shares the link's input budget.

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
