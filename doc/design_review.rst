Design review
=============

The plan was checked against the requirements before design work began, by working
concrete cases through it. Each row is a fault that a case showed, with its fix and the
test or run that now covers it. Rows DR13 to DR16 come from a second reading of the plan.
Rows DR17 to DR21 come from the review of the release 1.1 plan, which adds clock gating
(*Camogli-EQ plan*, section Clock gating), and rows DR22 to DR34 from a second reading of
it against the RTL before the RTL was changed. Rows DR35 to DR39 come from the review of
the release 1.2 plan, which makes the status counters clear on write as an ECO on the
routed top level (*Camogli-EQ plan*, section Counter clears), and rows DR40 to DR43 from a reading of the RTL, the grid and the
CI checks against the requirements. Bench runs are named
by their plusargs (``+test=NAME``) and listed in *Testbench runs*. Sign-off's bench and
gate simulation groups passed at both levels in run 27, the ``make signoff`` that signs
off the block.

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
   * - DR17
     - The register unit gated until a write is seen: after ``aresetn`` the AXI4-Lite
       ready flags are 0 and only a clock edge raises them, so the first access hung.
       With the words gated on ``do_write`` but the write flags behind the same gate, a
       ``SCHED`` write flag missed the edge that clears it and kept clearing its
       context's valid bit, so a later block in that context was equalized alone.
     - high
     - The AXI4-Lite channel registers and the schedule-write flags stay ungated. Only
       the ``CONTROL`` and ``SCHED`` words sit behind a gate, opened by ``do_write``.
     - bench ``registers``, ``combine`` and ``midblock`` (schedule writes followed by a
       block in the same context); the cycle-by-cycle comparison with release 1.0
       (``make compare-release``)
   * - DR18
     - Enables that covered only a unit's busy time were one edge short at each end. The
       solver's done stayed 1 after the finishing edge, so the mac started on the
       previous burst's whitening matrix. The partition's ``wr_data`` register missed
       word 0 of a command, because ``cmb_control`` leaves IDLE one edge later, and the
       link waited forever.
     - high
     - Job control (start capture, state, busy, done) and every port register of both
       levels stay ungated. A gate opens from the start or valid term as well as from
       busy, and stays open for the edges that clear a pulse or drain a pipeline.
     - every locked bench run on the release 1.1 RTL; the cycle-by-cycle comparison with
       release 1.0 (``make compare-release``); sign-off's bench and gate simulation
   * - DR19
     - A burst buffer's read stage serves staging, the link and the mac. Gated with the
       mac, staging of the next burst read one frozen word while the mac was idle. Gated
       with staging, the mac read frozen data. Either way the link's reads failed.
     - medium
     - Each SRAM read stage loads on the edge after each read of its macro, enabled by
       the macro's request (enable and not write) one register later.
     - bench ``single`` and ``combine``; the cycle-by-cycle comparison with release 1.0
       (``make compare-release``)
   * - DR20
     - The trellis holds a burst for about 1,700 cycles at ``LANES`` = 3 but loads its
       metrics on only 170 of them, so a gate over the whole trellis opened for the
       burst was open two thirds of the time at the specification's rate and over 80% at
       the peak.
     - medium
     - Metrics, branch terms and deltas have gates of their own, opened from ``hdr_fire``
       and the step pipeline. The burst-level gate is kept for traceback and soft bits.
     - the power windows (``make power-windows``) and sign-off's ``power`` at the peak,
       with the trellis's share from the instance power
   * - DR21
     - Sign-off's power at the top counts the partition at its own run's figure (113.25
       mW is 81.10 mW of the top and 32.15 mW of the partition), so standby measured the
       same way would count an unpowered partition at its peak. The locked bench has no
       window at the specification's rate or in standby.
     - medium
     - A testbench of the project's own prints a window at the specification's rate and
       one in standby. A script takes the top's own power and the partition's over the
       same window (zero in standby), and the standby target is on the top's own power.
     - the power windows (``make power-windows``) on releases 1.0 and 1.1
   * - DR22
     - The trellis bias loads on the 11 edges after ``bias_start``, all before
       ``hdr_fire``, so a trellis gate opened from ``hdr_fire`` and the step pipeline
       missed it. ``bias_done`` stayed 1 from the previous burst, ``hdr_fire`` followed at
       once with the previous burst's bias (zero after reset), and every branch metric
       of every burst was wrong.
     - high
     - ``count``, ``operand``, ``accumulator`` and ``bias`` of the branch unit have a gate
       of their own, enabled by ``bias_start || !bias_done`` (12 cycles a burst).
     - bench ``single``, ``combine`` and ``workload``; the cycle-by-cycle comparison with
       release 1.0 (``make compare-release``)
   * - DR23
     - The branch unit's ``sample`` loads from the head of the mac's queue on the
       ``z_fire`` edge, one edge before ``z_taken``, because that edge's pop shifts the
       queue. Enabled by ``z_taken`` it took the next *z*, or kept the old one when the
       queue was empty.
     - high
     - ``sample`` and ``branch`` share one gate, enabled by ``z_fire || z_taken``.
     - bench ``single`` and ``workload``; the cycle-by-cycle comparison with release 1.0
       (``make compare-release``)
   * - DR24
     - The delta pipeline loads three to seven edges after ``z_fire`` (``pair_*`` at the
       third, ``magnitude`` and ``best_state`` at the seventh), outside ``z_taken`` and
       ``step_active``, and step 169 is not a data step. Gated as DR20 had it, the
       magnitudes were stale and traceback started from a stale best state.
     - high
     - An ungated five-bit delay line of ``step_active`` (``level_load``) opens one gate
       a level of the delta tree on the one edge a step on which that level loads (the
       last two levels share a gate). DR20's saving is judged on the power windows.
     - bench ``single`` and ``workload``; the cycle-by-cycle comparison with release 1.0
       (``make compare-release``); the power windows (``make power-windows``)
   * - DR25
     - Traceback loads its start state from ``best_state`` on ``trace_start``, while
       ``trace_active`` is still 0. An enable from trellis control alone was one edge
       late, so traceback walked back from the previous burst's end state and the hard
       bits were wrong. The start terms ``trace_start``, ``bias_start`` and ``z_fire`` are
       combinational, not registers.
     - high
     - Traceback and soft bits are enabled by ``trace_start || trace_active ||
       output_active``. The rules take a combinational start as a start term.
     - bench ``single`` and ``combine``; the cycle-by-cycle comparison with release 1.0
       (``make compare-release``)
   * - DR26
     - The mac lanes have no busy flag of their own. An enable from ``issuing`` closed
       two edges early at each issue stall and at the end of a burst, so the operand
       registers kept their last operand instead of clearing to 0, and the accumulators
       missed the last product and took a stale one when the gate reopened.
     - high
     - Each lane is enabled by ``issuing || operand_valid || sum_valid``. The scaling
       ``total``, which loads on the edge after ``sum_valid``, stays in the mac's shared
       group.
     - bench ``single``, ``backpressure`` (issue stalls) and ``workload``; the
       cycle-by-cycle comparison with release 1.0 (``make compare-release``)
   * - DR27
     - The partition's read stage is two registers deep, the wrapper's ``rdata`` and then
       ``bank_near`` and ``context_near`` beside the datapath. With the enable of DR19
       the near registers captured the word before the read. Left ungated, they keep 576
       flip-flops, about a quarter of the partition, clocked whenever it is on.
     - medium
     - The near registers are enabled by the macro's request two registers later
       (``rd_q2``).
     - bench ``combine`` and ``midblock``; the cycle-by-cycle comparison with release 1.0
       (``make compare-release``)
   * - DR28
     - Ingress is busy while it waits for the first beat, and the scheduler starts it
       whenever a buffer is free and ``CONTROL.enable`` is set. A gate on start or busy
       was open through all of standby and most of the time at the specification's rate
       (busy in 5,213 cycles against 2,051 of beats or padding in ``single``).
     - medium
     - ``buf_wdata``, ``buf_addr`` and ``done_tuser`` are enabled by an accepted beat or
       padding. ``s_axis_tready``, ``buf_en`` and the control flags stay ungated, and
       staging has a gate of its own.
     - bench ``single``; the power windows (``make power-windows``, standby)
   * - DR29
     - The link was in no group. Its 680 or so flip-flops (the 480-bit ``header``, the
       returned data, buffer write data and addresses), 9.5% of the top's, clocked in
       every cycle. With the link, scheduler, ingress and egress ungated, about 1,500 of
       the top's 7,160 flip-flops would still clock in standby, which leaves little
       margin on the 60% target.
     - medium
     - ``header``, ``returned_data``, ``buf_wdata``, ``buf_addr``, ``read_address`` and
       ``write_address`` are enabled by the link's ``start || busy``. ``cmd_*``, ``wr_*``,
       ``buf_en``, ``buf_we`` and the control flags stay ungated. ``header`` keeps the
       returned channel and covariance after done, as the solver needs.
     - bench ``combine``; the cycle-by-cycle comparison with release 1.0 (``make
       compare-release``); the power windows (``make power-windows``)
   * - DR30
     - An egress skid gated with ``output_active`` can be left full. If the sink stalls on
       beat 27 and beat 28 enters the skid on the edge where ``output_active`` falls,
       ``skid_valid`` never clears, beat 28 is sent again on every ready cycle and
       ``out_ready`` stays 0. The locked runs never stall for the 5 or so cycles
       needed.
     - medium
     - Egress stays ungated (about 100 flip-flops, half of them port registers).
     - no test of the stall case, which cannot arise with egress ungated; egress as a
       whole by bench ``backpressure`` and the cycle-by-cycle comparison with release
       1.0 (``make compare-release``)
   * - DR31
     - The enables add flip-flops (``level_load``, a request delay for each SRAM), so the
       scan chains grow, and the gates are open in capture as well as in shift, so scan
       never tests the enable logic.
     - low
     - The chains keep their number and domains and grow only by the enable registers.
       ``test_mode`` still opens every gate.
     - scan flush (``make scan-flush``) on the final netlists of both levels; the enables
       in capture are not tested, since ``test_mode`` opens every gate
   * - DR32
     - The eight 16-bit status counters in the scheduler load in every cycle, although
       each increment is registered a cycle ahead in an ``add_*`` flag. That is 128
       flip-flops clocking in standby.
     - low
     - One gate over the eight counters, enabled by the OR of the eight ``add_*`` flags.
     - bench ``registers`` and ``power``; the cycle-by-cycle comparison with release 1.0
       (``make compare-release``); the power windows (``make power-windows``, standby)
   * - DR33
     - Gated registers differ from release 1.0 after a reset. Release 1.0 loads an SRAM
       wrapper's ``rdata`` from the macro on the first edge after reset (X in simulation),
       while the gated register holds 0 until the first read. Nothing uses the word
       before a read, but internal waveforms of the two releases differ.
     - low
     - The release comparison covers the output ports in every cycle and no internal
       state.
     - the cycle-by-cycle comparison with release 1.0 (``make compare-release``)
   * - DR34
     - Some groups were too small to pay for a gate: ``CONTROL`` alone has 9 flip-flops,
       the branch unit's ``sample`` 24, traceback's state 19, ingress's ``done_tuser`` 16
       and the last delta stage about 45.
     - low
     - ``CONTROL`` and ``SCHED`` share one ``do_write`` gate, and the small registers join
       their neighbours' groups. A gate needs a group of about 32 flip-flops or more.
     - the clock gate report (``make gate-report``), which counts each gate's sinks
   * - DR35
     - The plan put every new register on the nearest ``clk`` chain and on the ``clk``
       tree. A clear on any strobe needs byte 3's strobe, which release 1.1 never stores,
       so the new ``aclk`` register that holds it would be clocked by ``clk``. Equivalence
       then fails on its clock, and its setup from a port with 8.3 ns of input delay has
       0.03 ns. With an ``aclk`` clock but on a ``clk`` chain, the scan flush's count by
       clock fails, and one flop more on a 957-flop chain breaks the chains' balance.
     - high
     - A counter is cleared by a write that enables byte 0 or byte 1, whose strobes
       release 1.1 already holds, so no ``aclk`` register is added and byte 3's strobe
       stays unread. Each new register joins its own clock's tree and chain. The new
       ``clk`` register goes to the end of a 956-flop chain, and the plan gives the new
       chain lengths.
     - ``equiv`` and ``clocks`` in the ECO's sign-off; scan flush (``make scan-flush``)
       on the ECO's database
   * - DR36
     - A read and a write of ``BURSTS_IN``, which holds 10, accepted at one ``aclk`` edge
       A0. The read data is taken at A1, a burst counted at A1 makes 11, and a clear at
       the next ``clk`` edge (A1 plus one ``clk`` period) makes 0, so the burst counted at
       A1 is in neither figure.
     - medium
     - The clear acts at the second ``clk`` edge of ``do_write``, the ``aclk`` edge at
       which the read data is registered. It is the decode of ``do_write`` and the held
       address and strobes, ANDed with a new ``clk`` register (``clear_seen``) that held
       the decode at the previous edge. The read returns 10 and the counter ends at 1.
     - bench ``registers``, the read-and-clear trains (48 trains, each counter in 6
       phases) checked against the model; with the clear moved to the first edge the
       bench fails 42 of the 48 trains
   * - DR37
     - Only the counters' fan-in cones were to be copied into the layout. The enable of
       ``u_counter_gate`` stayed the OR of the event flags, so with no traffic a clear
       never pulsed ``counter_clk`` and a later read returned the old count. Equivalence
       fails on all 128 counter bits.
     - medium
     - The counters' gate enable is part of the patch, ORed with the clear, and the ECO
       stage's script names it.
     - ``equiv`` in the ECO's sign-off; bench ``registers``, clears with no traffic (byte
       0 only and byte 1 only, on each counter), on the RTL and on both netlists (gate
       simulation)
   * - DR38
     - Copying whole cones replaces each counter's incrementer (about 31 cells removed
       and 47 added a counter). That is about 624 changes before the decode, the gate
       enable, the ``ID`` bit and any buffers, against a budget of 600.
     - medium
     - The layout is patched at the counters' D pins, with one gate a bit for the clear.
       The budget is 400 cells added, removed or resized, repair buffers included.
     - the frozen figures in the ECO's sign-off, as a goal
   * - DR39
     - The new netlist has no buffers, so the decoded clear drives at least 17 pins
       against a maximum fanout of 8, and a new flop on a full leaf of the clock tree
       makes 9 sinks. The ECO's steps had no repair, so ``electrical`` fails.
     - medium
     - The repair of release 1.1's ECO stage runs on sign-off's parasitics with the start
       cells locked (``repair_design``, setup and hold repair) before the incremental
       route. New flops join only leaves with fewer than 8 sinks.
     - ``electrical`` and timing in the ECO's sign-off
   * - DR40
     - A ``CONTROL`` write 35 cycles after a burst starts staging (tsc 1, soft_shift 2 to
       tsc 6, soft_shift 7): the burst is staged with tsc 1 but scaled with soft_shift 7,
       because the trellis loaded ``soft_shift`` at its header, about 600 cycles later.
       ``aresetn`` in that window did the same.
     - medium
     - The scheduler takes ``soft_shift`` for each burst buffer at the edge at which staging
       takes ``tsc``, and the mac hands it to the trellis with the burst's header.
     - the bench's extra run ``staging_fields`` (fails on release 1.1's RTL)
   * - DR41
     - The VDD taps at 50, 70 and 90% of the die fell on the partition's ground strap
       centres, the same points as the VSS taps there, so a chip that lands them shorts
       VDD to VSS.
     - high
     - Those three taps, which carry no current, move a quarter pitch east into the gap
       between the partition's straps, 20.35 um from their ground taps.
     - ``make check-taps`` in CI and in ``make signoff`` (``check-taps-bad`` on the old
       points)
   * - DR42
     - CI's early sign-off read the partition's floorplan database, whose scan chains are
       not stitched, so a missing scan port budget passed every landing.
     - medium
     - CI's early sign-off reads the partition's placed database.
     - ``make signoff-early`` in CI
   * - DR43
     - A macro keep-out narrowed from 20 to 10 um passed the floorplan check, which failed
       only a keep-out wider than its target.
     - medium
     - The check fails a keep-out that differs from its target either way.
     - ``make check-floorplan-bad`` (a narrowed keep-out among its faults)

The same check recomputed and found sound the SRAM area (1.464 mm2), the first outline
(3.95 mm2 at 4.99:1), the crossing of the strip (about 0.44 ns/mm buffered), the
throughput, the port budgets, and the context store (240 of 256 words), bank (510 of
512) and traceback (170 of 256) capacities. The outline was later derived again from the
synthesized netlists (4.78 mm2, run 01), and the partition's reset budget was moved from
5 to 3.5 ns on the top's side (run 17).

The review of release 1.2 found the rest of its plan sound. Write pulses are at least
three ``aclk`` cycles apart, so consecutive writes to two counters each clear their own,
and a clear and an event at one edge end at 1 once the gate is patched. A write with
``wstrb`` 0 changes nothing, ``aresetn`` asserted in any cycle of a write clears the
counter once or not at all, and ``rst_n`` released during a write does no harm. The
``aclk`` to ``clk`` setup budget and the gate enable's timing hold, and nothing new reaches
the crossings, the ``cmb_off`` and ``shift`` modes or the partition. The ``ID`` change
touches one read data bit and leaves sign-off's list of allowed constant outputs true.
The locked ``registers`` run reads the counters back as 0 after writing them, so it passes
on both releases, and the comparison with release 1.1 may rightly stop at the first
``ID`` read or counter write, after which the releases can differ.

What has been run
-----------------

Rows DR1 to DR16 were covered on the design of run 27, ``make signoff`` from a clean checkout of
a5ce133: both levels rebuilt from the RTL to GDS through their ECO stages, the whole
sign-off run of each level (``SIGNOFF PASS`` at both), the sequencing simulation, scan
flush, flat timing and the strict antenna deck on its final databases, and the hand-off
views with their model check. Run 25, the same ``make signoff`` at 50f9f59, gave the same
figures.

Rows DR17 to DR34 concern release 1.1 and were covered on the design of run 42, ``make
signoff`` from a clean checkout of b2c7ebc: the cycle-by-cycle comparison with release 1.0
on all 12 runs (and its bad case failing), both levels rebuilt from the RTL to GDS through
their ECO stages, the whole sign-off run of each level (``SIGNOFF PASS`` at both, bench,
coverage, mutants, gate simulation and power among the groups), the power windows and the
clock gate report on its final databases, the sequencing simulation, scan flush and the
strict antenna deck, flat timing of both levels, and the hand-off views with their model
check, all passing, and the release bars on its databases (run 43). Run 37, the same
``make signoff`` at 0425c0f, had missed flat timing on one input port's budget (-0.118 ns),
from the partition's clock gate placed far from the partition (run 37's record). The enables in
scan capture (DR31) are not tested.

Rows DR35 to DR39 concern release 1.2. They are covered by the ECO's own sign-off on the
database of the ECO stage (``make eq-clear``), by its bench and gate simulation on the
patched RTL and netlists, and by the scan flush on its database. The cell counts of the
ECO stage on release 1.1's signed-off database are in the plan (197 added, none removed,
resized or moved). The ECO stage ran on run 42's top database in run 45, and the ECO's
sign-off passed on it in runs 45 and 46 (``equiv``, ``clocks``, ``electrical``, ``slack`` and
the frozen figures among its 31 groups), with the scan flush on its database in run 47. No
``make signoff`` from a clean checkout has built release 1.2 yet.

The clock script's SRAM lead report is not quoted in the records after run 10, so DR9's
lead figures are still those of runs 08 and 10; hold at the SRAM inputs is met at
sign-off in run 27.
