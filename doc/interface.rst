Camogli-EQ interface
====================

This is what the block shows at its ports and registers. The arithmetic behind the
soft bits is in the plan (see *Camogli-EQ plan*, section Datapath) and in the reference
model, which is bit-exact. Everything here can be checked from the ports.

Two releases are described. Release 1.2 has the ports, cycle timing and registers of
release 1.1 with three exceptions: ``ID`` reads a new value, a write to a status counter
clears it, and ``soft_shift`` is taken for a burst when the burst starts staging (section
Registers). Release 1.1 takes ``soft_shift`` later, when the burst reaches the trellis, so
a change made while a burst is staging or waiting can scale that burst.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, 120 MHz (8.333 ns)
   * - ``aclk``
     - in
     -
     - register clock, ``clk`` divided by two, rising edges aligned with ``clk`` at the ports
   * - ``rst_n``
     - in
     - clk
     - reset of the ``clk`` domain and of the power sequencer, active low
   * - ``aresetn``
     - in
     - aclk
     - reset of the register file and the AXI4-Lite slave, active low
   * - ``s_axis_tdata[47:0]``
     - in
     - clk
     - one symbol of both antennas: [11:0] I0, [23:12] Q0, [35:24] I1, [47:36] Q1, two's complement
   * - ``s_axis_tuser[15:0]``
     - in
     - clk
     - [4:0] carrier, [7:5] timeslot, [11:8] repetition, [15:12] free (passed through); read on the first beat
   * - ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - in, in, out
     - clk
     - AXI4-Stream handshake; ``tlast`` ends a burst
   * - ``m_axis_tdata[31:0]``
     - out
     - clk
     - four soft bits, the earliest symbol in [7:0]
   * - ``m_axis_tuser[15:0]``
     - out
     - clk
     - TUSER of the burst (for a combined block, of its last repetition), on every beat
   * - ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - out, out, in
     - clk
     - AXI4-Stream handshake; 29 beats a burst, ``tlast`` on the 29th
   * - ``s_axil_*``
     - 
     - aclk
     - AXI4-Lite slave, 12-bit byte address, 32-bit data, ``wstrb``; no ``prot``
   * - ``cmb_pwr_en``
     - out
     - aclk
     - turns on the load switch of VDD_CMB
   * - ``cmb_pwr_good``
     - in
     - async
     - power-good of VDD_CMB, synchronized inside
   * - ``test_mode``, ``scan_en``
     - in
     - 
     - scan controls, 0 in functional use
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - shift
     - scan chains: 0 to 6 on ``clk``, 7 on ``aclk``, 8 to 11 in the combining partition

Outputs come from registers, so an output changes only on a rising edge of its clock.
Every output is at a defined level from the end of the first reset on.

Bursts
------

A burst is the beats from the one after a TLAST up to and including the next TLAST.
Beat *n* carries symbol *n* of a normal burst. The training sequence occupies symbols
61 to 86 and the data symbols are 3 to 60 and 87 to 144. A burst normally has 156 beats.
Beats after the 170th are accepted and dropped, and the burst counts as overlong. A
burst shorter than 170 beats is padded with zero samples, so a short burst is still
equalized, with zeros where its samples are missing.

Before the first beat of a burst, ``s_axis_tready`` is low while ``CONTROL.enable`` is 0
and while both burst buffers are in use. From the first beat to the TLAST it stays high
unless ``rst_n`` acts, so clearing ``CONTROL.enable`` never cuts a burst that has begun.
After a TLAST it is low while the rest of the buffer is padded and ingress moves to the
other buffer. With that buffer free, this takes 174 minus the burst's length cycles, and
4 cycles after a burst of 170 beats or more. For example, when the TLAST of a 156-beat
burst is taken at ``clk`` edge *T*, the next beat can be taken at edge *T* + 19.
``rst_n`` holds ``s_axis_tready`` low from the second ``clk`` edge that samples
``rst_n`` low until the fourth that samples it high.

Every burst that is not consumed by combining gives exactly one output burst of 29 beats
with the 116 soft bits of its data symbols, in symbol order. Output bursts leave in the
order their input bursts arrived, except that a combined block leaves in the place of
its last repetition. Each soft bit is a signed byte. Its sign is the decided bit
(positive for bit 0) and its magnitude lies between 1 and 127 and grows with the
reliability of the decision. ``CONTROL.soft_shift`` divides the magnitude by a power of two
before it is clipped.

Repetition combining
--------------------

The schedule holds 24 contexts, three for each timeslot. Context *c* = 3 *t* + *j* belongs
to timeslot *t*. A burst with timeslot *t* and carrier *k* uses the first of the
contexts 3 *t*, 3 *t* + 1 and 3 *t* + 2 that is enabled and has carrier *k*. The context's
entry gives the number of repetitions *R* of its blocks (1 to 16) and the shift *s* that
scales the sum back (normally log2 *R*).

The scheduler keeps a valid bit for each context. The first matching rule below decides
what happens to a burst with repetition number *r*.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - condition
     - outcome
   * - no context matches, or *R* = 1
     - equalized alone
   * - *r* >= *R*
     - equalized alone, ``INVALID_CONTEXT`` counts it
   * - combining domain not on, or being switched off
     - equalized alone, ``CMB_OFF_BURSTS`` counts it
   * - *r* = 0
     - written into the context, valid bit set, no output
   * - context not valid
     - equalized alone, ``INVALID_CONTEXT`` counts it
   * - 0 < *r* < *R* - 1
     - rotated into phase and added into the context, no output
   * - *r* = *R* - 1
     - added, and the scaled sum is equalized and sent; valid bit cleared;
       ``BLOCKS_COMBINED`` counts it

A burst is decided once its staging has ended and no combining command is in progress.
With nothing ahead of it, a 156-beat burst whose TLAST is taken at ``clk`` edge *T* is
decided at edge *T* + 273. The decision reads ``SCHED`` entries that are two ``clk``
cycles old, so a write to ``SCHED`` whose BVALID rose three or more edges before the
decision applies to the burst. One whose BVALID rose two edges before it leaves the burst
the entry as it was, but with the context's valid bit already cleared, so a repetition
other than 0 is equalized alone and counted in ``INVALID_CONTEXT``. One whose BVALID rose
at the edge just before does not apply. In both cases the valid bit ends cleared.

A valid bit is cleared by the last repetition, by any write to the context's ``SCHED``
register, by the partition's reset and by an abrupt loss of power. A repetition in flight
uses the entry as it was when it was decided, its shift included, so rewriting an entry
never changes the scaling of a write-back that has begun. Blocks of more than 16
repetitions are not supported.

Registers
---------

The registers sit on ``aclk`` behind AXI4-Lite. Every response is OKAY. The two low
address bits are ignored. Addresses not in the table read as 0 and ignore writes. Writes
honour ``wstrb`` byte by byte. The last column gives what release 1.2 changes, and is
blank where a register is the same in both releases.

.. list-table::
   :header-rows: 1
   :widths: 11 18 7 46 18

   * - address
     - name
     - access
     - fields (reset value), release 1.1
     - release 1.2
   * - 0x000
     - ``ID``
     - RO
     - 0xCA0E0100
     - 0xCA0E0102
   * - 0x004
     - ``CONTROL``
     - RW
     - [0] enable (0), [1] cmb_power_request (0), [6:4] tsc (0), [11:8] soft_shift (2)
     - soft_shift taken when a burst starts staging
   * - 0x008
     - ``STATUS``
     - RO
     - [2:0] power state: 0 off, 1 powering up, 2 on, 3 powering down;
       [3] synchronized ``cmb_pwr_good``; [4] a combining command is in flight;
       [5] a burst is being received (from its first beat until its buffer is padded)
     -
   * - 0x010
     - ``BURSTS_IN``
     - RO
     - bursts received, counted once the burst's padding is written
     - cleared by a write
   * - 0x014
     - ``BURSTS_OUT``
     - RO
     - bursts sent, counted at their last beat
     - cleared by a write
   * - 0x018
     - ``BLOCKS_COMBINED``
     - RO
     - combined blocks sent
     - cleared by a write
   * - 0x01C
     - ``CMB_OFF_BURSTS``
     - RO
     - repetitions equalized alone because the combining domain was not on
     - cleared by a write
   * - 0x020
     - ``INVALID_CONTEXT``
     - RO
     - repetitions equalized alone because their context was not valid or *r* >= *R*
     - cleared by a write
   * - 0x024
     - ``DROPPED``
     - RO
     - bursts lost because an abrupt loss of power cut their combining command
     - cleared by a write
   * - 0x028
     - ``OVERLONG``
     - RO
     - bursts of more than 170 beats, counted with ``BURSTS_IN``
     - cleared by a write
   * - 0x02C
     - ``ABRUPT_OFFS``
     - RO
     - abrupt offs (section Power control)
     - cleared by a write
   * - 0x100 + 4 *c*
     - ``SCHED[c]``, *c* = 0 to 23
     - RW
     - [0] enable (0), [8:4] carrier (0), [15:12] repetitions minus one (0), [19:16] shift *s* (0)
     -

Counters are 16 bits wide, read with the upper half zero, wrap at 65,535, and are
cleared by ``rst_n``. In release 1.1 they are read only and writes to them are ignored.
In release 1.2 a write to a counter also clears it, when the write enables byte 0 or
byte 1 (the counter's field). The whole counter is cleared whatever the write data is,
and a write that enables neither byte changes nothing.

``tsc`` selects the GSM training sequence code 0 to 7 and ``soft_shift`` the soft-bit
scaling. Both are taken at the ``clk`` edge at which a burst starts staging (edge *T* + 18
for a 156-beat burst whose TLAST is taken at edge *T* with nothing ahead of it), so a
``CONTROL`` write or an ``aresetn`` after that edge acts from the next burst. Each
repetition is staged with its own ``tsc``, and a combined block takes ``soft_shift`` from
its last repetition.

The AXI4-Lite slave takes the write address and the write data in either order or
together, and one write and one read at a time. BVALID and RVALID stay high until
accepted. A read and a write of one register accepted in the same ``aclk`` cycle return
the value before the write. ``aresetn`` takes effect within two ``aclk`` cycles of its
fall. From then on the slave accepts nothing and all its valid outputs are low, until the
fourth ``aclk`` edge that samples ``aresetn`` high, which is the first that can take an
address.

A counter clear takes effect at the ``aclk`` edge at which BVALID rises for the write.
That is also the edge at which the read data is taken for a read accepted in the same
cycle as the write, so such a pair reads and restarts a counter in one step. For example,
when ``BURSTS_IN`` holds 10 and a burst is counted at the edge of the clear, the read
returns 10 and the counter then holds 1, so each burst is in the read or in the counter
and none is in both. The slave accepts the pair in one cycle when AWVALID, WVALID and
ARVALID are raised together while it is idle. A read followed by a separate write loses
the events counted between the two. The other cases are in section Where requests meet.

Power control
-------------

The combining partition sits on VDD_CMB, which a load switch on the board turns on when
``cmb_pwr_en`` is high. ``cmb_pwr_good`` reports the rail. The block powers the partition
up when ``CONTROL.cmb_power_request`` is 1 and down when it is 0.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - step
     - power-up (from off, once ``cmb_pwr_good`` is seen low)
     - power-down (only from on)
   * - 1
     - raise ``cmb_pwr_en``
     - stop issuing combining commands; wait until none is in flight
   * - 2
     - wait for ``cmb_pwr_good`` high
     - wait for the partition to report idle
   * - 3
     - start the partition's clock, hold its reset for 8 ``aclk`` cycles, release it
     - isolate the partition's outputs
   * - 4
     - remove the isolation; state on
     - reset the partition, stop its clock, drop ``cmb_pwr_en``
   * - 5
     -
     - state off once ``cmb_pwr_good`` is seen low

A power-up request waits in state off (0) while ``cmb_pwr_good`` is high, and starts
nothing if it is withdrawn meanwhile. A request that changes during a sequence is acted
on when the sequence ends. The outputs stay isolated in every state but on and the first
two steps of power-down. A fall of ``cmb_pwr_good`` after step 2 of power-up, while on, or
in the first two steps of power-down is an abrupt off. The outputs are isolated at once,
the partition is reset, ``cmb_pwr_en`` drops, the combining command in flight is cut and
its burst dropped and counted in ``DROPPED``, every context loses its valid bit, and
``ABRUPT_OFFS`` counts the event. The state is then off, and a request that is still 1
starts a new power-up. While the domain is not on, every burst is equalized alone.

Resets
------

Each reset port is sampled by a two-stage synchronizer in its own clock domain, so both
assertion and release take effect on clock edges. Each must stay low for at least 8
``clk`` cycles (4 ``aclk`` cycles). That covers the synchronizers, the partition's
reset path and the power-good synchronizer, whose stages have no reset and so hold the
pin's real value when a reset ends.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n`` alone
     - Clears every ``clk`` register: bursts in flight and counters are lost,
       ``s_axis_tready`` and ``m_axis_tvalid`` go low. The power sequencer is reset with it:
       the partition is isolated and reset at once, ``cmb_pwr_en`` drops and the state is
       off. The registers keep their values, so a ``cmb_power_request`` that is still 1
       starts a power-up after the reset ends.
   * - ``aresetn`` alone
     - Resets the AXI4-Lite slave and puts ``CONTROL`` and the ``SCHED`` entries at their
       reset values. The counters keep their counts. ``CONTROL.enable`` becomes 0, so no
       new burst is accepted, and bursts already received are finished and sent.
       ``cmb_power_request`` becomes 0, which starts an orderly power-down: a write-back
       in flight completes first.
   * - both
     - Both effects.

``test_mode`` makes every internal reset follow its port directly, opens every clock gate
(the partition's supply gate and, from release 1.1, the gates of the register groups at
both levels), holds the isolation off and ``cmb_pwr_en`` high, so the partition's scan
chains reach the ports through the clamps.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - ingress and a write-back on one burst buffer
     - cannot meet: each buffer has one owner at a time, and ingress only receives into a
       buffer that no burst holds
   * - two combining commands on the partition
     - cannot meet: the scheduler issues a command only after the previous one is done;
       inside a command each bank word is read and then written, one access a cycle
   * - AXI4-Lite write and read of one register
     - the read returns the value before the write
   * - ``SCHED[c]`` write while bursts of context *c* are in flight
     - a burst decided before the write applies (section Repetition combining) completes
       with the entry it was decided with. The valid bit ends cleared, so the rest of the
       block is equalized alone.
   * - power-down request during a block
     - the command in flight completes; later repetitions of the block are equalized
       alone and counted in ``CMB_OFF_BURSTS``; a block whose repetition 0 came while the
       domain was off has no valid context after power-up, so its later repetitions are
       equalized alone and counted in ``INVALID_CONTEXT``
   * - power-good falls during a command
     - the command is cut, its burst dropped and counted; no unknown value leaves the
       partition because its outputs are clamped
   * - a counter write and an event of the same counter at one ``clk`` edge
     - In release 1.1 the write is ignored. In release 1.2 the clear acts first and the
       event is counted after it, so the counter ends at 1, with no event lost and none
       counted twice.
   * - a read and a write of one counter accepted in the same ``aclk`` cycle (release
       1.2)
     - the read returns the count just before the clear. The clear acts at the ``clk``
       edge at which the read data is taken, so the pair reads and restarts the counter
       with no event lost or counted twice.
   * - a counter read accepted in a later ``aclk`` cycle than the counter's write (release
       1.2)
     - the read returns the cleared value plus the events counted since the clear
   * - writes to two different counters in consecutive write transactions (release 1.2)
     - each write clears its own counter only
   * - a counter write while ``rst_n`` or ``aresetn`` is low (release 1.2)
     - ``rst_n`` clears every counter anyway. While ``aresetn`` is low the slave accepts
       nothing, so no clear is made. A write accepted before ``aresetn`` falls clears its
       counter or nothing, never another counter.

What was run
------------

Every port and register above, and each outcome in the table, is exercised by the
top-level testbench against the reference model (its runs are listed in *Testbench runs*),
in sign-off's ``bench`` and ``gatesim`` groups at both levels in run 42 (``make signoff``
at b2c7ebc, release 1.1), on the RTL and on the synthesized and final netlists, as in run
27 for release 1.0 (a5ce133). Release 1.1 changes no port, register or cycle at the
ports: every bench run gives the same value on every output port at every clock edge on
the RTL of both releases (``make compare-release``, run 42). Power control is also run on
both levels' final netlists by the sequencing simulation of runs 27 and 42. Not run: scan
capture (``test_mode`` 1, ``scan_en`` 0), which no bench or sign-off mode covers, and any
bench on the hand-off views.

The bench's extra run ``+test=staging_fields`` writes ``CONTROL`` and asserts ``aresetn``
after bursts have started staging and before their output, alone, behind another burst and
in a combined block. Release 1.2 is checked by its own version of the testbench, whose
register run (``+test=registers``) ends with the counter clears: the strobes that clear and
those that do not, pairs of a read and a write in one cycle, trains of such pairs while
each counter counts, and ``aresetn`` and ``rst_n`` swept over a counter write (*Testbench
runs* of release 1.2, section Counter clears). Each run must give release 1.1's value on
every output port at every clock edge up to its first read of ``ID``, write to a counter or
change of ``soft_shift`` after its first beat (``make compare-eco``, see *Camogli-EQ plan*,
section Comparison with release 1.1). Release 1.2's sign-off runs the bench on its RTL
and on both netlists, and counts the extra run in coverage and mutants on its RTL (run 50).
