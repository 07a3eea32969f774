// ============================================================================
// line_framer.sv
// A1/A2 framing, descrambling and B1/B2 checks
// ============================================================================

module line_framer
  import ptr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        word_valid,
  input  logic [15:0] word_data,
  input  logic        word_gap,
  output lane_word_t  out,
  output logic        in_frame,
  output logic        lof,
  output logic        oof_event,
  output logic        in_frame_event,
  output logic        lof_event,
  output logic [3:0]  b1_errors,
  output logic [4:0]  b2_errors
);

  localparam logic [11:0] LAST_COLUMN    = 12'd2159;
  localparam logic [3:0]  LAST_ROW       = 4'd8;
  localparam logic [11:0] PATTERN_COLUMN = 12'd25;
  localparam logic [11:0] SOH_COLUMNS    = 12'd72;
  localparam logic [4:0]  LOF_FRAMES     = 5'd24;
  localparam logic [7:0]  A1             = 8'hf6;
  localparam logic [7:0]  A2             = 8'h28;

  typedef enum logic [1:0] {
    HUNT    = 2'd0,
    PRESYNC = 2'd1,
    SYNC    = 2'd2
  } frame_state_t;

  // ==========================================================================
  // Stage 1: pattern search over 16 bit offsets
  // ==========================================================================

  logic        word_accept;
  logic [31:0] pair_in;
  logic [31:0] word_pair;
  logic        s1_valid;
  logic        s1_gap;
  logic [15:0] s1_match;
  logic [15:0] low_a1;
  logic [15:0] high_a2;
  logic [15:0] both_a1;
  logic [15:0] both_a2;
  logic [15:0] chain_one;
  logic [15:0] chain_two;
  logic [15:0] chain_three;

  assign word_accept = enable && word_valid;
  assign pair_in     = {word_pair[15:0], word_data};

  // Clocks of the search registers
  logic search_clk;
  logic pair_clk;

  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (!rst_n || !enable || word_accept),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (word_accept),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  // Offset o takes the word that starts o bits before the newest word
  always_comb begin
    for (int o = 0; o < 16; o++) begin
      low_a1[o]  = (pair_in[o +: 8] == A1);
      high_a2[o] = (pair_in[o + 8 +: 8] == A2);
      both_a1[o] = (pair_in[o +: 16] == {A1, A1});
      both_a2[o] = (pair_in[o +: 16] == {A2, A2});
    end
  end

  // Words k to k+3 of the candidate alignment hold F6, F6F6, 2828, 28
  always_ff @(posedge search_clk) begin
    if (!rst_n || !enable) begin
      chain_one   <= '0;
      chain_two   <= '0;
      chain_three <= '0;
      s1_match    <= '0;
    end else if (word_gap) begin
      chain_one   <= '0;
      chain_two   <= '0;
      chain_three <= '0;
      s1_match    <= '0;
    end else begin
      chain_one   <= low_a1;
      chain_two   <= chain_one & both_a1;
      chain_three <= chain_two & both_a2;
      s1_match    <= chain_three & high_a2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      s1_valid <= 1'b0;
      s1_gap   <= 1'b0;
    end else begin
      s1_valid <= word_accept;
      s1_gap   <= word_accept && word_gap;
    end
  end

  always_ff @(posedge pair_clk) begin
    word_pair <= pair_in;
  end

  // ==========================================================================
  // Stage 2: frame state and word position
  // ==========================================================================

  frame_state_t state;
  frame_state_t state_next;
  logic [3:0]   offset;
  logic [3:0]   match_offset;
  logic         match_any;
  logic         match_expected;
  logic [3:0]   row;
  logic [11:0]  column;
  logic         at_pattern;
  logic         last_column;
  logic         last_row;
  logic         detect;
  logic         frame_tick;
  logic [1:0]   errored_frames;
  logic         errored_limit;
  logic         accumulating;
  logic         parity_ready;
  logic [4:0]   lof_timer;
  logic         in_frame_next;

  always_comb begin
    match_offset = '0;
    for (int o = 15; o >= 0; o--) begin
      if (s1_match[o]) begin
        match_offset = o[3:0];
      end
    end
  end

  assign match_any      = |s1_match;
  assign match_expected = s1_match[offset];
  assign at_pattern     = (row == 4'd0) && (column == PATTERN_COLUMN);
  assign last_column    = (column == LAST_COLUMN);
  assign last_row       = (row == LAST_ROW);
  assign detect         = s1_valid && !s1_gap && (state == HUNT) && match_any;
  assign frame_tick     = s1_valid && last_column && last_row;
  assign errored_limit  = (errored_frames == 2'd3);

  always_comb begin
    state_next = state;
    if (s1_valid) begin
      if (s1_gap) begin
        state_next = HUNT;
      end else begin
        case (state)
          HUNT: begin
            if (match_any) begin
              state_next = PRESYNC;
            end
          end
          PRESYNC: begin
            if (at_pattern) begin
              state_next = match_expected ? SYNC : HUNT;
            end
          end
          default: begin
            if (at_pattern && !match_expected && errored_limit) begin
              state_next = HUNT;
            end
          end
        endcase
      end
    end
  end

  assign in_frame_next = (state_next == SYNC);

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      state          <= HUNT;
      offset         <= '0;
      errored_frames <= '0;
    end else begin
      state <= state_next;
      if (detect) begin
        offset <= match_offset;
      end
      if (state_next != SYNC) begin
        errored_frames <= '0;
      end else if (s1_valid && at_pattern) begin
        errored_frames <= match_expected ? 2'd0 : errored_frames + 2'd1;
      end
    end
  end

  logic position_clk;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (!rst_n || !enable || s1_valid),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  // Position of the next word; a detection makes this word column 25 of row 0
  always_ff @(posedge position_clk) begin
    if (!rst_n || !enable) begin
      row    <= '0;
      column <= '0;
    end else if (detect) begin
      row    <= '0;
      column <= PATTERN_COLUMN + 12'd1;
    end else if (last_column) begin
      column <= '0;
      row    <= last_row ? 4'd0 : row + 4'd1;
    end else begin
      column <= column + 12'd1;
    end
  end

  // A parity is checked only after one whole frame at the current alignment
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      accumulating <= 1'b0;
      parity_ready <= 1'b0;
    end else if (detect || (state_next == HUNT)) begin
      accumulating <= 1'b0;
      parity_ready <= 1'b0;
    end else if (s1_valid) begin
      if ((row == 4'd0) && (column == 12'd0)) begin
        accumulating <= 1'b1;
      end
      if (last_column && last_row) begin
        parity_ready <= accumulating;
      end
    end
  end

  // In frame, LOF and their events
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      in_frame       <= 1'b0;
      lof            <= 1'b0;
      lof_timer      <= '0;
      oof_event      <= 1'b0;
      in_frame_event <= 1'b0;
      lof_event      <= 1'b0;
    end else begin
      in_frame       <= in_frame_next;
      oof_event      <= in_frame && !in_frame_next;
      in_frame_event <= !in_frame && in_frame_next;
      lof_event      <= 1'b0;
      if (in_frame != in_frame_next) begin
        lof_timer <= '0;
      end else if (frame_tick && (lof_timer != LOF_FRAMES)) begin
        lof_timer <= lof_timer + 5'd1;
        if (lof_timer == LOF_FRAMES - 5'd1) begin
          lof       <= !in_frame;
          lof_event <= !in_frame && !lof;
        end
      end
    end
  end

  // Barrel shift to the frame alignment
  logic [15:0] s2_aligned;
  logic        s2_valid;
  logic        s2_out;
  logic [3:0]  s2_row;
  logic [11:0] s2_column;
  logic        s2_frame_start;
  logic        s2_frame_end;
  logic        s2_scramble_start;
  logic        s2_unscrambled;
  logic        s2_b1_check;
  logic        s2_b2_check;
  logic        s2_b2_skip;
  logic        s2_b2_restart;
  logic        soh_column;

  assign soh_column = (column < SOH_COLUMNS);

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      s2_valid <= 1'b0;
      s2_out   <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_out   <= s1_valid && in_frame_next;
    end
  end

  logic stage2_clk;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    s2_aligned        <= word_pair[{1'b0, offset} +: 16];
    s2_row            <= row;
    s2_column         <= column;
    s2_frame_start    <= (row == 4'd0) && (column == 12'd0);
    s2_frame_end      <= last_row && last_column;
    s2_scramble_start <= (row == 4'd0) && (column == SOH_COLUMNS);
    s2_unscrambled    <= (row == 4'd0) && soh_column;
    s2_b1_check       <= parity_ready && in_frame_next && (row == 4'd1) && (column == 12'd0);
    s2_b2_check       <= parity_ready && in_frame_next && (row == 4'd4) && (column < 12'd24);
    s2_b2_skip        <= (row < 4'd3) && soh_column;
    s2_b2_restart     <= (row == 4'd0) && (column < 12'd24);
  end

  // ==========================================================================
  // Stage 3: descrambler and B1 accumulation
  // ==========================================================================

  logic [6:0]  scramble_state;
  logic [6:0]  scramble_seed;
  logic [22:0] scramble_sequence;
  logic [15:0] scramble_mask;
  logic [7:0]  b1_running;
  logic [7:0]  b1_expected;
  logic [7:0]  b1_word;
  logic        s3_valid;
  logic        s3_out;
  logic [15:0] s3_data;
  logic [3:0]  s3_row;
  logic [11:0] s3_column;
  logic        s3_frame_start;
  logic        s3_b1_check;
  logic        s3_b2_check;
  logic        s3_b2_skip;
  logic        s3_b2_restart;

  // Sixteen steps of x_n = x_(n-6) ^ x_(n-7); bit 15 of a word is x_(16k)
  always_comb begin
    scramble_seed = s2_scramble_start ? 7'h7f : scramble_state;
    for (int n = 0; n < 7; n++) begin
      scramble_sequence[n] = scramble_seed[n];
    end
    for (int n = 7; n < 23; n++) begin
      scramble_sequence[n] = scramble_sequence[n-6] ^ scramble_sequence[n-7];
    end
    for (int n = 0; n < 16; n++) begin
      scramble_mask[15-n] = scramble_sequence[n];
    end
  end

  assign b1_word = b1_running ^ s2_aligned[15:8] ^ s2_aligned[7:0];

  // Clocks of stage 3 and of the B1 value
  logic stage3_clk;
  logic b1_clk;

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  clock_gate u_b1_gate (
    .clk         (clk),
    .enable      (s2_valid && s2_frame_end),
    .test_enable (scan_en),
    .gated_clk   (b1_clk)
  );

  always_ff @(posedge stage3_clk) begin
    scramble_state <= scramble_sequence[22:16];
    b1_running     <= s2_frame_end ? 8'h00 : b1_word;
  end

  always_ff @(posedge b1_clk) begin
    b1_expected <= b1_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      s3_valid <= 1'b0;
      s3_out   <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_out   <= s2_out;
    end
  end

  always_ff @(posedge stage3_clk) begin
    s3_data        <= s2_unscrambled ? s2_aligned : s2_aligned ^ scramble_mask;
    s3_row         <= s2_row;
    s3_column      <= s2_column;
    s3_frame_start <= s2_frame_start;
    s3_b1_check    <= s2_b1_check;
    s3_b2_check    <= s2_b2_check;
    s3_b2_skip     <= s2_b2_skip;
    s3_b2_restart  <= s2_b2_restart;
  end

  always_comb begin
    out.valid       = s3_valid && s3_out;
    out.data        = s3_data;
    out.row         = s3_row;
    out.column      = s3_column;
    out.frame_start = s3_frame_start;
    out.in_frame    = s3_out;
  end

  // ==========================================================================
  // Stage 4: B2 rings and error counts
  // ==========================================================================

  // Ring a accumulates the current frame, one entry per word column mod 24.
  // During the first 24 words of row 0 (not covered by B2) its finished
  // entries move into ring b, which keeps them until the B2 bytes of row 4.
  logic [15:0] ring_accumulate [24];
  logic [15:0] ring_expected [24];
  logic [15:0] accumulate_tail;
  logic [15:0] expected_tail;
  logic [15:0] b2_difference;
  logic [7:0]  b1_difference;
  logic [3:0]  b2_high_count;
  logic [3:0]  b2_low_count;
  logic        b2_counted;

  assign accumulate_tail = s3_b2_restart ? 16'h0000 :
                           s3_b2_skip    ? ring_accumulate[0] :
                                           ring_accumulate[0] ^ s3_data;
  assign expected_tail   = s3_b2_restart ? ring_accumulate[0] : ring_expected[0];
  assign b2_difference   = ring_expected[0] ^ s3_data;
  assign b1_difference   = b1_expected ^ s3_data[15:8];

  logic ring_clk;

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int i = 0; i < 23; i++) begin
      ring_accumulate[i] <= ring_accumulate[i+1];
      ring_expected[i]   <= ring_expected[i+1];
    end
    ring_accumulate[23] <= accumulate_tail;
    ring_expected[23]   <= expected_tail;
  end

  function automatic logic [3:0] ones8(input logic [7:0] bits);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 8; i++) begin
      count = count + {3'd0, bits[i]};
    end
    return count;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      b1_errors     <= '0;
      b2_high_count <= '0;
      b2_low_count  <= '0;
      b2_counted    <= 1'b0;
      b2_errors     <= '0;
    end else begin
      b1_errors     <= (s3_valid && s3_b1_check) ? ones8(b1_difference) : 4'd0;
      b2_counted    <= s3_valid && s3_b2_check;
      b2_high_count <= ones8(b2_difference[15:8]);
      b2_low_count  <= ones8(b2_difference[7:0]);
      b2_errors     <= b2_counted ? {1'b0, b2_high_count} + {1'b0, b2_low_count} : 5'd0;
    end
  end

endmodule
