--- a/rtl/camogli_eq.sv
+++ b/rtl/camogli_eq.sv
@@ -135,6 +135,7 @@
   logic [15:0]      dropped;
   logic [15:0]      overlong;
   logic [15:0]      abrupt_offs;
+  logic [7:0]       counter_clear;
 
   eq_regs u_regs (
     .aclk(aclk),
@@ -177,7 +178,8 @@
     .invalid_context(invalid_context),
     .dropped(dropped),
     .overlong(overlong),
-    .abrupt_offs(abrupt_offs)
+    .abrupt_offs(abrupt_offs),
+    .counter_clear(counter_clear)
   );
 
   // power sequencer
@@ -275,7 +277,8 @@
     .invalid_context(invalid_context),
     .dropped(dropped),
     .overlong(overlong),
-    .abrupt_offs(abrupt_offs)
+    .abrupt_offs(abrupt_offs),
+    .counter_clear(counter_clear)
   );
 
   // burst buffers, clients 0 ingress, 1 staging, 2 link, 3 mac
--- a/rtl/eq_regs.sv
+++ b/rtl/eq_regs.sv
@@ -53,10 +53,12 @@
   input  logic [15:0]      invalid_context,
   input  logic [15:0]      dropped,
   input  logic [15:0]      overlong,
-  input  logic [15:0]      abrupt_offs
+  input  logic [15:0]      abrupt_offs,
+  // a write to each counter, BURSTS_IN first, that enables byte 0 or byte 1
+  output logic [7:0]       counter_clear
 );
 
-  localparam logic [31:0] ID_VALUE = 32'hCA0E_0100;
+  localparam logic [31:0] ID_VALUE = 32'hCA0E_0102;
 
   localparam logic [9:0] ADDR_ID = 10'h000;
   localparam logic [9:0] ADDR_CONTROL = 10'h001;
@@ -248,6 +250,19 @@
     end
   end
 
+  // Counter writes. A write that enables byte 0 or byte 1 (the counter's field) clears the whole
+  // counter, whatever its data. The decode stands for the aclk cycle of do_write; the counters act on
+  // it at that cycle's second clk edge (eq_scheduler).
+  logic counter_strobe;
+
+  assign counter_strobe = write_mask[0] || write_mask[8];
+
+  always_comb begin
+    for (int c = 0; c < 8; c++) begin
+      counter_clear[c] = do_write && write_word == ADDR_BURSTS_IN + 10'(c) && counter_strobe;
+    end
+  end
+
   // read mux
   always_comb begin
     read_value = '0;
--- a/rtl/eq_scheduler.sv
+++ b/rtl/eq_scheduler.sv
@@ -14,6 +14,7 @@
   input  logic [23:0][3:0] sched_reps_m1,
   input  logic [23:0][3:0] sched_shift,
   input  logic [23:0]      sched_write,
+  input  logic [7:0]       counter_clear,
   input  logic [3:0]       soft_shift,
 
   // power sequencer (aclk)
@@ -565,13 +566,30 @@
     end
   end
 
+  // Counter writes. counter_clear (aclk) stands for one aclk cycle, which spans two clk edges. A
+  // counter clears at the second, the aclk edge at which the register file takes the read data of the
+  // same cycle, so that a read and a write in one aclk cycle read the count just before the clear.
+  // An event at that edge is counted after the clear.
+  logic       clear_seen;
+  logic [7:0] clear_now;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_seen <= 1'b0;
+    end else begin
+      clear_seen <= |counter_clear;
+    end
+  end
+
+  assign clear_now = counter_clear & {8{clear_seen}};
+
   // counters
   logic counter_clk;
 
   eq_clock_gate u_counter_gate (
     .clk(clk),
     .enable(add_bursts_in || add_out || add_combined || add_cmb_off || add_invalid || add_dropped
-            || add_overlong || add_abrupt),
+            || add_overlong || add_abrupt || |clear_now),
     .test_enable(test_mode),
     .gclk(counter_clk)
   );
@@ -587,14 +605,14 @@
       overlong <= '0;
       abrupt_offs <= '0;
     end else begin
-      bursts_in <= bursts_in + 16'(add_bursts_in);
-      bursts_out <= bursts_out + 16'(add_out);
-      blocks_combined <= blocks_combined + 16'(add_combined);
-      cmb_off_bursts <= cmb_off_bursts + 16'(add_cmb_off);
-      invalid_context <= invalid_context + 16'(add_invalid);
-      dropped <= dropped + 16'(add_dropped);
-      overlong <= overlong + 16'(add_overlong);
-      abrupt_offs <= abrupt_offs + 16'(add_abrupt);
+      bursts_in <= (clear_now[0] ? 16'd0 : bursts_in) + 16'(add_bursts_in);
+      bursts_out <= (clear_now[1] ? 16'd0 : bursts_out) + 16'(add_out);
+      blocks_combined <= (clear_now[2] ? 16'd0 : blocks_combined) + 16'(add_combined);
+      cmb_off_bursts <= (clear_now[3] ? 16'd0 : cmb_off_bursts) + 16'(add_cmb_off);
+      invalid_context <= (clear_now[4] ? 16'd0 : invalid_context) + 16'(add_invalid);
+      dropped <= (clear_now[5] ? 16'd0 : dropped) + 16'(add_dropped);
+      overlong <= (clear_now[6] ? 16'd0 : overlong) + 16'(add_overlong);
+      abrupt_offs <= (clear_now[7] ? 16'd0 : abrupt_offs) + 16'(add_abrupt);
     end
   end
 
