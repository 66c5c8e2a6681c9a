`timescale 1ns/1ps

// Top-level testbench of camogli_eq, driven by the scripts in tests/cases/
module camogli_eq_tb;

  localparam int SCAN_CHAINS = 12;
  localparam int BEATS = 29;
  localparam int RECORD = BEATS + 1;
  localparam int MAX_REPORTS = 40;
  localparam int MAX_ERRORS = 400;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] BURSTS_IN = 12'h010;
  localparam logic [11:0] BURSTS_OUT = 12'h014;
  localparam logic [11:0] CMB_OFF_BURSTS = 12'h01C;
  localparam logic [11:0] SCHED = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'hCA0E_0100;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0200;

  localparam logic [2:0] STATE_OFF = 3'd0;
  localparam logic [2:0] STATE_ON = 3'd2;

  // script opcodes, as tests/gen_cases.py writes them
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_WRITE_READ = 8'h03;
  localparam logic [7:0] OP_BURST = 8'h04;
  localparam logic [7:0] OP_WAIT_SENT = 8'h05;
  localparam logic [7:0] OP_EXPECT = 8'h06;
  localparam logic [7:0] OP_WAIT_OUT = 8'h07;
  localparam logic [7:0] OP_WAIT_CLK = 8'h08;
  localparam logic [7:0] OP_WAIT_POWER = 8'h09;
  localparam logic [7:0] OP_COUNTERS = 8'h0A;
  localparam logic [7:0] OP_BASE = 8'h0B;
  localparam logic [7:0] OP_BASE_ZERO = 8'h0C;
  localparam logic [7:0] OP_SEG_BEGIN = 8'h0D;
  localparam logic [7:0] OP_SEG_END = 8'h0E;
  localparam logic [7:0] OP_SINK = 8'h0F;
  localparam logic [7:0] OP_SOURCE = 8'h10;
  localparam logic [7:0] OP_FIGURES = 8'h12;
  localparam logic [7:0] OP_CALIBRATE = 8'h13;
  localparam logic [7:0] OP_RESET = 8'h14;
  localparam logic [7:0] OP_RESET_IN_CMD = 8'h15;
  localparam logic [7:0] OP_RESET_MIDSTREAM = 8'h16;
  localparam logic [7:0] OP_GLITCH = 8'h17;
  localparam logic [7:0] OP_GLITCH_IN_CMD = 8'h18;
  localparam logic [7:0] OP_OFF_ON = 8'h19;
  localparam logic [7:0] OP_DRAIN_SWEEP = 8'h1A;
  localparam logic [7:0] OP_DR1_CHECK = 8'h1B;
  localparam logic [7:0] OP_CHECK_NO_READY = 8'h1C;
  localparam logic [7:0] OP_RANDOM_PHASE = 8'h1D;
  localparam logic [7:0] OP_RESET_CHECK = 8'h1E;
  localparam logic [7:0] OP_XFER_SWEEP = 8'h1F;
  localparam logic [7:0] OP_QUIET = 8'h20;
  localparam logic [7:0] OP_CHECK_PWR_EN = 8'h22;
  localparam logic [7:0] OP_LOADSWITCH = 8'h23;
  localparam logic [7:0] OP_WAIT_STATUS = 8'h24;
  localparam logic [7:0] OP_ON_OFF = 8'h26;
  localparam logic [7:0] OP_AXIL_SLOW = 8'h27;
  localparam logic [7:0] OP_OFF_IN_CMD = 8'h28;
  localparam logic [7:0] OP_TEST_MODE = 8'h29;
  localparam logic [7:0] OP_TIMING_BEGIN = 8'h2A;
  localparam logic [7:0] OP_TIMING_END = 8'h2B;
  localparam logic [7:0] OP_END = 8'h25;

  // clocks
  real period_ns = 0.0;
  logic clk = 1'b0;
  logic aclk = 1'b0;
  longint cycle = 0;

  // ports
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic [47:0] s_axis_tdata;
  logic [15:0] s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [15:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic cmb_pwr_en;
  logic cmb_pwr_good = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  camogli_eq dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .cmb_pwr_en(cmb_pwr_en),
    .cmb_pwr_good(cmb_pwr_good),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  axis_source u_source (
    .clk(clk),
    .rst_n(rst_n),
    .tdata(s_axis_tdata),
    .tuser(s_axis_tuser),
    .tlast(s_axis_tlast),
    .tvalid(s_axis_tvalid),
    .tready(s_axis_tready)
  );

  axis_sink u_sink (
    .clk(clk),
    .rst_n(rst_n),
    .tdata(m_axis_tdata),
    .tuser(m_axis_tuser),
    .tlast(m_axis_tlast),
    .tvalid(m_axis_tvalid),
    .tready(m_axis_tready)
  );

  axil_master u_axil (
    .clk(clk),
    .aclk(aclk),
    .aresetn(aresetn),
    .awaddr(s_axil_awaddr),
    .awvalid(s_axil_awvalid),
    .awready(s_axil_awready),
    .wdata(s_axil_wdata),
    .wstrb(s_axil_wstrb),
    .wvalid(s_axil_wvalid),
    .wready(s_axil_wready),
    .bresp(s_axil_bresp),
    .bvalid(s_axil_bvalid),
    .bready(s_axil_bready),
    .araddr(s_axil_araddr),
    .arvalid(s_axil_arvalid),
    .arready(s_axil_arready),
    .rdata(s_axil_rdata),
    .rresp(s_axil_rresp),
    .rvalid(s_axil_rvalid),
    .rready(s_axil_rready)
  );

  // test data
  logic [63:0] script_mem [0:16383];
  logic [63:0] beats_mem [0:65535];
  logic [63:0] bursts_mem [0:1023];
  logic [31:0] expect_mem [0:32767];
  int script_length;
  int burst_count;
  int expect_count;

  string test_name;
  int seed = 1;
  bit trace = 1'b0;
  int errors = 0;
  logic [31:0] lfsr = 32'h9e3779b9;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
  endfunction

  function automatic logic [31:0] next_random();
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    return lfsr;
  endfunction

  function automatic int total_errors();
    return errors + u_axil.errors + u_sink.errors + u_source.errors;
  endfunction

  // Board load switch: power-good rises after the enable has been high for on_delay
  // cycles and falls after it has been low for off_delay cycles, and it changes
  // between clock edges since it is asynchronous to the block.
  int on_delay = 37;
  int off_delay = 13;
  int enable_high = 0;
  int enable_low = 0;
  logic rail_up = 1'b0;
  logic glitch = 1'b0;

  always @(posedge clk) begin
    if (cmb_pwr_en === 1'b1) begin
      enable_high <= enable_high + 1;
      enable_low <= 0;
      if (enable_high + 1 >= on_delay)
        rail_up <= 1'b1;
    end else begin
      enable_low <= enable_low + 1;
      enable_high <= 0;
      if (enable_low + 1 >= off_delay)
        rail_up <= 1'b0;
    end
    #(0.3 * period_ns);
    cmb_pwr_good = rail_up && !glitch;
  end

  // port checks in and out of reset
  int clk_reset_edges = 0;
  int aclk_rst_n_edges = 0;
  bit started = 1'b0;
  bit enable_fell = 1'b0;
  bit good_fell = 1'b0;
  bit good_seen_low = 1'b1;
  logic enable_before = 1'b0;
  logic good_before = 1'b0;

  int release_edges = 0;

  always @(posedge clk) begin
    clk_reset_edges <= rst_n ? 0 : clk_reset_edges + 1;
    release_edges <= rst_n ? release_edges + 1 : 0;
    // tready stays low for two cycles after the reset ends, except in test mode
    if (!test_mode && rst_n && release_edges < 2 && s_axis_tready !== 1'b0)
      fail("s_axis_tready high within two cycles of the end of rst_n");
    // the reset synchronizer may take two edges to assert
    if (!rst_n && clk_reset_edges >= 2) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready not low in reset");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid not low in reset");
    end
    if (started && rst_n && aresetn) begin
      if ($isunknown({s_axis_tready, m_axis_tdata, m_axis_tuser, m_axis_tlast, m_axis_tvalid, cmb_pwr_en, scan_out}))
        fail("unknown value on an output of the clk domain");
    end
    if (enable_before && !cmb_pwr_en)
      enable_fell = 1'b1;
    if (good_before && !cmb_pwr_good)
      good_fell = 1'b1;
    // Each power-up must follow a power-good low seen since the previous one, as an
    // orderly off waits for it and an abrupt off starts from it.
    if (!cmb_pwr_good)
      good_seen_low = 1'b1;
    if (!enable_before && cmb_pwr_en === 1'b1) begin
      if (!good_seen_low)
        fail("cmb_pwr_en raised again while power-good stayed high");
      good_seen_low = 1'b0;
    end
    if (trace && (enable_before != cmb_pwr_en || good_before != cmb_pwr_good))
      $display("cycle %0d: cmb_pwr_en %b, cmb_pwr_good %b, rst_n %b, aresetn %b", cycle, cmb_pwr_en, cmb_pwr_good, rst_n,
               aresetn);
    enable_before <= cmb_pwr_en;
    good_before <= cmb_pwr_good;
  end

  always @(posedge aclk) begin
    aclk_rst_n_edges <= rst_n ? 0 : aclk_rst_n_edges + 1;
    if (!test_mode && !rst_n && aclk_rst_n_edges >= 3 && cmb_pwr_en !== 1'b0)
      fail("cmb_pwr_en not low in rst_n");
    if (started && aresetn && $isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
                                          s_axil_rvalid, s_axil_rresp}))
      fail("unknown value on an AXI4-Lite output");
  end

  // source queue
  typedef struct {
    int id;
    int gap;
    longint start;
    int length;
    logic [15:0] tuser;
    logic [1:0] mark;
  } burst_request_t;

  burst_request_t burst_queue [$];
  bit source_busy = 1'b0;
  int beats_sent = 0;
  longint tlast_cycle = 0;
  longint send_start_cycle = 0;

  // steady state, from the TLAST of one marked burst to that of another
  bit figure_on = 1'b0;
  longint figure_times [$];
  real steady_start_ns = -1.0;
  real steady_end_ns = -1.0;

  task automatic send_burst(input int id, input int length_override, input logic [15:0] tuser_override,
                            input logic [1:0] mark);
    logic [63:0] descriptor;
    int offset;
    int length;
    int stored;
    logic [15:0] tuser;
    bit ok;
    descriptor = bursts_mem[id + 1];
    offset = int'(descriptor[62:32]) + 1;
    stored = int'(descriptor[31:16]);
    length = length_override > 0 ? length_override : stored;
    tuser = length_override > 0 ? tuser_override : descriptor[15:0];
    beats_sent = 0;
    send_start_cycle = cycle;
    for (int i = 0; i < length; i++) begin
      u_source.offer(beats_mem[offset + (i % stored)][47:0], (i > 0 && descriptor[63]) ? ~tuser : tuser,
                     i == length - 1, ok);
      if (!ok)
        return;
      beats_sent = i + 1;
    end
    tlast_cycle = cycle;
    if (mark[0]) begin
      figure_times.delete();
      figure_on = 1'b1;
      steady_start_ns = $realtime;
    end
    if (figure_on)
      figure_times.push_back(cycle);
    if (mark[1]) begin
      figure_on = 1'b0;
      steady_end_ns = $realtime;
    end
  endtask

  // the next burst follows its predecessor's TLAST without an idle cycle
  initial begin
    forever begin
      if (burst_queue.size() != 0 && rst_n && !clk) begin
        burst_request_t request;
        request = burst_queue.pop_front();
        source_busy = 1'b1;
        repeat (request.gap) @(negedge clk);
        while (cycle < request.start)
          @(negedge clk);
        send_burst(request.id, request.length, request.tuser, request.mark);
        source_busy = 1'b0;
      end else begin
        @(negedge clk);
      end
    end
  end

  task automatic queue_burst(input int id, input int gap, input longint start, input logic [1:0] mark);
    burst_request_t request;
    request.id = id;
    request.gap = gap;
    request.start = start;
    request.length = 0;
    request.tuser = '0;
    request.mark = mark;
    burst_queue.push_back(request);
  endtask

  task automatic wait_source_idle();
    do
      @(negedge clk);
    while (burst_queue.size() != 0 || source_busy);
  endtask

  // scoreboard: outputs in order against the expected queue, or captured for a segment
  int expect_queue [$];
  bit capture_on = 1'b0;
  bit monitor_ignore = 1'b0;
  logic [31:0] captured [$];
  logic [31:0] received [0:1023][0:BEATS];
  bit received_ok [0:1023];
  int outputs_checked = 0;

  function automatic int compare_record(int id, logic [31:0] record [0:BEATS], bit report);
    int mismatches;
    mismatches = 0;
    for (int i = 0; i <= BEATS; i++) begin
      logic [31:0] expected;
      expected = expect_mem[1 + id * RECORD + i];
      if (i == 0)
        expected = {16'h0, expected[15:0]};
      if (record[i] !== expected) begin
        mismatches++;
        if (report && mismatches <= 3)
          fail($sformatf("output %0d %s: got 0x%08h, expected 0x%08h", id,
                         i == 0 ? "tuser" : $sformatf("beat %0d", i), record[i], expected));
      end
    end
    return mismatches;
  endfunction

  always @(posedge clk) begin
    while (u_sink.records.size() >= RECORD) begin
      logic [31:0] record [0:BEATS];
      for (int i = 0; i <= BEATS; i++)
        record[i] = u_sink.records.pop_front();
      if (monitor_ignore) begin
      end else if (capture_on) begin
        for (int i = 0; i <= BEATS; i++)
          captured.push_back(record[i]);
      end else if (expect_queue.size() == 0) begin
        fail($sformatf("unexpected output burst, tuser 0x%04h", record[0][15:0]));
      end else begin
        int id;
        id = expect_queue.pop_front();
        if (compare_record(id, record, 1'b1) != 0)
          fail($sformatf("output %0d differs from the model", id));
        for (int i = 0; i <= BEATS; i++)
          received[id][i] = record[i];
        received_ok[id] = 1'b1;
        outputs_checked++;
      end
    end
  end

  // timeline of first beats, input and output, in cycles after a mark
  bit timing_on = 1'b0;
  longint timing_mark = 0;
  longint timing_in [$];
  longint timing_out [$];
  bit timing_in_first = 1'b1;
  bit timing_out_first = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      timing_in_first = 1'b1;
      timing_out_first = 1'b1;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        if (timing_on && timing_in_first)
          timing_in.push_back(cycle - timing_mark);
        timing_in_first = s_axis_tlast;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (timing_on && timing_out_first)
          timing_out.push_back(cycle - timing_mark);
        timing_out_first = m_axis_tlast;
      end
    end
  end

  task automatic timing_begin(input int quiet_cycles);
    wait_source_idle();
    repeat (quiet_cycles) @(negedge clk);
    wait_aclk_edge();
    timing_in.delete();
    timing_out.delete();
    timing_mark = cycle;
    timing_on = 1'b1;
  endtask

  // The expected cycles follow in the script, inputs first, one word each.
  task automatic timing_end(inout int pc, input int inputs, input int outputs);
    int mismatches;
    timing_on = 1'b0;
    mismatches = 0;
    if (timing_in.size() != inputs || timing_out.size() != outputs)
      fail($sformatf("timeline: %0d bursts accepted and %0d sent, expected %0d and %0d", timing_in.size(),
                     timing_out.size(), inputs, outputs));
    for (int i = 0; i < inputs + outputs; i++) begin
      longint expected;
      longint seen;
      string kind;
      int index;
      expected = longint'(script_mem[pc + i][31:0]);
      if (i >= inputs) begin
        kind = "output";
        index = i - inputs;
        seen = index < timing_out.size() ? timing_out[index] : -1;
      end else begin
        kind = "input";
        index = i;
        seen = index < timing_in.size() ? timing_in[index] : -1;
      end
      if (seen != expected) begin
        mismatches++;
        fail($sformatf("timeline: %s %0d first beat at cycle %0d, expected %0d", kind, index, seen, expected));
      end
    end
    pc += inputs + outputs;
    $display("timeline: %0d inputs and %0d outputs, %0d off their cycle", inputs, outputs, mismatches);
  endtask

  // register access
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, input int order);
    bit ok;
    u_axil.write(addr, data, strb, order, ok);
    if (!ok)
      fail($sformatf("write 0x%03h did not complete", addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit ok;
    u_axil.read(addr, data, ok);
    if (!ok)
      fail($sformatf("read 0x%03h did not complete", addr));
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read 0x%03h: got 0x%08h, expected 0x%08h under mask 0x%08h", addr, data, expected, mask));
  endtask

  logic [15:0] base [0:7];

  task automatic read_counters(output logic [15:0] values [0:7]);
    logic [31:0] data;
    for (int i = 0; i < 8; i++) begin
      reg_read(12'h010 + 12'(4 * i), data);
      if (data[31:16] != 16'h0)
        fail($sformatf("counter 0x%03h not zero-extended: 0x%08h", 12'h010 + 12'(4 * i), data));
      values[i] = data[15:0];
    end
  endtask

  task automatic rebase();
    read_counters(base);
  endtask

  function automatic string counter_name(int index);
    case (index)
      0: return "BURSTS_IN";
      1: return "BURSTS_OUT";
      2: return "BLOCKS_COMBINED";
      3: return "CMB_OFF_BURSTS";
      4: return "INVALID_CONTEXT";
      5: return "DROPPED";
      6: return "OVERLONG";
      default: return "ABRUPT_OFFS";
    endcase
  endfunction

  task automatic check_counters(input logic [63:0] low, input logic [63:0] high);
    logic [15:0] values [0:7];
    logic [127:0] expected;
    expected = {high, low};
    read_counters(values);
    for (int i = 0; i < 8; i++) begin
      logic [15:0] delta;
      delta = values[i] - base[i];
      if (delta != expected[16 * i +: 16])
        fail($sformatf("%s: counted %0d, model %0d", counter_name(i), delta, expected[16 * i +: 16]));
    end
  endtask

  // Power states move 0, 1, 2, 3, 0 and fall to 0 on an abrupt off. Each but off takes
  // longer than one STATUS read, so polling sees every step (off may pass unseen when a
  // request waits for it).
  logic [2:0] last_state = 3'd0;

  function automatic void check_state(logic [31:0] data);
    logic [2:0] state;
    state = data[2:0];
    if (state > 3'd3)
      fail($sformatf("STATUS power state %0d", state));
    else if (state != last_state && state != 3'd0 && state != 3'(last_state + 3'd1) &&
             !(last_state == 3'd3 && state == 3'd1))
      fail($sformatf("power state went from %0d to %0d", last_state, state));
    if (state == STATE_ON && cmb_pwr_en !== 1'b1)
      fail("power state on with cmb_pwr_en low");
    last_state = state;
  endfunction

  task automatic wait_power(input logic [2:0] state, input int timeout);
    logic [31:0] data;
    longint deadline;
    deadline = cycle + longint'(timeout);
    reg_read(STATUS, data);
    last_state = data[2:0];
    forever begin
      check_state(data);
      if (data[2:0] == state)
        return;
      if (cycle > deadline) begin
        fail($sformatf("power state %0d not reached, STATUS 0x%08h", state, data));
        return;
      end
      reg_read(STATUS, data);
    end
  endtask

  task automatic wait_out(input int timeout);
    longint deadline;
    deadline = cycle + longint'(timeout);
    while (expect_queue.size() != 0) begin
      @(negedge clk);
      if (cycle > deadline) begin
        fail($sformatf("%0d expected outputs missing, first is output %0d", expect_queue.size(), expect_queue[0]));
        expect_queue.delete();
        return;
      end
    end
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // a clk falling edge just before an aclk rising edge
  task automatic wait_aclk_edge();
    do
      @(negedge clk);
    while (aclk);
  endtask

  task automatic flush_outputs();
    expect_queue.delete();
    captured.delete();
    burst_queue.delete();
  endtask

  // Resets drive the ports at a clock edge. With aresetn the edge is an aclk edge, so that
  // an access can start in the first aclk cycle after the release.
  task automatic assert_reset(input int which);
    if (which[0]) begin
      rst_n = 1'b0;
      flush_outputs();
      last_state = 3'd0;
    end
    if (which[1])
      aresetn = 1'b0;
  endtask

  task automatic release_reset(input int which);
    if (which[0])
      rst_n = 1'b1;
    if (which[1])
      aresetn = 1'b1;
  endtask

  // post actions: 1 burst, 2 read and compare, 3 write
  task automatic post_action(input logic [63:0] word);
    logic [31:0] data;
    case (word[63:60])
      4'd1: send_burst(int'(word[15:0]), 0, '0, 2'b00);
      4'd2: begin
        reg_read(word[43:32], data);
        if (data !== word[31:0])
          fail($sformatf("first read after reset of 0x%03h: got 0x%08h, expected 0x%08h", word[43:32], data, word[31:0]));
      end
      4'd3: reg_write(word[43:32], word[31:0], 4'hF, 0);
      default: ;
    endcase
  endtask

  task automatic reset_pulse(input int which, input int length, input logic [63:0] post);
    if (which[1])
      wait_aclk_edge();
    else
      @(negedge clk);
    assert_reset(which);
    repeat (length) @(negedge clk);
    if (which[1] && aclk)
      @(negedge clk);
    release_reset(which);
    if (which == 1)
      $display("cycle %0d: rst_n released after %0d cycles", cycle, length);
    else if (which == 2)
      $display("cycle %0d: aresetn released after %0d cycles", cycle, length);
    else
      $display("cycle %0d: rst_n and aresetn released after %0d cycles", cycle, length);
    post_action(post);
  endtask

  // command windows measured through STATUS[4], in cycles after the burst's TLAST
  longint window_start [0:3];
  longint window_length [0:3];
  longint send_cycles = 0;

  task automatic calibrate(input int slot, input int id);
    logic [31:0] data;
    longint issued;
    longint first;
    longint last;
    longint deadline;
    wait_source_idle();
    repeat (2500) @(negedge clk);
    first = -1;
    last = -1;
    queue_burst(id, 0, 0, 2'b00);
    deadline = cycle + 30000;
    while (cycle < deadline) begin
      issued = cycle;
      reg_read(STATUS, data);
      if (data[4]) begin
        if (first < 0)
          first = issued;
        last = cycle;
      end else if (first >= 0 && cycle - last > 60) begin
        break;
      end
    end
    wait_source_idle();
    send_cycles = tlast_cycle - send_start_cycle;
    if (first < 0) begin
      fail("no combining command seen in STATUS[4]");
      window_start[slot] = 600;
      window_length[slot] = 300;
      return;
    end
    window_start[slot] = first - tlast_cycle;
    window_length[slot] = last - first;
    $display("command window %0d: %0d to %0d cycles after TLAST", slot, window_start[slot],
             window_start[slot] + window_length[slot]);
  endtask

  // sends a burst and waits for a point inside its command, checking that a command runs
  task automatic reach_command(input int slot, input int id, input int fraction);
    logic [31:0] data;
    longint target;
    bit busy;
    wait_source_idle();
    repeat (2500) @(negedge clk);
    queue_burst(id, 0, 0, 2'b00);
    wait_source_idle();
    target = tlast_cycle + window_start[slot] + (window_length[slot] * fraction) / 256;
    busy = 1'b0;
    while (cycle < target - 20) begin
      reg_read(STATUS, data);
      busy |= data[4];
    end
    wait_until(target);
    if (!busy)
      fail("no combining command in flight at the planned point");
    $display("cycle %0d: %0d cycles after TLAST, inside command window %0d", cycle, cycle - tlast_cycle, slot);
  endtask

  task automatic power_glitch(input int length);
    @(negedge clk);
    glitch = 1'b1;
    repeat (2 * length) @(negedge clk);
    glitch = 1'b0;
  endtask

  // power-off request swept over every cycle of a combining command
  task automatic drain_sweep(input int slot, input int id, input int single_id, input int margin,
                             input logic [31:0] control);
    longint low;
    longint high;
    int span;
    int outcome [0:4095];
    int index;
    int iterations;
    int uncovered;
    logic [31:0] data;
    logic [31:0] off_before;
    logic [31:0] in_before;
    logic [31:0] in_after;
    int switch_at;
    longint x;
    low = window_start[slot] - margin;
    high = window_start[slot] + window_length[slot] + margin;
    span = int'(high - low) + 1;
    if (span > 4096 || span < 1) begin
      fail($sformatf("drain: command window of %0d cycles out of range", span));
      return;
    end
    for (int i = 0; i < span; i++)
      outcome[i] = -1;
    reg_read(BURSTS_IN, in_before);
    reg_read(CMB_OFF_BURSTS, off_before);
    iterations = 0;
    x = low;
    while (x <= high && iterations < 2 * span + 20) begin
      longint start;
      longint request;
      longint actual;
      bit alone;
      iterations++;
      reg_write(CONTROL, control, 4'hF, 0);
      wait_power(STATE_ON, 20000);
      repeat (20) @(negedge clk);

      // the request starts at a falling clk edge just before an aclk edge
      start = cycle + 6;
      if (((start + send_cycles + x) & 1) != 0)
        start++;
      request = start + send_cycles + x;
      queue_burst(id, 0, start, 2'b00);
      wait_until(request);
      reg_write(CONTROL, control & ~32'h2, 4'hF, 0);
      wait_source_idle();
      actual = request - tlast_cycle;
      wait_power(STATE_OFF, 20000);
      wait_until(tlast_cycle + window_start[slot] + window_length[slot] + 64);
      reg_read(STATUS, data);
      if (data[4])
        fail($sformatf("drain: STATUS 0x%08h shows a command in flight after power-off", data));
      reg_read(CMB_OFF_BURSTS, data);
      alone = data[15:0] != off_before[15:0];
      if (data[15:0] - off_before[15:0] > 16'd1)
        fail("drain: CMB_OFF_BURSTS rose by more than one");
      off_before = data;
      if (alone) begin
        expect_queue.push_back(single_id);
        wait_out(20000);
      end
      if (actual >= low && actual <= high) begin
        index = int'(actual - low);
        outcome[index] = alone ? 1 : 0;
      end
      index = int'(x - low);
      while (x <= high && outcome[index] >= 0) begin
        x++;
        index++;
      end
    end
    reg_read(BURSTS_IN, in_after);
    if (in_after[15:0] - in_before[15:0] != 16'(iterations))
      fail($sformatf("drain: BURSTS_IN rose by %0d for %0d bursts", in_after[15:0] - in_before[15:0], iterations));
    uncovered = 0;
    switch_at = -1;
    for (int i = 0; i < span; i++) begin
      if (outcome[i] < 0)
        uncovered++;
      else if (outcome[i] == 0 && switch_at < 0)
        switch_at = i;
      else if (outcome[i] == 1 && switch_at >= 0)
        fail($sformatf("drain: request %0d cycles after TLAST equalized alone, later than one that combined",
                       low + i));
    end
    if (uncovered != 0)
      fail($sformatf("drain: %0d request offsets not reached", uncovered));
    $display("drain: %0d requests from %0d to %0d cycles after TLAST, combined from %0d on", iterations, low, high,
             switch_at < 0 ? -1 : low + switch_at);
  endtask

  // DR1: a combined block against one burst at the combined SNR, through their hard decisions
  task automatic dr1_check(input logic [63:0] word, input logic [63:0] bits_low, input logic [63:0] bits_high);
    int combined;
    int reference;
    int limit;
    int errors_combined;
    int errors_reference;
    longint sum_combined;
    longint sum_reference;
    logic [127:0] bits;
    combined = int'(word[15:0]);
    reference = int'(word[31:16]);
    limit = int'(word[39:32]);
    bits = {bits_high, bits_low};
    if (!received_ok[combined] || !received_ok[reference]) begin
      fail("DR1 comparison without both outputs");
      return;
    end
    errors_combined = 0;
    errors_reference = 0;
    sum_combined = 0;
    sum_reference = 0;
    for (int n = 0; n < 4 * BEATS; n++) begin
      logic signed [7:0] soft_combined;
      logic signed [7:0] soft_reference;
      soft_combined = received[combined][1 + n / 4][8 * (n % 4) +: 8];
      soft_reference = received[reference][1 + n / 4][8 * (n % 4) +: 8];
      if ((soft_combined < 0) != bits[n])
        errors_combined++;
      if ((soft_reference < 0) != bits[n])
        errors_reference++;
      sum_combined += soft_combined < 0 ? -soft_combined : soft_combined;
      sum_reference += soft_reference < 0 ? -soft_reference : soft_reference;
    end
    $display("DR1: combined %0d bit errors, single %0d, soft magnitude %0d against %0d", errors_combined,
             errors_reference, sum_combined, sum_reference);
    if (errors_combined > limit || errors_reference > limit)
      fail($sformatf("DR1: more than %0d bit errors", limit));
    if (16 * sum_combined < longint'(word[47:40]) * sum_reference || 16 * sum_combined > longint'(word[55:48]) * sum_reference)
      fail("DR1: soft magnitude of the combined block out of range against the single burst");
  endtask

  // random traffic and register writes that leave the block in an arbitrary state
  logic [31:0] snapshot [0:24];

  task automatic random_phase(input int shortest, input int longest);
    longint stop;
    logic [31:0] data;
    bit ok;
    monitor_ignore = 1'b1;
    flush_outputs();
    stop = cycle + longint'(shortest) + longint'(next_random() % (longest - shortest + 1));
    $display("cycle %0d: random traffic until cycle %0d", cycle, stop);
    u_sink.set_mode(1, 160);
    u_source.set_gaps(10, 0);
    while (cycle < stop) begin
      case (next_random() % 8)
        0, 1, 2: begin
          if (burst_queue.size() == 0 && !source_busy) begin
            burst_request_t request;
            request.id = int'(next_random() % burst_count);
            request.gap = 0;
            request.start = 0;
            request.length = 1 + int'(next_random() % 200);
            request.tuser = next_random();
            request.mark = 2'b00;
            burst_queue.push_back(request);
          end
        end
        3: begin
          data = next_random();
          if (trace)
            $display("cycle %0d: CONTROL 0x%08h", cycle, data);
          reg_write(CONTROL, data, 4'hF, int'(next_random() % 3));
        end
        4: reg_write(SCHED + 12'(4 * (next_random() % 24)), next_random(), 4'hF, 0);
        5: u_axil.read(12'(next_random() % 12'h180) & 12'hFFC, data, ok);
        6: if (next_random() % 4 == 0) begin
          if (trace)
            $display("cycle %0d: power-good glitch", cycle);
          power_glitch(3 + int'(next_random() % 6));
        end
        default: repeat (next_random() % 300) @(negedge clk);
      endcase
    end
    u_source.set_gaps(0, 0);
    reg_read(CONTROL, snapshot[24]);
    for (int i = 0; i < 24; i++)
      reg_read(SCHED + 12'(4 * i), snapshot[i]);
  endtask

  task automatic reset_check(input int which);
    logic [31:0] data;
    if (which[0]) begin
      for (int i = 0; i < 8; i++)
        check_read(12'h010 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF);
    end
    if (which[1]) begin
      check_read(ID, ID_VALUE, 32'hFFFF_FFFF);
      check_read(CONTROL, CONTROL_RESET, 32'hFFFF_FFFF);
      for (int i = 0; i < 24; i++)
        check_read(SCHED + 12'(4 * i), 32'h0, 32'hFFFF_FFFF);
    end else begin
      check_read(CONTROL, snapshot[24], 32'hFFFF_FFFF);
      for (int i = 0; i < 24; i++)
        check_read(SCHED + 12'(4 * i), snapshot[i], 32'hFFFF_FFFF);
    end
    // aresetn alone clears the power request, and the domain goes off in order
    if (which == 2)
      wait_power(STATE_OFF, 40000);
    reg_read(STATUS, data);
  endtask

  // a reset asserted in each cycle of a register write and of a counter read
  bit sweep_ok;
  logic [31:0] sweep_data;

  task automatic sweep_reset(input int which, input longint at);
    wait_until(at);
    assert_reset(which);
    repeat (8) @(negedge clk);
    release_reset(which);
  endtask

  task automatic xfer_sweep(input int which);
    logic [31:0] prior;
    logic [31:0] value;
    logic [31:0] data;
    longint edge_cycle;
    for (int k = 0; k < 10; k++) begin
      value = next_random() & 32'h0000_0F70;
      repeat (4) @(negedge clk);
      edge_cycle = cycle + 4 + ((cycle + 4) % 2 == 0 ? 1 : 0);
      fork
        begin
          wait_until(edge_cycle);
          u_axil.write(CONTROL, value, 4'hF, 0, sweep_ok);
        end
        sweep_reset(which, edge_cycle + k - 2);
      join
      repeat (12) @(negedge clk);
      if (!which[1] && !sweep_ok)
        fail($sformatf("write abandoned by an rst_n alone, offset %0d", k - 2));
      check_read(CONTROL, which[1] ? CONTROL_RESET : value, 32'hFFFF_FFFF);

      reg_read(BURSTS_IN, prior);
      repeat (4) @(negedge clk);
      edge_cycle = cycle + 4 + ((cycle + 4) % 2 == 0 ? 1 : 0);
      fork
        begin
          wait_until(edge_cycle);
          u_axil.read(BURSTS_IN, sweep_data, sweep_ok);
        end
        sweep_reset(which, edge_cycle + k - 2);
      join
      repeat (12) @(negedge clk);
      if (!which[1] && !sweep_ok)
        fail($sformatf("counter read abandoned by an rst_n alone, offset %0d", k - 2));
      // either the old value or the cleared one may be read
      if (sweep_ok && sweep_data !== prior && !(which[0] && sweep_data == 32'h0))
        fail($sformatf("counter read across a reset: got 0x%08h, old 0x%08h", sweep_data, prior));
      if (which[0])
        check_read(BURSTS_IN, 32'h0, 32'hFFFF_FFFF);
    end
    $display("cycle %0d: reset asserted in each of 10 cycles around a register write and a counter read", cycle);
  endtask

  task automatic quiet(input int length);
    int idle;
    longint deadline;
    u_sink.set_mode(0, 0);
    idle = 0;
    deadline = cycle + 200000;
    while (idle < length) begin
      @(negedge clk);
      if (s_axis_tvalid || m_axis_tvalid || burst_queue.size() != 0 || source_busy)
        idle = 0;
      else
        idle++;
      if (cycle > deadline) begin
        fail("streams never went quiet");
        break;
      end
    end
    flush_outputs();
    monitor_ignore = 1'b0;
  endtask

  // outcomes that timing may pick: any listed variant must match outputs and counters
  task automatic segment_end(inout int pc, input logic [63:0] word);
    int variants;
    int quiet_cycles;
    int idle;
    int count;
    int matched;
    logic [15:0] values [0:7];
    logic [15:0] deltas [0:7];
    variants = int'(word[7:0]);
    quiet_cycles = int'(word[47:16]);
    wait_source_idle();
    idle = 0;
    while (idle < quiet_cycles) begin
      @(negedge clk);
      if (m_axis_tvalid || s_axis_tvalid)
        idle = 0;
      else
        idle++;
    end
    read_counters(values);
    for (int i = 0; i < 8; i++)
      deltas[i] = values[i] - base[i];
    count = captured.size() / RECORD;
    matched = -1;
    for (int v = 0; v < variants; v++) begin
      int outputs;
      bit same;
      logic [127:0] expected;
      outputs = int'(script_mem[pc][15:0]);
      pc++;
      same = outputs == count;
      for (int j = 0; j < outputs; j++) begin
        if (same) begin
          logic [31:0] record [0:BEATS];
          for (int i = 0; i <= BEATS; i++)
            record[i] = captured[j * RECORD + i];
          if (compare_record(int'(script_mem[pc][15:0]), record, 1'b0) != 0)
            same = 1'b0;
        end
        pc++;
      end
      expected = {script_mem[pc + 1], script_mem[pc]};
      pc += 2;
      for (int i = 0; i < 8; i++)
        if (deltas[i] != expected[16 * i +: 16])
          same = 1'b0;
      if (same && matched < 0)
        matched = v;
    end
    if (matched < 0) begin
      fail($sformatf("segment matches none of its %0d allowed outcomes: %0d outputs", variants, count));
      for (int i = 0; i < 8; i++)
        $display("  %s %0d", counter_name(i), deltas[i]);
    end else begin
      $display("segment: outcome %0d of %0d allowed", matched, variants);
    end
    captured.delete();
    capture_on = 1'b0;
    base = values;
  endtask

  task automatic check_no_ready(input int length);
    int high;
    longint first;
    high = 0;
    first = 0;
    repeat (length) begin
      @(negedge clk);
      if (s_axis_tready) begin
        if (high == 0)
          first = cycle;
        high++;
      end
    end
    if (high != 0)
      fail($sformatf("s_axis_tready high in %0d of %0d cycles from cycle %0d while CONTROL.enable is 0", high, length,
                     first));
  endtask

  // Test mode with scan_en low: each internal reset follows its port, without the two
  // edges of its synchronizer. The block enters it while on and leaves it through a
  // reset of both domains, since the partition's clock and isolation are then forced.
  task automatic test_mode_check(input logic [31:0] control);
    logic [31:0] data;
    bit ok;
    int waited;
    @(negedge clk);
    test_mode = 1'b1;
    repeat (4) @(negedge clk);
    if (cmb_pwr_en !== 1'b1)
      fail("test mode: cmb_pwr_en not high");
    check_read(STATUS, 32'h0000_000A, 32'h0000_000F);
    reg_write(CONTROL, control, 4'hF, 0);
    check_read(CONTROL, control, 32'hFFFF_FFFF);
    check_read(ID, ID_VALUE, 32'hFFFF_FFFF);

    // rst_n clears the stream and the counters at the first clk edge
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1)
      fail("test mode: s_axis_tready low with CONTROL.enable set");
    assert_reset(1);
    @(negedge clk);
    if (s_axis_tready !== 1'b0)
      fail("test mode: s_axis_tready still high one clk edge after rst_n fell");
    repeat (7) @(negedge clk);
    release_reset(1);
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1)
      fail("test mode: s_axis_tready still low 20 cycles after rst_n rose");
    for (int i = 0; i < 8; i++)
      check_read(12'h010 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF);

    // aresetn drops a waiting read response at the first aclk edge
    u_axil.read_unanswered(ID, ok);
    if (!ok)
      fail("test mode: no read response to hold");
    aresetn = 1'b0;
    @(negedge clk);
    if (s_axil_rvalid !== 1'b0)
      fail("test mode: s_axil_rvalid still high one aclk edge after aresetn fell");
    repeat (7) @(negedge clk);
    if (aclk)
      @(negedge clk);
    aresetn = 1'b1;
    check_read(CONTROL, CONTROL_RESET, 32'hFFFF_FFFF);
    $display("cycle %0d: test mode, resets took effect at the first clock edge", cycle);

    wait_aclk_edge();
    test_mode = 1'b0;
    assert_reset(3);
    repeat (8) @(negedge clk);
    if (aclk)
      @(negedge clk);
    release_reset(3);
    repeat (4) @(negedge clk);
  endtask

  // files
  task automatic load(input string kind, output bit ok);
    string path;
    path = $sformatf("tests/cases/%s.%s.hex", test_name, kind);
    ok = 1'b0;
    if (kind == "script") begin
      script_mem[0] = '0;
      $readmemh(path, script_mem);
      ok = script_mem[0][63:48] == 16'hCA0E;
      script_length = int'(script_mem[0][31:0]);
    end else if (kind == "beats") begin
      beats_mem[0] = '0;
      $readmemh(path, beats_mem);
      ok = beats_mem[0][63:48] == 16'hCA0E;
    end else if (kind == "bursts") begin
      bursts_mem[0] = '0;
      $readmemh(path, bursts_mem);
      ok = bursts_mem[0][63:48] == 16'hCA0E;
      burst_count = int'(bursts_mem[0][31:0]);
    end else begin
      expect_mem[0] = '0;
      $readmemh(path, expect_mem);
      ok = expect_mem[0][31:16] == 16'hCA0E;
      expect_count = int'(expect_mem[0][15:0]);
    end
    if (!ok)
      fail($sformatf("cannot read %s", path));
  endtask

  task automatic finish_run();
    int total;
    total = total_errors();
    $display("%0d outputs checked against the model", outputs_checked);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total);
    $finish;
  endtask

  // Throughput and the power window over the steady state. The window's ends are the
  // simulation times that sign-off's power check reads.
  task automatic steady_figures();
    longint span;
    int intervals;
    if (figure_on || steady_start_ns < 0.0 || steady_end_ns < 0.0 || figure_times.size() < 2) begin
      fail("steady state not marked by two sent bursts");
      return;
    end
    span = figure_times[figure_times.size() - 1] - figure_times[0];
    intervals = figure_times.size() - 1;
    $display("FIGURE burst_cycles %0d", (span + intervals / 2) / intervals);
    $display("FIGURE steady_start_ns %0d", longint'(steady_start_ns));
    $display("FIGURE steady_end_ns %0d", longint'(steady_end_ns));
  endtask

  // script interpreter
  task automatic run_script();
    int pc;
    logic [63:0] word;
    logic [31:0] data;
    bit ok;
    pc = 1;
    while (pc <= script_length) begin
      word = script_mem[pc];
      pc++;
      if (total_errors() > MAX_ERRORS) begin
        fail("too many errors, run stopped");
        return;
      end
      case (word[63:56])
        OP_WRITE: reg_write(word[43:32], word[31:0], word[47:44], int'(word[49:48]));
        OP_READ: begin
          check_read(word[43:32], word[31:0], script_mem[pc][31:0]);
          pc++;
        end
        OP_WRITE_READ: begin
          bit write_ok;
          bit read_ok;
          logic [63:0] values;
          values = script_mem[pc];
          pc++;
          fork
            u_axil.write(word[43:32], word[31:0], 4'hF, 0, write_ok);
            u_axil.read(word[43:32], data, read_ok);
          join
          // A read accepted in the same aclk cycle as the write, or earlier, returns the
          // old value. One accepted later may see either, since the write's commit takes
          // its own cycle.
          if (!write_ok || !read_ok) begin
            fail("simultaneous write and read did not complete");
          end else begin
            longint write_edge;
            write_edge = u_axil.aw_edge > u_axil.w_edge ? u_axil.aw_edge : u_axil.w_edge;
            if (u_axil.ar_edge <= write_edge && data !== values[31:0])
              fail($sformatf("read with a write of 0x%03h in one cycle: got 0x%08h, expected the old 0x%08h",
                             word[43:32], data, values[31:0]));
            else if (data !== values[31:0] && data !== values[63:32])
              fail($sformatf("read after a write of 0x%03h: got 0x%08h, expected 0x%08h or 0x%08h", word[43:32], data,
                             values[31:0], values[63:32]));
          end
        end
        OP_BURST: queue_burst(int'(word[15:0]), int'(word[47:32]), 0, word[49:48]);
        OP_WAIT_SENT: wait_source_idle();
        OP_EXPECT: expect_queue.push_back(int'(word[15:0]));
        OP_WAIT_OUT: wait_out(int'(word[31:0]));
        OP_WAIT_CLK: repeat (word[31:0]) @(negedge clk);
        OP_WAIT_POWER: wait_power(word[2:0], int'(word[39:8]));
        OP_COUNTERS: begin
          check_counters(script_mem[pc], script_mem[pc + 1]);
          pc += 2;
        end
        OP_BASE: rebase();
        OP_BASE_ZERO: for (int i = 0; i < 8; i++) base[i] = '0;
        OP_SEG_BEGIN: begin
          rebase();
          captured.delete();
          capture_on = 1'b1;
        end
        OP_SEG_END: segment_end(pc, word);
        OP_SINK: u_sink.set_mode(int'(word[3:0]), int'(word[15:8]));
        OP_SOURCE: u_source.set_gaps(word[3:0] == 0 ? 0 : 100 - (int'(word[15:8]) * 100) / 256, 32'h0);
        OP_FIGURES: steady_figures();
        OP_CALIBRATE: calibrate(int'(word[3:0]), int'(word[31:16]));
        OP_RESET: begin
          reset_pulse(int'(word[1:0]), int'(word[31:16]), script_mem[pc]);
          pc++;
        end
        OP_RESET_IN_CMD: begin
          reach_command(int'(word[7:4]), int'(word[31:16]), int'(word[15:8]));
          reset_pulse(int'(word[1:0]), int'(word[47:32]), script_mem[pc]);
          pc++;
        end
        OP_RESET_MIDSTREAM: begin
          longint deadline;
          deadline = cycle + 40000;
          while (!u_sink.stalled() && cycle < deadline)
            @(negedge clk);
          if (!u_sink.stalled())
            fail("no output burst in progress for the mid-stream reset");
          wait_source_idle();
          queue_burst(int'(word[31:16]), 0, 0, 2'b00);
          while (beats_sent < int'(word[15:8]) && cycle < deadline + 40000)
            @(negedge clk);
          reset_pulse(int'(word[1:0]), int'(word[47:32]), script_mem[pc]);
          pc++;
        end
        OP_GLITCH: power_glitch(int'(word[15:0]));
        OP_GLITCH_IN_CMD: begin
          reach_command(int'(word[7:4]), int'(word[31:16]), int'(word[15:8]));
          power_glitch(int'(word[47:32]));
        end
        OP_OFF_ON: begin
          enable_fell = 1'b0;
          good_fell = 1'b0;
          reg_write(CONTROL, word[31:0] & ~32'h2, 4'hF, 0);
          reg_write(CONTROL, word[31:0], 4'hF, 0);
          wait_power(STATE_ON, 20000);
          if (!enable_fell || !good_fell)
            fail("off then on: the domain came back without cmb_pwr_en and power-good falling");
        end
        OP_DRAIN_SWEEP: begin
          drain_sweep(int'(word[3:0]), int'(word[31:16]), int'(word[47:32]), int'(script_mem[pc][47:32]),
                      script_mem[pc][31:0]);
          pc++;
        end
        OP_DR1_CHECK: begin
          dr1_check(word, script_mem[pc], script_mem[pc + 1]);
          pc += 2;
        end
        OP_CHECK_NO_READY: check_no_ready(int'(word[31:0]));
        OP_RANDOM_PHASE: random_phase(int'(word[31:0]), int'(word[63:32] & 32'h00FF_FFFF));
        OP_RESET_CHECK: reset_check(int'(word[1:0]));
        OP_XFER_SWEEP: xfer_sweep(int'(word[1:0]));
        OP_QUIET: quiet(int'(word[31:0]));
        OP_CHECK_PWR_EN: begin
          if (cmb_pwr_en !== word[0])
            fail($sformatf("cmb_pwr_en is %b, expected %b", cmb_pwr_en, word[0]));
        end
        OP_WAIT_STATUS: begin
          longint deadline;
          deadline = cycle + 20000;
          do
            reg_read(STATUS, data);
          while ((data & script_mem[pc][31:0]) != word[31:0] && cycle < deadline);
          if ((data & script_mem[pc][31:0]) != word[31:0])
            fail($sformatf("STATUS 0x%08h never matched 0x%08h", data, word[31:0]));
          pc++;
        end
        OP_ON_OFF: begin
          enable_fell = 1'b0;
          good_fell = 1'b0;
          reg_write(CONTROL, word[31:0] | 32'h2, 4'hF, 0);
          reg_write(CONTROL, word[31:0], 4'hF, 0);
          repeat (10) @(negedge clk);
          wait_power(STATE_OFF, 20000);
          if (!enable_fell || !good_fell)
            fail("on then off: the power-up did not complete before the power-down");
        end
        OP_AXIL_SLOW: u_axil.set_slow_ready(int'(word[0]), 32'h0);
        OP_OFF_IN_CMD: begin
          reach_command(int'(word[7:4]), int'(word[31:16]), int'(word[15:8]));
          reg_write(CONTROL, script_mem[pc][31:0] & ~32'h2, 4'hF, 0);
          if (word[47:32] != 0)
            power_glitch(int'(word[47:32]));
          pc++;
        end
        OP_LOADSWITCH: begin
          on_delay = int'(word[15:0]);
          off_delay = int'(word[31:16]);
        end
        OP_TEST_MODE: test_mode_check(word[31:0]);
        OP_TIMING_BEGIN: timing_begin(int'(word[31:0]));
        OP_TIMING_END: timing_end(pc, int'(word[15:0]), int'(word[31:16]));
        OP_END: return;
        default: begin
          fail($sformatf("unknown script word 0x%016h", word));
          return;
        end
      endcase
    end
    fail("script ended without its end mark");
  endtask

  function automatic longint watchdog_cycles(string name);
    if (name == "workload" || name == "drain")
      return 1500000;
    return 700000;
  endfunction

  initial begin
    string period_text;
    bit ok;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if ($value$plusargs("period_ns=%s", period_text))
      period_ns = period_text.atoreal();
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    if (period_ns <= 0.0 || test_name == "") begin
      $display("BENCH FAIL +test and +period_ns are both required");
      $finish;
      forever #1000;
    end
    lfsr = 32'h9e3779b9 ^ (32'(seed) * 32'h01000193);
    if (lfsr == 0)
      lfsr = 32'h1;
    for (int i = 0; i < 1024; i++)
      received_ok[i] = 1'b0;
    for (int i = 0; i < 8; i++)
      base[i] = '0;

    // clk and aclk, rising edges aligned; aclk rises on odd cycles
    fork
      forever begin
        #(period_ns / 2.0);
        cycle = cycle + 1;
        aclk = cycle[0];
        clk = 1'b1;
        #(period_ns / 2.0);
        clk = 1'b0;
      end
    join_none

    fork
      begin
        repeat (watchdog_cycles(test_name)) @(negedge clk);
        fail("watchdog: run took too long");
        finish_run();
      end
    join_none

    load("script", ok);
    load("beats", ok);
    load("bursts", ok);
    load("expect", ok);
    if (total_errors() != 0) begin
      finish_run();
      forever @(negedge clk);
    end
    $display("test %s, clk period %0.3f ns, seed %0d", test_name, period_ns, seed);

    // power-on reset of both domains
    repeat (20) @(negedge clk);
    wait_aclk_edge();
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (4) @(negedge clk);
    started = 1'b1;

    run_script();
    repeat (200) @(negedge clk);
    if (expect_queue.size() != 0)
      fail($sformatf("%0d expected outputs never came", expect_queue.size()));
    finish_run();
  end

endmodule
