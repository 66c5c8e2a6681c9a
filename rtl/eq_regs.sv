// AXI4-Lite register file on aclk.
// Address and data of a write are taken in either order, the write is done once
// both are held, and the response is held until accepted. Reads register the
// address first and return the word one cycle later. Counters and status come
// straight from the clk domain, which is timed as related to aclk.
module eq_regs (
  input  logic             aclk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic [11:0]      s_axil_awaddr,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [11:0]      s_axil_araddr,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,

  // control
  output logic             enable,
  output logic             pwr_req,
  output logic [2:0]       tsc,
  output logic [3:0]       soft_shift,

  // schedule
  output logic [23:0]      sched_enable,
  output logic [23:0][4:0] sched_carrier,
  output logic [23:0][3:0] sched_reps_m1,
  output logic [23:0][3:0] sched_shift,
  output logic [23:0]      sched_write,

  // status
  input  logic [2:0]       power_state,
  input  logic             pwr_good,
  input  logic             cmb_busy,
  input  logic             ingress_busy,

  // counters
  input  logic [15:0]      bursts_in,
  input  logic [15:0]      bursts_out,
  input  logic [15:0]      blocks_combined,
  input  logic [15:0]      cmb_off_bursts,
  input  logic [15:0]      invalid_context,
  input  logic [15:0]      dropped,
  input  logic [15:0]      overlong,
  input  logic [15:0]      abrupt_offs
);

  localparam logic [31:0] ID_VALUE = 32'hCA0E_0100;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_BURSTS_IN = 10'h004;
  localparam logic [9:0] ADDR_BURSTS_OUT = 10'h005;
  localparam logic [9:0] ADDR_BLOCKS_COMBINED = 10'h006;
  localparam logic [9:0] ADDR_CMB_OFF_BURSTS = 10'h007;
  localparam logic [9:0] ADDR_INVALID_CONTEXT = 10'h008;
  localparam logic [9:0] ADDR_DROPPED = 10'h009;
  localparam logic [9:0] ADDR_OVERLONG = 10'h00A;
  localparam logic [9:0] ADDR_ABRUPT_OFFS = 10'h00B;
  localparam logic [9:0] ADDR_SCHED = 10'h040;

  logic        aw_held;
  logic        w_held;
  logic [9:0]  write_word;
  // bits 3:2 and 31:20 are reserved in every writable register
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;
  logic [31:0] write_mask;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        ar_held;
  logic [9:0]  read_word;

  logic        aw_take;
  logic        w_take;
  logic        do_write;
  logic        b_done;
  logic        ar_take;
  logic        r_done;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        ar_held_next;
  logic        rvalid_next;

  logic [31:0] control_word;
  logic [23:0][31:0] sched_word;
  logic [31:0] read_value;

  // Registers are whole words; byte lanes come from wstrb, so the two low
  // address bits carry nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] awaddr_bytes;
  logic [11:0] araddr_bytes;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  awaddr_word;
  logic [9:0]  araddr_word;

  assign awaddr_bytes = s_axil_awaddr;
  assign araddr_bytes = s_axil_araddr;
  assign awaddr_word = awaddr_bytes[11:2];
  assign araddr_word = araddr_bytes[11:2];

  // handshakes
  assign aw_take = s_axil_awvalid && s_axil_awready;
  assign w_take = s_axil_wvalid && s_axil_wready;
  assign do_write = aw_held && w_held;
  assign b_done = s_axil_bvalid && s_axil_bready;
  assign ar_take = s_axil_arvalid && s_axil_arready;
  assign r_done = s_axil_rvalid && s_axil_rready;

  assign aw_held_next = (aw_held || aw_take) && !do_write;
  assign w_held_next = (w_held || w_take) && !do_write;
  assign bvalid_next = (s_axil_bvalid && !b_done) || do_write;
  assign ar_held_next = ar_take;
  assign rvalid_next = (s_axil_rvalid && !r_done) || ar_held;

  // write channel
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      write_word <= '0;
      write_data <= '0;
      write_mask <= '0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axil_awready <= !aw_held_next && !bvalid_next;
      s_axil_wready <= !w_held_next && !bvalid_next;
      s_axil_bvalid <= bvalid_next;
      if (aw_take) begin
        write_word <= awaddr_word;
      end
      if (w_take) begin
        write_data <= s_axil_wdata;
        for (int i = 0; i < 4; i++) begin
          write_mask[8*i +: 8] <= {8{s_axil_wstrb[i]}};
        end
      end
    end
  end

  assign s_axil_bresp = 2'b00;

  // read channel
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
      read_word <= '0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= '0;
    end else begin
      ar_held <= ar_held_next;
      s_axil_arready <= !ar_held_next && !rvalid_next;
      s_axil_rvalid <= rvalid_next;
      if (ar_take) begin
        read_word <= araddr_word;
      end
      if (ar_held) begin
        s_axil_rdata <= read_value;
      end
    end
  end

  assign s_axil_rresp = 2'b00;

  // register words as read back
  assign control_word = {20'd0, soft_shift, 1'b0, tsc, 2'b00, pwr_req, enable};

  always_comb begin
    for (int c = 0; c < 24; c++) begin
      sched_word[c] = {12'd0, sched_shift[c], sched_reps_m1[c], 3'd0, sched_carrier[c], 3'd0, sched_enable[c]};
    end
  end

  // Register words change only on a write. The channel registers and
  // sched_write stay on aclk: both must move on edges without a write.
  // We also clock the words through reset. soft_shift resets to 2, and a
  // simulation that starts with the reset already low gives the asynchronous
  // clear no edge, so only the clocked reset puts the 2 in.
  logic word_clk;

  eq_clock_gate u_word_gate (
    .clk(aclk),
    .enable(do_write || !rst_n),
    .test_enable(test_mode),
    .gclk(word_clk)
  );

  // control register
  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      pwr_req <= 1'b0;
      tsc <= '0;
      soft_shift <= 4'd2;
    end else if (do_write && write_word == ADDR_CONTROL) begin
      enable <= (enable & ~write_mask[0]) | (write_data[0] & write_mask[0]);
      pwr_req <= (pwr_req & ~write_mask[1]) | (write_data[1] & write_mask[1]);
      tsc <= (tsc & ~write_mask[6:4]) | (write_data[6:4] & write_mask[6:4]);
      soft_shift <= (soft_shift & ~write_mask[11:8]) | (write_data[11:8] & write_mask[11:8]);
    end
  end

  // schedule registers
  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_enable <= '0;
      sched_carrier <= '0;
      sched_reps_m1 <= '0;
      sched_shift <= '0;
    end else begin
      for (int c = 0; c < 24; c++) begin
        if (do_write && write_word == ADDR_SCHED + 10'(c)) begin
          sched_enable[c] <= (sched_enable[c] & ~write_mask[0]) | (write_data[0] & write_mask[0]);
          sched_carrier[c] <= (sched_carrier[c] & ~write_mask[8:4]) | (write_data[8:4] & write_mask[8:4]);
          sched_reps_m1[c] <= (sched_reps_m1[c] & ~write_mask[15:12]) | (write_data[15:12] & write_mask[15:12]);
          sched_shift[c] <= (sched_shift[c] & ~write_mask[19:16]) | (write_data[19:16] & write_mask[19:16]);
        end
      end
    end
  end

  // sched_write stands for exactly one aclk cycle, so the clk domain sees it
  // in the same two clk cycles as the new entry
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      sched_write <= '0;
    end else begin
      for (int c = 0; c < 24; c++)
        sched_write[c] <= do_write && write_word == ADDR_SCHED + 10'(c);
    end
  end

  // read mux
  always_comb begin
    read_value = '0;
    case (read_word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = control_word;
      ADDR_STATUS: read_value = {26'd0, ingress_busy, cmb_busy, pwr_good, power_state};
      ADDR_BURSTS_IN: read_value = {16'd0, bursts_in};
      ADDR_BURSTS_OUT: read_value = {16'd0, bursts_out};
      ADDR_BLOCKS_COMBINED: read_value = {16'd0, blocks_combined};
      ADDR_CMB_OFF_BURSTS: read_value = {16'd0, cmb_off_bursts};
      ADDR_INVALID_CONTEXT: read_value = {16'd0, invalid_context};
      ADDR_DROPPED: read_value = {16'd0, dropped};
      ADDR_OVERLONG: read_value = {16'd0, overlong};
      ADDR_ABRUPT_OFFS: read_value = {16'd0, abrupt_offs};
      default: begin
        for (int c = 0; c < 24; c++) begin
          if (read_word == ADDR_SCHED + 10'(c)) begin
            read_value = sched_word[c];
          end
        end
      end
    endcase
  end

endmodule
