Camogli-EQ integration notes
============================

These notes are for the chip team that places Camogli-EQ between the front-end and the
channel decoder. The ports and registers are in *Camogli-EQ interface*.

Clocks
------

``clk`` runs at 120 MHz and ``aclk`` at exactly half of it, from the same source, with
rising edges aligned at the block's ports. The block times every path between the two
clocks as a single ``clk`` period and has no synchronizer between them, so the chip must
keep the skew between the ``clk`` and ``aclk`` ports within 100 ps at every corner, in
both directions. The block's constraints already spend that 100 ps as extra uncertainty
between the two clocks. The timing model cannot show these paths, because they start and
end inside the block, so this skew must be checked at chip level as a separate rule.

In scan shift both clock ports are driven by the tester at 25 MHz.

Resets
------

``rst_n`` and ``aresetn`` are synchronized inside, both for assertion and release, so
either can be driven from any clock or none. Each must stay low for at least 8 ``clk``
cycles with both clocks running. A reset that is shorter, or that comes while the clocks
are stopped, is not guaranteed to take effect.

Power
-----

The block has three supplies: VDD (always on), VDD_CMB (switched, east 60% of the
block) and VSS. VDD_CMB is switched by a load switch on the board. ``cmb_pwr_en`` turns it
on, and ``cmb_pwr_good`` must report the rail. Power-good is synchronized inside, so any
source will do, but it must stay low until the rail is within its tolerance, and it must
fall when the rail leaves it. The UPF ``upf/camogli_eq.upf`` gives both domains and the
isolation.

The chip lands TopMetal2 taps on the block's TopMetal1 straps: five VDD taps at 10, 30,
50, 70 and 90% of the block's length (those over the east 60% have no VDD metal below
them and stay unused), VSS taps beside them, and four VDD_CMB taps at 47.5, 62.5, 77.5
and 92.5%, each at mid-height. The block keeps TopMetal2 free. Its IR drop limit is
0.8% on every rail, half of the chip's share, because the drops of the block and the
partition add at their common boundary.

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

The Liberty model is written one corner per session from the routed block. Paths inside
the block are not in it, including those between ``clk`` and ``aclk``. Port budgets are
those of the specification: 3.75 ns on ``s_axis_*``, 3.3 ns on ``m_axis_*`` and 8.3 ns on
``s_axil_*`` and ``cmb_pwr_en``, each counted from the mean clock arrival at the block's
port registers, with ``cmb_pwr_good`` asynchronous.

``make model-check`` holds each corner's view to flat timing of both levels in sta, on the
netlists and SPEF of the sign-off runs. The constraints are read as the views were written:
the flow's SDC without the driving cell, propagated clocks from the ports with no source
latency, and no derates. Every arc of the view is compared with its flat figure:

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
error in the view can hide a violation at chip level. The views of run 15 do not pass
(*Hand-off views held to flat timing*, in the run records). Until they are written again,
the chip team should know that:

- the typical view was written without the partition's Liberty and lacks every arc
  through it (``scan_in[11:8]`` and ``scan_out[11:8]``), and its ``scan_en`` setup is
  0.63 ns short;
- the latest clock-tree latency of ``clk`` is 1.23 ns at the slow corner against 4.76 ns
  at the partition's registers, so the chip's tree must not be balanced on it;
- the views carry the flow's nominal extraction, so at the slow corner they are up to
  0.39 ns optimistic on the reset, test and scan ports and up to 0.11 ns on the functional
  ports, and at the fast corner up to 0.17 ns pessimistic, except for the setup of
  ``scan_in[11:8]`` and the hold of ``scan_en`` at ``aclk`` (up to 0.065 ns optimistic);
- the supplies are plain input pins in the views, with no ``pg_pin``.
