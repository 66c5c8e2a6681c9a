// 16-state MLSE with soft-bit output, one trellis step per z transfer.
// The forward pass writes one decision word a step into the traceback SRAM and
// pairs of soft-bit magnitudes above them (addresses 170 to 227). After step 169
// the traceback walks the decisions back from the best state and stores the hard
// bits of the 116 data symbols as eight words (228 to 235), and the output stage
// then reads them with the magnitudes and sends 29 beats of four soft bits. The
// next burst's forward pass may run while the output is still being sent.
module eq_trellis (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        hdr_valid,
  input  logic [95:0] hdr_s,
  input  logic [15:0] hdr_tuser,
  input  logic [3:0]  hdr_soft_shift,
  output logic        hdr_ready,

  input  logic        z_valid,
  input  logic [23:0] z_data,
  /* verilator lint_off UNUSEDSIGNAL */
  // The step count ends the forward pass, so z_last carries nothing new.
  input  logic        z_last,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        z_ready,

  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [15:0] out_tuser,
  output logic        out_last,
  input  logic        out_ready
);

  localparam logic [7:0] LAST_STEP = 8'd169;
  localparam logic [7:0] MAGNITUDE_BASE = 8'd170;
  localparam logic [7:0] HARD_BASE = 8'd228;
  localparam logic [7:0] FIRST_SYMBOL = 8'd3;
  localparam logic [4:0] LAST_BEAT = 5'd28;

  localparam logic [2:0] TAG_NONE = 3'd0;
  localparam logic [2:0] TAG_TRACE = 3'd1;
  localparam logic [2:0] TAG_HARD = 3'd2;
  localparam logic [2:0] TAG_LOW = 3'd3;
  localparam logic [2:0] TAG_HIGH = 3'd4;

  localparam logic [1:0] FETCH_HARD = 2'd0;
  localparam logic [1:0] FETCH_LOW = 2'd1;
  localparam logic [1:0] FETCH_HIGH = 2'd2;
  localparam logic [1:0] FETCH_DONE = 2'd3;

  typedef enum logic [1:0] {
    FORWARD_IDLE,
    FORWARD_BIAS,
    FORWARD_RUN,
    FORWARD_FLUSH
  } forward_state_t;

  // Data symbols 3..60 and 87..144 as soft-bit index 0..115
  function automatic logic [7:0] data_index(input logic [7:0] symbol);
    if (symbol >= 8'd3 && symbol <= 8'd60) begin
      return {1'b1, symbol[6:0] - 7'd3};
    end else if (symbol >= 8'd87 && symbol <= 8'd144) begin
      return {1'b1, symbol[6:0] - 7'd29};
    end else begin
      return 8'd0;
    end
  endfunction

  function automatic logic [7:0] soft_byte(input logic [7:0] magnitude, input logic negative);
    return negative ? 8'd0 - magnitude : magnitude;
  endfunction

  forward_state_t forward_state;

  logic              bias_start;
  logic              bias_done;
  logic [15:0][26:0] branch;
  logic [23:0]       s4;
  logic [24:0]       s4_negated;
  logic [3:0]        shift;
  logic [15:0]       forward_tuser;
  logic              hdr_fire;
  logic              z_fire;
  logic [7:0]        step_count;
  logic [7:0]        step_index;
  logic              step_pair_end;
  logic              overlap_block;

  logic [15:0][30:0] metric;
  logic [15:0]       decision;
  logic [6:0]        magnitude;
  logic [3:0]        best_state;

  // Step flags along the pipeline, stage k is k cycles after the z transfer
  logic              z_taken;
  logic              step_active;
  logic [8:1]        step_data;
  logic [8:1]        step_odd;
  logic [8:1]        step_last;
  logic [6:0]        magnitude_low;
  logic [5:0]        magnitude_word;
  logic              magnitude_write;
  logic              best_ready;

  logic              trace_start;
  logic              trace_active;
  logic              trace_reading;
  logic [7:0]        trace_read_step;
  logic [7:0]        trace_step;
  logic [7:0]        trace_index;
  logic              trace_advance;
  logic              trace_record;
  logic              hard_write;
  logic [15:0]       hard_word;

  logic              output_active;
  logic [4:0]        beat;
  logic [1:0]        fetch;
  logic [15:0]       hard_bits;
  logic [3:0]        beat_signs;
  logic              output_read;
  logic              output_fire;

  logic              sram_en;
  logic              sram_we;
  logic [7:0]        sram_addr;
  logic [15:0]       sram_wdata;
  logic [15:0]       sram_rdata;
  logic [2:0]        tag;
  logic [2:0]        tag_delayed;
  logic [2:0]        tag_data;

  // Header and bias
  assign bias_start = forward_state == FORWARD_IDLE && hdr_valid;
  assign hdr_ready = forward_state == FORWARD_BIAS && bias_done && !trace_active;
  assign hdr_fire = hdr_valid && hdr_ready;

  eq_trellis_branch u_branch (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .start     (bias_start),
    .hdr_s     (hdr_s),
    .z_fire    (z_fire),
    .z_taken   (z_taken),
    .z_data    (z_data),
    .done      (bias_done),
    .branch    (branch)
  );

  // Forward pass control. A step that completes a magnitude pair takes the
  // SRAM port eight cycles after its z and a decision word two cycles after,
  // so no z is taken six cycles after a pair ends.
  assign step_index = data_index(step_count - FIRST_SYMBOL);
  assign step_pair_end = step_index[7] && step_count[0];
  assign overlap_block = output_active && step_pair_end && step_index[6:0] >= {beat, 2'b00};
  assign z_ready = forward_state == FORWARD_RUN && !(step_data[6] && step_odd[6]) && !overlap_block;
  assign z_fire = z_valid && z_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_state <= FORWARD_IDLE;
      step_count <= '0;
    end else begin
      case (forward_state)
        FORWARD_IDLE: begin
          if (hdr_valid) begin
            forward_state <= FORWARD_BIAS;
          end
        end
        FORWARD_BIAS: begin
          if (hdr_fire) begin
            forward_state <= FORWARD_RUN;
            step_count <= '0;
          end
        end
        FORWARD_RUN: begin
          if (z_fire) begin
            step_count <= step_count + 8'd1;
            if (step_count == LAST_STEP) begin
              forward_state <= FORWARD_FLUSH;
            end
          end
        end
        default: begin
          if (trace_start) begin
            forward_state <= FORWARD_IDLE;
          end
        end
      endcase
    end
  end

  // Burst header terms
  logic header_clk;

  eq_clock_gate u_header_gate (
    .clk(clk),
    .enable(hdr_fire),
    .test_enable(test_mode),
    .gclk(header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4 <= '0;
      s4_negated <= '0;
      shift <= '0;
      forward_tuser <= '0;
    end else if (hdr_fire) begin
      s4 <= hdr_s[95:72];
      s4_negated <= 25'd0 - {hdr_s[95], hdr_s[95:72]};
      shift <= hdr_soft_shift;
      forward_tuser <= hdr_tuser;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_taken <= 1'b0;
      step_active <= 1'b0;
      step_data <= '0;
      step_odd <= '0;
      step_last <= '0;
    end else begin
      z_taken <= z_fire;
      step_active <= z_taken;
      step_data <= {step_data[7:1], z_fire && step_index[7]};
      step_odd <= {step_odd[7:1], step_count[0]};
      step_last <= {step_last[7:1], z_fire && step_count == LAST_STEP};
    end
  end

  // Trellis
  eq_trellis_acs u_acs (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode (test_mode),
    .init     (hdr_fire),
    .step     (step_active),
    .branch   (branch),
    .s4       (s4),
    .s4_negated (s4_negated),
    .metric   (metric),
    .decision (decision)
  );

  eq_trellis_delta u_delta (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .step       (step_active),
    .metric     (metric),
    .soft_shift (shift),
    .magnitude  (magnitude),
    .best_state (best_state)
  );

  // Magnitude pairs
  assign magnitude_write = step_data[8] && step_odd[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_low <= '0;
      magnitude_word <= '0;
      best_ready <= 1'b0;
    end else begin
      if (step_data[8] && !step_odd[8]) begin
        magnitude_low <= magnitude;
      end
      if (hdr_fire) begin
        magnitude_word <= '0;
      end else if (magnitude_write) begin
        magnitude_word <= magnitude_word + 6'd1;
      end
      if (trace_start) begin
        best_ready <= 1'b0;
      end else if (step_last[8]) begin
        best_ready <= 1'b1;
      end
    end
  end

  // Traceback
  assign trace_start = forward_state == FORWARD_FLUSH && best_ready && !output_active;
  assign trace_advance = tag_data == TAG_TRACE;
  assign trace_index = data_index(trace_step);
  assign trace_record = trace_index[7];
  assign hard_write = trace_advance && trace_record && trace_index[3:0] == 4'd0;

  // Traceback and output data
  // The gate opens on trace_start itself, because the walk takes best_state
  // on that edge, before trace_active is set. The SRAM read stage shares it:
  // every read lies within the walk or the output, and the macro holds its
  // word between reads.
  logic trace_clk;

  eq_clock_gate u_trace_gate (
    .clk(clk),
    .enable(trace_start || trace_active || output_active),
    .test_enable(test_mode),
    .gclk(trace_clk)
  );

  eq_trellis_traceback u_traceback (
    .clk        (trace_clk),
    .rst_n      (rst_n),
    .start      (trace_start),
    .best_state (best_state),
    .advance    (trace_advance),
    .decision   (sram_rdata),
    .record     (trace_record),
    .hard_word  (hard_word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_active <= 1'b0;
      trace_reading <= 1'b0;
      trace_read_step <= '0;
      trace_step <= '0;
    end else begin
      if (trace_start) begin
        trace_active <= 1'b1;
        trace_reading <= 1'b1;
        trace_read_step <= LAST_STEP;
        trace_step <= LAST_STEP;
      end else begin
        if (trace_reading && !hard_write) begin
          trace_read_step <= trace_read_step - 8'd1;
          if (trace_read_step == FIRST_SYMBOL) begin
            trace_reading <= 1'b0;
          end
        end
        if (trace_advance) begin
          trace_step <= trace_step - 8'd1;
          if (trace_step == FIRST_SYMBOL) begin
            trace_active <= 1'b0;
          end
        end
      end
    end
  end

  // Output beats
  assign output_read = output_active && fetch != FETCH_DONE && !out_valid && !step_active && !magnitude_write;
  assign output_fire = out_valid && out_ready;
  assign beat_signs = hard_bits[4 * beat[1:0] +: 4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_active <= 1'b0;
      beat <= '0;
      fetch <= FETCH_HARD;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      if (trace_advance && trace_step == FIRST_SYMBOL) begin
        output_active <= 1'b1;
        beat <= '0;
        fetch <= FETCH_HARD;
      end else if (output_fire) begin
        beat <= beat + 5'd1;
        fetch <= beat[1:0] == 2'd3 ? FETCH_HARD : FETCH_LOW;
        if (beat == LAST_BEAT) begin
          output_active <= 1'b0;
        end
      end else if (output_read) begin
        fetch <= fetch + 2'd1;
      end

      if (tag_data == TAG_HIGH) begin
        out_valid <= 1'b1;
        out_last <= beat == LAST_BEAT;
      end else if (output_fire) begin
        out_valid <= 1'b0;
        out_last <= 1'b0;
      end
    end
  end

  always_ff @(posedge trace_clk or negedge rst_n) begin
    if (!rst_n) begin
      hard_bits <= '0;
      out_data <= '0;
      out_tuser <= '0;
    end else begin
      if (trace_advance && trace_step == FIRST_SYMBOL) begin
        out_tuser <= forward_tuser;
      end
      if (tag_data == TAG_HARD) begin
        hard_bits <= sram_rdata;
      end
      if (tag_data == TAG_LOW) begin
        out_data[7:0] <= soft_byte(sram_rdata[7:0], beat_signs[0]);
        out_data[15:8] <= soft_byte(sram_rdata[15:8], beat_signs[1]);
      end
      if (tag_data == TAG_HIGH) begin
        out_data[23:16] <= soft_byte(sram_rdata[7:0], beat_signs[2]);
        out_data[31:24] <= soft_byte(sram_rdata[15:8], beat_signs[3]);
      end
    end
  end

  // SRAM port, in priority order: decision, magnitude pair, hard bits,
  // traceback read, output read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_en <= 1'b0;
      sram_we <= 1'b0;
      sram_addr <= '0;
      sram_wdata <= '0;
      tag <= TAG_NONE;
    end else begin
      sram_en <= 1'b1;
      sram_we <= 1'b0;
      tag <= TAG_NONE;
      if (step_active) begin
        sram_we <= 1'b1;
        // The step count may already include the next z
        sram_addr <= step_count - 8'd1 - {7'd0, z_taken};
        sram_wdata <= decision;
      end else if (magnitude_write) begin
        sram_we <= 1'b1;
        sram_addr <= MAGNITUDE_BASE + {2'd0, magnitude_word};
        sram_wdata <= {1'b0, magnitude, 1'b0, magnitude_low};
      end else if (hard_write) begin
        sram_we <= 1'b1;
        sram_addr <= HARD_BASE + {5'd0, trace_index[6:4]};
        sram_wdata <= hard_word;
      end else if (trace_reading) begin
        sram_addr <= trace_read_step;
        tag <= TAG_TRACE;
      end else if (output_read) begin
        tag <= fetch == FETCH_HARD ? TAG_HARD : fetch == FETCH_HIGH ? TAG_HIGH : TAG_LOW;
        if (fetch == FETCH_HARD) begin
          sram_addr <= HARD_BASE + {5'd0, beat[4:2]};
        end else begin
          sram_addr <= MAGNITUDE_BASE + {2'd0, beat, fetch[1]};
        end
      end else begin
        sram_en <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_delayed <= TAG_NONE;
      tag_data <= TAG_NONE;
    end else begin
      tag_delayed <= tag;
      tag_data <= tag_delayed;
    end
  end

  eq_sram_256x16 u_sram (
    .clk      (clk),
    .read_clk (trace_clk),
    .rst_n    (rst_n),
    .en       (sram_en),
    .we       (sram_we),
    .addr     (sram_addr),
    .wdata    (sram_wdata),
    .bmask    (16'hFFFF),
    .rdata    (sram_rdata)
  );

endmodule
