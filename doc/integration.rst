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
VDD_CMB and VSS pins, Liberty at the slow, typical and fast corners, the netlists and SPEF
of both levels (the partition's at instance ``u_cmb``), and one self-contained SDC for each
of the modes ``func``, ``cmb_off`` and ``shift``. All come from the ECO stage of each level.

Timing model
------------

The Liberty model is written one corner per session from the routed block. Paths inside
the block are not in it, including those between ``clk`` and ``aclk``. Port budgets are
those of the specification: 3.75 ns on ``s_axis_*``, 3.3 ns on ``m_axis_*`` and 8.3 ns on
``s_axil_*`` and ``cmb_pwr_en``, each counted from the mean clock arrival at the block's
port registers, with ``cmb_pwr_good`` asynchronous.
