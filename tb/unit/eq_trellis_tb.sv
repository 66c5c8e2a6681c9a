// Unit testbench of eq_trellis and eq_egress against the reference model's beats.
`timescale 1ns / 1ps

module eq_trellis_tb;

  localparam int SAMPLES = 170;
  localparam int BEATS = 29;
  localparam int RECORD = 1 + SAMPLES + BEATS;
  localparam int MAX_WORDS = 1 + 500 * RECORD;
  localparam int MIN_BURSTS = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        hdr_valid = 1'b0;
  logic [95:0] hdr_s = '0;
  logic [15:0] hdr_tuser = '0;
  logic        hdr_ready;
  logic [3:0]  soft_shift = '0;
  logic        z_valid = 1'b0;
  logic [23:0] z_data = '0;
  logic        z_last = 1'b0;
  logic        z_ready;
  logic        out_valid;
  logic [31:0] out_data;
  logic [15:0] out_tuser;
  logic        out_last;
  logic        out_ready;
  logic        m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic [15:0] m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;

  logic [127:0] vectors [MAX_WORDS];
  int bursts;
  int errors = 0;
  int bursts_checked = 0;
  int ready_percent = 100;
  longint cycle = 0;
  longint overlap_cycles = 0;
  longint stall_cycles = 0;
  longint back_to_back = 0;
  logic  previous_fire = 1'b0;

  always #4 clk = ~clk;

  eq_trellis dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hdr_valid  (hdr_valid),
    .hdr_s      (hdr_s),
    .hdr_tuser  (hdr_tuser),
    .hdr_ready  (hdr_ready),
    .hdr_soft_shift (soft_shift),
    .z_valid    (z_valid),
    .z_data     (z_data),
    .z_last     (z_last),
    .z_ready    (z_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_tuser  (out_tuser),
    .out_last   (out_last),
    .out_ready  (out_ready)
  );

  eq_egress egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_tuser     (out_tuser),
    .out_last      (out_last),
    .out_ready     (out_ready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // Vectors
  initial begin
    string path;
    int handle;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit/eq_trellis/bursts.hex";
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL: cannot open %s", path);
      $fatal(1);
    end
    $fclose(handle);
    $readmemh(path, vectors);
    bursts = int'(vectors[0][31:0]);
    if (bursts < MIN_BURSTS || bursts * RECORD + 1 > MAX_WORDS) begin
      $display("FAIL: %0d bursts in %s", bursts, path);
      $fatal(1);
    end
  end

  // Source: header, then 170 z values with random gaps
  initial begin
    int seed;
    int gap_percent;
    int base;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    for (int b = 0; b < bursts; b++) begin
      base = 1 + b * RECORD;
      case ($urandom_range(3))
        0: gap_percent = 0;
        1: gap_percent = 20;
        2: gap_percent = 60;
        default: gap_percent = 85;
      endcase
      repeat ($urandom_range(3) == 0 ? $urandom_range(40) : 0) @(negedge clk);
      hdr_valid = 1'b1;
      hdr_s = vectors[base][95:0];
      hdr_tuser = vectors[base][111:96];
      soft_shift = vectors[base][115:112];
      #1;
      while (!hdr_ready) begin
        @(negedge clk);
        #1;
      end
      @(negedge clk);
      hdr_valid = 1'b0;
      hdr_s = {$urandom, $urandom, $urandom};
      soft_shift = 4'($urandom);
      for (int n = 0; n < SAMPLES; n++) begin
        while ($urandom_range(99) < gap_percent) begin
          z_valid = 1'b0;
          z_data = 24'($urandom);
          @(negedge clk);
        end
        z_valid = 1'b1;
        z_data = vectors[base + 1 + n][23:0];
        z_last = n == SAMPLES - 1;
        #1;
        while (!z_ready) begin
          @(negedge clk);
          #1;
        end
        @(negedge clk);
      end
      z_valid = 1'b0;
      z_last = 1'b0;
    end
  end

  // Sink: random ready, every beat compared
  initial begin
    int base;
    logic [31:0] expected;
    for (int b = 0; b < bursts; b++) begin
      base = 1 + b * RECORD + 1 + SAMPLES;
      case ($urandom_range(4))
        0: ready_percent = 100;
        1: ready_percent = 70;
        2: ready_percent = 30;
        3: ready_percent = 8;
        default: ready_percent = 2;
      endcase
      for (int beat = 0; beat < BEATS; beat++) begin
        do begin
          @(negedge clk);
          m_axis_tready = $urandom_range(99) < ready_percent;
          #1;
        end while (!(m_axis_tvalid && m_axis_tready));
        expected = vectors[base + beat][31:0];
        if (m_axis_tdata !== expected || m_axis_tuser !== vectors[1 + b * RECORD][111:96]
            || m_axis_tlast !== (beat == BEATS - 1)) begin
          errors++;
          if (errors <= 20) begin
            $display("MISMATCH burst %0d beat %0d: data %08x expected %08x, tuser %04x expected %04x, last %0d",
                     b, beat, m_axis_tdata, expected, m_axis_tuser, vectors[1 + b * RECORD][111:96],
                     m_axis_tlast);
          end
        end
      end
      bursts_checked++;
    end
    @(negedge clk);
    m_axis_tready = 1'b0;
    repeat (20) @(negedge clk);
    if (m_axis_tvalid) begin
      errors++;
      $display("MISMATCH: extra beat after the last burst");
    end
    $display("overlap: %0d cycles with a z transfer during output, %0d z stall cycles, %0d back-to-back steps",
             overlap_cycles, stall_cycles, back_to_back);
    if (errors == 0 && bursts_checked == bursts) begin
      $display("PASS: %0d bursts, %0d beats, %0d cycles", bursts_checked, bursts_checked * BEATS, cycle);
    end else begin
      $display("FAIL: %0d mismatches, %0d of %0d bursts checked", errors, bursts_checked, bursts);
    end
    $finish;
  end

  // Statistics and watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    previous_fire <= z_valid && z_ready;
    if (z_valid && z_ready && dut.output_active) begin
      overlap_cycles <= overlap_cycles + 1;
    end
    if (z_valid && !z_ready && rst_n) begin
      stall_cycles <= stall_cycles + 1;
    end
    if (z_valid && z_ready && previous_fire) begin
      back_to_back <= back_to_back + 1;
    end
    if (cycle > 64'd400 + 64'(bursts) * 64'd20000) begin
      $display("FAIL: time-out after %0d cycles, %0d bursts checked", cycle, bursts_checked);
      $fatal(1);
    end
  end

  // A beat that waits for tready must hold
  logic        held = 1'b0;
  logic [48:0] held_beat = '0;

  always @(posedge clk) begin
    held <= m_axis_tvalid && !m_axis_tready;
    held_beat <= {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (held && (!m_axis_tvalid || held_beat != {m_axis_tlast, m_axis_tuser, m_axis_tdata})) begin
      errors <= errors + 1;
      $display("MISMATCH: beat changed while waiting for tready at cycle %0d", cycle);
    end
  end

endmodule
