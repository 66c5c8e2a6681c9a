module camogli_eq #(
  parameter int LANES = 3,
  parameter int SCAN_CHAINS = 12
) (
  input  logic                   clk,
  input  logic                   aclk,
  input  logic                   rst_n,
  input  logic                   aresetn,

  input  logic [47:0]            s_axis_tdata,
  input  logic [15:0]            s_axis_tuser,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  output logic [31:0]            m_axis_tdata,
  output logic [15:0]            m_axis_tuser,
  output logic                   m_axis_tlast,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,

  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [11:0]            s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,

  output logic                   cmb_pwr_en,
  input  logic                   cmb_pwr_good,

  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets and synchronizers
  logic clk_rst_n;
  logic aclk_rst_n;
  logic seq_rst_n;
  logic pg_sync;

  eq_reset_sync u_clk_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(clk_rst_n)
  );

  eq_reset_sync u_aclk_reset (
    .clk(aclk),
    .rst_in_n(aresetn),
    .test_mode(test_mode),
    .rst_out_n(aclk_rst_n)
  );

  // The sequencer is reset by rst_n, not aresetn, so that rst_n alone takes the
  // partition down together with the scheduler.
  eq_reset_sync u_seq_reset (
    .clk(aclk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(seq_rst_n)
  );

  eq_sync2 u_pwr_good_sync (
    .clk(aclk),
    .d(cmb_pwr_good),
    .q(pg_sync)
  );

  // job control
  logic [1:0]  owner_a;
  logic [1:0]  owner_b;
  logic        ingress_start;
  logic        ingress_buf;
  logic        ingress_done;
  logic [15:0] ingress_tuser;
  logic        ingress_overlong;
  logic        ingress_busy;
  logic        ingress_receiving;
  logic        staging_start;
  logic        staging_buf;
  logic        staging_done;
  logic        staging_busy;
  logic        link_start;
  logic        link_buf;
  logic [1:0]  link_op;
  logic [4:0]  link_context;
  logic [3:0]  link_shift;
  logic        link_done;
  logic        link_aborted;
  logic        link_busy;
  logic        solver_start;
  logic        solver_from_link;
  logic        solver_done;
  logic        solver_busy;
  logic        mac_start;
  logic        mac_buf;
  logic [15:0] mac_tuser;
  logic [3:0]  mac_soft_shift;
  logic        mac_done;
  logic        mac_busy;
  logic        out_last;

  // registers
  logic             enable;
  logic             pwr_req;
  logic [2:0]       tsc;
  logic [3:0]       soft_shift;
  logic [23:0]      sched_enable;
  logic [23:0][4:0] sched_carrier;
  logic [23:0][3:0] sched_reps_m1;
  logic [23:0][3:0] sched_shift;
  logic [23:0]      sched_write;
  logic [2:0]       power_state;
  logic             cmb_busy;
  logic [15:0]      bursts_in;
  logic [15:0]      bursts_out;
  logic [15:0]      blocks_combined;
  logic [15:0]      cmb_off_bursts;
  logic [15:0]      invalid_context;
  logic [15:0]      dropped;
  logic [15:0]      overlong;
  logic [15:0]      abrupt_offs;

  eq_regs u_regs (
    .aclk(aclk),
    .rst_n(aclk_rst_n),
    .test_mode(test_mode),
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
    .enable(enable),
    .pwr_req(pwr_req),
    .tsc(tsc),
    .soft_shift(soft_shift),
    .sched_enable(sched_enable),
    .sched_carrier(sched_carrier),
    .sched_reps_m1(sched_reps_m1),
    .sched_shift(sched_shift),
    .sched_write(sched_write),
    .power_state(power_state),
    .pwr_good(pg_sync),
    .cmb_busy(cmb_busy),
    .ingress_busy(ingress_receiving),
    .bursts_in(bursts_in),
    .bursts_out(bursts_out),
    .blocks_combined(blocks_combined),
    .cmb_off_bursts(cmb_off_bursts),
    .invalid_context(invalid_context),
    .dropped(dropped),
    .overlong(overlong),
    .abrupt_offs(abrupt_offs)
  );

  // power sequencer
  logic seq_pwr_en;
  logic seq_iso;
  logic seq_clk_en;
  logic seq_cmb_rst_n;
  logic cmb_on;
  logic stop_req;
  logic stop_ack;
  logic abrupt_off;
  logic cmb_idle;
  logic partition_idle;

  eq_power_seq u_power_seq (
    .aclk(aclk),
    .rst_n(seq_rst_n),
    .pwr_req(pwr_req),
    .pg_sync(pg_sync),
    .stop_ack(stop_ack),
    // the link's registered copy of the clamped cmb_idle
    .cmb_idle(partition_idle),
    .pwr_en(seq_pwr_en),
    .iso(seq_iso),
    .clk_en(seq_clk_en),
    .cmb_rst_n(seq_cmb_rst_n),
    .on(cmb_on),
    .stop_req(stop_req),
    .abrupt_off(abrupt_off),
    .power_state(power_state)
  );

  // Scan shift needs the load switch on and the clamps open, or the
  // partition's chains read 0 at their ports.
  logic iso_release;

  assign cmb_pwr_en = seq_pwr_en || test_mode;
  assign iso_release = !seq_iso || test_mode;

  // scheduler
  assign out_last = m_axis_tvalid && m_axis_tready && m_axis_tlast;

  eq_scheduler u_scheduler (
    .clk(clk),
    .rst_n(clk_rst_n),
    .test_mode(test_mode),
    .enable(enable),
    .sched_enable(sched_enable),
    .sched_carrier(sched_carrier),
    .sched_reps_m1(sched_reps_m1),
    .sched_shift(sched_shift),
    .sched_write(sched_write),
    .soft_shift(soft_shift),
    .cmb_on(cmb_on),
    .stop_req(stop_req),
    .abrupt_off(abrupt_off),
    .cmb_rst_n(seq_cmb_rst_n),
    .stop_ack(stop_ack),
    .owner_a(owner_a),
    .owner_b(owner_b),
    .ingress_start(ingress_start),
    .ingress_buf(ingress_buf),
    .ingress_done(ingress_done),
    .ingress_tuser(ingress_tuser),
    .ingress_overlong(ingress_overlong),
    .ingress_busy(ingress_busy),
    .staging_start(staging_start),
    .staging_buf(staging_buf),
    .staging_done(staging_done),
    .staging_busy(staging_busy),
    .link_start(link_start),
    .link_buf(link_buf),
    .link_op(link_op),
    .link_context(link_context),
    .link_shift(link_shift),
    .link_done(link_done),
    .link_aborted(link_aborted),
    .link_busy(link_busy),
    .solver_start(solver_start),
    .solver_from_link(solver_from_link),
    .solver_done(solver_done),
    .solver_busy(solver_busy),
    .mac_start(mac_start),
    .mac_buf(mac_buf),
    .mac_tuser(mac_tuser),
    .mac_soft_shift(mac_soft_shift),
    .mac_done(mac_done),
    .mac_busy(mac_busy),
    .out_last(out_last),
    .cmb_busy(cmb_busy),
    .bursts_in(bursts_in),
    .bursts_out(bursts_out),
    .blocks_combined(blocks_combined),
    .cmb_off_bursts(cmb_off_bursts),
    .invalid_context(invalid_context),
    .dropped(dropped),
    .overlong(overlong),
    .abrupt_offs(abrupt_offs)
  );

  // burst buffers, clients 0 ingress, 1 staging, 2 link, 3 mac
  logic [3:0]       client_en;
  logic [3:0]       client_we;
  logic [3:0]       client_sel;
  logic [3:0][7:0]  client_addr;
  logic [3:0][47:0] client_wdata;
  // ingress only writes, so its read data goes nowhere
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][47:0] client_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  eq_buffers u_buffers (
    .clk(clk),
    .rst_n(clk_rst_n),
    .test_mode(test_mode),
    .owner_a(owner_a),
    .owner_b(owner_b),
    .client_en(client_en),
    .client_we(client_we),
    .client_sel(client_sel),
    .client_addr(client_addr),
    .client_wdata(client_wdata),
    .client_rdata(client_rdata)
  );

  // ingress
  eq_ingress u_ingress (
    .clk(clk),
    .rst_n(clk_rst_n),
    .test_mode(test_mode),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .enable(enable),
    .start(ingress_start),
    .buf_id(ingress_buf),
    .busy(ingress_busy),
    .receiving(ingress_receiving),
    .done(ingress_done),
    .done_tuser(ingress_tuser),
    .done_overlong(ingress_overlong),
    .buf_en(client_en[0]),
    .buf_we(client_we[0]),
    .buf_addr(client_addr[0]),
    .buf_wdata(client_wdata[0]),
    .buf_sel(client_sel[0])
  );

  // staging
  logic [239:0] staging_chan;
  logic [239:0] staging_cov;

  eq_staging u_staging (
    .clk(clk),
    .rst_n(clk_rst_n),
    .test_mode(test_mode),
    .start(staging_start),
    .buf_id(staging_buf),
    .tsc(tsc),
    .busy(staging_busy),
    .done(staging_done),
    .buf_en(client_en[1]),
    .buf_we(client_we[1]),
    .buf_addr(client_addr[1]),
    .buf_wdata(client_wdata[1]),
    .buf_sel(client_sel[1]),
    .buf_rdata(client_rdata[1]),
    .chan(staging_chan),
    .cov(staging_cov)
  );

  // link to the combining partition
  logic [239:0] link_ret_chan;
  logic [239:0] link_ret_cov;
  logic         cmd_valid;
  logic [1:0]   cmd_op;
  logic [4:0]   cmd_context;
  logic [3:0]   cmd_shift;
  logic         wr_valid;
  logic [47:0]  wr_data;
  logic         rd_req;
  logic         rd_valid;
  logic [47:0]  rd_data;
  logic         rd_done;

  eq_cmb_link u_link (
    .clk(clk),
    .rst_n(clk_rst_n),
    .test_mode(test_mode),
    .start(link_start),
    .buf_id(link_buf),
    .op(link_op),
    .context_number(link_context),
    .shift(link_shift),
    .hdr_chan(staging_chan),
    .hdr_cov(staging_cov),
    .abort(abrupt_off),
    .busy(link_busy),
    .done(link_done),
    .aborted(link_aborted),
    .ret_chan(link_ret_chan),
    .ret_cov(link_ret_cov),
    .buf_en(client_en[2]),
    .buf_we(client_we[2]),
    .buf_addr(client_addr[2]),
    .buf_wdata(client_wdata[2]),
    .buf_sel(client_sel[2]),
    .buf_rdata(client_rdata[2]),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_context(cmd_context),
    .cmd_shift(cmd_shift),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .rd_req(rd_req),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_done(rd_done),
    .cmb_idle(cmb_idle),
    .partition_idle(partition_idle)
  );

  // combining partition, its clock gate and reset
  logic        cmb_clk;
  logic        cmb_rst_n;
  logic        part_rd_req;
  logic        part_rd_valid;
  logic [47:0] part_rd_data;
  logic        part_rd_done;
  logic        part_cmb_idle;
  logic [3:0]  part_scan_out;

  eq_clock_gate u_cmb_clock_gate (
    .clk(clk),
    .enable(seq_clk_en),
    .test_enable(test_mode),
    .gclk(cmb_clk)
  );

  // scan drives the partition reset from the port
  assign cmb_rst_n = test_mode ? rst_n : seq_cmb_rst_n;

  camogli_cmb u_cmb (
    .clk(cmb_clk),
    .rst_n(cmb_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_context(cmd_context),
    .cmd_shift(cmd_shift),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .rd_req(part_rd_req),
    .rd_valid(part_rd_valid),
    .rd_data(part_rd_data),
    .rd_done(part_rd_done),
    .cmb_idle(part_cmb_idle),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(part_scan_out)
  );

  // Isolation clamps. The partition's outputs mean something only while the
  // isolation is released, so every one of them passes a clamp here.
  localparam int CLAMPED = 55;

  logic [CLAMPED-1:0] part_out;
  logic [CLAMPED-1:0] part_out_clamped;

  assign part_out = {part_scan_out, part_rd_done, part_rd_data, part_rd_valid, part_rd_req};

  for (genvar i = 0; i < CLAMPED; i++) begin : g_clamp
    eq_clamp_and u_clamp (
      .d(part_out[i]),
      .enable(iso_release),
      .q(part_out_clamped[i])
    );
  end

  assign rd_req = part_out_clamped[0];
  assign rd_valid = part_out_clamped[1];
  assign rd_data = part_out_clamped[49:2];
  assign rd_done = part_out_clamped[50];

  eq_clamp_or u_clamp_idle (
    .d(part_cmb_idle),
    .clamp(!iso_release),
    .q(cmb_idle)
  );

  // solver, fed by staging or by the header a LAST command returned
  logic [239:0] solver_chan_in;
  logic [239:0] solver_cov_in;
  logic [159:0] solver_w;
  logic [4:0]   solver_sh;
  logic [239:0] solver_chan_out;

  assign solver_chan_in = solver_from_link ? link_ret_chan : staging_chan;
  assign solver_cov_in = solver_from_link ? link_ret_cov : staging_cov;

  eq_solver u_solver (
    .clk(clk),
    .rst_n(clk_rst_n),
    .test_mode(test_mode),
    .start(solver_start),
    .chan_in(solver_chan_in),
    .cov_in(solver_cov_in),
    .busy(solver_busy),
    .done(solver_done),
    .w(solver_w),
    .sh(solver_sh),
    .chan_out(solver_chan_out)
  );

  // mac lanes
  logic        hdr_valid;
  logic [95:0] hdr_s;
  logic [15:0] hdr_tuser;
  logic [3:0]  hdr_soft_shift;
  logic        hdr_ready;
  logic        z_valid;
  logic [23:0] z_data;
  logic        z_last;
  logic        z_ready;

  eq_mac #(
    .LANES(LANES)
  ) u_mac (
    .clk(clk),
    .rst_n(clk_rst_n),
    .test_mode(test_mode),
    .start(mac_start),
    .buf_id(mac_buf),
    .w(solver_w),
    .sh(solver_sh),
    .chan(solver_chan_out),
    .tuser(mac_tuser),
    .soft_shift(mac_soft_shift),
    .busy(mac_busy),
    .done(mac_done),
    .buf_en(client_en[3]),
    .buf_we(client_we[3]),
    .buf_addr(client_addr[3]),
    .buf_wdata(client_wdata[3]),
    .buf_sel(client_sel[3]),
    .buf_rdata(client_rdata[3]),
    .hdr_valid(hdr_valid),
    .hdr_s(hdr_s),
    .hdr_tuser(hdr_tuser),
    .hdr_soft_shift(hdr_soft_shift),
    .hdr_ready(hdr_ready),
    .z_valid(z_valid),
    .z_data(z_data),
    .z_last(z_last),
    .z_ready(z_ready)
  );

  // trellis and output
  logic        out_valid;
  logic [31:0] out_data;
  logic [15:0] out_tuser;
  logic        out_end;
  logic        out_ready;

  eq_trellis u_trellis (
    .clk(clk),
    .rst_n(clk_rst_n),
    .test_mode(test_mode),
    .hdr_valid(hdr_valid),
    .hdr_s(hdr_s),
    .hdr_tuser(hdr_tuser),
    .hdr_soft_shift(hdr_soft_shift),
    .hdr_ready(hdr_ready),
    .z_valid(z_valid),
    .z_data(z_data),
    .z_last(z_last),
    .z_ready(z_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_tuser(out_tuser),
    .out_last(out_end),
    .out_ready(out_ready)
  );

  eq_egress u_egress (
    .clk(clk),
    .rst_n(clk_rst_n),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_tuser(out_tuser),
    .out_last(out_end),
    .out_ready(out_ready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  // The top's chains are inserted by the flow, which also connects their
  // scan_in bits; until then they have no load.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[7:0];
  assign scan_out = {part_out_clamped[54:51], {(SCAN_CHAINS - 4){1'b0}}};

endmodule
