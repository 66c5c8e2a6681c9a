Outline from the synthesized netlists
=====================================

``make utilization`` on the synthesized netlists of both levels, against the first
outline:

.. code-block:: text

   level           cells  buffers  cell area um2  SRAMs
   camogli_eq      57484     4382         800379      3
   camogli_cmb     14032      951         220054      9
   core 4440.00 x 892.08 um = 3960835 um2
   cells 1020433 um2 + SRAMs 1463827 um2 = 2484260 um2
   FAIL flat utilization 62.7% (target 52% +/- 3)

The RTL came out at 71,500 cells and 1.02 mm\ :sup:`2` where the plan had 31,000 cells
and 0.59 mm\ :sup:`2`. Both levels also missed their own placement targets with the first
outline (partition 63.9% against 60, top 84.8% against 76).

The outline was derived again from these netlists at 52%: 4.777 mm\ :sup:`2` of core, 259
rows high (979.02 um) and 4,884 um wide, so that the width stays 60 supply strap pitches
and the partition's offset a whole number of sites. The strap pitch follows the width
(81.4 um), so every chip tap still falls on a strap centre. The partition keeps the east
60% (2,930.4 um from x 1,953.6). The derivation is in the floorplan document.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - core (um)
     - 4,440 x 892.08
     - 4,884 x 979.02
   * - flat utilization
     - 62.7%
     - 51.96%
   * - partition at placement (target)
     - 63.9% (60)
     - 54.9% (55)
   * - top at placement (target)
     - 84.8% (76)
     - 83.0% (83)

The netlists synthesized later from the RTL snapshot that was taken through the flow
(57,714 and 14,127 cells) give 52.3% on the new outline:

.. code-block:: text

   core 4884.00 x 979.02 um = 4781534 um2
   cells 1035611 um2 + SRAMs 1463827 um2 = 2499437 um2
   PASS flat utilization 52.3% (target 52% +/- 3)

The strap centres were read back from the partition's floorplan (VDD_CMB at 366.3 um,
VSS at 488.4 um, as the taps need). The top's RTL changed while these runs were made, and
the trellis is being pipelined again, so the flat figure is checked again once the RTL is
frozen.
