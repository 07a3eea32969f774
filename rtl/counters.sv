// ============================================================================
// counters.sv
// Lane, AU-4 and demap channel counters, clear on read
// ============================================================================

module counters
  import ptr_pkg::*;
#(
  parameter int CHANNELS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0][3:0]  b1_errors,
  input  logic [3:0][4:0]  b2_errors,
  input  logic [3:0]       oof,
  input  logic [3:0]       elastic_overflow,
  input  logic [3:0]       lock_lost,
  input  logic [3:0]       deskew_overflow,
  input  au4_count_t [1:0] au4_count,
  input  v5_count_t  [1:0] v5_count,
  input  logic             demap_loss,
  input  logic [6:0]       demap_loss_channel,
  input  logic             rbus_req,
  input  logic             rbus_write,
  input  logic [15:0]      rbus_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]      rbus_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic             rbus_ack,
  output logic [31:0]      rbus_rdata
);

  // The AU-4 and channel counts are flip-flop arrays, each with one
  // read-modify-write pipeline. Stage 1 reads the row, stage 2 adds and
  // writes it back, and stage 1 takes the row from stage 2 when both hold
  // the same one. A register read takes a stage 1 slot that no update
  // uses, so it waits while its bank is busy.
  localparam int LAST_CHANNEL = CHANNELS - 1;
  localparam int CHANNEL_BITS = $clog2(CHANNELS);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [3:0][3:0]  b1_in;
  logic [3:0][4:0]  b2_in;
  logic [3:0]       oof_in;
  logic [3:0]       elastic_in;
  logic [3:0]       lock_in;
  logic [3:0]       deskew_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_in      <= '0;
      b2_in      <= '0;
      oof_in     <= '0;
      elastic_in <= '0;
      lock_in    <= '0;
      deskew_in  <= '0;
    end else begin
      b1_in      <= b1_errors;
      b2_in      <= b2_errors;
      oof_in     <= oof;
      elastic_in <= elastic_overflow;
      lock_in    <= lock_lost;
      deskew_in  <= deskew_overflow;
    end
  end

  // ==========================================================================
  // Register decode
  // ==========================================================================

  logic       access;
  logic       read_access;
  logic       lane_access;
  logic       au4_access;
  logic       channel_access;
  logic       channel_hole;

  assign access         = rbus_req && !rbus_ack;
  assign read_access    = !rbus_write;
  assign lane_access    = access && (rbus_addr[15:5] == 11'h008);
  assign au4_access     = access && (rbus_addr[15:7] == 9'h006);
  assign channel_access = access && (rbus_addr[15:8] == 8'h05);
  assign channel_hole   = channel_access && (rbus_addr[7:0] > 8'(LAST_CHANNEL));

  // ==========================================================================
  // Reset sweep
  // ==========================================================================

  // Zeroes one row of every array per cycle through the write ports. The
  // AU-4 banks have 32 rows and take the low bits of the channel row.
  logic       sweep;
  logic [6:0] sweep_row;
  logic       sweep_enable;
  logic       sweep_clk;

  assign sweep_enable = !rst_n || sweep;

  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_enable),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (!rst_n) begin
      sweep     <= 1'b1;
      sweep_row <= '0;
    end else begin
      sweep_row <= sweep_row + 7'd1;
      if (sweep_row == 7'(LAST_CHANNEL)) begin
        sweep <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Lane counters
  // ==========================================================================

  // Counter n of lane l is lane_counter[l * 6 + n], register 0x0100 + l * 8 + n
  logic [23:0][15:0] lane_counter;
  logic [23:0][4:0]  lane_increment;
  logic [23:0][16:0] lane_sum;
  logic [4:0]        lane_select;
  logic              lane_hole;

  assign lane_select = 5'(rbus_addr[4:3] * 6) + {2'd0, rbus_addr[2:0]};
  assign lane_hole   = (rbus_addr[2:1] == 2'b11);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_increment[lane * 6 + 0] = {1'b0, b1_in[lane]};
      lane_increment[lane * 6 + 1] = b2_in[lane];
      lane_increment[lane * 6 + 2] = {4'd0, oof_in[lane]};
      lane_increment[lane * 6 + 3] = {4'd0, elastic_in[lane]};
      lane_increment[lane * 6 + 4] = {4'd0, lock_in[lane]};
      lane_increment[lane * 6 + 5] = {4'd0, deskew_in[lane]};
    end
    for (int counter = 0; counter < 24; counter++) begin
      lane_sum[counter] = {1'b0, lane_counter[counter]} + {12'd0, lane_increment[counter]};
    end
  end

  always_ff @(posedge clk) begin
    for (int counter = 0; counter < 24; counter++) begin
      if (!rst_n) begin
        lane_counter[counter] <= '0;
      end else if (lane_access && read_access && !lane_hole && (lane_select == 5'(counter))) begin
        lane_counter[counter] <= {11'd0, lane_increment[counter]};
      end else if (lane_sum[counter][16]) begin
        lane_counter[counter] <= 16'hffff;
      end else begin
        lane_counter[counter] <= lane_sum[counter][15:0];
      end
    end
  end

  // ==========================================================================
  // AU-4 counter banks
  // ==========================================================================

  // Bank b holds the AU-4s with a[0] = b, which only byte lane b carries.
  // A register read of AU-4 a clears the fields of its word: the lower
  // halves of both rows for AU4_COUNTERS1, the upper halves for
  // AU4_COUNTERS2.
  logic       au4_read_request;
  logic       au4_read_busy;
  logic       au4_read_bank;
  logic [4:0] au4_read_row;
  logic       au4_read_upper;
  logic [1:0] au4_read_issue;
  logic [1:0] au4_read_answer;
  logic [1:0][31:0] au4_read_word;

  assign au4_read_request = au4_access && read_access && !au4_read_busy && !sweep;
  assign au4_read_bank    = rbus_addr[0];
  assign au4_read_row     = rbus_addr[5:1];
  assign au4_read_upper   = rbus_addr[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      au4_read_busy <= 1'b0;
    end else if (|au4_read_issue) begin
      au4_read_busy <= 1'b1;
    end else if (|au4_read_answer) begin
      au4_read_busy <= 1'b0;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    // ------------------------------------------------------------------------
    // Stage 1: updates that change a count, row read
    // ------------------------------------------------------------------------

    // Pointer row: [15:0] B3, [23:16] increments, [31:24] decrements.
    // V5 row: [15:0] BIP-2, [31:16] REI.
    // Each row is written on its own gated clock. The arrays are packed,
    // so that a reader takes them as registers and not as a memory with a
    // write port on every gated clock.
    // verilator lint_off MULTIDRIVEN
    logic [31:0][31:0] pointer_rows;
    logic [31:0][31:0] v5_rows;
    // verilator lint_on MULTIDRIVEN

    logic        pointer_valid;
    logic [4:0]  pointer_row;
    logic [3:0]  pointer_b3;
    logic        pointer_increment;
    logic        pointer_decrement;
    logic        v5_valid;
    logic [4:0]  v5_row;
    logic [1:0]  v5_bip2;
    logic        v5_rei;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer_valid <= 1'b0;
        v5_valid      <= 1'b0;
      end else begin
        pointer_valid <= au4_count[bank].valid &&
                         ((au4_count[bank].b3_errors != 4'd0) ||
                          au4_count[bank].increment || au4_count[bank].decrement);
        v5_valid      <= v5_count[bank].valid &&
                         ((v5_count[bank].bip2_errors != 2'd0) || v5_count[bank].rei);
      end
    end

    always_ff @(posedge clk) begin
      pointer_row       <= au4_count[bank].au4[5:1];
      pointer_b3        <= au4_count[bank].b3_errors;
      pointer_increment <= au4_count[bank].increment;
      pointer_decrement <= au4_count[bank].decrement;
      v5_row            <= v5_count[bank].au4[5:1];
      v5_bip2           <= v5_count[bank].bip2_errors;
      v5_rei            <= v5_count[bank].rei;
    end

    always_ff @(posedge clk) begin
      if (rst_n && au4_count[bank].valid) begin
        assert (au4_count[bank].au4[0] == 1'(bank));
      end
      if (rst_n && v5_count[bank].valid) begin
        assert (v5_count[bank].au4[0] == 1'(bank));
      end
    end

    assign au4_read_issue[bank] = au4_read_request && (au4_read_bank == 1'(bank)) &&
                                  !pointer_valid && !v5_valid;

    // Row read, bypassed from the stage 2 write
    logic [4:0]  pointer_index;
    logic [4:0]  v5_index;
    logic [31:0] pointer_current;
    logic [31:0] v5_current;
    logic        pointer_write;
    logic [4:0]  pointer_write_row;
    logic [31:0] pointer_write_data;
    logic        v5_write;
    logic [4:0]  v5_write_row;
    logic [31:0] v5_write_data;

    assign pointer_index = pointer_valid ? pointer_row : au4_read_row;
    assign v5_index      = v5_valid ? v5_row : au4_read_row;

    always_comb begin
      if (pointer_write && (pointer_write_row == pointer_index)) begin
        pointer_current = pointer_write_data;
      end else begin
        pointer_current = pointer_rows[pointer_index];
      end
      if (v5_write && (v5_write_row == v5_index)) begin
        v5_current = v5_write_data;
      end else begin
        v5_current = v5_rows[v5_index];
      end
    end

    // ------------------------------------------------------------------------
    // Stage 2: saturating add, or clear after a register read, and row write
    // ------------------------------------------------------------------------

    logic        pointer_update;
    logic        v5_update;
    logic        read_stage;
    logic [4:0]  pointer_target;
    logic [4:0]  v5_target;
    logic [31:0] pointer_base;
    logic [31:0] v5_base;
    logic [3:0]  pointer_add_b3;
    logic        pointer_add_increment;
    logic        pointer_add_decrement;
    logic [1:0]  v5_add_bip2;
    logic        v5_add_rei;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer_update <= 1'b0;
        v5_update      <= 1'b0;
        read_stage     <= 1'b0;
      end else begin
        pointer_update <= pointer_valid;
        v5_update      <= v5_valid;
        read_stage     <= au4_read_issue[bank];
      end
    end

    always_ff @(posedge clk) begin
      pointer_target        <= pointer_index;
      v5_target             <= v5_index;
      pointer_base          <= pointer_current;
      v5_base               <= v5_current;
      pointer_add_b3        <= pointer_b3;
      pointer_add_increment <= pointer_increment;
      pointer_add_decrement <= pointer_decrement;
      v5_add_bip2           <= v5_bip2;
      v5_add_rei            <= v5_rei;
    end

    logic [16:0] sum_b3;
    logic [8:0]  sum_increment;
    logic [8:0]  sum_decrement;
    logic [16:0] sum_bip2;
    logic [16:0] sum_rei;
    logic [31:0] pointer_sum;
    logic [31:0] v5_sum;

    always_comb begin
      sum_b3        = {1'b0, pointer_base[15:0]} + {13'd0, pointer_add_b3};
      sum_increment = {1'b0, pointer_base[23:16]} + {8'd0, pointer_add_increment};
      sum_decrement = {1'b0, pointer_base[31:24]} + {8'd0, pointer_add_decrement};
      sum_bip2      = {1'b0, v5_base[15:0]} + {15'd0, v5_add_bip2};
      sum_rei       = {1'b0, v5_base[31:16]} + {16'd0, v5_add_rei};

      pointer_sum[15:0]  = sum_b3[16] ? 16'hffff : sum_b3[15:0];
      pointer_sum[23:16] = sum_increment[8] ? 8'hff : sum_increment[7:0];
      pointer_sum[31:24] = sum_decrement[8] ? 8'hff : sum_decrement[7:0];
      v5_sum[15:0]       = sum_bip2[16] ? 16'hffff : sum_bip2[15:0];
      v5_sum[31:16]      = sum_rei[16] ? 16'hffff : sum_rei[15:0];
    end

    // The sweep zeroes the rows after reset, when no update can arrive
    always_comb begin
      if (sweep) begin
        pointer_write      = 1'b1;
        pointer_write_row  = sweep_row[4:0];
        pointer_write_data = '0;
      end else if (pointer_update) begin
        pointer_write      = 1'b1;
        pointer_write_row  = pointer_target;
        pointer_write_data = pointer_sum;
      end else begin
        pointer_write      = read_stage;
        pointer_write_row  = pointer_target;
        pointer_write_data = au4_read_upper ? {16'd0, pointer_base[15:0]} : {pointer_base[31:16], 16'd0};
      end

      if (sweep) begin
        v5_write      = 1'b1;
        v5_write_row  = sweep_row[4:0];
        v5_write_data = '0;
      end else if (v5_update) begin
        v5_write      = 1'b1;
        v5_write_row  = v5_target;
        v5_write_data = v5_sum;
      end else begin
        v5_write      = read_stage;
        v5_write_row  = v5_target;
        v5_write_data = au4_read_upper ? {16'd0, v5_base[15:0]} : {v5_base[31:16], 16'd0};
      end
    end

    // Row write, each row on its own gated clock
    for (genvar row = 0; row < 32; row++) begin : g_row
      logic pointer_enable;
      logic pointer_clk;
      logic v5_enable;
      logic v5_clk;

      assign pointer_enable = pointer_write && (pointer_write_row == 5'(row));
      assign v5_enable      = v5_write && (v5_write_row == 5'(row));

      clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (pointer_enable),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
      );

      clock_gate u_v5_gate (
        .clk         (clk),
        .enable      (v5_enable),
        .test_enable (scan_en),
        .gated_clk   (v5_clk)
      );

      always_ff @(posedge pointer_clk) begin
        pointer_rows[row] <= pointer_write_data;
      end

      always_ff @(posedge v5_clk) begin
        v5_rows[row] <= v5_write_data;
      end
    end

    // Register word before the clear
    assign au4_read_answer[bank] = read_stage;
    assign au4_read_word[bank]   = au4_read_upper ? {pointer_base[31:16], v5_base[31:16]}
                                                  : {v5_base[15:0], pointer_base[15:0]};

  end

  // ==========================================================================
  // Channel counters
  // ==========================================================================

  // Packed for the same reason as the bank rows
  // verilator lint_off MULTIDRIVEN
  logic [CHANNELS-1:0][15:0] channel_rows;
  // verilator lint_on MULTIDRIVEN

  logic        channel_read_request;
  logic        channel_read_busy;
  logic        channel_read_issue;

  // Stage 1: loss or register read, row read
  logic        loss_valid;
  logic [6:0]  loss_row;
  logic [6:0]  channel_index;
  logic [15:0] channel_current;
  logic        channel_write;
  logic [6:0]  channel_write_row;
  logic [15:0] channel_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_valid <= 1'b0;
    end else begin
      loss_valid <= demap_loss;
    end
  end

  always_ff @(posedge clk) begin
    loss_row <= demap_loss_channel;
  end

  assign channel_read_request = channel_access && !channel_hole && read_access && !channel_read_busy && !sweep;
  assign channel_read_issue   = channel_read_request && !loss_valid;
  assign channel_index        = loss_valid ? loss_row : rbus_addr[6:0];

  always_comb begin
    if (channel_write && (channel_write_row == channel_index)) begin
      channel_current = channel_write_data;
    end else begin
      channel_current = channel_rows[CHANNEL_BITS'(channel_index)];
    end
  end

  // Stage 2: saturating increment, or clear after a register read, and row
  // write
  logic        channel_update;
  logic [6:0]  channel_target;
  logic        channel_read_stage;
  logic [15:0] channel_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_update     <= 1'b0;
      channel_read_stage <= 1'b0;
      channel_read_busy  <= 1'b0;
    end else begin
      channel_update     <= loss_valid;
      channel_read_stage <= channel_read_issue;
      if (channel_read_issue) begin
        channel_read_busy <= 1'b1;
      end else if (channel_read_stage) begin
        channel_read_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    channel_target <= channel_index;
    channel_base   <= channel_current;
  end

  always_comb begin
    if (sweep) begin
      channel_write      = 1'b1;
      channel_write_row  = sweep_row;
      channel_write_data = '0;
    end else if (channel_update) begin
      channel_write      = 1'b1;
      channel_write_row  = channel_target;
      channel_write_data = (channel_base == 16'hffff) ? 16'hffff : channel_base + 16'd1;
    end else begin
      channel_write      = channel_read_stage;
      channel_write_row  = channel_target;
      channel_write_data = '0;
    end
  end

  // The row number keeps only the low bits of the write row, as the array
  // index did.
  for (genvar row = 0; row < CHANNELS; row++) begin : g_channel
    logic row_enable;
    logic row_clk;

    assign row_enable = channel_write && (CHANNEL_BITS'(channel_write_row) == CHANNEL_BITS'(row));

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      channel_rows[row] <= channel_write_data;
    end
  end

  // ==========================================================================
  // Register answer
  // ==========================================================================

  // Lane counters and writes answer in the cycle after the access, AU-4 and
  // channel reads two cycles after their slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rbus_ack   <= 1'b0;
      rbus_rdata <= '0;
    end else begin
      rbus_ack <= lane_access || channel_hole ||
                  ((au4_access || channel_access) && rbus_write) ||
                  (|au4_read_answer) || channel_read_stage;
      rbus_rdata <= '0;
      if (lane_access && read_access && !lane_hole) begin
        rbus_rdata[15:0] <= lane_counter[lane_select];
      end
      if (au4_read_answer[0]) begin
        rbus_rdata <= au4_read_word[0];
      end
      if (au4_read_answer[1]) begin
        rbus_rdata <= au4_read_word[1];
      end
      if (channel_read_stage) begin
        rbus_rdata[15:0] <= channel_base;
      end
    end
  end

endmodule
