// ============================================================================
// au4_interpreter.sv
// AU-4 pointers, B3, H4 phase and TU-12 byte labels
// ============================================================================

module au4_interpreter
  import ptr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  issue_word_t         issue,
  input  logic          [3:0] lane_restart,
  output tu_byte_t      [1:0] tu_bytes,
  output logic         [31:0] tu_stamp,
  output logic          [1:0] event_valid,
  output event_record_t [1:0] event_record,
  output logic                slow_valid,
  output event_record_t       slow_record,
  input  logic                slow_ready,
  output au4_count_t    [1:0] count,
  input  logic                rbus_req,
  input  logic                rbus_write,
  input  logic         [15:0] rbus_addr,
  // Bits 31:28 are above every register this unit owns
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         [31:0] rbus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                rbus_ack,
  output logic         [31:0] rbus_rdata
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [9:0] I_MASK         = 10'h2AA;
  localparam logic [9:0] D_MASK         = 10'h155;
  localparam logic [9:0] POINTER_LAST   = 10'd782;
  localparam logic [3:0] ROW_LAST       = 4'd8;
  localparam logic [6:0] REMAINDER_LAST = 7'd86;

  // Rows 1 to 8 of 87 * row modulo 128. Seven bits are enough because the
  // remainder is below 87.
  localparam logic [7:0][6:0] REMAINDER_BASE = {7'd56, 7'd97, 7'd10, 7'd51, 7'd92, 7'd5, 7'd46, 7'd87};

  // Hold-off after a pointer change. Codes 4 and 5 also mark the frame of an
  // increment or a decrement, for its stuff bytes and its H3 data bytes.
  localparam logic [2:0] HOLD_CLEAR     = 3'd0;
  localparam logic [2:0] HOLD_LAST      = 3'd2;
  localparam logic [2:0] HOLD_SET       = 3'd3;
  localparam logic [2:0] HOLD_INCREMENT = 3'd4;
  localparam logic [2:0] HOLD_DECREMENT = 3'd5;

  // H1 classes
  localparam logic [1:0] H1_INVALID     = 2'd0;
  localparam logic [1:0] H1_NDF         = 2'd1;
  localparam logic [1:0] H1_NORMAL      = 2'd2;
  localparam logic [1:0] H1_ONES        = 2'd3;

  // Context word: [9:0] last pointer value, [13:10] run length, [15:14] run
  // kind, [27:16] zero
  localparam logic [1:0] RUN_CANDIDATE  = 2'd1;
  localparam logic [1:0] RUN_AIS        = 2'd2;
  localparam logic [1:0] RUN_INVALID    = 2'd3;
  localparam logic [3:0] COUNT_AIS      = 4'd3;
  localparam logic [3:0] COUNT_POINTER  = 4'd3;
  localparam logic [3:0] COUNT_INVALID  = 4'd8;
  localparam logic [3:0] COUNT_LAST     = 4'd15;

  // Register windows
  localparam logic [9:0] STATE_WINDOW   = 10'h008;
  localparam logic [9:0] CONTEXT_WINDOW = 10'h009;

  // ==========================================================================
  // Functions
  // ==========================================================================

  function automatic logic at_most_one(input logic [3:0] bits);
    logic [2:0] ones;
    ones = '0;
    for (int i = 0; i < 4; i++) begin
      ones = ones + {2'd0, bits[i]};
    end
    return ones <= 3'd1;
  endfunction

  function automatic logic at_most_two(input logic [9:0] bits);
    logic [3:0] ones;
    ones = '0;
    for (int i = 0; i < 10; i++) begin
      ones = ones + {3'd0, bits[i]};
    end
    return ones <= 4'd2;
  endfunction

  function automatic logic [3:0] bit_errors(input logic [7:0] bits);
    logic [3:0] ones;
    ones = '0;
    for (int i = 0; i < 8; i++) begin
      ones = ones + {3'd0, bits[i]};
    end
    return ones;
  endfunction

  function automatic logic [1:0] classify_h1(input logic [7:0] h1);
    logic [1:0] class_code;
    if (h1 == 8'hFF) begin
      class_code = H1_ONES;
    end else if (at_most_one(h1[7:4] ^ 4'b1001)) begin
      class_code = H1_NDF;
    end else if (at_most_one(h1[7:4] ^ 4'b0110)) begin
      class_code = H1_NORMAL;
    end else begin
      class_code = H1_INVALID;
    end
    return class_code;
  endfunction

  // A pointer p is kept as p div 87 (the VC-4 row of 3p) and p mod 87
  function automatic logic [9:0] row_base(input logic [3:0] row);
    logic [9:0] base;
    case (row)
      4'd1:    base = 10'd87;
      4'd2:    base = 10'd174;
      4'd3:    base = 10'd261;
      4'd4:    base = 10'd348;
      4'd5:    base = 10'd435;
      4'd6:    base = 10'd522;
      4'd7:    base = 10'd609;
      4'd8:    base = 10'd696;
      default: base = 10'd0;
    endcase
    return base;
  endfunction

  function automatic logic [7:0] row_steps(input logic [9:0] value);
    logic [7:0] steps;
    for (int i = 1; i <= 8; i++) begin
      steps[i-1] = value >= 10'(87 * i);
    end
    return steps;
  endfunction

  // Steps form a thermometer code, so the row is the place of its last one
  // and is taken from that one-hot position rather than from a count.
  function automatic logic [3:0] steps_row(input logic [7:0] steps);
    logic [7:0] last;
    logic [3:0] row;
    last = steps & ~(steps >> 1);
    row  = '0;
    for (int i = 0; i < 8; i++) begin
      row = row | (last[i] ? 4'(i + 1) : 4'd0);
    end
    return row;
  endfunction

  function automatic logic [6:0] steps_remainder(input logic [6:0] value,
                                                 input logic [7:0] steps);
    logic [7:0] last;
    logic [6:0] base;
    last = steps & ~(steps >> 1);
    base = '0;
    for (int i = 0; i < 8; i++) begin
      base = base | (last[i] ? REMAINDER_BASE[i] : 7'd0);
    end
    return value - base;
  endfunction

  function automatic logic [2:0] first_set(input logic [7:0] bits);
    logic [2:0] position;
    position = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        position = 3'(i);
      end
    end
    return position;
  endfunction

  // Stamp step from word 24 to word 24 + d of row 3. The issue stamp grows by
  // (word index * 21070) >> 12 within a frame, and word 24 of row 3 is index 6504.
  function automatic logic [5:0] h2_stamp_offset(input logic [2:0] pair);
    logic [5:0] offset;
    case (pair)
      3'd1:    offset = 6'd5;
      3'd2:    offset = 6'd11;
      3'd3:    offset = 6'd16;
      3'd4:    offset = 6'd21;
      3'd5:    offset = 6'd26;
      3'd6:    offset = 6'd31;
      3'd7:    offset = 6'd36;
      default: offset = 6'd0;
    endcase
    return offset;
  endfunction

  // ==========================================================================
  // Per-AU-4 state
  // ==========================================================================

  // Each row is written on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [AU4_COUNT-1:0][3:0] pointer_row;
  logic [AU4_COUNT-1:0][6:0] pointer_remainder;
  logic [AU4_COUNT-1:0][1:0] pointer_state;
  logic [AU4_COUNT-1:0][2:0] hold;
  logic [AU4_COUNT-1:0][3:0] captured_h1;
  logic [AU4_COUNT-1:0][7:0] captured_h2;
  logic [AU4_COUNT-1:0]      pending;
  logic [AU4_COUNT-1:0]      run_live;
  logic [AU4_COUNT-1:0][1:0] phase;
  logic [AU4_COUNT-1:0]      phase_known;
  logic [AU4_COUNT-1:0][1:0] next_phase;
  logic [AU4_COUNT-1:0]      next_known;
  logic [AU4_COUNT-1:0]      next_taken;
  logic [AU4_COUNT-1:0]      v1_armed;
  logic [AU4_COUNT-1:0][1:0] previous_phase;
  logic [AU4_COUNT-1:0]      previous_known;
  logic [AU4_COUNT-1:0][3:0] cut_phases;
  logic [AU4_COUNT-1:0]      cut_fresh;
  logic [AU4_COUNT-1:0][7:0] b3_sum;
  logic [AU4_COUNT-1:0][7:0] b3_previous;
  logic [AU4_COUNT-1:0][1:0] b3_stage;
  /* verilator lint_on MULTIDRIVEN */

  // ==========================================================================
  // Stage 1: position decode, pointer select
  // ==========================================================================

  logic [8:0] issue_k;
  logic [4:0] issue_pair;
  logic       issue_payload;
  logic       issue_h1;
  logic       issue_h2;
  logic       issue_h3;
  logic [3:0] issue_frame_row;
  logic [8:0] issue_column;

  assign issue_k    = issue.column[11:3];
  assign issue_pair = {issue.lane, issue.column[2:0]};

  always_comb begin
    issue_payload = issue_k >= 9'd9;
    issue_h1      = (issue.row == 4'd3) && (issue_k == 9'd0);
    issue_h2      = (issue.row == 4'd3) && (issue_k == 9'd3);
    issue_h3      = (issue.row == 4'd3) && (issue_k >= 9'd6) && (issue_k <= 9'd8);

    if (issue.row >= 4'd3) begin
      issue_frame_row = issue.row - 4'd3;
    end else begin
      issue_frame_row = issue.row + 4'd6;
    end
    issue_column = issue_k - 9'd9;

    // H3 bytes stand for q = 2346..2348 of the previous pointer frame
    if (issue_h3) begin
      issue_frame_row = ROW_LAST;
      issue_column    = issue_k + 9'd252;
    end
  end

  logic        s1_valid;
  logic        s1_restart;
  logic [4:0]  s1_pair;
  logic [15:0] s1_data;
  logic [31:0] s1_stamp;
  logic        s1_payload;
  logic        s1_h1;
  logic        s1_h2;
  logic        s1_h3;
  logic [3:0]  s1_frame_row;
  logic [8:0]  s1_column;

  logic [1:0][3:0] s1_pointer_row;
  logic [1:0][6:0] s1_pointer_remainder;
  logic [1:0][2:0] s1_hold;
  logic [1:0][3:0] s1_captured_h1;
  logic [1:0][1:0] s1_state;
  logic [1:0][1:0] s1_phase;
  logic [1:0]      s1_phase_known;
  logic [1:0]      s1_v1_armed;
  logic [1:0][1:0] s1_previous_phase;
  logic [1:0]      s1_previous_known;
  logic [1:0][3:0] s1_cut_phases;
  logic [1:0][7:0] s1_b3_previous;
  logic [1:0][1:0] s1_b3_stage;
  logic [1:0][1:0] s1_next_phase;
  logic [1:0]      s1_next_known;
  logic [1:0][7:0] s1_b3_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid   <= 1'b0;
      s1_restart <= 1'b0;
    end else begin
      s1_valid   <= issue.valid;
      s1_restart <= |lane_restart;
    end
  end

  always_ff @(posedge clk) begin
    s1_pair      <= issue_pair;
    s1_data      <= issue.data;
    s1_stamp     <= issue.stamp;
    s1_payload   <= issue_payload;
    s1_h1        <= issue_h1;
    s1_h2        <= issue_h2;
    s1_h3        <= issue_h3;
    s1_frame_row <= issue_frame_row;
    s1_column    <= issue_column;
  end

  // Byte lane 0 is the upper byte and the even AU-4 of the pair. Every field
  // is taken in this one cycle, so a word never sees half of a state change.
  for (genvar b = 0; b < 2; b++) begin : g_select
    logic [5:0] index;

    assign index = {issue_pair, 1'(b)};

    always_ff @(posedge clk) begin
      s1_pointer_row[b]       <= pointer_row[index];
      s1_pointer_remainder[b] <= pointer_remainder[index];
      s1_hold[b]              <= hold[index];
      s1_captured_h1[b]       <= captured_h1[index];
      s1_state[b]             <= pointer_state[index];
      s1_phase[b]             <= phase[index];
      s1_phase_known[b]       <= phase_known[index];
      s1_v1_armed[b]          <= v1_armed[index];
      s1_previous_phase[b]    <= previous_phase[index];
      s1_previous_known[b]    <= previous_known[index];
      s1_cut_phases[b]        <= cut_phases[index];
      s1_b3_previous[b]       <= b3_previous[index];
      s1_b3_stage[b]          <= b3_stage[index];
      s1_next_phase[b]        <= next_phase[index];
      s1_next_known[b]        <= next_known[index];
      s1_b3_sum[b]            <= b3_sum[index];
    end
  end

  // ==========================================================================
  // Stage 2: VC-4 row and column, pointer value
  // ==========================================================================

  logic        s2_valid;
  logic [4:0]  s2_pair;
  logic [31:0] s2_stamp;
  logic        s2_h1;

  logic [1:0]      s2_vc4;
  logic [1:0]      s2_h2;
  logic [1:0][7:0] s2_byte;
  logic [1:0][3:0] s2_vc4_row;
  logic [1:0][8:0] s2_vc4_column;
  logic [1:0][9:0] s2_pointer;
  logic [1:0][3:0] s2_pointer_row;
  logic [1:0][6:0] s2_pointer_remainder;
  logic [1:0][1:0] s2_class;
  logic [1:0][9:0] s2_value;
  logic [1:0]      s2_value_valid;
  logic [1:0][7:0] s2_value_steps;
  logic [1:0][1:0] s2_h1_class;
  logic [1:0][1:0] s2_state;
  logic [1:0][2:0] s2_hold;
  logic [1:0][1:0] s2_phase;
  logic [1:0]      s2_phase_known;
  logic [1:0]      s2_v1_armed;
  logic [1:0][1:0] s2_previous_phase;
  logic [1:0]      s2_previous_known;
  logic [1:0][3:0] s2_cut_phases;
  logic [1:0][7:0] s2_b3_previous;
  logic [1:0][1:0] s2_b3_stage;
  logic [1:0][1:0] s2_next_phase;
  logic [1:0]      s2_next_known;
  logic [1:0][7:0] s2_b3_sum;

  logic       s2_restart;
  logic [3:0] update_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid   <= 1'b0;
      s2_restart <= 1'b0;
    end else begin
      s2_valid   <= s1_valid;
      s2_restart <= s1_restart;
    end
  end

  always_ff @(posedge clk) begin
    s2_pair  <= s1_pair;
    s2_stamp <= s1_stamp;
    s2_h1    <= s1_h1;
  end

  for (genvar b = 0; b < 2; b++) begin : g_position
    logic [7:0] lane_byte;
    logic       stuff;
    logic       data_h3;
    logic [9:0] column_direct;
    logic [8:0] column_wrapped;
    logic [4:0] row_direct;
    logic [4:0] row_borrow;
    logic [3:0] row_direct_mod;
    logic [3:0] row_borrow_mod;
    logic [9:0] value;

    assign lane_byte = (b == 0) ? s1_data[15:8] : s1_data[7:0];

    // q = 0..2 are stuff in the frame of an increment
    assign stuff   = (s1_frame_row == 4'd0) && (s1_column < 9'd3) && (s1_hold[b] == HOLD_INCREMENT);
    assign data_h3 = s1_h3 && (s1_hold[b] == HOLD_DECREMENT);

    // Column = (c - 3m) mod 261, row = (R - row of p - borrow) mod 9
    assign column_direct  = {1'b0, s1_column} - {3'd0, s1_pointer_remainder[b]}
                          - {2'd0, s1_pointer_remainder[b], 1'b0};
    assign column_wrapped = s1_column + 9'd261 - {2'd0, s1_pointer_remainder[b]}
                          - {1'd0, s1_pointer_remainder[b], 1'b0};
    assign row_direct     = {1'b0, s1_frame_row} - {1'b0, s1_pointer_row[b]};
    assign row_borrow     = {1'b0, s1_frame_row} - {1'b0, s1_pointer_row[b]} - 5'd1;
    assign row_direct_mod = row_direct[4] ? (row_direct[3:0] + 4'd9) : row_direct[3:0];
    assign row_borrow_mod = row_borrow[4] ? (row_borrow[3:0] + 4'd9) : row_borrow[3:0];

    assign value = {s1_captured_h1[b][1:0], lane_byte};

    always_ff @(posedge clk) begin
      s2_vc4[b]  <= s1_valid && ((s1_payload && !stuff) || data_h3);
      s2_h2[b]   <= s1_valid && s1_h2;
      s2_byte[b] <= lane_byte;

      if (column_direct[9]) begin
        s2_vc4_column[b] <= column_wrapped;
        s2_vc4_row[b]    <= row_borrow_mod;
      end else begin
        s2_vc4_column[b] <= column_direct[8:0];
        s2_vc4_row[b]    <= row_direct_mod;
      end

      s2_pointer[b]           <= row_base(s1_pointer_row[b]) + {3'd0, s1_pointer_remainder[b]};
      s2_pointer_row[b]       <= s1_pointer_row[b];
      s2_pointer_remainder[b] <= s1_pointer_remainder[b];

      s2_class[b]       <= s1_captured_h1[b][3:2];
      s2_value[b]       <= value;
      s2_value_valid[b] <= value <= POINTER_LAST;
      s2_value_steps[b] <= row_steps(value);
      s2_h1_class[b]    <= classify_h1(lane_byte);
      s2_hold[b]        <= s1_hold[b];

      s2_state[b]       <= s1_state[b];
      s2_phase[b]       <= s1_phase[b];
      s2_phase_known[b] <= s1_phase_known[b];
      s2_v1_armed[b]    <= s1_v1_armed[b];
      s2_previous_phase[b] <= s1_previous_phase[b];
      s2_previous_known[b] <= s1_previous_known[b];
      s2_cut_phases[b]  <= s1_cut_phases[b];
      s2_b3_previous[b] <= s1_b3_previous[b];
      s2_b3_stage[b]    <= s1_b3_stage[b];
      s2_next_phase[b]  <= s1_next_phase[b];
      s2_next_known[b]  <= s1_next_known[b];
      s2_b3_sum[b]      <= s1_b3_sum[b];
    end
  end

  // ==========================================================================
  // Stage 3: TU-12 labels, pointer decisions, B3 and H4
  // ==========================================================================

  logic [4:0]  out_pair;
  logic [31:0] out_stamp;

  logic [1:0][1:0] event_kind;
  logic [1:0][9:0] event_pointer;

  always_ff @(posedge clk) begin
    out_pair  <= s2_pair;
    out_stamp <= s2_stamp;
  end

  assign tu_stamp = out_stamp;

  logic            update_valid;
  logic [4:0]      update_pair;
  logic [1:0]      update_h1;
  logic [1:0][3:0] update_h1_value;
  logic [1:0]      update_h2;
  logic [1:0]      update_anomaly;
  logic [1:0][2:0] update_hold;
  logic [1:0]      update_pointer;
  logic [1:0][3:0] update_row;
  logic [1:0][6:0] update_remainder;
  logic [1:0]      update_new_data;
  logic [1:0]      update_enter_normal;
  logic [1:0]      update_vc4;
  logic [1:0]      update_j1;
  logic [1:0]      update_h4;
  logic [1:0][1:0] update_b3_stage;
  logic [1:0][1:0] update_phase;
  logic [1:0]      update_phase_known;
  logic [1:0][3:0] update_cut_phases;
  logic [1:0][1:0] update_next_phase;
  logic [1:0]      update_next_known;
  logic [1:0][7:0] update_b3_sum;
  logic [1:0][7:0] update_byte;

  // A lane's first word after a break carries its restart to this stage, so
  // every older word of the lane has updated its AU-4s before they restart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid   <= 1'b0;
      update_restart <= '0;
    end else begin
      update_valid <= s2_valid;
      for (int l = 0; l < 4; l++) begin
        update_restart[l] <= s2_restart && (s2_pair[4:3] == l[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    update_pair <= s2_pair;
  end

  for (genvar b = 0; b < 2; b++) begin : g_decide
    logic        normal;
    logic        overhead;
    logic        tu_column;
    logic [1:0]  tu_column_group;
    logic [5:0]  tu_number;
    logic        j1;
    logic        b3;
    logic        h4;
    logic        lone_v2;
    logic [9:0]  difference;
    logic        keep;
    logic        increment;
    logic        decrement;
    logic        new_data;
    logic        anomaly;
    logic [9:0]  pointer_up;
    logic [9:0]  pointer_down;
    logic [2:0]  hold_next;

    assign normal   = s2_state[b] == PTR_NORMAL;
    assign overhead = s2_vc4_column[b] == 9'd0;
    assign j1       = s2_vc4[b] && overhead && (s2_vc4_row[b] == 4'd0);
    assign b3       = s2_vc4[b] && overhead && (s2_vc4_row[b] == 4'd1);
    assign h4       = s2_vc4[b] && overhead && (s2_vc4_row[b] == 4'd5);

    // t = column - 9, TU-12 j = t mod 63, column group u = t div 63
    assign tu_column = s2_vc4_column[b] >= 9'd9;

    always_comb begin
      if (s2_vc4_column[b] >= 9'd198) begin
        tu_column_group = 2'd3;
      end else if (s2_vc4_column[b] >= 9'd135) begin
        tu_column_group = 2'd2;
      end else if (s2_vc4_column[b] >= 9'd72) begin
        tu_column_group = 2'd1;
      end else begin
        tu_column_group = 2'd0;
      end
    end

    // j = column - 9 - 63u, taken modulo 64
    assign tu_number = s2_vc4_column[b][5:0] + {4'd0, tu_column_group} + 6'd55;

    assign lone_v2 = (s2_vc4_row[b] == 4'd0) && (tu_column_group == 2'd0)
                  && (s2_phase[b] == 2'd1) && !s2_v1_armed[b];

    // Pointer decisions
    assign difference = s2_value[b] ^ s2_pointer[b];
    assign keep       = (s2_class[b] == H1_NORMAL) && normal && (difference == 10'd0);
    assign increment  = (s2_class[b] == H1_NORMAL) && normal && (s2_hold[b] == HOLD_CLEAR)
                      && at_most_two(difference ^ I_MASK);
    assign decrement  = (s2_class[b] == H1_NORMAL) && normal && (s2_hold[b] == HOLD_CLEAR)
                      && at_most_two(difference ^ D_MASK);
    assign new_data   = (s2_class[b] == H1_NDF) && s2_value_valid[b];
    assign anomaly    = !(keep || increment || decrement || new_data);

    assign pointer_up   = (s2_pointer[b] == POINTER_LAST) ? 10'd0 : s2_pointer[b] + 10'd1;
    assign pointer_down = (s2_pointer[b] == 10'd0) ? POINTER_LAST : s2_pointer[b] - 10'd1;

    always_comb begin
      if (increment) begin
        hold_next = HOLD_INCREMENT;
      end else if (decrement) begin
        hold_next = HOLD_DECREMENT;
      end else if (new_data) begin
        hold_next = HOLD_SET;
      end else if (s2_hold[b] >= HOLD_SET) begin
        hold_next = HOLD_LAST;
      end else if (s2_hold[b] != HOLD_CLEAR) begin
        hold_next = s2_hold[b] - 3'd1;
      end else begin
        hold_next = HOLD_CLEAR;
      end
    end

    // Outputs
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tu_bytes[b].valid <= 1'b0;
        event_valid[b]    <= 1'b0;
        count[b].valid    <= 1'b0;
      end else begin
        tu_bytes[b].valid <= s2_vc4[b] && tu_column && normal && s2_phase_known[b];
        event_valid[b]    <= s2_h2[b] && (increment || decrement || new_data);
        count[b].valid    <= (b3 && normal && (s2_b3_stage[b] == 2'd2))
                          || (s2_h2[b] && (increment || decrement));
      end
    end

    always_ff @(posedge clk) begin
      tu_bytes[b].tu12     <= tu_number;
      tu_bytes[b].position <= lone_v2 ? POSITION_LONE_V2 : {s2_vc4_row[b], tu_column_group};
      tu_bytes[b].phase    <= s2_phase[b];
      tu_bytes[b].previous_phase <= s2_previous_phase[b];
      tu_bytes[b].previous_known <= s2_previous_known[b];
      tu_bytes[b].cut      <= s2_cut_phases[b][s2_phase[b]];
      tu_bytes[b].data     <= s2_byte[b];

      if (increment) begin
        event_kind[b]    <= 2'd0;
        event_pointer[b] <= pointer_up;
      end else if (decrement) begin
        event_kind[b]    <= 2'd1;
        event_pointer[b] <= pointer_down;
      end else begin
        event_kind[b]    <= 2'd2;
        event_pointer[b] <= s2_value[b];
      end

      count[b].b3_errors <= b3 ? bit_errors(s2_b3_previous[b] ^ s2_byte[b]) : 4'd0;
      count[b].increment <= s2_h2[b] && increment;
      count[b].decrement <= s2_h2[b] && decrement;
    end

    assign tu_bytes[b].au4 = {out_pair, 1'(b)};
    assign count[b].au4    = {out_pair, 1'(b)};

    always_comb begin
      case (event_kind[b])
        2'd0:    event_record[b].code = EV_AU4_INCREMENT;
        2'd1:    event_record[b].code = EV_AU4_DECREMENT;
        default: event_record[b].code = EV_AU4_NEW_DATA;
      endcase
      event_record[b].lane  = out_pair[4:3];
      event_record[b].au4   = {out_pair[2:0], 1'(b)};
      event_record[b].tu12  = TU12_NONE;
      event_record[b].info  = {4'd0, event_pointer[b]};
      event_record[b].stamp = out_stamp;
    end

    // State updates, written back one cycle later
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        update_h1[b]           <= 1'b0;
        update_h2[b]           <= 1'b0;
        update_pointer[b]      <= 1'b0;
        update_new_data[b]     <= 1'b0;
        update_enter_normal[b] <= 1'b0;
        update_vc4[b]          <= 1'b0;
        update_j1[b]           <= 1'b0;
        update_h4[b]           <= 1'b0;
      end else begin
        update_h1[b]           <= s2_valid && s2_h1;
        update_h2[b]           <= s2_h2[b];
        update_pointer[b]      <= s2_h2[b] && (increment || decrement || new_data);
        update_new_data[b]     <= s2_h2[b] && new_data;
        update_enter_normal[b] <= s2_h2[b] && new_data && !normal;
        update_vc4[b]          <= s2_vc4[b];
        update_j1[b]           <= j1;
        update_h4[b]           <= h4 && normal;
      end
    end

    always_ff @(posedge clk) begin
      update_h1_value[b]   <= {s2_h1_class[b], s2_byte[b][1:0]};
      update_anomaly[b]    <= anomaly;
      update_hold[b]       <= hold_next;
      update_byte[b]       <= s2_byte[b];
      update_phase[b]       <= s2_phase[b];
      update_phase_known[b] <= s2_phase_known[b];
      update_cut_phases[b]  <= s2_cut_phases[b];
      update_next_phase[b] <= s2_next_phase[b];
      update_next_known[b] <= s2_next_known[b];
      update_b3_sum[b]     <= s2_b3_sum[b];

      if (increment) begin
        if (s2_pointer_remainder[b] != REMAINDER_LAST) begin
          update_row[b]       <= s2_pointer_row[b];
          update_remainder[b] <= s2_pointer_remainder[b] + 7'd1;
        end else begin
          update_row[b]       <= (s2_pointer_row[b] == ROW_LAST) ? 4'd0 : s2_pointer_row[b] + 4'd1;
          update_remainder[b] <= 7'd0;
        end
      end else if (decrement) begin
        if (s2_pointer_remainder[b] != 7'd0) begin
          update_row[b]       <= s2_pointer_row[b];
          update_remainder[b] <= s2_pointer_remainder[b] - 7'd1;
        end else begin
          update_row[b]       <= (s2_pointer_row[b] == 4'd0) ? ROW_LAST : s2_pointer_row[b] - 4'd1;
          update_remainder[b] <= REMAINDER_LAST;
        end
      end else begin
        update_row[b]       <= steps_row(s2_value_steps[b]);
        update_remainder[b] <= steps_remainder(s2_value[b][6:0], s2_value_steps[b]);
      end

      if (!normal) begin
        update_b3_stage[b] <= 2'd0;
      end else if (s2_b3_stage[b] == 2'd2) begin
        update_b3_stage[b] <= 2'd2;
      end else begin
        update_b3_stage[b] <= s2_b3_stage[b] + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Context engine and register access
  // ==========================================================================

  // An AU-4 is served in two stages. The select cycle reads its context word
  // and its flops, and the next cycle decides and writes the word back. A new
  // AU-4 is selected in every cycle without a write, so the single port
  // alternates between reads and writes and a service starts every two cycles.
  typedef enum logic [1:0] {
    ENGINE_CLEAR,
    ENGINE_RUN,
    ENGINE_ACCESS,
    ENGINE_REPLY
  } engine_state_t;

  engine_state_t engine_state;
  logic [5:0]    engine_index;
  logic          register_context_window;
  logic          register_write;

  // Fields of the AU-4 under service, or of the register AU-4
  logic          fetch_valid;
  logic          fetch_abort;
  logic [5:0]    fetch_index;
  logic [9:0]    fetch_value;
  logic [1:0]    fetch_class;
  logic [7:0]    fetch_h2;
  logic [1:0]    fetch_state;
  logic          fetch_live;
  logic [3:0]    fetch_row;
  logic [6:0]    fetch_remainder;
  logic [1:0]    fetch_phase;
  logic          fetch_known;
  logic [25:0]   fetch_stamp_high;
  logic          fetch_stamp_ones;
  logic [6:0]    fetch_stamp_low;

  // Side writes into the per-AU-4 state, held until no word of the pair is in flight
  logic          side_valid;
  logic          side_engine;
  logic [5:0]    side_index;
  logic          side_pointer;
  logic [3:0]    side_row;
  logic [6:0]    side_remainder;
  logic          side_state_write;
  logic [1:0]    side_state;
  logic          side_hold;
  logic          side_live_write;
  logic          side_live;
  logic          side_phase_write;
  logic [1:0]    side_phase;
  logic          side_known;
  logic          side_clear_b3;

  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][31:0] lane_h2_stamp;
  /* verilator lint_on MULTIDRIVEN */
  logic             ack_previous;

  logic          sram_enable;
  logic          sram_write;
  logic [5:0]    sram_address;
  logic [27:0]   sram_write_data;
  logic [27:0]   sram_read_data;

  sram_au4_context u_context (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // H2 word 24 of each lane carries the base stamp of that lane's pointers
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_stamp
    logic stamp_enable;
    logic stamp_clk;

    assign stamp_enable = !rst_n || (s1_valid && s1_h2 && (s1_pair == {2'(lane), 3'd0}));

    clock_gate u_stamp_gate (
      .clk         (clk),
      .enable      (stamp_enable),
      .test_enable (scan_en),
      .gated_clk   (stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
      if (!rst_n) begin
        lane_h2_stamp[lane] <= '0;
      end else begin
        lane_h2_stamp[lane] <= s1_stamp;
      end
    end
  end

  // A new H2 of the AU-4 under service makes the engine drop its result
  logic select_hit;
  logic fetch_hit;

  assign select_hit = update_h2[engine_index[0]] && (update_pair == engine_index[5:1]);
  assign fetch_hit  = update_h2[fetch_index[0]] && (update_pair == fetch_index[5:1]);

  // Register requests
  logic register_request;
  logic state_window;
  logic context_window;

  assign state_window     = rbus_addr[15:6] == STATE_WINDOW;
  assign context_window   = rbus_addr[15:6] == CONTEXT_WINDOW;
  assign register_request = rbus_req && (state_window || context_window) && !rbus_ack && !ack_previous;

  // Select
  logic start;
  logic apply_wait;
  logic apply;
  logic fetch_leave;
  logic state_reply;

  assign start       = (engine_state == ENGINE_RUN) && pending[engine_index] && !fetch_valid;
  assign apply_wait  = side_valid || (slow_valid && !slow_ready);
  assign apply       = fetch_valid && !fetch_abort && !fetch_hit && !apply_wait;
  assign fetch_leave = !apply_wait || fetch_abort || fetch_hit;
  assign state_reply = (engine_state == ENGINE_REPLY) && !register_context_window && register_write;

  // Scan jumps to the next pending AU-4 of the group of eight, or to the next group
  logic [7:0][7:0] pending_groups;
  logic [7:0]      pending_group;
  logic [7:0]      pending_after;
  logic [5:0]      scan_next;

  assign pending_groups = pending;
  assign pending_group  = pending_groups[engine_index[5:3]];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pending_after[i] = pending_group[i] && (3'(i) > engine_index[2:0]);
    end
    if (pending_after != 8'd0) begin
      scan_next = {engine_index[5:3], first_set(pending_after)};
    end else begin
      scan_next = {engine_index[5:3] + 3'd1, 3'd0};
    end
  end

  // Engine sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_CLEAR;
      engine_index <= '0;
    end else begin
      case (engine_state)
        ENGINE_CLEAR: begin
          engine_index <= engine_index + 6'd1;
          if (engine_index == 6'd63) begin
            engine_state <= ENGINE_RUN;
          end
        end
        ENGINE_RUN: begin
          if (start) begin
            engine_index <= scan_next;
          end else if (register_request && !fetch_valid && !side_valid) begin
            engine_index <= rbus_addr[5:0];
            engine_state <= ENGINE_ACCESS;
          end else if (!pending[engine_index]) begin
            engine_index <= scan_next;
          end
        end
        ENGINE_ACCESS: begin
          engine_state <= ENGINE_REPLY;
        end
        default: begin
          engine_state <= ENGINE_RUN;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_RUN) begin
      register_context_window <= context_window;
      register_write          <= rbus_write;
    end
  end

  // Fields of the selected AU-4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (start) begin
      fetch_valid <= 1'b1;
    end else if (fetch_leave) begin
      fetch_valid <= 1'b0;
    end
  end

  // The fields are taken in every cycle without a service in flight, so the
  // start decision drives no load enables.
  logic fetch_load;

  assign fetch_load = ((engine_state == ENGINE_RUN) && !fetch_valid) || (engine_state == ENGINE_ACCESS);

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      fetch_abort <= select_hit;
    end else if (fetch_hit) begin
      fetch_abort <= 1'b1;
    end
  end

  // The stamp offset (at most 36) is added to the low six bits here. Its
  // carry goes into the upper bits in the apply cycle as two 13-bit
  // increments, the upper one gated by the ones of bits [18:6] found here, so
  // that no 26-bit carry chain is left in that cycle.
  logic fetch_clk;

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_load),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_index        <= engine_index;
    fetch_class        <= captured_h1[engine_index][3:2];
    fetch_h2           <= captured_h2[engine_index];
    fetch_live         <= run_live[engine_index];
    fetch_row          <= pointer_row[engine_index];
    fetch_remainder    <= pointer_remainder[engine_index];
    fetch_state        <= pointer_state[engine_index];
    fetch_phase        <= phase[engine_index];
    fetch_known        <= phase_known[engine_index];
    fetch_stamp_high   <= lane_h2_stamp[engine_index[5:4]][31:6];
    fetch_stamp_ones   <= &lane_h2_stamp[engine_index[5:4]][18:6];
    fetch_stamp_low    <= {1'b0, lane_h2_stamp[engine_index[5:4]][5:0]}
                          + {1'b0, h2_stamp_offset(engine_index[3:1])};
    if (engine_state == ENGINE_ACCESS) begin
      fetch_value <= rbus_wdata[9:0];
    end else begin
      fetch_value <= {captured_h1[engine_index][1:0], captured_h2[engine_index]};
    end
  end

  // Decision on the returned context word. The word stays on the macro's
  // output while the decision waits for the side write, because no read is
  // issued until the AU-4 leaves.
  logic       received_ais;
  logic       received_candidate;
  logic       received_invalid;
  logic [1:0] received_kind;
  logic       run_same;
  logic       pointer_due;
  logic       ais_due;
  logic       lop_due;
  logic [3:0] run_count;
  logic       new_pointer;
  logic       enter_ais;
  logic       enter_lop;
  logic       engine_event;

  assign received_ais       = (fetch_class == H1_ONES) && (fetch_h2 == 8'hFF);
  assign received_candidate = (fetch_class == H1_NORMAL) && (fetch_value <= POINTER_LAST);
  assign received_invalid   = !received_ais && !received_candidate;

  always_comb begin
    if (received_ais) begin
      received_kind = RUN_AIS;
    end else if (received_candidate) begin
      received_kind = RUN_CANDIDATE;
    end else begin
      received_kind = RUN_INVALID;
    end
  end

  assign run_same = fetch_live
                 && ((received_ais && (sram_read_data[15:14] == RUN_AIS))
                  || (received_invalid && (sram_read_data[15:14] == RUN_INVALID))
                  || (received_candidate && (sram_read_data[15:14] == RUN_CANDIDATE)
                      && (sram_read_data[9:0] == fetch_value)));

  always_comb begin
    if (!run_same) begin
      run_count = 4'd1;
    end else if (sram_read_data[13:10] == COUNT_LAST) begin
      run_count = COUNT_LAST;
    end else begin
      run_count = sram_read_data[13:10] + 4'd1;
    end
  end

  // Thresholds taken on the stored count, before its increment
  assign pointer_due = run_same && (sram_read_data[13:10] >= (COUNT_POINTER - 4'd1));
  assign ais_due     = run_same && (sram_read_data[13:10] >= (COUNT_AIS - 4'd1));
  assign lop_due     = run_same && (sram_read_data[13:10] >= (COUNT_INVALID - 4'd1));

  assign new_pointer  = received_candidate && pointer_due;
  assign enter_ais    = received_ais && ais_due && (fetch_state != PTR_AIS);
  assign enter_lop    = received_invalid && lop_due && (fetch_state != PTR_LOP);
  assign engine_event = new_pointer || enter_ais || enter_lop;

  // Pointer conversions of the fetched fields
  logic [7:0] value_steps;
  logic [3:0] value_row;
  logic [6:0] value_remainder;
  logic [9:0] fetch_pointer;

  assign value_steps     = row_steps(fetch_value);
  assign value_row       = steps_row(value_steps);
  assign value_remainder = steps_remainder(fetch_value[6:0], value_steps);
  assign fetch_pointer   = row_base(fetch_row) + {3'd0, fetch_remainder};

  // Context memory port
  always_comb begin
    sram_enable     = 1'b0;
    sram_write      = 1'b0;
    sram_address    = fetch_valid ? fetch_index : engine_index;
    sram_write_data = {12'd0, received_kind, run_count, fetch_value};
    case (engine_state)
      ENGINE_CLEAR: begin
        sram_enable     = 1'b1;
        sram_write      = 1'b1;
        sram_write_data = '0;
      end
      ENGINE_RUN: begin
        sram_enable = start || apply;
        sram_write  = fetch_valid;
      end
      ENGINE_ACCESS: begin
        sram_enable     = register_context_window;
        sram_write      = register_write;
        sram_write_data = rbus_wdata[27:0];
      end
      default: begin
      end
    endcase
  end

  // Side writes wait while a word of the same pair is between its select and
  // its write-back. The pipeline writes only the pair in its update stage, so
  // the two never meet on one AU-4.
  logic side_ready;
  logic side_blocked;
  logic side_drop;
  logic side_go;

  assign side_ready   = side_valid
                     && !(s1_valid && (s1_pair == side_index[5:1]))
                     && !(s2_valid && (s2_pair == side_index[5:1]))
                     && !(update_valid && (update_pair == side_index[5:1]));
  assign side_blocked = issue.valid && (issue_pair == side_index[5:1]);
  assign side_drop    = side_engine && update_h2[side_index[0]] && (update_pair == side_index[5:1]);
  assign side_go      = side_ready && !side_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= 1'b0;
    end else if (apply || state_reply) begin
      side_valid <= 1'b1;
    end else if (side_go || side_drop) begin
      side_valid <= 1'b0;
    end
  end

  logic side_enable;
  logic side_clk;

  assign side_enable = apply || state_reply;

  clock_gate u_side_gate (
    .clk         (clk),
    .enable      (side_enable),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    side_engine      <= apply;
    side_index       <= fetch_index;
    side_pointer     <= (apply && new_pointer) || (state_reply && (fetch_value <= POINTER_LAST));
    side_state_write <= (apply && engine_event) || state_reply;
    side_hold        <= apply && new_pointer;
    side_live_write  <= apply;
    side_live        <= !new_pointer;
    side_phase_write <= (apply && new_pointer && (fetch_state != PTR_NORMAL)) || state_reply;
    side_clear_b3    <= apply && new_pointer;
    side_row         <= value_row;
    side_remainder   <= value_remainder;
    if (state_reply) begin
      side_state <= rbus_wdata[11:10];
      side_phase <= rbus_wdata[13:12];
      side_known <= rbus_wdata[14];
    end else begin
      side_phase <= fetch_phase;
      side_known <= 1'b0;
      if (new_pointer) begin
        side_state <= PTR_NORMAL;
      end else if (enter_ais) begin
        side_state <= PTR_AIS;
      end else begin
        side_state <= PTR_LOP;
      end
    end
  end

  // Slow events
  logic [1:0]  slow_kind;
  logic [5:0]  slow_index;
  logic [9:0]  slow_pointer;
  logic [31:0] slow_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slow_valid <= 1'b0;
    end else if (apply && engine_event) begin
      slow_valid <= 1'b1;
    end else if (slow_ready) begin
      slow_valid <= 1'b0;
    end
  end

  logic slow_clk;

  clock_gate u_slow_gate (
    .clk         (clk),
    .enable      (apply),
    .test_enable (scan_en),
    .gated_clk   (slow_clk)
  );

  always_ff @(posedge slow_clk) begin
    slow_index <= fetch_index;
    slow_stamp <= {fetch_stamp_high[25:13] + {12'd0, fetch_stamp_low[6] && fetch_stamp_ones},
                   fetch_stamp_high[12:0] + {12'd0, fetch_stamp_low[6]},
                   fetch_stamp_low[5:0]};
    if (new_pointer) begin
      slow_kind    <= 2'd0;
      slow_pointer <= fetch_value;
    end else if (enter_ais) begin
      slow_kind    <= 2'd1;
      slow_pointer <= fetch_pointer;
    end else begin
      slow_kind    <= 2'd2;
      slow_pointer <= fetch_pointer;
    end
  end

  always_comb begin
    case (slow_kind)
      2'd0:    slow_record.code = EV_AU4_NEW_POINTER;
      2'd1:    slow_record.code = EV_AU4_AIS;
      default: slow_record.code = EV_AU4_LOP;
    endcase
    slow_record.lane  = slow_index[5:4];
    slow_record.au4   = slow_index[3:0];
    slow_record.tu12  = TU12_NONE;
    slow_record.info  = {4'd0, slow_pointer};
    slow_record.stamp = slow_stamp;
  end

  // Register replies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rbus_ack     <= 1'b0;
      ack_previous <= 1'b0;
      rbus_rdata   <= '0;
    end else begin
      rbus_ack     <= engine_state == ENGINE_REPLY;
      ack_previous <= rbus_ack;
      if ((engine_state != ENGINE_REPLY) || register_write) begin
        rbus_rdata <= '0;
      end else if (register_context_window) begin
        rbus_rdata <= {4'd0, sram_read_data};
      end else begin
        rbus_rdata <= {17'd0, fetch_known, fetch_phase, fetch_state, fetch_pointer};
      end
    end
  end

  // ==========================================================================
  // Per-AU-4 state updates
  // ==========================================================================

  // Every field has three write ports: the two bytes of the word in the
  // update stage, at AU-4s {update_pair, b}, and the side write at
  // side_index. Only byte lane a[0] reaches AU-4 a, so each row sees one
  // pipeline port beside the side write. A side write never meets a
  // pipeline write of the same AU-4, so the order of the ports below is only
  // a tie-break.
  // A write that builds on the old value (phase, B3 sum) takes it from the
  // copy selected in stage 1, which is exact because nothing else writes
  // the pair while its word is in flight.
  logic side_write;
  logic service_done;

  assign side_write   = side_go && (side_pointer || side_state_write || side_hold || side_live_write
                                    || side_phase_write || side_clear_b3);
  assign service_done = fetch_valid && !fetch_abort;

  for (genvar a = 0; a < AU4_COUNT; a++) begin : g_row
    localparam int BYTE_LANE = a % 2;

    logic update_match;
    logic side_match;
    logic row_enable;
    logic row_clk;
    logic b3_enable;
    logic b3_clk;

    assign update_match = update_pair == 5'(a / 2);
    assign side_match   = side_go && (side_index == 6'(a));

    // The pointer, NDF and NORMAL entry flags are named although they are
    // never set without update_h2. The equivalence checker does not find
    // that relation, and without them the proof against release 1.0 gives
    // no answer.
    assign row_enable = !rst_n
                     || update_restart[a / AU4_PER_LANE]
                     || (side_write && (side_index == 6'(a)))
                     || (service_done && (fetch_index == 6'(a)))
                     || (update_match && (update_h1[BYTE_LANE]
                                          || update_h2[BYTE_LANE]
                                          || update_pointer[BYTE_LANE]
                                          || update_new_data[BYTE_LANE]
                                          || update_enter_normal[BYTE_LANE]
                                          || update_j1[BYTE_LANE]
                                          || update_h4[BYTE_LANE]));
    assign b3_enable  = update_match && update_vc4[BYTE_LANE];

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    clock_gate u_b3_gate (
      .clk         (clk),
      .enable      (b3_enable),
      .test_enable (scan_en),
      .gated_clk   (b3_clk)
    );

    // Pointer, state and hold-off
    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        pointer_row[a]       <= '0;
        pointer_remainder[a] <= '0;
        pointer_state[a]     <= PTR_LOP;
        hold[a]              <= HOLD_CLEAR;
      end else begin
        if (update_match && update_pointer[BYTE_LANE]) begin
          pointer_row[a]       <= update_row[BYTE_LANE];
          pointer_remainder[a] <= update_remainder[BYTE_LANE];
        end
        if (update_match && update_new_data[BYTE_LANE]) begin
          pointer_state[a] <= PTR_NORMAL;
        end
        if (update_match && update_h2[BYTE_LANE]) begin
          hold[a] <= update_hold[BYTE_LANE];
        end

        if (side_match && side_pointer) begin
          pointer_row[a]       <= side_row;
          pointer_remainder[a] <= side_remainder;
        end
        if (side_match && side_state_write) begin
          pointer_state[a] <= side_state;
        end
        if (side_match && side_hold) begin
          hold[a] <= HOLD_SET;
        end
      end
    end

    // Pending request and run. The request of the AU-4 under service is
    // cleared in its apply cycle, unless an H2 has come since its select,
    // which sets the request again and makes the engine drop that service.
    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        pending[a]  <= 1'b0;
        run_live[a] <= 1'b0;
      end else begin
        if (service_done && (fetch_index == 6'(a))) begin
          pending[a] <= 1'b0;
        end
        if (update_match && update_h2[BYTE_LANE]) begin
          pending[a] <= update_anomaly[BYTE_LANE];
        end
        if (update_match && update_h2[BYTE_LANE] && !update_anomaly[BYTE_LANE]) begin
          run_live[a] <= 1'b0;
        end

        if (side_match && side_live_write) begin
          run_live[a] <= side_live;
        end
      end
    end

    // Captured pointer bytes. Only the class bits are reset, so an H2
    // without its H1 counts as invalid.
    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        captured_h1[a][3:2] <= H1_INVALID;
      end else if (update_match && update_h1[BYTE_LANE]) begin
        captured_h1[a] <= update_h1_value[BYTE_LANE];
      end
    end

    always_ff @(posedge row_clk) begin
      if (update_match && update_h2[BYTE_LANE]) begin
        captured_h2[a] <= update_byte[BYTE_LANE];
      end
    end

    // Multiframe phase. Here the pipeline port comes last, as a J1 or an
    // entry into NORMAL outranks a side write. Once the H4 of the current
    // VC-4 has set the next phase, a register write leaves it for the next
    // J1.
    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        phase_known[a] <= 1'b0;
        next_known[a]  <= 1'b0;
        next_taken[a]  <= 1'b0;
      end else begin
        if (side_match && side_phase_write) begin
          phase_known[a] <= side_known;
        end
        if (update_match && update_j1[BYTE_LANE]) begin
          phase_known[a] <= update_next_known[BYTE_LANE];
        end else if (update_match && update_enter_normal[BYTE_LANE]) begin
          phase_known[a] <= 1'b0;
        end
        if (update_match && (update_h4[BYTE_LANE] || update_enter_normal[BYTE_LANE])) begin
          next_known[a] <= update_h4[BYTE_LANE];
        end
        if (side_match && side_phase_write && (side_engine || !next_taken[a])) begin
          next_known[a] <= side_known;
        end

        if (update_match && update_h4[BYTE_LANE]) begin
          next_taken[a] <= 1'b1;
        end else if (update_match && (update_j1[BYTE_LANE] || update_enter_normal[BYTE_LANE])) begin
          next_taken[a] <= 1'b0;
        end
        if (side_match && side_phase_write && side_engine) begin
          next_taken[a] <= 1'b0;
        end

        if (update_restart[a / AU4_PER_LANE]) begin
          phase_known[a] <= 1'b0;
          next_known[a]  <= 1'b0;
          next_taken[a]  <= 1'b0;
        end
      end
    end

    // The phase is reset as well, so AU4_STATE reads a known value before
    // the first H4 and a J1 never copies an unset next phase.
    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        phase[a]      <= '0;
        next_phase[a] <= '0;
      end else begin
        if (side_match && side_phase_write) begin
          phase[a] <= side_phase;
        end
        if (update_match && update_j1[BYTE_LANE]) begin
          phase[a] <= update_next_phase[BYTE_LANE];
        end
        if (update_match && update_h4[BYTE_LANE]) begin
          next_phase[a] <= update_byte[BYTE_LANE][1:0];
        end
        if (side_match && side_phase_write && (side_engine || !next_taken[a])) begin
          next_phase[a] <= side_phase;
        end
      end
    end

    // A V1 multiframe arms the V2 multiframe that follows it, and the VC-4
    // after that V2 multiframe disarms it. Every change of state disarms it,
    // because the TU-12s start again from their own V1.
    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        v1_armed[a] <= 1'b0;
      end else begin
        if (update_match && update_new_data[BYTE_LANE]) begin
          v1_armed[a] <= 1'b0;
        end else if (update_match && update_j1[BYTE_LANE] && update_next_known[BYTE_LANE]) begin
          if (update_next_phase[BYTE_LANE] == 2'd0) begin
            v1_armed[a] <= 1'b1;
          end else if (update_phase[BYTE_LANE] == 2'd1) begin
            v1_armed[a] <= 1'b0;
          end
        end
        if ((side_match && side_state_write) || update_restart[a / AU4_PER_LANE]) begin
          v1_armed[a] <= 1'b0;
        end
      end
    end

    // Phase of the VC-4 that ended at the last J1, and whether its TU-12
    // bytes were taken. At its next V byte a TU-12 that still waits for its
    // first V5 learns from it whether that V5 went by.
    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        previous_phase[a] <= '0;
        previous_known[a] <= 1'b0;
      end else if (update_restart[a / AU4_PER_LANE]) begin
        previous_known[a] <= 1'b0;
      end else if (update_match && update_j1[BYTE_LANE]) begin
        previous_phase[a] <= update_phase[BYTE_LANE];
        previous_known[a] <= update_phase_known[BYTE_LANE];
      end
    end

    // Phases of which no whole VC-4 has passed since the TU-12 bytes of the
    // AU-4 were last cut off, by a break in the lane, an NDF, a state change
    // of the context engine or an AU4_STATE write. A V5 in a VC-4 of such a
    // phase closes a VC-12 that was not summed whole, so its BIP-2 is not
    // checked. The VC-4 in which the cut falls is not whole either, so the
    // J1 that ends it clears no phase. The cut outranks the J1 update.
    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        cut_phases[a] <= '0;
        cut_fresh[a]  <= 1'b0;
      end else if (update_restart[a / AU4_PER_LANE]
                   || (update_match && update_new_data[BYTE_LANE])
                   || (side_match && side_state_write)) begin
        cut_phases[a] <= 4'b1111;
        cut_fresh[a]  <= 1'b1;
      end else if (update_match && update_j1[BYTE_LANE]) begin
        cut_fresh[a] <= 1'b0;
        if (update_phase_known[BYTE_LANE] && !cut_fresh[a]) begin
          cut_phases[a] <= update_cut_phases[BYTE_LANE] & ~(4'b0001 << update_phase[BYTE_LANE]);
        end
      end
    end

    // B3 running sums, loaded on every VC-4 byte of the AU-4
    always_ff @(posedge b3_clk) begin
      if (update_j1[BYTE_LANE]) begin
        b3_sum[a]      <= update_byte[BYTE_LANE];
        b3_previous[a] <= update_b3_sum[BYTE_LANE];
      end else begin
        b3_sum[a] <= update_b3_sum[BYTE_LANE] ^ update_byte[BYTE_LANE];
      end
    end

    // A B3 is checked only after a whole VC-4 was summed in NORMAL
    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        b3_stage[a] <= '0;
      end else begin
        if (update_match && update_j1[BYTE_LANE]) begin
          b3_stage[a] <= update_b3_stage[BYTE_LANE];
        end else if (update_match && update_new_data[BYTE_LANE]) begin
          b3_stage[a] <= 2'd0;
        end
        if ((side_match && side_clear_b3) || update_restart[a / AU4_PER_LANE]) begin
          b3_stage[a] <= 2'd0;
        end
      end
    end
  end

endmodule
