// Burst scheduler: walks each burst buffer through ingress, staging, the
// combining decision, the link, the solver and the mac, in arrival order.
// The decision looks up the burst's context in the schedule registers and keeps
// one valid bit per context. Every counter of the register map lives here.
module eq_scheduler (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // registers (aclk)
  input  logic             enable,
  input  logic [23:0]      sched_enable,
  input  logic [23:0][4:0] sched_carrier,
  input  logic [23:0][3:0] sched_reps_m1,
  input  logic [23:0][3:0] sched_shift,
  input  logic [23:0]      sched_write,
  input  logic [3:0]       soft_shift,

  // power sequencer (aclk)
  input  logic             cmb_on,
  input  logic             stop_req,
  input  logic             abrupt_off,
  input  logic             cmb_rst_n,
  output logic             stop_ack,

  // buffer ownership
  output logic [1:0]       owner_a,
  output logic [1:0]       owner_b,

  // ingress
  output logic             ingress_start,
  output logic             ingress_buf,
  input  logic             ingress_done,
  input  logic [15:0]      ingress_tuser,
  input  logic             ingress_overlong,
  input  logic             ingress_busy,

  // staging
  output logic             staging_start,
  output logic             staging_buf,
  input  logic             staging_done,
  input  logic             staging_busy,

  // link
  output logic             link_start,
  output logic             link_buf,
  output logic [1:0]       link_op,
  output logic [4:0]       link_context,
  output logic [3:0]       link_shift,
  input  logic             link_done,
  input  logic             link_aborted,
  input  logic             link_busy,

  // solver
  output logic             solver_start,
  output logic             solver_from_link,
  input  logic             solver_done,
  input  logic             solver_busy,

  // mac
  output logic             mac_start,
  output logic             mac_buf,
  output logic [15:0]      mac_tuser,
  output logic [3:0]       mac_soft_shift,
  input  logic             mac_done,
  input  logic             mac_busy,

  // last beat of a burst accepted at the output
  input  logic             out_last,

  // status and counters
  output logic             cmb_busy,
  output logic [15:0]      bursts_in,
  output logic [15:0]      bursts_out,
  output logic [15:0]      blocks_combined,
  output logic [15:0]      cmb_off_bursts,
  output logic [15:0]      invalid_context,
  output logic [15:0]      dropped,
  output logic [15:0]      overlong,
  output logic [15:0]      abrupt_offs
);

  localparam logic [1:0] CLIENT_INGRESS = 2'd0;
  localparam logic [1:0] CLIENT_STAGING = 2'd1;
  localparam logic [1:0] CLIENT_LINK = 2'd2;
  localparam logic [1:0] CLIENT_MAC = 2'd3;

  localparam logic [1:0] OP_FIRST = 2'd0;
  localparam logic [1:0] OP_ADD = 2'd1;
  localparam logic [1:0] OP_LAST = 2'd2;

  typedef enum logic [3:0] {
    FREE,
    INGRESS,
    STAGE_WAIT,
    STAGING,
    DECIDE,
    LINK,
    SOLVE_WAIT,
    SOLVING,
    MAC_WAIT,
    MAC
  } buffer_state_t;

  buffer_state_t [1:0] state;
  buffer_state_t [1:0] state_next;
  logic [15:0]   tuser [2];
  logic [3:0]    burst_soft_shift [2];
  logic [1:0]    combined;
  logic          older;

  // context lookup stage
  logic [11:0]   decide_tuser;
  logic [4:0]    carrier;
  logic [2:0]    timeslot;
  logic [3:0]    repetition;
  logic [7:0]    timeslot_select;
  logic          slot_match [3];
  logic [3:0]    slot_reps_m1_next [3];
  logic [3:0]    slot_shift_next [3];
  logic          slot_hit [3];
  logic [3:0]    slot_reps_m1 [3];
  logic [3:0]    slot_shift [3];
  logic [4:0]    slot_context [3];
  logic [3:0]    repetition_q;
  logic          lookup_hit;
  logic [1:0]    lookup_slot;
  logic [3:0]    lookup_reps_m1;
  logic          hit_q;
  logic [4:0]    context_q;
  logic [3:0]    shift_q;
  logic          single_q;
  logic          beyond_q;
  logic          first_q;
  logic          last_q;

  // decision
  logic [23:0]   valid;
  logic          decide_buf;
  logic          decide_ok;
  logic          go_link;
  logic [1:0]    op;
  logic          count_invalid;
  logic          count_cmb_off;
  logic          issue_first;
  logic          issue_last;

  // job starts
  logic          ingress_go;
  logic          ingress_pick;
  logic          staging_go;
  logic          staging_pick;
  logic          solver_go;
  logic          solver_pick;
  logic          mac_go;
  logic          mac_pick;
  logic          any_ingress;
  logic          any_staging;
  logic          any_decide;
  logic          any_link;
  logic          any_solving;
  logic          any_mac_wait;
  logic          any_mac;
  logic          link_next;

  // counter increments, registered one cycle ahead of the adders
  logic          add_bursts_in;
  logic          add_overlong;
  logic          add_cmb_off;
  logic          add_invalid;
  logic          add_dropped;
  logic          add_abrupt;
  logic          add_out;
  logic          add_combined;
  logic          abrupt_seen;
  logic          out_last_q;

  // combined flags of bursts between mac start and their last output beat
  logic [3:0]    out_queue;
  logic [1:0]    queue_write;
  logic [1:0]    queue_read;
  logic [2:0]    queue_count;
  logic          queue_push;
  logic          queue_pop;

  assign any_ingress = state[0] == INGRESS || state[1] == INGRESS;
  assign any_staging = state[0] == STAGING || state[1] == STAGING;
  assign any_decide = state[0] == DECIDE || state[1] == DECIDE;
  assign any_link = state[0] == LINK || state[1] == LINK;
  assign any_solving = state[0] == SOLVING || state[1] == SOLVING;
  assign any_mac_wait = state[0] == MAC_WAIT || state[1] == MAC_WAIT;
  assign any_mac = state[0] == MAC || state[1] == MAC;

  // Context lookup in two registered steps: the three slots of the timeslot,
  // then the first slot that matches. The result can be two cycles older than
  // a schedule write. That is safe because the write's clear of valid[] stands
  // for exactly two clk cycles, so it also covers a FIRST decided on the old
  // entry.
  assign carrier = decide_tuser[4:0];
  assign timeslot = decide_tuser[7:5];
  assign repetition = decide_tuser[11:8];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      slot_match[j] = 1'b0;
      slot_reps_m1_next[j] = '0;
      slot_shift_next[j] = '0;
      for (int t = 0; t < 8; t++) begin
        if (timeslot_select[t]) begin
          slot_match[j] = slot_match[j] | (sched_enable[3 * t + j] && sched_carrier[3 * t + j] == carrier);
          slot_reps_m1_next[j] = slot_reps_m1_next[j] | sched_reps_m1[3 * t + j];
          slot_shift_next[j] = slot_shift_next[j] | sched_shift[3 * t + j];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 3; j++) begin
        slot_hit[j] <= 1'b0;
        slot_reps_m1[j] <= '0;
        slot_shift[j] <= '0;
        slot_context[j] <= '0;
      end
      repetition_q <= '0;
    end else begin
      for (int j = 0; j < 3; j++) begin
        slot_hit[j] <= slot_match[j];
        slot_reps_m1[j] <= slot_reps_m1_next[j];
        slot_shift[j] <= slot_shift_next[j];
        slot_context[j] <= 5'(3 * timeslot + j);
      end
      repetition_q <= repetition;
    end
  end

  always_comb begin
    lookup_hit = 1'b0;
    lookup_slot = 2'd0;
    for (int j = 2; j >= 0; j--) begin
      if (slot_hit[j]) begin
        lookup_hit = 1'b1;
        lookup_slot = 2'(j);
      end
    end
    lookup_reps_m1 = slot_reps_m1[lookup_slot];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_q <= 1'b0;
      context_q <= '0;
      shift_q <= '0;
      single_q <= 1'b0;
      beyond_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      hit_q <= lookup_hit;
      context_q <= slot_context[lookup_slot];
      shift_q <= slot_shift[lookup_slot];
      single_q <= lookup_reps_m1 == 4'd0;
      beyond_q <= repetition_q > lookup_reps_m1;
      first_q <= repetition_q == 4'd0;
      last_q <= repetition_q == lookup_reps_m1;
    end
  end

  // Decision table. A burst is decided only while the link is free and no
  // returned header waits for the solver, so the link's outputs stay put.
  assign decide_buf = state[1] == DECIDE;
  assign decide_ok = any_decide && !any_link && !link_busy && !(state[!decide_buf] == SOLVE_WAIT && combined[!decide_buf]);

  always_comb begin
    go_link = 1'b0;
    op = OP_FIRST;
    count_invalid = 1'b0;
    count_cmb_off = 1'b0;
    if (!hit_q || single_q) begin
      go_link = 1'b0;
    end else if (beyond_q) begin
      count_invalid = 1'b1;
    end else if (!cmb_on || stop_req) begin
      count_cmb_off = 1'b1;
    end else if (first_q) begin
      go_link = 1'b1;
      op = OP_FIRST;
    end else if (!valid[context_q]) begin
      count_invalid = 1'b1;
    end else if (!last_q) begin
      go_link = 1'b1;
      op = OP_ADD;
    end else begin
      go_link = 1'b1;
      op = OP_LAST;
    end
  end

  assign issue_first = decide_ok && go_link && op == OP_FIRST;
  assign issue_last = decide_ok && go_link && op == OP_LAST;

  // job selection
  assign ingress_pick = state[0] != FREE;
  assign ingress_go = enable && !ingress_busy && !any_ingress && (state[0] == FREE || state[1] == FREE);

  assign staging_pick = state[1] == STAGE_WAIT && (state[0] != STAGE_WAIT || older);
  assign staging_go = (state[0] == STAGE_WAIT || state[1] == STAGE_WAIT) && !staging_busy && !any_staging && !any_decide
    && !(state[0] == SOLVE_WAIT && !combined[0]) && !(state[1] == SOLVE_WAIT && !combined[1]);

  assign solver_pick = state[1] == SOLVE_WAIT && (state[0] != SOLVE_WAIT || older);
  assign solver_go = (state[0] == SOLVE_WAIT || state[1] == SOLVE_WAIT) && !solver_busy && !any_solving && !any_mac_wait;

  assign mac_pick = state[1] == MAC_WAIT;
  assign mac_go = any_mac_wait && !mac_busy && !any_mac && queue_count != 3'd4;

  // buffer states
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      state_next[b] = state[b];
      case (state[b])
        FREE: begin
          if (ingress_go && ingress_pick == 1'(b)) begin
            state_next[b] = INGRESS;
          end
        end
        INGRESS: begin
          if (ingress_done) begin
            state_next[b] = STAGE_WAIT;
          end
        end
        STAGE_WAIT: begin
          if (staging_go && staging_pick == 1'(b)) begin
            state_next[b] = STAGING;
          end
        end
        STAGING: begin
          if (staging_done) begin
            state_next[b] = DECIDE;
          end
        end
        DECIDE: begin
          if (decide_ok) begin
            state_next[b] = buffer_state_t'(go_link ? LINK : SOLVE_WAIT);
          end
        end
        LINK: begin
          if (link_aborted) begin
            state_next[b] = FREE;
          end else if (link_done) begin
            state_next[b] = buffer_state_t'(combined[b] ? SOLVE_WAIT : FREE);
          end
        end
        SOLVE_WAIT: begin
          if (solver_go && solver_pick == 1'(b)) begin
            state_next[b] = SOLVING;
          end
        end
        SOLVING: begin
          if (solver_done) begin
            state_next[b] = MAC_WAIT;
          end
        end
        MAC_WAIT: begin
          if (mac_go) begin
            state_next[b] = MAC;
          end
        end
        MAC: begin
          if (mac_done) begin
            state_next[b] = FREE;
          end
        end
        default: begin
          state_next[b] = FREE;
        end
      endcase
    end
  end

  assign link_next = state_next[0] == LINK || state_next[1] == LINK;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= FREE;
      state[1] <= FREE;
      tuser[0] <= '0;
      tuser[1] <= '0;
      burst_soft_shift[0] <= '0;
      burst_soft_shift[1] <= '0;
      combined <= '0;
      older <= 1'b0;
      decide_tuser <= '0;
      timeslot_select <= 8'd1;
      owner_a <= CLIENT_INGRESS;
      owner_b <= CLIENT_INGRESS;
      ingress_start <= 1'b0;
      ingress_buf <= 1'b0;
      staging_start <= 1'b0;
      staging_buf <= 1'b0;
      link_start <= 1'b0;
      link_buf <= 1'b0;
      link_op <= OP_FIRST;
      link_context <= '0;
      link_shift <= '0;
      solver_start <= 1'b0;
      solver_from_link <= 1'b0;
      mac_start <= 1'b0;
      mac_buf <= 1'b0;
      mac_tuser <= '0;
      mac_soft_shift <= '0;
      stop_ack <= 1'b0;
      cmb_busy <= 1'b0;
    end else begin
      state[0] <= state_next[0];
      state[1] <= state_next[1];
      ingress_start <= ingress_go;
      staging_start <= staging_go;
      link_start <= decide_ok && go_link;
      solver_start <= solver_go;
      mac_start <= mac_go;

      if (ingress_go) begin
        ingress_buf <= ingress_pick;
        older <= !ingress_pick;
        if (ingress_pick) begin
          owner_b <= CLIENT_INGRESS;
        end else begin
          owner_a <= CLIENT_INGRESS;
        end
      end

      if (ingress_done) begin
        for (int b = 0; b < 2; b++) begin
          if (state[b] == INGRESS) begin
            tuser[b] <= ingress_tuser;
          end
        end
      end

      if (staging_go) begin
        staging_buf <= staging_pick;
        // staging lasts far longer than the two lookup cycles
        decide_tuser <= tuser[staging_pick][11:0];
        timeslot_select <= 8'd1 << tuser[staging_pick][7:5];
        if (staging_pick) begin
          owner_b <= CLIENT_STAGING;
        end else begin
          owner_a <= CLIENT_STAGING;
        end
      end

      // soft_shift is taken at the edge at which staging takes tsc
      if (staging_start) begin
        burst_soft_shift[staging_buf] <= soft_shift;
      end

      if (decide_ok) begin
        combined[decide_buf] <= issue_last;
      end

      if (decide_ok && go_link) begin
        link_buf <= decide_buf;
        link_op <= op;
        link_context <= context_q;
        link_shift <= shift_q;
        if (decide_buf) begin
          owner_b <= CLIENT_LINK;
        end else begin
          owner_a <= CLIENT_LINK;
        end
      end

      if (solver_go) begin
        solver_from_link <= combined[solver_pick];
      end

      if (mac_go) begin
        mac_buf <= mac_pick;
        mac_tuser <= tuser[mac_pick];
        mac_soft_shift <= burst_soft_shift[mac_pick];
        if (mac_pick) begin
          owner_b <= CLIENT_MAC;
        end else begin
          owner_a <= CLIENT_MAC;
        end
      end

      // Acknowledge from the next state, so that a command issued in this
      // cycle already holds the acknowledge low.
      stop_ack <= stop_req && !link_next;
      cmb_busy <= link_next;
    end
  end

  // Context valid bits. A clear (schedule write, abort or partition reset)
  // wins over a FIRST issued in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int c = 0; c < 24; c++) begin
        if (sched_write[c] || abrupt_off || !cmb_rst_n) begin
          valid[c] <= 1'b0;
        end else if (issue_first && context_q == 5'(c)) begin
          valid[c] <= 1'b1;
        end else if (issue_last && context_q == 5'(c)) begin
          valid[c] <= 1'b0;
        end
      end
    end
  end

  // output queue of combined flags
  assign queue_push = mac_go;
  assign queue_pop = out_last_q && queue_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_queue <= '0;
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      out_last_q <= 1'b0;
    end else begin
      out_last_q <= out_last;
      if (queue_push) begin
        out_queue[queue_write] <= combined[mac_pick];
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // counter increments
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_bursts_in <= 1'b0;
      add_overlong <= 1'b0;
      add_cmb_off <= 1'b0;
      add_invalid <= 1'b0;
      add_dropped <= 1'b0;
      add_abrupt <= 1'b0;
      add_out <= 1'b0;
      add_combined <= 1'b0;
      abrupt_seen <= 1'b0;
    end else begin
      add_bursts_in <= ingress_done && any_ingress;
      add_overlong <= ingress_done && any_ingress && ingress_overlong;
      add_cmb_off <= decide_ok && count_cmb_off;
      add_invalid <= decide_ok && count_invalid;
      add_dropped <= link_aborted && any_link;
      // abrupt_off is one aclk cycle long, so it is seen in two clk cycles
      abrupt_seen <= abrupt_off;
      add_abrupt <= abrupt_off && !abrupt_seen;
      add_out <= out_last_q;
      add_combined <= queue_pop && out_queue[queue_read];
    end
  end

  // counters
  logic counter_clk;

  eq_clock_gate u_counter_gate (
    .clk(clk),
    .enable(add_bursts_in || add_out || add_combined || add_cmb_off || add_invalid || add_dropped
            || add_overlong || add_abrupt),
    .test_enable(test_mode),
    .gclk(counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts_in <= '0;
      bursts_out <= '0;
      blocks_combined <= '0;
      cmb_off_bursts <= '0;
      invalid_context <= '0;
      dropped <= '0;
      overlong <= '0;
      abrupt_offs <= '0;
    end else begin
      bursts_in <= bursts_in + 16'(add_bursts_in);
      bursts_out <= bursts_out + 16'(add_out);
      blocks_combined <= blocks_combined + 16'(add_combined);
      cmb_off_bursts <= cmb_off_bursts + 16'(add_cmb_off);
      invalid_context <= invalid_context + 16'(add_invalid);
      dropped <= dropped + 16'(add_dropped);
      overlong <= overlong + 16'(add_overlong);
      abrupt_offs <= abrupt_offs + 16'(add_abrupt);
    end
  end

endmodule
