--- a/tb/camogli_eq_tb.sv
+++ b/tb/camogli_eq_tb.sv
@@ -17,7 +17,7 @@
   localparam logic [11:0] BURSTS_OUT = 12'h014;
   localparam logic [11:0] CMB_OFF_BURSTS = 12'h01C;
   localparam logic [11:0] SCHED = 12'h100;
-  localparam logic [31:0] ID_VALUE = 32'hCA0E_0100;
+  localparam logic [31:0] ID_VALUE = 32'hCA0E_0102;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0200;
 
   localparam logic [2:0] STATE_OFF = 3'd0;
@@ -64,6 +64,10 @@
   localparam logic [7:0] OP_TEST_MODE = 8'h29;
   localparam logic [7:0] OP_TIMING_BEGIN = 8'h2A;
   localparam logic [7:0] OP_TIMING_END = 8'h2B;
+  localparam logic [7:0] OP_WRITE_READ_AT = 8'h2C;
+  localparam logic [7:0] OP_TRAIN_BEGIN = 8'h2D;
+  localparam logic [7:0] OP_TRAIN_END = 8'h2E;
+  localparam logic [7:0] OP_CLEAR_RESET_SWEEP = 8'h2F;
   localparam logic [7:0] OP_END = 8'h25;
 
   // clocks
@@ -704,6 +708,20 @@
     post_action(post);
   endtask
 
+  // Train: pairs of a read and a write of one counter, both accepted in the same aclk cycle, back
+  // to back in the background while the script makes events. The script must not use the
+  // register port until the train ends.
+  bit train_on = 1'b0;
+  bit train_stop = 1'b0;
+  int train_index = 0;
+  logic [3:0] train_strobes = 4'hF;
+  logic [15:0] train_before = '0;
+  logic [15:0] train_sum = '0;
+  int train_pairs = 0;
+  int train_gap = 6;
+  longint train_last_edge = 0;
+  int train_gaps_off = 0;
+
   // command windows measured through STATUS[4], in cycles after the burst's TLAST
   longint window_start [0:3];
   longint window_length [0:3];
@@ -756,13 +774,15 @@
     queue_burst(id, 0, 0, 2'b00);
     wait_source_idle();
     target = tlast_cycle + window_start[slot] + (window_length[slot] * fraction) / 256;
+    // A counter train holds the register port, so STATUS is not polled then. A missed command
+    // still shows in the counters and outputs.
     busy = 1'b0;
-    while (cycle < target - 20) begin
+    while (!train_on && cycle < target - 20) begin
       reg_read(STATUS, data);
       busy |= data[4];
     end
     wait_until(target);
-    if (!busy)
+    if (!busy && !train_on)
       fail("no combining command in flight at the planned point");
     $display("cycle %0d: %0d cycles after TLAST, inside command window %0d", cycle, cycle - tlast_cycle, slot);
   endtask
@@ -1202,9 +1222,23 @@
   endtask
 
   // files
+
+  // The cases are read from tests/cases/ beside this file's tb/. Sign-off runs the bench from the
+  // project's root and names this file by its full path, so an ECO's patched copy must not take the
+  // root's own cases. A relative name means that the run starts in the bench's tree.
+  function automatic string cases_folder();
+    string here;
+    string tail;
+    here = `__FILE__;
+    tail = "tb/camogli_eq_tb.sv";
+    if (here.len() > tail.len() && here[0] == "/" && here.substr(here.len() - tail.len(), here.len() - 1) == tail)
+      return {here.substr(0, here.len() - tail.len() - 1), "tests/cases"};
+    return "tests/cases";
+  endfunction
+
   task automatic load(input string kind, output bit ok);
     string path;
-    path = $sformatf("tests/cases/%s.%s.hex", test_name, kind);
+    path = $sformatf("%s/%s.%s.hex", cases_folder(), test_name, kind);
     ok = 1'b0;
     if (kind == "script") begin
       script_mem[0] = '0;
@@ -1257,6 +1291,173 @@
     $display("FIGURE steady_end_ns %0d", longint'(steady_end_ns));
   endtask
 
+  // counter clears
+  function automatic logic [11:0] counter_address(int index);
+    return 12'h010 + 12'(4 * index);
+  endfunction
+
+  // A write and a read of one register offered at once, except that the read waits delay aclk
+  // cycles after the write (the write waits when delay is negative).
+  task automatic write_read_at(input logic [11:0] addr, input logic [31:0] value, input logic [3:0] strb,
+                               input int delay, input logic [31:0] expected);
+    bit write_ok;
+    bit read_ok;
+    logic [31:0] data;
+    wait_aclk_edge();
+    fork
+      begin
+        repeat (delay < 0 ? -delay : 0) u_axil.step();
+        u_axil.write(addr, value, strb, 0, write_ok);
+      end
+      begin
+        repeat (delay > 0 ? delay : 0) u_axil.step();
+        u_axil.read(addr, data, read_ok);
+      end
+    join
+    if (!write_ok || !read_ok) begin
+      fail($sformatf("write and read of 0x%03h did not complete", addr));
+    end else if (u_axil.aw_edge != u_axil.w_edge || u_axil.ar_edge - u_axil.aw_edge != longint'(delay)) begin
+      fail($sformatf("read of 0x%03h accepted %0d aclk cycles after its write, planned %0d", addr,
+                     u_axil.ar_edge - u_axil.aw_edge, delay));
+    end else if (data !== expected) begin
+      fail($sformatf("read of 0x%03h %0d aclk cycles after a write with strobes %b: got 0x%08h, expected 0x%08h",
+                     addr, delay, strb, data, expected));
+    end
+  endtask
+
+  task automatic train_loop();
+    while (!train_stop) begin
+      bit write_ok;
+      bit read_ok;
+      logic [31:0] data;
+      fork
+        u_axil.write(counter_address(train_index), next_random(), train_strobes, 0, write_ok);
+        u_axil.read(counter_address(train_index), data, read_ok);
+      join
+      if (!write_ok || !read_ok || u_axil.aw_edge != u_axil.w_edge || u_axil.ar_edge != u_axil.aw_edge) begin
+        fail($sformatf("%s: read and write not accepted in one aclk cycle", counter_name(train_index)));
+        break;
+      end
+      if (train_pairs > 0 && 2 * (u_axil.ar_edge - train_last_edge) != longint'(train_gap))
+        train_gaps_off++;
+      train_last_edge = u_axil.ar_edge;
+      train_sum += data[15:0];
+      train_pairs++;
+    end
+    train_on = 1'b0;
+  endtask
+
+  // The script's events follow shift clk cycles after the train starts. The phases cover every
+  // clear edge only while the pairs keep the gap the script was written for.
+  task automatic train_begin(input int index, input logic [3:0] strobes, input int shift, input int gap);
+    logic [31:0] data;
+    reg_read(counter_address(index), data);
+    train_index = index;
+    train_strobes = strobes;
+    train_gap = gap;
+    train_before = data[15:0];
+    train_sum = '0;
+    train_pairs = 0;
+    train_gaps_off = 0;
+    train_stop = 1'b0;
+    train_on = 1'b1;
+    wait_aclk_edge();
+    fork
+      train_loop();
+    join_none
+    repeat (shift) @(negedge clk);
+  endtask
+
+  // Every event lands in exactly one read of the train or in the value left after it.
+  task automatic train_end(input logic [15:0] events, input int quiet_cycles);
+    logic [31:0] data;
+    logic [15:0] counted;
+    repeat (quiet_cycles) @(negedge clk);
+    train_stop = 1'b1;
+    while (train_on)
+      @(negedge clk);
+    reg_read(counter_address(train_index), data);
+    counted = train_sum + data[15:0] - train_before;
+    if (counted != events)
+      fail($sformatf("%s: %0d events over %0d read-and-clear pairs (reads %0d, %0d before, %0d left), model %0d",
+                     counter_name(train_index), counted, train_pairs, train_sum, train_before, data[15:0], events));
+    if (train_gaps_off != 0)
+      fail($sformatf("%s: %0d of %0d read-and-clear pairs not %0d clk cycles after the one before",
+                     counter_name(train_index), train_gaps_off, train_pairs, train_gap));
+    $display("cycle %0d: %s, %0d read-and-clear pairs, %0d events, %0d of them left after the last pair", cycle,
+             counter_name(train_index), train_pairs, counted, data[15:0]);
+  endtask
+
+  // A reset asserted in each of 14 clk cycles around a write of BURSTS_IN or BURSTS_OUT, from six
+  // cycles before the write offers its address and data. One burst raises the counters before
+  // each write, so that a clear shows.
+  task automatic clear_reset_sweep(input int which, input int burst_id, input int output_id, input logic [31:0] control,
+                                   input logic [127:0] deltas);
+    logic [15:0] prior [0:7];
+    logic [15:0] raised [0:7];
+    logic [15:0] result [0:7];
+    string outcomes;
+    string reset_name;
+    outcomes = "";
+    for (int k = 0; k < 14; k++) begin
+      int index;
+      longint edge_cycle;
+      longint mark;
+      bit accepted;
+      index = k % 2;
+      read_counters(prior);
+      queue_burst(burst_id, 0, 0, 2'b00);
+      expect_queue.push_back(output_id);
+      wait_source_idle();
+      wait_out(20000);
+      repeat (50) @(negedge clk);
+      read_counters(raised);
+      for (int i = 0; i < 8; i++)
+        if (raised[i] - prior[i] != deltas[16 * i +: 16])
+          fail($sformatf("%s: rose by %0d for one burst, model %0d", counter_name(i), raised[i] - prior[i],
+                         deltas[16 * i +: 16]));
+
+      repeat (4) @(negedge clk);
+      edge_cycle = cycle + 8 + ((cycle + 8) % 2 == 0 ? 1 : 0);
+      mark = u_axil.edge_count;
+      fork
+        begin
+          wait_until(edge_cycle);
+          u_axil.write(counter_address(index), next_random(), 4'hF, 0, sweep_ok);
+        end
+        sweep_reset(which, edge_cycle + k - 6);
+      join
+      repeat (12) @(negedge clk);
+      accepted = u_axil.aw_edge >= mark && u_axil.w_edge >= mark;
+      read_counters(result);
+      outcomes = {outcomes, !accepted ? "-" : result[index] != 16'h0 ? "k" : sweep_ok ? "C" : "c"};
+      if (which[0]) begin
+        if (which == 1 && !sweep_ok)
+          fail($sformatf("counter write abandoned by an rst_n alone, offset %0d", k - 6));
+        for (int i = 0; i < 8; i++)
+          if (result[i] != 16'h0)
+            fail($sformatf("%s: %0d after rst_n at offset %0d of a counter write", counter_name(i), result[i], k - 6));
+      end else begin
+        for (int i = 0; i < 8; i++) begin
+          if (i == index && sweep_ok && result[i] != 16'h0)
+            fail($sformatf("%s: %0d after a completed write, aresetn at offset %0d", counter_name(i), result[i],
+                           k - 6));
+          else if (i == index && accepted && result[i] != 16'h0 && result[i] != raised[i])
+            fail($sformatf("%s: %0d after a write cut by aresetn at offset %0d, neither 0 nor %0d", counter_name(i),
+                           result[i], k - 6, raised[i]));
+          else if ((i != index || !accepted) && result[i] != raised[i])
+            fail($sformatf("%s: %0d after aresetn at offset %0d of a write of %s, expected %0d unchanged",
+                           counter_name(i), result[i], k - 6, counter_name(index), raised[i]));
+        end
+        reg_write(CONTROL, control, 4'hF, 0);
+      end
+    end
+    // - not accepted, k accepted and kept, c accepted and cleared, C cleared and answered
+    reset_name = which == 1 ? "rst_n" : "aresetn";
+    $display("cycle %0d: %s asserted from 6 cycles before a counter write to 7 after, outcomes %s", cycle, reset_name,
+             outcomes);
+  endtask
+
   // script interpreter
   task automatic run_script();
     int pc;
@@ -1415,6 +1616,17 @@
         OP_TEST_MODE: test_mode_check(word[31:0]);
         OP_TIMING_BEGIN: timing_begin(int'(word[31:0]));
         OP_TIMING_END: timing_end(pc, int'(word[15:0]), int'(word[31:16]));
+        OP_WRITE_READ_AT: begin
+          write_read_at(word[43:32], word[31:0], word[47:44], int'($signed(word[55:48])), script_mem[pc][31:0]);
+          pc++;
+        end
+        OP_TRAIN_BEGIN: train_begin(int'(word[3:0]), word[11:8], int'(word[23:16]), int'(word[31:24]));
+        OP_TRAIN_END: train_end(word[15:0], int'(word[47:32]));
+        OP_CLEAR_RESET_SWEEP: begin
+          clear_reset_sweep(int'(word[1:0]), int'(word[31:16]), int'(word[47:32]), script_mem[pc][31:0],
+                            {script_mem[pc + 2], script_mem[pc + 1]});
+          pc += 3;
+        end
         OP_END: return;
         default: begin
           fail($sformatf("unknown script word 0x%016h", word));
@@ -1481,7 +1693,7 @@
       finish_run();
       forever @(negedge clk);
     end
-    $display("test %s, clk period %0.3f ns, seed %0d", test_name, period_ns, seed);
+    $display("test %s, clk period %0.3f ns, seed %0d, cases in %s", test_name, period_ns, seed, cases_folder());
 
     // power-on reset of both domains
     repeat (20) @(negedge clk);
--- a/tb/runs.md
+++ b/tb/runs.md
@@ -9,7 +9,9 @@
 edges. `tb/run_bench.sh` builds the bench once and runs the list below. Sign-off takes twelve
 runs at most, so `staging_fields` stands outside `design.json`'s list, as an extra bench of
 the top's sign-off configuration that coverage and mutants count, and `tb/run_bench.sh` runs
-it after the list.
+it after the list. Built from a full path, as sign-off builds it, the bench reads the cases beside its own
+`tb/`, so that an ECO's patched copy plays its own cases although sign-off runs it from the
+project's root.
 
 | run | what it covers | design review |
 |---|---|---|
@@ -22,11 +24,12 @@
 | `+test=drain` | a power-off request in every clk cycle of a combining command (window measured through `STATUS[4]`); the outcome switches once from equalized alone to combined; a block afterwards | DR5 |
 | `+test=power` | off, on, off; off then on at once and on then off at once; power-good glitch while on and idle, while powering up, during an accumulation and during a write-back; a power-down request during an accumulation; a slower rail; every power-up follows a power-good low | DR7 |
 | `+test=backpressure` | random `m_axis_tready`, a 15,000-cycle stall of the sink, input gaps, slow AXI4-Lite response ready, single and combined bursts | |
-| `+test=registers` | reset values, every RW field in all AW/W orders and byte strobes, read-only and unmapped addresses, a write and a read of one register at once, `CONTROL.enable`; `test_mode` with `scan_en` low while on: registers reachable with `aresetn` high, `s_axis_tready` low one `clk` edge after `rst_n` falls and a waiting `RVALID` dropped one `aclk` edge after `aresetn` falls, then a reset of both domains and a burst | |
+| `+test=registers` | reset values, every RW field in all AW/W orders and byte strobes, read-only and unmapped addresses, counters cleared by a write, a write and a read of one register at once, `CONTROL.enable`; `test_mode` with `scan_en` low while on: registers reachable with `aresetn` high, `s_axis_tready` low one `clk` edge after `rst_n` falls and a waiting `RVALID` dropped one `aclk` edge after `aresetn` falls, then a reset of both domains and a burst; then the counter clears below | |
 | `+test=latency` | the cycle of the first beat of every burst accepted and sent, against the RTL's own timing: a single burst and a block of three repetitions (FIRST, ADD, LAST) with the block idle before each, then two blocks and two single bursts back to back, so that the end of each command decides when a burst buffer is free again | |
 | `+test=staging_fields` | `CONTROL` writes and an `aresetn` between a burst's start of staging and the trellis taking its header: a write 40 cycles after a lone burst starts staging and one 40 cycles before its header; a write between the staging of two bursts back to back and one in the long window of a burst waiting behind another; an `aresetn` after a second burst is received and before it starts staging, then byte 0 alone enabling the block again; a block of two with a write between its repetitions, each repetition with its own TSC, and another write after the last one has started staging | |
 
-Only `latency` checks timing to the cycle. The model has no timing, so its expected cycles
+Apart from the counter clears at the register port, only `latency` checks timing to the
+cycle. The model has no timing, so its expected cycles
 were read from the RTL's simulation and stand as a table in the generator. Any change of
 one cycle in ingress, staging, a combining command, the solver or the mac fails it, and a
 deliberate timing change must update the table. It passes on both levels' synthesized
@@ -104,6 +107,38 @@
 gives `14 outputs checked against the model` and `BENCH PASS` in about 34,700 `clk` cycles,
 under half a second.
 
+## Counter clears
+
+Since release 1.2 a write to a counter clears it when it enables byte 0 or byte 1, whatever
+its data. The `registers` run ends with the tests of this, after its test-mode part, so
+its stimulus up to there is release 1.1's. Traffic first raises every counter with a
+combined block, the second repetition alone after it (invalid context), a 180-beat burst,
+a LAST whose write-back an abrupt off cuts, and a repetition while the domain is off.
+The run then checks the following against the model.
+
+| test | expected |
+|---|---|
+| strobes 0x0, 0x4, 0x8 and 0xC on each counter | no counter changes |
+| byte 0 alone, then byte 1 alone, on each counter, with data all zero, all one, half one or random | that counter reads 0, the others keep their values |
+| two counters in consecutive writes, in five strobe combinations | each write clears its own counter or nothing |
+| a read accepted in the same `aclk` cycle as the write, one cycle before it, and one or two cycles after it | the count before the clear, the count before, 0, 0 |
+| a train on each counter, six times | the reads plus the value left, less the value before, equal the model's events |
+| `aresetn`, then `rst_n`, asserted in each of 14 `clk` cycles from six before a counter write | `aresetn`: the written counter cleared if the write was answered, cleared or kept if it was only accepted, kept if it was not accepted, and every other counter kept; `rst_n`: every counter 0 and the write answered |
+
+A train is a stream of pairs, each a read and a write of one counter accepted in the same
+`aclk` cycle, every six `clk` cycles while bursts or power-good glitches make that
+counter's events. Where the clears fall among the events is up to the RTL's timing, but
+every event must land in exactly one read or in the value left at the end, and an event at
+the edge of a clear belongs to the next read. The train runs six times with the events
+shifted by one `clk` cycle against the pairs, so each event on an `aclk` edge meets a
+clear at that edge once. The bench fails a train whose pairs leave the six-cycle spacing,
+because the phases would then miss clear edges. The train holds the register port, so
+`GLITCH_IN_CMD` does not poll `STATUS` during one.
+
+The run takes about 430,000 `clk` cycles. With the clear moved to the first `clk` edge of
+the write's `aclk` cycle, `registers` fails on the reads in the write's cycle and on most
+trains, and every other run passes.
+
 ## Mutants no port test reaches
 
 Each survivor below was made again by hand in a copy of the RTL and run through the whole
