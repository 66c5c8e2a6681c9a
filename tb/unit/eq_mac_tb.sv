// Unit testbench of eq_mac against vectors from eq_mac_vectors.py
`timescale 1ns / 1ps

module eq_mac_tb #(
  parameter int LANES = 4
);

  localparam int SAMPLES = 170;
  localparam int BUF_LAT = 3;
  localparam int TIMEOUT = 200000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         buf_id = 1'b0;
  logic [159:0] w = '0;
  logic [4:0]   sh = '0;
  logic [239:0] chan = '0;
  logic [15:0]  tuser = '0;
  logic         done;
  logic         busy;
  logic         buf_sel;
  logic         buf_en;
  logic         buf_we;
  logic [7:0]   buf_addr;
  logic [47:0]  buf_wdata;
  logic [47:0]  buf_rdata;
  logic         hdr_valid;
  logic [95:0]  hdr_s;
  logic [15:0]  hdr_tuser;
  logic         hdr_ready = 1'b0;
  logic         z_valid;
  logic [23:0]  z_data;
  logic         z_last;
  logic         z_ready = 1'b0;

  always #5 clk = !clk;

  eq_mac #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .buf_id(buf_id),
    .w(w),
    .sh(sh),
    .chan(chan),
    .tuser(tuser),
    .soft_shift(4'd0),
    .done(done),
    .busy(busy),
    .buf_sel(buf_sel),
    .buf_en(buf_en),
    .buf_we(buf_we),
    .buf_addr(buf_addr),
    .buf_wdata(buf_wdata),
    .buf_rdata(buf_rdata),
    .hdr_valid(hdr_valid),
    .hdr_s(hdr_s),
    .hdr_tuser(hdr_tuser),
    .hdr_soft_shift(),
    .hdr_ready(hdr_ready),
    .z_valid(z_valid),
    .z_data(z_data),
    .z_last(z_last),
    .z_ready(z_ready)
  );

  // Case data
  logic [47:0]  buffer [2][256];
  logic [95:0]  expect_s;
  logic [23:0]  expect_z [SAMPLES];
  logic         case_buf;
  logic [15:0]  case_tuser;
  int           ready_pct;
  int           hold_permille;
  int           hdr_pct;
  int           errors = 0;
  int           case_index = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("FAIL case %0d at %0t: %s", case_index, $time, message);
  endtask

  // Burst buffer, read latency BUF_LAT, junk outside the read cycle
  logic [BUF_LAT-1:0] read_pipe = '0;
  logic [7:0]         read_addr [BUF_LAT];
  logic               read_buf [BUF_LAT];
  int                 reads = 0;

  always @(posedge clk) begin
    read_pipe <= {read_pipe[BUF_LAT-2:0], buf_en};
    read_addr[0] <= buf_addr;
    read_buf[0] <= buf_sel;
    for (int i = 1; i < BUF_LAT; i++) begin
      read_addr[i] <= read_addr[i-1];
      read_buf[i] <= read_buf[i-1];
    end
    if (read_pipe[BUF_LAT-2])
      buf_rdata <= buffer[read_buf[BUF_LAT-2]][read_addr[BUF_LAT-2]];
    else
      buf_rdata <= 48'({$urandom, $urandom});
    if (rst_n && buf_en) begin
      reads++;
      if (buf_we || buf_wdata != '0)
        fail("write on the buffer port");
      if (buf_sel != case_buf)
        fail($sformatf("buf_sel %0d, expected %0d", buf_sel, case_buf));
      if (int'(buf_addr) >= SAMPLES)
        fail($sformatf("read address %0d", buf_addr));
    end
  end

  // Back-pressure
  int z_hold = 0;
  int hdr_hold = 0;

  always @(negedge clk) begin
    if (z_hold > 0) begin
      z_ready <= 1'b0;
      z_hold--;
    end else begin
      if (int'($urandom_range(999)) < hold_permille)
        z_hold = $urandom_range(500, 100);
      z_ready <= int'($urandom_range(99)) < ready_pct;
    end
    if (hdr_hold > 0) begin
      hdr_ready <= 1'b0;
      hdr_hold--;
    end else begin
      if (hdr_pct < 10 && int'($urandom_range(99)) < 3)
        hdr_hold = $urandom_range(400, 50);
      hdr_ready <= int'($urandom_range(99)) < hdr_pct;
    end
  end

  // Output checks
  int  z_count;
  int  hdr_count;
  bit  last_taken;
  bit  z_stall;
  bit  hdr_stall;
  logic [24:0] z_held;
  logic [95:0] hdr_held;

  always @(posedge clk) begin
    if (rst_n) begin
      if (z_stall && (!z_valid || {z_last, z_data} != z_held))
        fail("z changed while stalled");
      if (hdr_stall && (!hdr_valid || hdr_s != hdr_held))
        fail("header changed while stalled");
      z_stall <= z_valid && !z_ready;
      z_held <= {z_last, z_data};
      hdr_stall <= hdr_valid && !hdr_ready;
      hdr_held <= hdr_s;
      if (hdr_valid && hdr_ready) begin
        if (hdr_count != 0)
          fail("unexpected header");
        else if (hdr_s != expect_s || hdr_tuser != case_tuser)
          fail($sformatf("header s %h tuser %h, expected %h %h", hdr_s, hdr_tuser, expect_s, case_tuser));
        hdr_count++;
      end
      if (z_valid && z_ready) begin
        if (hdr_count == 0 || z_count >= SAMPLES)
          fail("unexpected z");
        else begin
          if (z_data != expect_z[z_count])
            fail($sformatf("z[%0d] = %0d, expected %0d", z_count, $signed(z_data), $signed(expect_z[z_count])));
          if (z_last != (z_count == SAMPLES - 1))
            fail($sformatf("z_last %0d at z[%0d]", z_last, z_count));
        end
        z_count++;
      end
      if (done != last_taken)
        fail("done not exactly one cycle after the last z");
      if (last_taken && busy)
        fail("busy high with done");
      last_taken <= z_valid && z_ready && z_last;
    end
  end

  // Stimulus
  int          vectors;
  int          cases;
  int          status;
  int          cycles;
  int          ready_cycles = 0;
  int          ready_cases = 0;
  int          min_cycles = TIMEOUT;
  int          max_cycles = 0;
  string       path;
  logic [47:0] word;
  logic [4:0]  case_sh;
  logic [159:0] case_w;
  logic [239:0] case_chan;

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "build/unit/eq_mac/vectors.hex";
    vectors = $fopen(path, "r");
    if (vectors == 0) begin
      $fatal(1, "FAIL cannot open %s", path);
    end
    status = $fscanf(vectors, "%h", cases);
    if (status != 1 || cases < 1) begin
      $fatal(1, "FAIL no cases in %s", path);
    end
    for (int b = 0; b < 2; b++)
      for (int a = 0; a < 256; a++)
        buffer[b][a] = 48'({$urandom, $urandom});

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (case_index = 0; case_index < cases; case_index++) begin
      status = $fscanf(vectors, "%h %h %h %h %h %h %h %h", case_buf, case_tuser, case_sh, case_w, case_chan,
                       ready_pct, hold_permille, hdr_pct);
      if (status != 8) begin
        $fatal(1, "FAIL unreadable case %0d in %s", case_index, path);
      end
      for (int n = 0; n < SAMPLES; n++) begin
        status = $fscanf(vectors, "%h", word);
        buffer[case_buf][n] = word;
      end
      status = $fscanf(vectors, "%h", expect_s);
      for (int n = 0; n < SAMPLES; n++)
        status = $fscanf(vectors, "%h", expect_z[n]);
      if (status != 1) begin
        $fatal(1, "FAIL short vector file at case %0d", case_index);
      end
      for (int a = SAMPLES; a < 256; a++)
        buffer[case_buf][a] = 48'({$urandom, $urandom});

      // start, then scramble the job inputs to check that they are latched
      while (busy)
        @(negedge clk);
      z_count = 0;
      hdr_count = 0;
      z_hold = 0;
      hdr_hold = 0;
      start = 1'b1;
      buf_id = case_buf;
      w = case_w;
      sh = case_sh;
      chan = case_chan;
      tuser = case_tuser;
      reads = 0;
      cycles = 0;
      @(negedge clk);
      start = 1'b0;
      buf_id = !case_buf;
      w = {5{$urandom}};
      sh = 5'($urandom);
      chan = 240'({8{$urandom}});
      tuser = 16'($urandom);
      if (!busy)
        fail("busy low after start");
      while (!done && cycles < TIMEOUT) begin
        if (cycles == 40 || cycles == 700) begin
          start = 1'b1;
          @(negedge clk);
          start = 1'b0;
          cycles++;
        end else begin
          @(negedge clk);
          cycles++;
        end
        if (!done && !busy)
          fail("busy dropped before done");
      end
      if (cycles >= TIMEOUT) begin
        fail("time-out");
        break;
      end
      if (busy)
        fail("busy still high at done");
      if (z_count != SAMPLES || hdr_count != 1)
        fail($sformatf("%0d z and %0d headers", z_count, hdr_count));
      if (reads != SAMPLES)
        fail($sformatf("%0d buffer reads", reads));
      if (ready_pct == 100 && hdr_pct == 100 && hold_permille == 0) begin
        ready_cycles += cycles;
        ready_cases++;
        min_cycles = cycles < min_cycles ? cycles : min_cycles;
        max_cycles = cycles > max_cycles ? cycles : max_cycles;
      end
      // the next start comes in the done cycle or a few cycles later
      repeat ($urandom_range(2)) @(negedge clk);
    end

    if (ready_cases > 0)
      $display("LANES %0d: %0d cycles from start to done without back-pressure (%0d cases, %0d..%0d)",
               LANES, ready_cycles / ready_cases, ready_cases, min_cycles, max_cycles);
    if (errors == 0 && case_index == cases)
      $display("PASS eq_mac LANES=%0d: %0d cases", LANES, cases);
    else
      $fatal(1, "FAIL eq_mac LANES=%0d: %0d errors, %0d of %0d cases run", LANES, errors, case_index, cases);
    $finish;
  end

endmodule
