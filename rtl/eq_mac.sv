// Whitening, whitened channel, channel autocorrelation and matched filter of one burst.
// A burst runs as 185 periods of SLOTS cycles. Every period whitens one vector (the
// five channel taps, then zeros, then samples 0..169, then zeros) with ten products and
// runs the 20-product matched filter over a five-vector window of past results, the 30
// products being spread over LANES lanes. The first five results become the whitened
// channel g, periods 7..10 give s1..s4 and periods 15..184 give z[0..169].
module eq_mac #(
  parameter int LANES = 4  // 3 to 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         start,
  input  logic         buf_id,
  input  logic [159:0] w,
  input  logic [4:0]   sh,
  input  logic [239:0] chan,
  input  logic [15:0]  tuser,
  input  logic [3:0]   soft_shift,
  output logic         done,
  output logic         busy,

  output logic         buf_sel,
  output logic         buf_en,
  output logic         buf_we,
  output logic [7:0]   buf_addr,
  output logic [47:0]  buf_wdata,
  input  logic [47:0]  buf_rdata,

  output logic         hdr_valid,
  output logic [95:0]  hdr_s,
  output logic [15:0]  hdr_tuser,
  output logic [3:0]   hdr_soft_shift,
  input  logic         hdr_ready,

  output logic         z_valid,
  output logic [23:0]  z_data,
  output logic         z_last,
  input  logic         z_ready
);

  localparam int Y_PRODUCTS = 10;
  localparam int PRODUCTS   = 30;
  localparam int SLOTS      = (PRODUCTS + LANES - 1) / LANES;

  // Period plan
  localparam int LAST_TAP_PERIOD     = 4;
  localparam int FIRST_S_PERIOD      = 7;
  localparam int LAST_S_PERIOD       = 10;
  localparam int FIRST_SAMPLE_PERIOD = 9;
  localparam int LAST_SAMPLE_PERIOD  = FIRST_SAMPLE_PERIOD + 169;
  localparam int FIRST_Z_PERIOD      = FIRST_SAMPLE_PERIOD + 6;
  localparam int LAST_PERIOD         = FIRST_Z_PERIOD + 169;
  localparam int QUEUE_DEPTH         = 4;

  // Slot program
  // Whitening rows are packed whole into the first lanes, longest first, and the
  // matched-filter products fill the remaining slots in order. No sum is split
  // across lanes except the matched filter, whose lane sums are added at the end.
  function automatic logic [LANES*SLOTS*5-1:0] build_program();
    logic [LANES*SLOTS*5-1:0] program_bits;
    int fill [LANES];
    int lane;
    int next_product;
    program_bits = '1;
    for (int l = 0; l < LANES; l++)
      fill[l] = 0;
    for (int row = 3; row >= 0; row--) begin
      lane = LANES;
      for (int l = LANES - 1; l >= 0; l--)
        if (fill[l] + row + 1 <= SLOTS)
          lane = l;
      for (int column = 0; column <= row; column++) begin
        program_bits[5*(lane*SLOTS+fill[lane]) +: 5] = 5'(row * (row + 1) / 2 + column);
        fill[lane] = fill[lane] + 1;
      end
    end
    next_product = Y_PRODUCTS;
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < SLOTS; c++) begin
        if (c >= fill[l] && next_product < PRODUCTS) begin
          program_bits[5*(l*SLOTS+c) +: 5] = 5'(next_product);
          next_product = next_product + 1;
        end
      end
    end
    return program_bits;
  endfunction

  localparam logic [LANES*SLOTS*5-1:0] PROGRAM = build_program();

  function automatic int product_at(int l, int c);
    return int'(PROGRAM[5*(l*SLOTS+c) +: 5]);
  endfunction

  // lane and slot of the last product of a whitening row
  function automatic int row_lane(int row);
    int found;
    found = 0;
    for (int l = 0; l < LANES; l++)
      for (int c = 0; c < SLOTS; c++)
        if (product_at(l, c) == row * (row + 1) / 2 + row)
          found = l;
    return found;
  endfunction

  function automatic int row_end(int row);
    int found;
    found = 0;
    for (int l = 0; l < LANES; l++)
      for (int c = 0; c < SLOTS; c++)
        if (product_at(l, c) == row * (row + 1) / 2 + row)
          found = c;
    return found;
  endfunction

  function automatic bit lane_whitens(int l);
    bit found;
    found = 1'b0;
    for (int c = 0; c < SLOTS; c++)
      if (product_at(l, c) < Y_PRODUCTS)
        found = 1'b1;
    return found;
  endfunction

  function automatic bit lane_filters(int l);
    bit found;
    found = 1'b0;
    for (int c = 0; c < SLOTS; c++)
      if (product_at(l, c) >= Y_PRODUCTS && product_at(l, c) < PRODUCTS)
        found = 1'b1;
    return found;
  endfunction

  function automatic int filter_lanes();
    int count;
    count = 0;
    for (int l = 0; l < LANES; l++)
      if (lane_filters(l))
        count++;
    return count;
  endfunction

  function automatic int filter_index(int lane);
    int index;
    index = 0;
    for (int l = 0; l < lane; l++)
      if (lane_filters(l))
        index++;
    return index;
  endfunction

  // Job registers
  logic [159:0] w_terms;
  logic [4:0]   shift_less;
  logic [191:0] chan_rest;
  logic         start_accept;

  assign start_accept = start && !busy;

  // Shared datapath clock, from the start to the last z taken. Lanes have
  // their own gates.
  logic datapath_clk;

  eq_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(start || busy),
    .test_enable(test_mode),
    .gclk(datapath_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      buf_sel <= 1'b0;
    else if (start_accept)
      buf_sel <= buf_id;
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      w_terms <= '0;
      shift_less <= '0;
      hdr_tuser <= '0;
      hdr_soft_shift <= '0;
    end else if (start_accept) begin
      w_terms <= w;
      shift_less <= sh - 5'd1;
      hdr_tuser <= tuser;
      hdr_soft_shift <= soft_shift;
    end
  end

  // Period and slot counters
  logic       issuing;
  logic [7:0] period;
  logic [3:0] slot;
  logic       boundary;
  logic [7:0] candidate_period;
  logic       may_issue;
  logic [2:0] reserved;
  logic       header_sent;

  assign boundary = issuing && (slot == 4'(SLOTS - 1));
  assign candidate_period = boundary ? period + 8'd1 : period;

  // A z period waits for the header to be taken and for a free queue entry, so that
  // the queue absorbs every result already in the pipeline.
  always_comb begin
    if (candidate_period > 8'(LAST_PERIOD))
      may_issue = 1'b0;
    else if (candidate_period < 8'(FIRST_Z_PERIOD))
      may_issue = 1'b1;
    else
      may_issue = header_sent && (reserved < 3'(QUEUE_DEPTH));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      period <= '0;
      slot <= '0;
    end else if (start_accept) begin
      issuing <= 1'b1;
      period <= '0;
      slot <= '0;
    end else if (boundary) begin
      issuing <= may_issue;
      period <= period + 8'd1;
      slot <= '0;
    end else if (issuing) begin
      slot <= slot + 4'd1;
    end else if (busy && may_issue) begin
      issuing <= 1'b1;
    end
  end

  // Sample reads
  logic        read_period;
  logic [2:0]  read_delay;
  logic [47:0] sample;

  assign read_period = (period >= 8'(FIRST_SAMPLE_PERIOD - 2)) && (period <= 8'(LAST_SAMPLE_PERIOD - 2));
  assign buf_we = 1'b0;
  assign buf_wdata = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_en <= 1'b0;
      buf_addr <= '0;
    end else begin
      buf_en <= boundary && read_period;
      if (boundary && read_period)
        buf_addr <= period - 8'(FIRST_SAMPLE_PERIOD - 2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_delay <= '0;
    else
      read_delay <= {read_delay[1:0], buf_en};
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n)
      sample <= '0;
    else if (read_delay[2])
      sample <= buf_rdata;
  end

  // Whitening input, window and whitened channel
  // Results of period p land in the bank of its parity and enter the window at the
  // end of period p+1, so the window holds the results of periods p-6..p-2 while
  // period p runs.
  logic [47:0]  vector;
  logic [239:0] window;
  logic [239:0] taps;
  logic [47:0]  y_even;
  logic [47:0]  y_odd;
  logic [47:0]  y_entering;
  logic         sample_next;

  assign y_entering = period[0] ? y_even : y_odd;
  assign sample_next = (period >= 8'(FIRST_SAMPLE_PERIOD - 1)) && (period <= 8'(LAST_SAMPLE_PERIOD - 1));

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      vector <= '0;
      chan_rest <= '0;
      window <= '0;
      taps <= '0;
    end else if (start_accept) begin
      vector <= chan[47:0];
      chan_rest <= chan[239:48];
    end else if (boundary) begin
      vector <= sample_next ? sample : chan_rest[47:0];
      chan_rest <= {48'd0, chan_rest[191:48]};
      window <= {y_entering, window[239:48]};
      if (period >= 8'd1 && period <= 8'(LAST_TAP_PERIOD + 1))
        taps <= {y_entering, taps[239:48]};
    end
  end

  // Control pipeline, aligned with the lane stages
  logic       operand_valid;
  logic [3:0] operand_slot;
  logic       operand_odd;
  logic       operand_s;
  logic       operand_z;
  logic       operand_last;
  logic       sum_valid;
  logic [3:0] sum_slot;
  logic       sum_odd;
  logic       sum_s;
  logic       sum_z;
  logic       sum_last;
  logic       resolve_valid;
  logic [3:0] resolve_slot;
  logic       resolve_odd;
  logic       issue_s;
  logic       issue_z;
  logic       issue_last;

  assign issue_s = (period >= 8'(FIRST_S_PERIOD)) && (period <= 8'(LAST_S_PERIOD));
  assign issue_z = period >= 8'(FIRST_Z_PERIOD);
  assign issue_last = (period == 8'(LAST_S_PERIOD)) || (period == 8'(LAST_PERIOD));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_slot <= '0;
      operand_odd <= 1'b0;
      operand_s <= 1'b0;
      operand_z <= 1'b0;
      operand_last <= 1'b0;
      sum_valid <= 1'b0;
      sum_slot <= '0;
      sum_odd <= 1'b0;
      sum_s <= 1'b0;
      sum_z <= 1'b0;
      sum_last <= 1'b0;
      resolve_valid <= 1'b0;
      resolve_slot <= '0;
      resolve_odd <= 1'b0;
    end else begin
      operand_valid <= issuing;
      operand_slot <= slot;
      operand_odd <= period[0];
      operand_s <= issue_s;
      operand_z <= issue_z;
      operand_last <= issue_last;
      sum_valid <= operand_valid;
      sum_slot <= operand_slot;
      sum_odd <= operand_odd;
      sum_s <= operand_s;
      sum_z <= operand_z;
      sum_last <= operand_last;
      resolve_valid <= sum_valid;
      resolve_slot <= sum_slot;
      resolve_odd <= sum_odd;
    end
  end

  // Lanes
  logic [29:0] lane_sum [LANES];
  logic [29:0] lane_carry [LANES];
  logic [11:0] lane_y [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    // We keep the lane clocked two edges past its last issue. On the first the
    // accumulator takes the last product and the operand stage clears to zero.
    logic lane_clk;

    eq_clock_gate u_lane_gate (
      .clk(clk),
      .enable(issuing || operand_valid || sum_valid),
      .test_enable(test_mode),
      .gclk(lane_clk)
    );

    eq_mac_lane #(
      .SLOTS(SLOTS),
      .PROGRAM(PROGRAM[l*SLOTS*5 +: SLOTS*5])
    ) u_lane (
      .clk(lane_clk),
      .rst_n(rst_n),
      .issue(issuing),
      .slot(slot),
      .w_terms(w_terms),
      .vector(vector),
      .taps(taps),
      .window(window),
      .acc_sum(lane_sum[l]),
      .acc_carry(lane_carry[l])
    );

    // Whitening scale
    // (t + 2^(sh-1)) >> sh is taken as ((t >> (sh-1)) + 1) >> 1, so the rounding
    // needs a short increment after the shift instead of a wide add before it.
    // A shifted value wider than 14 bits saturates at once.
    if (lane_whitens(l)) begin : g_scale
      logic [29:0]        resolved;
      logic signed [29:0] coarse;
      logic [29:0]        total;
      logic signed [29:0] shifted;
      logic [13:0]        halved;
      logic               shifted_wide;
      logic [11:0]        shifted_limit;
      logic               halved_fits;
      logic [11:0]        halved_limit;

      eq_mac_adder #(
        .WIDTH(30)
      ) u_resolve (
        .a(lane_sum[l]),
        .b(lane_carry[l]),
        .sum(resolved)
      );

      // shift by multiples of eight before the register, the rest after it
      assign coarse = $signed(resolved) >>> {shift_less[4:3], 3'b000};

      always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n)
          total <= '0;
        else
          total <= coarse;
      end

      assign shifted = $signed(total) >>> shift_less[2:0];
      assign halved = {shifted[13], shifted[13:1]} + {13'd0, shifted[0]};

      assign shifted_wide = shifted[29:13] != {17{shifted[29]}};
      assign shifted_limit = {shifted[29], {11{!shifted[29]}}};
      assign halved_fits = halved[13:11] == 3'b000 || halved[13:11] == 3'b111;
      assign halved_limit = {halved[13], {11{!halved[13]}}};

      always_comb begin
        if (shifted_wide)
          lane_y[l] = shifted_limit;
        else if (halved_fits)
          lane_y[l] = 12'(halved);
        else
          lane_y[l] = halved_limit;
      end
    end else begin : g_no_scale
      always_comb lane_y[l] = '0;
    end
  end

  // Whitening results
  for (genvar row = 0; row < 4; row++) begin : g_row
    localparam int LANE = row_lane(row);
    localparam int LAST_SLOT = row_end(row);
    logic capture;
    assign capture = resolve_valid && (resolve_slot == 4'(LAST_SLOT));
    always_ff @(posedge datapath_clk or negedge rst_n) begin
      if (!rst_n) begin
        y_even[12*row +: 12] <= '0;
        y_odd[12*row +: 12] <= '0;
      end else if (capture) begin
        if (resolve_odd)
          y_odd[12*row +: 12] <= lane_y[LANE];
        else
          y_even[12*row +: 12] <= lane_y[LANE];
      end
    end
  end

  // Matched-filter total
  // Every lane sum and the total (below 20 * 2^22 in magnitude) fit in 28 bits, so
  // the lane sums are added modulo 2^28 and the 24-bit result never saturates.
  localparam int FILTER_LANES = filter_lanes();

  logic [2*FILTER_LANES*28-1:0] filter_rows;
  logic [27:0]                  filter_sum;
  logic [27:0]                  filter_carry;
  logic [27:0]                  pending_sum;
  logic [27:0]                  pending_carry;
  // the floor shift drops the low six bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]                  filter_resolved;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [21:0]                  filter_total;
  logic                         pending_valid;
  logic                         pending_s;
  logic                         pending_z;
  logic                         pending_last;
  logic                         total_valid;
  logic                         total_s;
  logic                         total_z;
  logic                         total_last;
  logic [23:0]                  filter_result;

  for (genvar l = 0; l < LANES; l++) begin : g_filter_row
    if (lane_filters(l)) begin : g_used
      localparam int INDEX = filter_index(l);
      assign filter_rows[56*INDEX +: 28] = lane_sum[l][27:0];
      assign filter_rows[56*INDEX+28 +: 28] = lane_carry[l][27:0];
    end
  end

  eq_mac_csa_tree #(
    .ROWS(2 * FILTER_LANES),
    .WIDTH(28)
  ) u_filter (
    .addends(filter_rows),
    .sum(filter_sum),
    .carry(filter_carry)
  );

  eq_mac_adder #(
    .WIDTH(28)
  ) u_filter_resolve (
    .a(pending_sum),
    .b(pending_carry),
    .sum(filter_resolved)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_s <= 1'b0;
      pending_z <= 1'b0;
      pending_last <= 1'b0;
      total_valid <= 1'b0;
      total_s <= 1'b0;
      total_z <= 1'b0;
      total_last <= 1'b0;
    end else begin
      pending_valid <= sum_valid && (sum_slot == 4'(SLOTS - 1));
      pending_s <= sum_s;
      pending_z <= sum_z;
      pending_last <= sum_last;
      total_valid <= pending_valid;
      total_s <= pending_s;
      total_z <= pending_z;
      total_last <= pending_last;
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_sum <= '0;
      pending_carry <= '0;
      filter_total <= '0;
    end else begin
      if (sum_valid && (sum_slot == 4'(SLOTS - 1))) begin
        pending_sum <= filter_sum;
        pending_carry <= filter_carry;
      end
      if (pending_valid)
        filter_total <= filter_resolved[27:6];
    end
  end

  assign filter_result = {{2{filter_total[21]}}, filter_total};

  // Header
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n)
      hdr_s <= '0;
    else if (total_valid && total_s)
      hdr_s <= {filter_result, hdr_s[95:24]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      header_sent <= 1'b0;
    end else begin
      if (start_accept)
        header_sent <= 1'b0;
      else if (hdr_valid && hdr_ready)
        header_sent <= 1'b1;
      if (total_valid && total_s && total_last)
        hdr_valid <= 1'b1;
      else if (hdr_ready)
        hdr_valid <= 1'b0;
    end
  end

  // Output queue
  // Entry 0 drives the z port. A pop shifts every entry down and a push fills the
  // first free entry after that shift.
  logic [23:0] queue_data  [QUEUE_DEPTH];
  logic        queue_last  [QUEUE_DEPTH];
  logic        queue_valid [QUEUE_DEPTH];
  logic [23:0] moved_data  [QUEUE_DEPTH];
  logic        moved_last  [QUEUE_DEPTH];
  logic        moved_valid [QUEUE_DEPTH];
  logic        fill        [QUEUE_DEPTH];
  logic        below_valid;
  logic        push;
  logic        pop;

  assign push = total_valid && total_z;
  assign pop = queue_valid[0] && z_ready;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
      moved_data[i] = pop ? queue_data[i+1] : queue_data[i];
      moved_last[i] = pop ? queue_last[i+1] : queue_last[i];
      moved_valid[i] = pop ? queue_valid[i+1] : queue_valid[i];
    end
    moved_data[QUEUE_DEPTH-1] = queue_data[QUEUE_DEPTH-1];
    moved_last[QUEUE_DEPTH-1] = queue_last[QUEUE_DEPTH-1];
    moved_valid[QUEUE_DEPTH-1] = queue_valid[QUEUE_DEPTH-1] && !pop;
    below_valid = 1'b1;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      fill[i] = push && below_valid && !moved_valid[i];
      below_valid = moved_valid[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_last[i] <= 1'b0;
        queue_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_last[i] <= fill[i] ? total_last : moved_last[i];
        queue_valid[i] <= fill[i] || moved_valid[i];
      end
    end
  end

  // Data moves only on a push or a pop, and busy falls on the last pop.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++)
        queue_data[i] <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++)
        queue_data[i] <= fill[i] ? filter_result : moved_data[i];
    end
  end

  assign z_valid = queue_valid[0];
  assign z_data = queue_data[0];
  assign z_last = queue_last[0];

  // Reserved entries count z periods issued and not yet taken.
  logic issue_reserve;

  assign issue_reserve = issuing && (slot == 4'd0) && issue_z;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reserved <= '0;
    else if (issue_reserve && !pop)
      reserved <= reserved + 3'd1;
    else if (pop && !issue_reserve)
      reserved <= reserved - 3'd1;
  end

  // Job state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= pop && queue_last[0];
      if (start_accept)
        busy <= 1'b1;
      else if (pop && queue_last[0])
        busy <= 1'b0;
    end
  end

endmodule
