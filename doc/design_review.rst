Design review
=============

The plan was checked against the requirements before design work began, by working
concrete cases through it. Each row is a fault that a case showed, with its fix and the
test or run that now covers it. Rows DR13 to DR16 come from a second reading of the plan.
Bench runs are named by their plusargs (``+test=NAME``) and listed in *Testbench runs*.
Sign-off's bench and gate simulation groups passed at both levels in run 27, the
``make signoff`` that signs off the block.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A block of four repetitions: the samples were scaled back, but the channel (4x) and
       covariance (16x) were not, so every combined block was equalized with a wrong
       channel model.
     - high
     - Samples and channel are shifted by *s*, the covariance by 2 *s*.
     - bench ``combine`` (blocks of 4 and 16 against the model, and against the same data
       sent as one burst)
   * - DR2
     - A second block in one context added onto the first block's sums; after power-up
       the first repetition added onto unknown SRAM words.
     - high
     - Repetition 0 writes its context without reading it.
     - bench ``combine`` (back-to-back blocks in one context); sequencing simulation
       (off, on, off, 4 outputs checked against the model over 4 power-ups), passed on
       the final netlists of run 27
   * - DR3
     - A block that straddles power-up, or whose schedule entry is rewritten, was
       combined into a context holding nothing valid.
     - high
     - A valid bit per context, set by repetition 0 and cleared by the last repetition, a
       schedule write, the partition reset and an abrupt off. Every partition output
       register has a reset.
     - bench ``midblock``
   * - DR4
     - ``aresetn`` alone cut the partition off in mid-command; ``rst_n`` alone left the
       partition waiting for words forever, so power-down never completed.
     - high
     - Sequencer reset by ``rst_n``; ``aresetn`` alone only clears the power request,
       which asks for an orderly power-down; the partition reset follows ``rst_n``.
     - bench ``resets``
   * - DR5
     - A command issued in the ``aclk`` cycle of a stop request showed in ``cmb_idle`` only
       after the sequencer had read idle and raised isolation.
     - high
     - The scheduler acknowledges the stop once no command is outstanding, and the
       sequencer waits for that before it looks at ``cmb_idle``.
     - bench ``drain`` (the request swept over every ``clk`` cycle of a command)
   * - DR6
     - In scan shift the clamp enable came from a register on the ``aclk`` chain, so the
       partition's chains read 0 whenever it held 1, and ``cmb_pwr_en`` toggled the load
       switch.
     - high
     - ``test_mode`` holds the isolation at 0 and ``cmb_pwr_en`` at 1.
     - ``shift`` mode case analysis, timed at sign-off and flat (+4.716 ns setup in
       ``shift`` at slow, run 27); scan flush of all 16 chains, chains 8 to 11 through the
       clamps, passed on the final netlists of run 27
   * - DR7
     - An off request followed at once by an on request released isolation before the
       rail dipped; power-good was never watched again.
     - high
     - Off completes only when power-good is seen low; on is accepted only from off; a
       fall of power-good while on is an abrupt off.
     - bench ``power`` (immediate on after off, glitch while on)
   * - DR8
     - Three bank rows and two channels took 889 of the partition's 890 um; with the
       stock core margin and halos the top row's registers had no site near the SRAM
       outputs.
     - high
     - No ring or core margin in the partition; rows flush with the edges; halos at most
       20 um on pin edges, 10 um on back edges, none outside.
     - floorplan check in CI; sign-off's placement group at both levels (run 27)
   * - DR9
     - A register at an SRAM input gives about 0.35 ns of clock-to-output against 0.7 to
       1.0 ns of hold at the slow corner.
     - high
     - Every SRAM clock pin arrives at least 0.8 ns before its registers, built by the
       clock script.
     - the clock script's lead report (1.081 ns partition, run 08; 1.217 ns top, run 10);
       hold at sign-off, met at both levels in every mode (partition +0.067 ns, top
       +0.052 ns, run 27)
   * - DR10
     - Each level reports its own utilization, so a check held to 52% failed at both
       levels.
     - medium
     - 52% is defined flat; each level has its own floorplan target.
     - floorplan check in CI; ``make utilization`` (52.3% on the frozen RTL's netlists,
       run 08)
   * - DR11
     - Both levels' grids join at the boundary, where their drops add to 3.2%.
     - medium
     - Each level's IR limit is 0.8% on every rail.
     - sign-off's ``ir`` group at the peak workload, passed at both levels in run 27: top
       VDD 7.24 mV (0.603%) and VSS 6.98 mV (0.582%) with the Metal5 ties, partition VSS
       3.93 mV (0.327%) and VDD_CMB 2.12 mV (0.177%)
   * - DR12
     - Sixteen rotated samples summed past the 16-bit range.
     - low
     - The rotator clips to 12 bits; blocks of more than 16 repetitions are not supported.
     - bench ``combine`` (full-scale 16-repetition block)
   * - DR13
     - A reset asserted asynchronously clears registers that the other, running domain
       samples in the same edge with no timed path, so its registers can take
       inconsistent states.
     - high
     - Both resets assert and release through a two-stage synchronizer on their own
       clock, so a cleared register changes on an edge and every path through a clear
       pin into the other domain is timed.
     - bench ``resets`` and ``reset_length``; recovery of the clear pins at sign-off, met
       at both levels (run 27); the ``reset`` crossings of the top (run 27)
   * - DR14
     - A reset on the power-good synchronizer fakes a fall of power-good (abrupt off
       after ``aresetn`` alone) or a stale high (after ``rst_n`` alone).
     - high
     - The synchronizer has no reset, and both resets last at least 4 ``aclk`` cycles, so
       it holds the pin's real value when a reset ends.
     - bench ``resets`` and ``power``
   * - DR15
     - One scaling register shared by all contexts: rewriting it between two blocks'
       last repetitions, or during a write-back, scaled them wrongly.
     - medium
     - The shift *s* is part of each context's schedule entry, copied when a command is
       issued and used until it ends.
     - bench ``combine`` (a shift other than log2 *R*, interleaved contexts of one
       timeslot) and ``midblock`` (schedule rewrite in mid-block); the control unit bench
       (a schedule write swept round a command)
   * - DR16
     - Skew between the ``clk`` and ``aclk`` ports was not budgeted, and the timing model
       given to the chip hides the register paths between the two clocks.
     - medium
     - A 100 ps port skew budget is added to the uncertainty between the two clocks in
       both directions and handed to the chip as a check in the integration notes.
     - constraints (``set_clock_uncertainty`` between the clocks), timed in every mode at
       sign-off (run 27); *Camogli-EQ integration notes*, section Clocks

The same check recomputed and found sound the SRAM area (1.464 mm2), the first outline
(3.95 mm2 at 4.99:1), the crossing of the strip (about 0.44 ns/mm buffered), the
throughput, the port budgets, and the context store (240 of 256 words), bank (510 of
512) and traceback (170 of 256) capacities. The outline was later derived again from the
synthesized netlists (4.78 mm2, run 01), and the partition's reset budget was moved from
5 to 3.5 ns on the top's side (run 17).

What has been run
-----------------

Every row was covered on the design of run 27, ``make signoff`` from a clean checkout of
a5ce133: both levels rebuilt from the RTL to GDS through their ECO stages, the whole
sign-off run of each level (``SIGNOFF PASS`` at both), the sequencing simulation, scan
flush, flat timing and the strict antenna deck on its final databases, and the hand-off
views with their model check. Run 25, the same ``make signoff`` at 50f9f59, gave the same
figures.

The clock script's SRAM lead report is not quoted in the records after run 10, so DR9's
lead figures are still those of runs 08 and 10; hold at the SRAM inputs is met at
sign-off in run 27.
