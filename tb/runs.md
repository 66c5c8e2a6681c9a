# Testbench runs

The top-level testbench `tb/camogli_eq_tb.sv` plays the script of one run from `tests/cases/`
(written by `tests/gen_cases.py` from the reference model) and checks every output burst
bit-exact against the model, in order. Counters are read back and compared with the model
after each step. Where timing is free to decide the outcome (a power change or a schedule
write racing a block), the model lists every allowed outcome and the run must match one of
them. Each run takes `+period_ns`; `aclk` runs at twice that period with aligned rising
edges. `tb/run_bench.sh` builds the bench once and runs the list below. Sign-off takes twelve
runs at most, so `staging_fields` stands outside `design.json`'s list, as an extra bench of
the top's sign-off configuration that coverage and mutants count, and `tb/run_bench.sh` runs
it after the list.

| run | what it covers | design review |
|---|---|---|
| `+test=workload` | peak load: 144 bursts over seven frames in which all 24 contexts combine two-repetition blocks, even contexts opening their blocks in even frames and odd ones in odd frames, so that first and last repetitions alternate and every second burst is equalized (72 outputs); source and sink never idle; prints `FIGURE burst_cycles`, `steady_start_ns` and `steady_end_ns` over the steady state; power workload | |
| `+test=single` | single bursts with every TSC, soft_shift 0 to 15, SNR 0 to 40 dB with interferers, zero, full-scale and rail-to-rail samples, lengths 1 to 520 beats (overlong counted), TUSER taken from the first beat, R = 1 contexts, r >= R, domain off | |
| `+test=combine` | blocks of 4 and 16 on a dispersive channel against one burst at the combined SNR (hard decisions and soft magnitude), a full-scale 16-repetition block at 45 degree rotations, two blocks back to back in one context, full-scale noise summed 16 times with shift 0, interleaved contexts of one timeslot, R = 2 and 3, shift other than log2 R; blocks at 0 dB whose correlation is exactly zero (repetition 0 all zero, repetition 0 on antenna 0 alone against repetition 1 on antenna 1 alone, a later repetition all zero), so a phase other than 0 for the zero vector changes soft bits | DR1, DR2, DR12 |
| `+test=midblock` | repetitions 0 and 1 while off, then on; power-up racing a block (every outcome); schedule rewrite and move in mid-block; schedule write racing a block | DR3 |
| `+test=resets` | `rst_n` alone and `aresetn` alone in mid-accumulation, mid-write-back and with both streams mid-burst, then a burst or a register access in the first cycle after each reset | DR4 |
| `+test=reset_length +seed=1`, `+seed=2` | both resets at 8 clk cycles, alone and together, after random traffic; register and reset values after each; reset asserted in each cycle of a register write and of a counter read | |
| `+test=drain` | a power-off request in every clk cycle of a combining command (window measured through `STATUS[4]`); the outcome switches once from equalized alone to combined; a block afterwards | DR5 |
| `+test=power` | off, on, off; off then on at once and on then off at once; power-good glitch while on and idle, while powering up, during an accumulation and during a write-back; a power-down request during an accumulation; a slower rail; every power-up follows a power-good low | DR7 |
| `+test=backpressure` | random `m_axis_tready`, a 15,000-cycle stall of the sink, input gaps, slow AXI4-Lite response ready, single and combined bursts | |
| `+test=registers` | reset values, every RW field in all AW/W orders and byte strobes, read-only and unmapped addresses, a write and a read of one register at once, `CONTROL.enable`; `test_mode` with `scan_en` low while on: registers reachable with `aresetn` high, `s_axis_tready` low one `clk` edge after `rst_n` falls and a waiting `RVALID` dropped one `aclk` edge after `aresetn` falls, then a reset of both domains and a burst | |
| `+test=latency` | the cycle of the first beat of every burst accepted and sent, against the RTL's own timing: a single burst and a block of three repetitions (FIRST, ADD, LAST) with the block idle before each, then two blocks and two single bursts back to back, so that the end of each command decides when a burst buffer is free again | |
| `+test=staging_fields` | `CONTROL` writes and an `aresetn` between a burst's start of staging and the trellis taking its header: a write 40 cycles after a lone burst starts staging and one 40 cycles before its header; a write between the staging of two bursts back to back and one in the long window of a burst waiting behind another; an `aresetn` after a second burst is received and before it starts staging, then byte 0 alone enabling the block again; a block of two with a write between its repetitions, each repetition with its own TSC, and another write after the last one has started staging | |

Only `latency` checks timing to the cycle. The model has no timing, so its expected cycles
were read from the RTL's simulation and stand as a table in the generator. Any change of
one cycle in ingress, staging, a combining command, the solver or the mac fails it, and a
deliberate timing change must update the table. It passes on both levels' synthesized
and final netlists too, from every start that gate simulation uses
(`signoff run --only bench,gatesim,coverage` at commit 0da7bbb).

The workload's steady state runs from the TLAST of the last burst of the first full frame
to that of the last full frame (four frames, 96 bursts). The bench prints its ends in ns of
simulation time, and both sign-off configurations average power over that window by
FIGURE name, so reset, power-up and the draining tail are left out. Sign-off simulates
`clk` at the SDC's 8.333 ns. On RTL the window is 265,346 to 1,186,003 ns, and
`burst_cycles` over it is 1,151 (`tb/run_bench.sh` on RTL).

Each pair of repetitions keeps ingress, staging and the combiner busy for about 2,300
cycles, longer than the mac's 1,890 or so, so the front end binds in this run. A temporary
monitor (not part of the bench) saw the mac busy in 81% of the window's cycles and the
combining command in 71%, against 98% and 17% in the earlier workload of single bursts
and blocks. Power on `VDD` may therefore come out below that of a mac-bound stream.
For the same reason `burst_cycles` from this run is not the worst case of throughput.
A stream of single bursts, all equalized, took 1,893 cycles a burst in the same
monitor, which the bench does not measure.

DR6 (scan shift) is covered by the scan simulation and DR8 to DR11 by the flow and sign-off
checks, not by this testbench.

The bench plays the board's load switch: `cmb_pwr_good` rises 37 clk cycles after
`cmb_pwr_en` has risen and falls 13 cycles after it has dropped (160 and 60 for the slower
rail), 0.3 of a clk period away from the clock edges. An enable pulse shorter than the
fall time leaves the rail up. Checks that hold in every run: no unknown output after reset; `s_axis_tready` and
`m_axis_tvalid` low from the third cycle of `rst_n` and `s_axis_tready` for two cycles after
it; AXI4-Lite ready and valid low in `aresetn` after the synchronizer; `cmb_pwr_en` low in
`rst_n`, except that `test_mode` holds `cmb_pwr_en` high and lets `s_axis_tready` rise at once after `rst_n`; power states polled in their order; output beats held while stalled, `tlast` on beat 29, one TUSER a burst.

Run one entry by hand with `build/bench/obj/camogli_eq_tb +test=power +period_ns=8.333`
after `tb/run_bench.sh` has built it; `+trace` prints the power pins and the random
register writes of `reset_length`.

## Fields taken at staging

A burst takes `tsc` and `soft_shift` at the `clk` edge at which it starts staging, so a
`CONTROL` write or an `aresetn` after that edge acts only from the next burst. The
`staging_fields` run checks every burst bit-exact against the model with the fields it
should have: those in force when it started staging, the reset values (TSC 0, soft_shift 2)
for a burst received before an `aresetn` but staged after it, and for a combined block the
soft_shift of its last repetition.

The model has no timing, so the generator models the bursts in the order in which they
start staging and places each register change by the RTL's cycles, counted from a burst's
TLAST. A burst that finds the block idle starts staging 18 cycles after its TLAST and the
trellis takes its header at 624; a burst right behind another starts at 102 and reaches the
trellis at 2,365; the last repetition of a block of two starts at 18 and reaches it at 1,996.
Every change lands at least 30 cycles from both ends of its window, 39 at the closest, so
that no outcome hangs on one cycle. The run does not check these cycles itself. A pipeline
change that moves them would most likely also move first beats that `latency` checks to the
cycle, and the windows should then be measured again. The generator also checks that each
burst's output would change under the soft_shift on the other side of the change, because
at these bursts' levels a small soft_shift clips every soft bit at 127, and two such values
give the same output.

With `soft_shift` taken when the trellis takes the header instead of when staging starts,
the run fails on one output of each step, and every other run still passes:

```
ERROR 24331000 cycle 2920: output 0 differs from the model
ERROR 64501000 cycle 7740: output 2 differs from the model
ERROR 104671000 cycle 12560: output 4 differs from the model
ERROR 160617000 cycle 19273: output 7 differs from the model
ERROR 200845000 cycle 24100: output 9 differs from the model
ERROR 271134000 cycle 32534: output 12 differs from the model
14 outputs checked against the model
BENCH FAIL 24 errors
```

Each output also reports its first three differing beats. On the RTL as it stands the run
gives `14 outputs checked against the model` and `BENCH PASS` in about 34,700 `clk` cycles,
under half a second.

## Mutants no port test reaches

Each survivor below was made again by hand in a copy of the RTL and run through the whole
list, and every run passed. None of them changes anything that RTL simulation can show at
the ports, for the reasons given. The partition is judged with this same bench, so its
ports are driven only by the link at the top.

Top level:

- The lost resets of `u_cmb.command_shift` and `u_cmb.u_accumulate.add_write`. The shift is
  copied from the schedule entry whenever a command is issued and used only by that
  command's write-back, so its reset value is never read. A stray bank write from the
  strobe can only fall right after a partition reset, while every valid bit is clear, and
  repetition 0 rewrites a context's words before any later repetition reads them.
- The clamp enable stuck at 1 on one partition output (`g_clamp[9]`, `rd_data[7]`). While
  the outputs are isolated the partition is either held in reset or idle with no command in
  flight. The link registers `rd_data` every cycle but uses it only with `rd_valid`, whose
  clamp works, and RTL simulation keeps an unpowered partition's registers at their last
  values instead of unknown. The bench may not reach inside the design to make them
  unknown, so no run here can show the open clamp. The sequencing simulation does, since
  it makes the partition unknown while VDD_CMB is off: with this one clamp held open in the
  final netlist, `make seq-sim-bad` fails on `u_link/returned_data[7]` going unknown.
- `count != 0` stuck at 1 in the pop of the partition's sample queue (`u_cmb.u_operand`). The
  link feeds sample words at a pace fixed inside the block, because it alone owns the burst
  buffer during a command. A temporary monitor (not part of the bench) saw at least one word
  queued at every one of the 170 sample loads of every addition and write-back in all runs,
  and every addition took 676 cycles and every last repetition 896, with or without an
  input burst arriving or the sink stalled during the command. No port traffic empties
  the queue early.
- `u_scheduler.hit_q` never reset (control). It takes the registered lookup on every clock
  edge, also while `rst_n` is low, and is read only for a burst in the decide state, which
  no buffer reaches until a whole burst has been received after the reset.
- The `if (start)` match inverted in the logic of `u_solver.busy` (control). With it `busy`
  never rises, because `start` only comes while the solver is idle. The scheduler raises
  `solver_start` on the same edge that moves the burst's buffer to its solving state, and
  the buffer leaves that state on the edge after `solver_done`, which the solver raises on
  the edge that clears `busy`. So `busy` is high only while a buffer is solving, when
  `solver_go` is low anyway, and `start && !busy` equals `start`. Both blocks take the same
  reset (`clk_rst_n`).

Partition:

- The write of `entry[2]` in `u_operand` stuck on, so that it takes `word` every cycle
  (sign-off calls it bit 1 of `entry[count_after_pop] <= push_data`, since Yosys numbers the
  select from the top). `entry[2]` is read only while three words are queued, and it then
  holds the last word pushed. `word` is the registered `wr_data`, which the link changes
  only with `wr_valid`, and in the covariance and sample phases of an ADD or LAST every
  `wr_valid` is a push. With three words queued none is in flight (requests stop at three
  queued or in flight), so no word arrives before a pop, and a push in the cycle of a pop
  writes `entry[2]` anyway. Outside those phases the queue is empty, since all 170 requested
  words are loaded before the command drains. A temporary monitor saw the queue full for up
  to 6,004 cycles of a run, and never a word other than `entry[2]` on the port while full.
- `u_control.op[0]` stuck at 0 in `op == OP_LAST`. It differs only for op 3, which the top
  never sends: the scheduler issues FIRST, ADD or LAST and the link passes the code on. The
  interface gives op 3 no meaning, so a bench of the partition alone that sent it would
  test an undefined code.

Bit 0 of the constant in `count == 5'd1` inverted in the logic of `u_control.done_next`
raises `rd_done` one cycle early, and the block then frees a burst buffer one cycle early.
The functional runs let that through, and the `latency` run fails on it (input 6 accepted
at cycle 11,737 instead of 11,738).

With `latency` in the list, `signoff run --only mutants` at commit c691e76 gave the scores
below (not a whole sign-off run). The survivors are the ones listed above.

| level | all modules | control logic |
|---|---|---|
| top | 86.7% (26 of 30) | 90% (18 of 20) |
| partition | 93.3% (28 of 30) | 100% (20 of 20), was 95% |

### Release 1.1

The sign-off mutant group on release 1.1's RTL left five survivors at each level. Four of
them are release 1.0's survivors listed above, namely the open clamp on `g_clamp[9]`, the
lost reset of `u_scheduler.hit_q`, the write of `entry[2]` stuck on and `op[0]` in
`op == OP_LAST`. Each of the other six was made again by hand in a copy of the RTL and
the whole list ran, and every run passed. `scripts/compare_releases.sh` found every port the
same as with release 1.0's RTL at every edge of all 12 runs, for each of the six.

Sign-off draws its mutants and judges equivalence anew in each run. In release 1.1's
signing run (run 42, `make signoff` at b2c7ebc) the survivors were five at each level, each
one listed here: at the top `u_staging.residual`, `g_clamp[9]`, bit 5 of `dropped`,
`hit_q` and `sum_valid` in lane 2's gate enable (93.3%, and 85% of the control draw); in
the partition `entry[2]`, `rd_q` of banks 1 and 6, `op[0]` and `angle_start` (90% and 90%).

Top level:

- The lost reset of `u_staging.residual`. The register loads the saturated residual on every
  `close` of the residual pass, and the covariance unit uses it only in the ten product
  slots that `residual_valid`, set on the same edge, starts. The slot, operand, product and
  ring registers all have their resets, and the ring adds a product only with
  `product_valid`, so nothing is summed from `residual` before the first close after a
  reset. From that close on the register holds the same word with or without its reset.
- Bit 5 of `u_scheduler.dropped` stuck at 0 (control). The bit needs 32 dropped bursts after
  a reset, one for each combining command that an abrupt off cuts. Only `power` cuts any,
  two of them, and it reads `DROPPED` as 2, so no run gets near 32. A bench that counts this
  bit has to cut 32 commands, and the project's has none. It is listed as a gap of the runs,
  not as an equivalent mutant.
- `sum_valid` inverted in the enable of lane 2's clock gate in `u_mac` (control). The lane's
  clock then stops on the second edge past its last issue and runs instead after every cycle
  in which nothing is issued or held in the operand and sum stages. Each of those edges sees
  a zero multiplier in the lane's operand stage. A multiplier other than zero is loaded only
  on the edge after an issue, and the edge that adds its product is clocked either way,
  since `operand_valid` is then high. An edge after a cycle without issue loads `operand_b`
  as zero. A zero multiplier gives zero in every Booth row and negate bit, whatever
  `operand_a` holds, so such an edge only turns `acc_sum` and `acc_carry` into another
  carry-save pair with the same sum modulo 2^30. Release 1.0 clocked the lanes on every
  edge, so it re-encoded the pair on every idle edge as the mutant does. Every reader of the
  lane takes the sum of the pair, the whitening scale through `u_resolve` and the matched
  filter through `u_filter` and `u_filter_resolve` modulo 2^28, so `y` and the filter total
  are the same whenever they load.

Partition:

- `rd_q` stuck at 1 in the wrapper of sample bank 1 (`g_bank[1]`), and of bank 6 in the
  control draw. The stuck request opens the bank's read stage on every edge, and through
  `bank_rd_q2` its near register one edge later. The macro changes `A_DOUT` only on a read,
  since it holds its output between accesses and on writes (`A_REN` is `!we`), so the extra
  loads take the word that is already there. After the bank's first read both stages hold
  the last word read, one and two edges after the macro, as they do with the gates. Before
  that first read after a partition reset they hold the macro's old output instead of zero.
  `read_data` takes `bank_near` only in the sample phase of an ADD or LAST, at `slot_load`,
  one four-cycle frame after the read of that same word in the same command, so the old word
  never gets there.
- `angle_start` stuck at 1 as the condition of the zero-vector test, in the logic of
  `u_angle.theta` (control). `theta` then also clears in idle whenever `x` and `y` are both
  zero. It is read only in `COSINE` and `SINE`, through the table, and every way into
  `COSINE` writes it on the edge before, with the rounded `z` in `ROUND` or with 0 on a
  start with a zero vector, which the mutant writes too. A clear in idle is always
  overwritten before the next read.

## Release comparison

`make compare-release` checks that the working tree's RTL behaves as release 1.1's
(b2c7ebc, or the commit that `COMPARE_REFERENCE` names) at the ports. It builds this bench
twice, on the RTL of the reference commit (its file list from that commit's `design.json`)
and on the working tree's, with `tb/port_trace.sv` bound into `camogli_eq`. Both builds take
the options of `tb/run_bench.sh`, one simulation thread and `+verilator+seed+1`. Every run of
the list is played on both, and the value of every port at every rising edge of `clk` and
`aclk`, as a flop outside the block would take it, is compared line by line up to the
run's cut: the first `aclk` edge that changes `CONTROL.soft_shift`, by a write or by
`aresetn`, after `s_axis` has taken a beat. Release 1.1 takes `soft_shift` when the trellis
takes a burst's header, so such a change may scale a burst that was already staging. Up to
the cut the traces must be the same, and both builds must end every run with `BENCH PASS`;
a run that cannot build or run, or a trace cut short, fails it. Release 1.2's patched copy
is compared the same way by `make compare-eco`, each side with its own bench and cases,
and its cut also falls at the first read of `ID` or write to a counter.

`make compare-release-bad` shows it failing on `tests/cases/compare_late.sed`, which opens
the trellis's bias gate one `clk` edge late: every run then fails, most of them on
`m_axis_tdata` before any cut. If a change rewrites the line the sed matches, the sed
changes nothing, the target fails, and the sed needs another line.

The comparison is stricter than the bench. With the partition held in reset one `aclk`
cycle longer at power-up (`RESET_CYCLES` of 9), all 12 runs still give `BENCH PASS`, and
the comparison differs in all of them, mostly on a `STATUS` read.

What it cannot see:
- state that does not reach a port in these 12 runs, such as a counter that is wrong
  between two reads, or anything only scan shift would bring out, since no run shifts;
- differences within a cycle: the trace takes each port once an edge, so a glitch or a
  change that settles before the next edge is not in it, and the clock gates' own timing
  is for timing analysis and gate simulation;
- unknowns: Verilator is two-state, so an X that four-state simulation would carry to a
  port is a 0 or a 1 here. Registers without a reset start from values drawn from the
  seed and the register's name, the same in both builds while the name stays; a renamed
  one starts from another value, which shows as a difference only if it reaches a port.
  The reset X simulation (`make xprop`) is the check for unknowns.
