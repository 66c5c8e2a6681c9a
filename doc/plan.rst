Camogli-EQ plan
===============

Camogli-EQ equalizes the uplink bursts of up to 24 EC-GSM-IoT carriers received on two
antennas. Each burst is stored in a burst buffer, its channel and residual covariance are
estimated from the training sequence, and the blind repetitions of a block are rotated
into phase and summed in a context before anything else happens. The summed (or single)
burst is then spatially whitened with the Cholesky factor of its covariance,
matched-filtered and run through a 16-state MLSE that puts out soft bits. The combiner
and its nine SRAMs sit in a switched supply, VDD_CMB, which the site turns off when no
extended-coverage device is scheduled.

This document is the specification. The ports, registers and the outcome of every
request are in *Camogli-EQ interface*. The floorplan, grid and port budgets are derived
in *Camogli-EQ floorplan*. The reference model in ``model/camogli_model.py`` is
bit-exact and is the final word on arithmetic; the formulas below say the same thing.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 12 54 20

   * - unit
     - level
     - job
     - cycles a burst
   * - ingress
     - top
     - AXI4-Stream slave, writes one burst buffer, pads it to 170 words
     - 174
   * - staging
     - top
     - channel of the four real branches (5 taps each) and residual covariance (10 terms)
     - about 250
   * - scheduler
     - top
     - context lookup, valid bits, buffer ownership, job starts, counters, drain
     -
   * - link
     - top
     - drives the partition's command, header and sample words, writes back the sums
     - as the combiner
   * - combiner
     - ``camogli_cmb``
     - phase against the context, rotation, saturating sums, scaled write-back
     - 180 to 360
   * - solver
     - top
     - 4x4 Cholesky factor and its inverse
     - about 200
   * - mac
     - top
     - ``LANES`` multiply-accumulate lanes: whitening, whitened channel, autocorrelation,
       matched filter
     - 170 x ceil(30 / ``LANES``) + about 100
   * - trellis
     - top
     - 16-state add-compare-select, traceback, soft bits
     - 170 steps, behind the mac
   * - egress
     - top
     - AXI4-Stream master with a skid buffer
     -
   * - registers
     - top
     - AXI4-Lite slave on ``aclk``
     -
   * - power sequencer, clamps
     - top
     - power-up and power-down of VDD_CMB, isolation
     -

Cell counts by unit after the first synthesis stand in the section Size.

Datapath
--------

All values are two's complement integers. ``>>`` is an arithmetic shift (a floor
division by a power of two) and sat\ :sub:`N` clips to the signed *N*-bit range. The four
real branches *b* = 0 to 3 are I and Q of antenna 0, then I and Q of antenna 1.
Binary symbols map to *a* = +1 for bit 0 and -1 for bit 1.

Staging
~~~~~~~

The GSM training sequence sits at symbols 61 to 86. Its central 16 symbols (66 to 81)
have a zero autocorrelation sidelobe for shifts up to five, so a plain correlation gives
the channel without a matrix inverse:

.. math::

   h_b[k] = \Big(\sum_{i=0}^{15} r_b[66+i+k]\, a[66+i]\Big) \gg 4, \qquad k = 0 \ldots 4

The channel taps fit in 12 bits. The residual over the same 16 symbols and the
covariance of the four branches follow:

.. math::

   e_b[n] = \mathrm{sat}_{12}\Big(r_b[n] - \sum_k h_b[k]\,a[n-k]\Big), \qquad
   R_{ij} = \Big(\sum_{n=66}^{81} e_i[n]\,e_j[n]\Big) \gg 4

Each term fits in 24 bits, since a product is at most 2\ :sup:`22`. The ten terms are
kept in the order R00, R01, R02, R03, R11, R12, R13, R22, R23, R33.

Combining
~~~~~~~~~

The first repetition of a block (repetition 0) is written into its context unchanged,
without reading it, and its channel becomes the phase reference. For every later
repetition the combiner computes the correlation of the context's channel sum *H* with the new
channel *h*, taking each antenna's I and Q as one complex tap:

.. math::

   c = \sum_{\text{antenna}} \sum_{k} H[k]\,\overline{h[k]}

Its angle θ, in 1/256 of a turn (0 to 255), comes from 14 CORDIC vectoring steps on
*x* = Re *c* and *y* = Im *c*. The correlation fits in 32 bits, and the steps run on 34
bits so that the CORDIC's gain of 1.65 cannot overflow. A correlation of zero gives
θ = 0. Otherwise *z* starts at 0, or at 32,768 with *x* and *y* negated when *x* is
negative. Step *i* = 0 to 13 turns by the sign *d* of *y* (+1 for *y* ≥ 0, else -1):

.. math::

   x' = x + d\,(y \gg i), \qquad y' = y - d\,(x \gg i), \qquad z' = z + d\,A_i

The arctangents *A*\ :sub:`i` are 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10,
5, 3 and 1 in 1/65,536 of a turn. After the last step θ = ((*z* + 128) >> 8) mod 256.
The new repetition's samples and channel taps are rotated by θ with a table of 4096·cos
and 4096·sin rounded half up:

.. math::

   I' = \mathrm{sat}_{12}\big((I C - Q S + 2048) \gg 12\big), \qquad
   Q' = \mathrm{sat}_{12}\big((I S + Q C + 2048) \gg 12\big)

A rotated 12-bit sample can reach 2,896, so it is clipped back to 12 bits, and sixteen of
them then sum exactly in 16 bits. The covariance turns with both antennas, as
G R G\ :sup:`T` with G = diag(rot, rot) and rot = [*C*, -*S*; *S*, *C*]. Each of the three
2x2 blocks that hold the ten terms is turned in two steps, *T* = rot *M* and then
*T* rot\ :sup:`T`. Every sum of products in both steps is rounded as (*x* + 2048) >> 12,
as for the samples, and only the second step's results are clipped to 24 bits. A
diagonal block gives two off-diagonal results, which rounding can make differ, and the
one above the diagonal (row 0, column 1 of the block) becomes R01 or R23.

The context keeps 16-bit saturating sums of samples and channel taps and 32-bit
saturating sums of covariance terms. The last repetition is added too, and the sums are
scaled back into the burst buffer that holds it: samples and channel by *s* and the
covariance by 2 *s*, clipped to 12, 12 and 24 bits. With *s* = log2 *R* a combined burst
then reaches the solver in the same form as a single burst, because *R* repetitions add
*R* times the channel and *R* times the noise covariance. The shift *s* comes from the
context's schedule entry, copied when the command is issued.

Solver
~~~~~~

The solver adds 16 to every diagonal term and multiplies the loaded matrix by
4\ :sup:`q`, or shifts it right by 2 (rounding down) when *q* = -1. *q* is -1 when the
largest loaded diagonal term is 2\ :sup:`22` or more, and otherwise the least *q* from 0
to 10 that brings it to 2\ :sup:`20` or more, or 10 if none does. A *q* above 8 needs a
loaded diagonal below 16, which only rounding in combined sums can give. The normalized
terms are clipped to 26 bits.

An integer Cholesky factor *L* follows, column by column. Each pivot is floored at 1,024
(a noise floor 40 dB below the strongest branch), its square root is taken (floor), and
its reciprocal inv\ :sub:`j` = ⌊2\ :sup:`20` / *l*\ :sub:`jj`\ ⌋ is computed once, so the
rest of the factor needs only multiplications:

.. math::

   l_{ij} = \mathrm{sat}_{13}\Big(\big(R'_{ij} - \textstyle\sum_{k<j} l_{ik} l_{jk}\big)\,
   \mathrm{inv}_j \gg 20\Big)

The whitening matrix is the inverse of *L*, scaled by 2\ :sup:`20`. W\ :sub:`ii` is
inv\ :sub:`i` clipped to 32,767, and below the diagonal

.. math::

   W_{ij} = \mathrm{sat}_{16}\Big(\big(-\textstyle\sum_{k=j}^{i-1} l_{ik} W_{kj}\big)\,
   \mathrm{inv}_i \gg 20\Big)

The factors inv\ :sub:`j` and inv\ :sub:`i` of these two formulas are not clipped. A pivot
at its floor gives *l*\ :sub:`jj` = 32 and a reciprocal of 32,768, which only
W\ :sub:`jj` holds as 32,767.

The whitening shift is sh = 16 - *q*, which brings the noise of every whitened branch to
a standard deviation of 16 whatever the input level.

Multiply-accumulate
~~~~~~~~~~~~~~~~~~~

Whitened samples and channel taps are rounded and clipped to 12 bits:

.. math::

   y_b[n] = \mathrm{sat}_{12}\Big(\big(\textstyle\sum_{j \le b} W_{bj}\, r_j[n]
   + 2^{sh-1}\big) \gg sh\Big)

and *g*\ :sub:`b`\ [*k*] likewise from *h*. The matched filter and the channel
autocorrelation follow, with *y* taken as 0 beyond symbol 169:

.. math::

   z[n] = \mathrm{sat}_{24}\Big(\big(\textstyle\sum_b \sum_k g_b[k]\, y_b[n+k]\big) \gg 6\Big),
   \qquad
   s[m] = \mathrm{sat}_{24}\Big(\big(\textstyle\sum_b \sum_k g_b[k]\, g_b[k+m]\big) \gg 6\Big)

for *m* = 1 to 4. Every sum is exact before its one shift, so the order in which the
lanes add their products does not matter. Each sample needs 30 products (10 for
whitening, 20 for the matched filter), which ``LANES`` lanes share.

Trellis
~~~~~~~

The trellis has 16 states holding the last four bits. It uses Ungerboeck's form of the
metric, which needs only additions once *z* and *s* are known:

.. math::

   \lambda = a[n]\,\big(z[n] - B[\text{state}]\big), \qquad
   B[\text{state}] = \sum_{m=1}^{4} s[m]\, a[n-m]

*B* is computed once a burst. Path metrics are 31-bit and wrap. Two metrics are compared
by the sign of their 31-bit difference, which is exact while they lie within 2\ :sup:`30`
of each other. A branch term stays below 5·2\ :sup:`23` and every state reaches every
other in four steps, so the spread of the metrics stays below 2\ :sup:`29`. The trellis starts with metric 0 in
state 0 (the tail bits) and -2\ :sup:`28` elsewhere. A candidate replaces the other only
if it is strictly greater, so a tie keeps the predecessor whose oldest bit is 0. One
decision bit a state and step goes to the traceback SRAM.

After each step the best metric among states whose oldest bit (symbol *n* - 3) is 0 and
among those where it is 1 is found by a pairwise tree, and the difference Δ is kept for
that symbol. After symbol 169 the traceback starts from the best state, the better of the
two trees' winners, and gives every decided bit. In the trees and in that choice a tie
keeps the lower state number. A soft bit is then

.. math::

   \mathrm{soft} = \pm \min\big(127, \max(1, |\Delta| \gg \text{soft\_shift})\big)

with the sign of the traced bit. With the noise normalized to 16, Δ is about four times
the log-likelihood ratio, so ``soft_shift`` = 2 gives roughly one LSB per unit of LLR.

Memories
--------

Every SRAM is a single-port IHP macro behind a wrapper that ties ``A_DLY`` high and the
BIST port off. Each SRAM output goes straight into a register at the macro's pins, and
the read data is in that register two cycles after the request.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - memory
     - macro
     - contents
   * - burst buffers A, B
     - 256x48
     - one burst each, symbol *n* at address *n*, 0 to 169
   * - bank *t*, *t* = 0 to 7
     - 512x64
     - sample sums of the three contexts of timeslot *t*: context slot *j* at addresses
       170 *j* to 170 *j* + 169, four 16-bit branch sums a word
   * - context store
     - 256x64
     - context *c* at addresses 10 *c* to 10 *c* + 9: five words of channel tap sums (four
       16-bit sums each), then five words of covariance sums, two 32-bit terms each
   * - traceback
     - 256x16
     - one decision bit a state for each of 170 steps

The bank holds 510 of 512 words and the context store 240 of 256.

Throughput
----------

One burst buffer is read by the mac while ingress, staging, combiner and solver work on
the other. The mac binds: with ``LANES`` = 4 it takes 170 x 8 + about 100 cycles, against
about 1,000 cycles of work ahead of it (ingress 174, staging about 250, combiner up to
360, solver about 200), which the second buffer hides. The requirement is one burst
every 2,885 cycles (192 bursts in a 4.615 ms frame at 120 MHz). The bench measures the
mean interval between accepted input bursts with the source always ready and the sink
always ready, and prints it as ``FIGURE burst_cycles``. At the peak workload (all 24
contexts in use, combining back to back) it is 1,151 cycles in run 27, well within the
2,885.

Clocks and resets
-----------------

``clk`` (8.333 ns) clocks the datapath. ``aclk`` is its synchronous half, with rising
edges aligned at the ports, and clocks the registers and the power sequencer. Paths
between the two are timed as one ``clk`` period with no synchronizer. The two trees are
balanced against each other inside the block. Outside it, the chip must keep the skew
between the ``clk`` and ``aclk`` ports within 100 ps. The constraints add that 100 ps to
the setup and hold uncertainty of every path between the two clocks in both directions,
and the integration notes carry it as a chip-level check.

Each reset is synchronized in its own domain by two flip-flops that assert and release
it on the clock edge. Clocking the assertion as well means a register cleared by one
reset changes on an edge, so every path from it into logic of the other domain is timed
like any other path. The minimum reset length is 8 ``clk`` cycles (4 ``aclk`` cycles):
two ``aclk`` cycles for the sequencer's synchronizer, one for the partition reset
register, and one more so the power-good synchronizer, which has no reset, holds the
pin's real value when either reset ends.

``rst_n`` resets the ``clk`` domain and, through its own synchronizer on ``aclk``, the
power sequencer, so ``rst_n`` alone cuts the partition off at the same time as the
scheduler. ``aresetn`` resets the register file and the AXI4-Lite slave only.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - mode
     - SDC
     - case analysis
   * - functional
     - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
   * - VDD_CMB off
     - ``cmb_off``
     - as ``func``, partition clock gate enable 0
   * - scan shift
     - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1, both clocks at 40 ns

In ``cmb_off`` the isolation enable is left live rather than held at 1. Held at 1, the
clamps would give the link's capture registers constant data, and the timer counts such
registers as unconstrained endpoints. Left live, those registers are timed from the
isolation register through their clamps, which is the path that exists while the
partition is off (see *Camogli-EQ floorplan*, section Modes).

Power domains
-------------

VDD carries everything at the top level: the clamps, the sequencer and the clock gate
of the partition's clock. VDD_CMB carries the partition ``camogli_cmb`` and nothing else.
Every partition output comes straight from a partition register with a reset and meets a
clamp at the top, a library AND2 that clamps to 0 (OR2 clamping to 1 for ``cmb_idle``).
The clamps are instantiated in the RTL through wrappers and placed at the partition's
west edge. The UPF (``upf/camogli_eq.upf``) describes both domains, the supplies VDD,
VDD_CMB and VSS, and the clamps as the isolation of the partition's outputs.

The sequencer closes the drain inside the top: it asks the scheduler to stop, waits for
the scheduler's acknowledgement that no command is outstanding, and only then waits for
``cmb_idle``. A command issued near the stop request is therefore either outstanding
(and waited for) or never issued. Power-down completes only when power-good is seen low,
and power-up is accepted only from off, so an on request right after an off waits for
the rail to fall first. The steps are in *Camogli-EQ interface*, section Power control.

Clock gating
------------

Release 1.1 stops the clock of register groups while they have nothing to load. The
function, the cycle timing at every port and the top-level testbench are those of release
1.0 (a5ce133), which stays in the history as the reference.

Most of the block's power goes into the clock network and the flip-flops' clock pins.
Release 1.0 has one clock gate, the partition's supply gate, and every other register of
both levels (about 7,100 at the top and 2,400 in the partition) is clocked in every cycle
whether its unit has work or not. At the peak workload of run 27 the partition's
32.15 mW is 15.90 mW of clock network and 11.94 mW of sequential power, against 2.09 mW
of logic and 2.21 mW of SRAM. The top's own 81.10 mW has about 41 mW of clock network and
32 mW of sequential power. Most units are idle for most of a burst. At the specification's
rate the mac, the busiest unit, works about 64% of the time on single bursts, and the
solver only a few percent. The trellis holds a burst for about 1,700 cycles, but its path
metrics load on only 170 of them, one step per *z* from the mac.

Gate cell
~~~~~~~~~

Every gate is an instance of ``eq_clock_gate``, which wraps the library's integrated
clock gate with test enable (``sg13g2_slgcp_1``). The cell latches its enable while the
clock is low. The gated clock cannot glitch, and an enable computed in one cycle decides
the next rising edge. Each enable below is therefore the condition before the edge that
it lets through. The test enable pin is driven by ``test_mode``.

Groups
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 35 25 25

   * - unit
     - registers behind the gate
     - enable
     - ungated in the unit
   * - ingress
     - ``buf_wdata``, ``buf_addr``, ``done_tuser``
     - ``beat || padding`` (``beat`` is a taken ``s_axis`` beat)
     - ``s_axis_tready``, ``buf_en``, job control
   * - burst buffers, requests
     - ``a_we``, ``a_addr``, ``a_wdata`` and the same of buffer B, one gate a buffer
     - the request that loads ``a_en`` (``b_en``)
     - ``a_en``, ``b_en``, ``sel_delay``
   * - staging
     - ``issue_op``, ``op_delay``, ``sample``, ``total``, ``residual``, ``taps``,
       ``residual_*``, covariance (``slot_delay``, operands, products, ``ring``)
     - ``start || busy``
     - job control
   * - link
     - ``header``, ``returned_data``, ``buf_wdata``, ``buf_addr``, ``read_address``,
       ``write_address``
     - ``start || busy``
     - ``cmd_*``, ``wr_*``, ``buf_en``, ``buf_we``, job control
   * - scheduler
     - the eight 16-bit status counters
     - OR of ``add_bursts_in``, ``add_out``, ``add_combined``, ``add_cmb_off``,
       ``add_invalid``, ``add_dropped``, ``add_overlong``, ``add_abrupt``
     - the ``add_*`` flags, context-valid bits, buffer ownership, job starts, drain
   * - solver
     - ``chan_out``, ``element``, ``next_term``, ``acc``, ``diagonal_max``, ``q``, the
       multiplier, square root and reciprocal
     - ``start || busy``
     - the state machine (``state``, ``job``, ``row``, ``col``, ``pivot_col``, ``step``,
       ``load_term``, ``busy``, ``done``, ``sh``, ``reciprocal_*``) and the accumulate
       pipeline's flags
   * - mac, shared
     - ``w_terms``, ``shift_less``, ``hdr_tuser``, ``hdr_soft_shift``, ``vector``,
       ``chan_rest``, ``window``, ``taps``, ``sample``, ``y_even``, ``y_odd``,
       ``g_scale.total``, ``pending_*``, ``filter_total``, ``hdr_s``, queue data
     - ``start || busy``
     - job control
   * - mac, each lane
     - ``operand_a``, ``operand_b``, ``operand_first``, ``acc_sum``, ``acc_carry``
     - ``issuing || operand_valid || sum_valid``
     - ``operand_valid``, ``sum_valid``
   * - trellis header
     - ``s4``, ``s4_negated``, ``shift``, ``forward_tuser``
     - ``hdr_fire``
     - trellis control
   * - trellis bias
     - ``operand``, ``accumulator`` and ``bias`` of ``u_branch``
     - ``bias_start || !bias_done``
     - its step ``count``, ``bias_done``
   * - trellis branch
     - ``sample`` and ``branch`` of ``u_branch``
     - ``z_fire || z_taken``
     -
   * - trellis metrics
     - ``u_acs.metric``
     - ``hdr_fire || step_active``
     -
   * - trellis delta, one gate a level
     - ``pair_*``, ``quad_*``, ``half_*``, then ``absolute``, ``absolute_large``,
       ``one_wins``, ``zero_index``, ``one_index``, ``magnitude``, ``best_state``
     - ``level_load[0]``, ``[1]``, ``[2]``, then ``level_load[3] || level_load[4]``
     - ``level_load[4:0]``, loaded with ``{level_load[3:0], step_active}``
   * - traceback, soft bits
     - ``u_traceback.state``, ``history``, ``hard_bits``, ``out_data``, ``out_tuser``, and
       the read stage of the trellis's SRAM
     - ``trace_start || trace_active || output_active``
     - the SRAM's request registers
   * - egress
     - none
     -
     - the whole unit
   * - SRAM wrappers of the burst buffers and the partition
     - ``rdata``
     - ``rd_q``
     - ``rd_q``, loaded with ``en && !we`` beside the macro
   * - partition near stage
     - ``bank_near[b]``, ``context_near``
     - ``rd_q2``
     - ``rd_q2``, loaded with ``rd_q`` of the same macro
   * - partition datapath
     - ``read_data``, operand, angle, rotate and accumulate registers
     - ``command_valid || !cmb_idle``
     - command register, ``cmb_control``, ``cmd_*``, ``wr_*``, ``rd_*`` (``rd_valid``,
       ``rd_data``)
   * - registers (``aclk``)
     - ``CONTROL`` and ``SCHED`` words, one gate
     - ``do_write || !rst_n``
     - AXI4-Lite channel registers, schedule-write flags

The SRAM read stages show how an enable is found. A read stage must load on the edge
after each read of its macro, whichever unit made the read, because a burst buffer is
read by staging, the link and the mac in turn. The wrapper therefore registers the
macro's request (``rd_q``) and opens the gate of ``rdata`` with it. In the partition the
word passes through a second register near the datapath, which loads one edge later
again. The trellis delta stage works the same way. It loads three to seven edges after
the ``z_fire`` of its step. A five-bit delay line of ``step_active`` (``level_load``)
opens each level's gate on the one edge a step on which that level loads. Egress stays ungated. It has about 100 flip-flops, half of them port
registers, and a gate on its skid buffer would have to stay open until the skid is empty.

Rules
~~~~~

The table follows a few rules, which also settle any register not named in it.

- Job control stays ungated: start capture, state, busy and done flags. So does every
  port register of a level, the partition's ``cmd_*``, ``wr_*`` and ``rd_*`` registers
  included. A start is then always taken, a done is always cleared, and no port moves
  by a cycle.
- An enable opens from the start or valid term as well as from busy. The start term can
  be a register or a combinational start (``bias_start``, ``z_fire``, ``trace_start``).
  The enable stays open for the edges that clear a pulse or drain a pipeline after busy
  falls, as in the mac lanes and the trellis delta.
- Every register that an enable is built from is ungated.
- A gate is used for a group of about 32 flip-flops or more. Smaller registers join a
  neighbouring group or stay ungated.
- The AXI4-Lite channel registers (held address, data and strobes, ready and valid
  flags, read data) and the one-cycle schedule-write flags stay ungated. After
  ``aresetn`` only a clock edge raises the ready flags, and a write flag needs the edge
  that clears it.
- Flip-flops that no enable governs stay ungated: the synchronizers, the reset
  synchronizers, the power sequencer and the scheduler's context-valid bits.
- Gated registers keep their asynchronous resets, which act with the gate closed.

Test mode and VDD_CMB off
~~~~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` opens every gate, so scan shift and capture see free-running clocks as in
release 1.0. ``scan_en`` plays no part in the gates. The chains keep their number and
their split by supply and clock, and their lengths change only by the enable registers
added (``level_load`` and two ``rd_q`` at the top, nine ``rd_q`` and nine ``rd_q2`` in the
partition).

The partition's gates sit behind its supply gate at the top. In ``cmb_off`` that gate's
enable is 0, and the partition's own gates change nothing. The mode's case analysis is
that of release 1.0. At power-up the partition's clock runs through its reset with every
inner enable at its reset value of 0, and at power-down the partition reset is asserted
on the edge that stops its clock.

Clock tree
~~~~~~~~~~

Each gate is a node of its clock's tree and is placed near its group. The subtree behind
a gate is balanced with the ungated sinks of the same clock, so gated and ungated
registers see one clock edge, and ``clk`` and ``aclk`` stay balanced against each other
as before. Two departures are made on purpose, both by the ECO stage on sign-off's
extraction: a gated group that still comes more than 0.3 ns after the clock's mean is fed
from earlier on its branch, and at the top a flip-flop whose input misses the setup margin
takes its clock up to four buffers later where the paths it launches have time to spare
(useful skew on the high bits of trellis path metrics and deltas). The SRAMs keep their early clock.
A gate's enable is timed for setup and hold
at the gate's own clock pin, which the clock reaches earlier than the group's registers
by the latency of the subtree. An enable path therefore has that much less time than a
register-to-register path. The clock gate report (``make gate-report``) gives, for each
level, corner and clock, the clock arrival at each gate's sinks and at the ungated sinks,
their skew, and each gate's enable setup and hold slack.

Equivalence with release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every case of the top-level testbench is run on the RTL of both releases, and every
output port is compared in every cycle (``make compare-release``). Internal state is not
compared, because a gated register may hold a different value while nothing reads it.
For example, a gated SRAM read stage holds 0 after reset until the first read, where
release 1.0 loads whatever the macro drives on the first edge. The locked bench runs,
sign-off's bench and gate simulation and the mutants apply as in release 1.0.

Power
~~~~~

Power is judged at three points, at the typical corner on the final netlists and
extraction, each beside release 1.0's figure measured the same way.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - point
     - activity
     - measured by
   * - peak
     - the peak workload, as sign-off measures it
     - sign-off's ``power`` at the top, which adds the partition's figure from its own
       run
   * - specification's rate
     - the workload's mix at one burst every 2,885 cycles
     - power windows (``make power-windows``)
   * - standby
     - VDD_CMB off, ``CONTROL.enable`` set, no traffic, both clocks running
     - power windows, with the partition at zero

The power windows come from a testbench of the project's own, beside the locked one,
which marks each window. A script then takes the top's own power over the window and the
partition's power over the same window.

Two targets apply. The whole block at the peak workload must be at least 15% below
release 1.0, which gave 113.25 mW (the top's 81.10 mW and the partition's 32.15 mW). This
gives a limit of 96.3 mW. The top's own power in standby must be at least 60% below
release 1.0's. Every other limit of release 1.0 (timing, IR, electrical) still holds at
both levels.

Counter clears
--------------

Release 1.2 lets software clear the eight status counters by writing them. The site's
firmware reads the counters once a frame and needs to restart them without a reset. In
release 1.1 only ``rst_n`` clears them, and that also drops every burst in flight. In
release 1.2 a write to a counter that enables byte 0 or byte 1 clears it, and ``ID`` reads
0xCA0E0102 so that software can tell the releases apart. Release 1.2 also takes
``soft_shift`` for each burst when the burst starts staging (section Soft-bit scaling of a
burst). Nothing else changes at the ports or registers. The behaviour seen from the ports
is in *Camogli-EQ interface*, sections Registers and Where requests meet.

Release 1.2 is built in two steps. The tree's RTL, testbench, constraints and flow scripts
are release 1.1's, with ``soft_shift`` taken at the start of staging, and ``make`` lays them
out at both levels. The counter clears are then a functional ECO on that routed top
level. The testbench and its cases stay as release 1.1 has them, so the change lives in
``eco/counter_clear/`` as patches to the RTL, to the testbench (new ``ID``, four script
opcodes and the new tests at the end of the ``registers`` run) and to the reference model
and case generator, beside the ECO stage's script. ``scripts/eco_apply.sh`` applies the
patches to copies of the sources in ``build/eco/counter_clear/src`` and generates the cases
again there. The patched RTL is synthesized with the tree's settings (flow variant
``counter_clear``), for equivalence and as the reference netlist of the layout patch.

Clear timing
~~~~~~~~~~~~

The clear is decoded in ``eq_regs`` from ``do_write``, the held write address
(``write_word``) and the held strobes of bytes 0 and 1, all of which release 1.1 already
has. The decode is ``counter_clear[7:0]``, with ``BURSTS_IN`` in bit 0. Byte 0 and byte 1
are the counter's field. Release 1.1 does not store byte 3's strobe, because no register
has a field there, so a rule on any strobe would need a new ``aclk`` register for it.
Byte 3's strobe stays unread, and no port changes its load.

``do_write`` is high for one ``aclk`` cycle, which spans two ``clk`` edges. The counters
stay in ``eq_scheduler`` on ``clk`` and clear at the second of these edges only. That is the
``aclk`` edge at which the register file registers the write's response and the read data
of a read accepted in the same cycle. The second edge is found with one new ungated ``clk``
register, ``clear_seen``, which holds "any counter write" from the edge before. A counter
clears where its decode and ``clear_seen`` are both high, and an event at the same edge is
added to the cleared value::

   clear_seen <= |counter_clear;                      // clk, ungated
   clear_now   = counter_clear & {8{clear_seen}};
   bursts_in  <= (clear_now[0] ? 16'd0 : bursts_in) + 16'(add_bursts_in);

As an example, let ``BURSTS_IN`` hold 10 and let a read and a write of it be accepted at
``aclk`` edge A0. ``do_write`` and the read's ``ar_held`` are high until the next ``aclk``
edge A1. At the ``clk`` edge between them (A0 plus 8.333 ns) ``clear_seen`` loads 1. At A1
the read data register takes 10 and ``BURSTS_IN`` loads 0 plus its event flag, so a burst
counted at A1 leaves the counter at 1. Each burst is then in the read or in the counter,
and none is in both.

A clear at either neighbouring edge loses counts. At the first edge it comes before the
read data is taken, so the read of a pair would return only what was counted since the
clear. One ``clk`` edge after A1, where a registered decode would put it, it comes too
late. A burst counted at A1 makes 11, the read has taken 10, and the clear then throws the
11th burst away.

The counters' clock gate ``u_counter_gate`` must open for a clear as well as for an
event, so in release 1.2 its enable is the OR of the eight ``add_*`` flags and of
``clear_now`` (release 1.1's enable is in the section Clock gating). Without it, a clear
with no traffic would never pulse the counters' clock, and a later read would return
the old count. ``clear_now`` is high from the middle ``clk`` edge to A1, while the gate
latches the enable for A1.

The decode starts at ``aclk`` registers and ends at ``clear_seen``, the counters and the
gate enable. These are ordinary synchronous paths from ``aclk`` to ``clk``, which the
constraints time as one ``clk`` period like every path between the two clocks (section
Clocks and resets), so they need no exception.

Registers, clock tree and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clear_seen`` is the only new register, and no ``aclk`` register is added. A new register
is clocked from its own clock's tree and put on a scan chain of the same clock. It may
join only a tree leaf with fewer than 8 sinks, so that the leaf stays within the fanout
limit. ``clear_seen`` is placed among the counters' event registers, takes its reset from
one of their reset nets, and joins the nearest leaf of the ungated ``clk`` tree with fewer
than 8 sinks. On scan it ends the shortest ``clk`` chain, so the chains stay within one
flop of each other. In run 50 the leaf had 7 sinks (8 with it), and chain 3 grew from 958
to 959 flops.

.. list-table::
   :header-rows: 1
   :widths: 22 12 26 40

   * - chains
     - clock
     - the tree's layout
     - release 1.2
   * - 0 to 6, top level
     - ``clk``
     - 959, 959, 959, 958, 959, 959, 958
     - 959, 959, 959, 959, 959, 959, 958
   * - 7, top level
     - ``aclk``
     - 455
     - 455
   * - 8 to 11, partition
     - ``clk``
     - 603, 603, 603, 602
     - 603, 603, 603, 602

The longest chain takes 959 shift cycles, two more than in release 1.1, since the tree's
RTL adds 16 ``clk`` registers for ``soft_shift``.

Layout patch
~~~~~~~~~~~~

The ECO stage (``make eq-clear``, ``eco/counter_clear/eco.tcl``) starts from the top
database that the tree's layout signs off with, after both rounds of its own ECO stage
(see *Camogli-EQ floorplan*, section ECO stage). It patches the layout at the pins that change
rather than copying whole cones of the new netlist. A copied cone would replace each
counter's incrementer, removing about 31 cells and adding 47 for each counter, which is
about 624 changes before the decode, the gate enable, the ``ID`` bit and any buffers.
Patched at the pins, each counter flip-flop keeps its incrementer and gets one gate ahead
of its D pin. When a counter is cleared, its next value is its event flag, so bit 0 takes
the event and bits 1 to 15 take 0.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - part
     - cells
     - what it is
   * - counter bits
     - 128
     - for bits 1 to 15 an AND2 of the old D and the counter's active-low clear, for bit 0 a
       MUX2 that takes the event flag while the counter is cleared
   * - active-low clears
     - 8
     - a NAND2 of each counter's decode and ``clear_seen``
   * - clear decode
     - 21
     - from ``aw_held``, ``w_held``, ``write_word`` and the strobes of bytes 0 and 1
   * - ``clear_seen``
     - 1
     - a scan flip-flop on the ungated ``clk`` tree
   * - gate enable
     - 2
     - an AND2 and an OR2 ahead of the GATE pin of ``u_counter_gate``
   * - ``ID`` bit
     - 5
     - sets read data bit 1 for word 0, from ``read_word`` and ``ar_held``
   * - fanout buffers
     - 3
     - carry the new loads of start nets that the patch loads past 8
   * - ``repair_design``
     - 22
     - buffers on the decode's fanout
   * - hold repair
     - 9
     - buffers
   * - total
     - 199
     -

Every new cell is placed at the middle of the cells it connects and legalized with every
start cell locked. Fill comes out before the patch is placed and is placed again after
routing. Fill cells are not start cells for the frozen check.

The repair then runs on sign-off's extraction of the start database, with every start
cell locked and every start net marked don't-touch, so only the patch's own nets and cells
change. ``repair_design`` buffers the decode's fanout, setup repair sizes new cells only
(no buffering), and hold repair adds buffers with a 0.05 ns margin. After a second
legalization the stage stops if any start cell has changed its size or place. Global and
detailed routing then run incrementally on the nets whose pins changed, followed by the
antenna check and repair, the fill, and the flow's final report and GDS.

The cell counts in the table are those of the ECO stage in run 50: 199 cells added, 0
removed, 0 resized and 0 start cells moved, and 4 antenna diodes that the incremental
global route inserted.

Sign-off and budget
~~~~~~~~~~~~~~~~~~~

The ECO has its own sign-off configuration, ``signoff/camogli_eq_eco.toml``. It includes
the locked limits and the shared settings of the top, and adds the following:

- A frozen section. The start is the top database that the tree's layout signs off with,
  and the ports, pins, pin order, outline, placement and clock tree must be kept. The one
  exception is ``clear_seen``, a new sink of the ``clk`` tree.
- Equivalence against the patched RTL as synthesized with the tree's settings.
- The patched testbench, and coverage and mutants on the patched RTL.
- The release's goals (power at most 96.3 mW, die area, bench cycles) and two of the
  ECO's own. At most 400 cells may be added, removed or resized, repair buffers included,
  and no start cell may move.

The patch is 168 cells before repair, so the budget of 400 leaves room for the repair's
buffers, while copying the cones (about 624 changes) would not fit. The hand-off views
and every project check also run on the ECO's database (``make eco-checks``). In run 50 the
ECO's sign-off passes with 199 cells changed and none moved.

Soft-bit scaling of a burst
---------------------------

``tsc`` and ``soft_shift`` belong to a burst from the moment it starts staging. ``eq_staging``
takes ``tsc`` at its start edge (``tsc_q``). At that same edge the scheduler writes
``soft_shift`` into a 4-bit register of the burst's buffer (``burst_soft_shift``), next to
its TUSER, and hands it to the mac with the TUSER when the mac starts the burst. The mac
passes it to the trellis in the burst's header (``hdr_soft_shift``), and the trellis loads
it into ``shift`` at ``hdr_fire``. A ``CONTROL`` write or an ``aresetn`` after the start
edge therefore acts from the next burst only, however long the burst waits for the solver
or the trellis. A combined block is handed to the mac from its last repetition's buffer,
so it takes that repetition's value. The two fields stay on ``aclk`` registers in
``eq_regs``, and the paths from there to ``burst_soft_shift`` are timed as one ``clk``
period like every path between the two clocks.

Comparison with release 1.1
---------------------------

``make compare-release`` runs every case of the top-level testbench on release 1.1's RTL
and on the tree's, both with the tree's bench. ``make compare-eco`` runs them on release
1.1's RTL with release 1.1's bench and cases, and on release 1.2's patched RTL with the
patched bench and cases. Both compare every output port at every clock edge up to and
including the first edge at which one of these happens, and allow differences after it:

- ``CONTROL.soft_shift`` changes, by a write or by ``aresetn``, after ``s_axis`` has taken
  its first beat, since release 1.1 lets such a change act on a burst that is staging;
- for ``compare-eco`` also, a read of ``ID`` or a write to a counter is accepted.

The failing cases are the trellis's bias gate opening one edge late (``make
compare-release-bad``) and a clear that any register write sets (``make compare-eco-bad``),
and ``make compare-cut-bad`` tests each kind of cut on hand-made traces. The extra run
``staging_fields`` is not compared, since release 1.1 fails it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - ``compare-release``, compared up to
     - ``compare-eco``, compared up to
   * - ``registers``
     - ``clk`` edge 5,653, where ``soft_shift`` goes from 2 to 6, with no difference after it
     - ``clk`` edge 29, its first read of ``ID``
   * - ``resets``
     - the end
     - ``clk`` edge 40,787, its first read of ``ID``
   * - ``reset_length``, seed 1
     - ``clk`` edge 755, where ``soft_shift`` goes from 7 to 5
     - the same
   * - ``reset_length``, seed 2
     - ``clk`` edge 127, where ``soft_shift`` goes from 8 to 9
     - the same
   * - ``single``
     - ``clk`` edge 3,053, where ``soft_shift`` goes from 2 to 0, with no difference after it
     - the same
   * - the other 7 runs
     - the end
     - the end

Both reset_length runs differ later on ``m_axis_tdata``, in the soft-bit magnitudes of a
burst that release 1.1 scaled with a ``soft_shift`` written after it had started staging
(``clk`` edges 3,138 and 6,546). Release 1.1's part of the ``registers`` run writes every
counter and reads it back as 0, before any traffic, so it passes on both releases. The
counter clears come after it, at the end of the run, and are checked against the reference
model only. No current run reaches the write half of the ``compare-eco`` cut, because each
run's first access of the two kinds is a read of ``ID``. The write half is tested on
hand-made traces only. Scan capture of the new logic is not tested, as for the rest of the
block.

Scan
----

Scan chains are split by supply and by clock. The top has seven chains on ``clk`` and one
on ``aclk``, and the partition has four chains on its own ``clk``. In ``test_mode`` the
internal resets follow the reset ports, every clock gate passes the clock, the isolation
enable is held at 0 and ``cmb_pwr_en`` at 1, so the partition's chains reach their ports
through the clamps. No chain ends on the first stage of a synchronizer.

Size
----

The locked planned sizes are 48,000 cells for the top and 14,000 for the partition, and
the requirements estimate about 31,000 cells in all. The first synthesis in the flow (run
01 in ``runs/``) gave 71,500: 57,484 at the top and 14,032 in the partition, well over the
estimate. ``LANES`` therefore stands at 3, its least value, which is the setting nearest
31,000.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - unit
     - cells
     - note
   * - trellis
     - 24,581
     - add-compare-select 14,219, branch terms 4,581, metric trees 4,325
   * - mac, 3 lanes
     - 11,485
     - each lane about 1,800
   * - solver
     - 5,798
     -
   * - staging
     - 5,064
     -
   * - link
     - 3,331
     -
   * - registers
     - 2,587
     -
   * - scheduler
     - 2,009
     -
   * - top-level glue, buffers' port mux, clamps, synchronizers
     - 2,633
     -
   * - partition ``camogli_cmb``
     - 14,032
     - 2,393 flip-flops, of which 1,152 are the two read stages of its nine SRAMs

The trellis is the largest difference from the plan's estimate of 4,500. The plan keeps
one trellis step a cycle with all 16 path metrics feeding each other, so the 32 candidate
additions, 16 comparisons and 16 branch terms all exist in parallel, at 31 and 27 bits,
and the flow's carry-lookahead adders make each of them several times a ripple adder's
size.

RTL freeze
----------

The RTL is frozen at commit 3c76bdd. The outline that 52% flat utilization gives for these
netlists is 4,884 by 979.02 um (4.78 mm\ :sup:`2`, 4.99:1), with the partition in the east
60% from x = 1,953.6 um (see *Camogli-EQ floorplan*, section Outline). Later RTL changes
need a reason from a report, a review or a failing test.

No RTL change was needed after the freeze. The trellis's add-compare-select, which missed
setup by 0.436 ns when first routed (run 10), is closed on the routed database: the flow's
fitted wire estimates, buffers at the SRAM pins and setup repair without rebuffering bring
it to -0.542 ns after global routing, and the top's ECO stage, two rounds on sign-off's
extraction with buffers allowed, to +0.088 ns at sign-off (run 27). Both levels sign off
in run 27 (``make signoff`` at a5ce133), and ``signoff/pending`` is empty.

Release 1.1 changes the RTL for clock gating alone (section Clock gating), from 4fb83c4 to
28094a3. Every case of the top-level testbench gives the same value on every port at
every clock edge on the RTL of both releases (``make compare-release``), which
``make ci`` and ``make signoff`` run. The outline, the ports and the units are unchanged.
Release 1.1 signs off in run 42 (``make signoff`` at b2c7ebc), at 68.35 mW at the peak
workload against release 1.0's 113.25 mW (typical corner, estimates).

Release 1.2 carries ``soft_shift`` with each burst from the start of its staging (section
Soft-bit scaling of a burst), a change of the tree's RTL that both levels are laid out
again for, and changes the function of the register file and the scheduler's counters
(section Counter clears) by an ECO on that layout. The outline, the ports, the partition's
RTL and the units are unchanged.

What was run
------------

The arithmetic above is the reference model's, which the top-level testbench checks bit
for bit in every run; sign-off's ``bench`` and ``gatesim`` groups passed at both levels in
run 27. The throughput figure at the peak workload is run 27's. The throughput with every
burst equalized (1,858 cycles) comes from the bench at 3c76bdd and was not measured again.
The unit sizes in the section Size are those of run 01's synthesis, not of the final
netlists.

For release 1.2, the comparison's cut edges in the section Comparison with release 1.1 are
those of ``make compare-release`` and ``make compare-eco`` at 8b9a0c6, and the cell counts
of the layout patch are those of the ECO stage in run 50 (``make signoff`` at 8b9a0c6).
