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

  localparam int LAST_CHANNEL = CHANNELS - 1;

  // The AU-4 and channel counters are kept in rings that advance by one row
  // every cycle, with a single adder at the head. Increments wait in small
  // per-row pending counts until their row passes the head, at most one lap
  // (64 or CHANNELS cycles) later. A register read waits for its row too.
  //
  // Every ring stage inverts, because the library's flops only have a QN
  // output; a row is written at the tail so that it arrives true at the head.
  localparam logic        AU4_FLIP     = 1'b1;
  localparam logic        CHANNEL_FLIP = (LAST_CHANNEL % 2) == 1;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [3:0][3:0]  b1_in;
  logic [3:0][4:0]  b2_in;
  logic [3:0]       oof_in;
  logic [3:0]       elastic_in;
  logic [3:0]       lock_in;
  logic [3:0]       deskew_in;
  au4_count_t [1:0] au4_in;
  v5_count_t  [1:0] v5_in;
  logic             loss_in;
  logic [6:0]       loss_channel_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_in      <= '0;
      b2_in      <= '0;
      oof_in     <= '0;
      elastic_in <= '0;
      lock_in    <= '0;
      deskew_in  <= '0;
      au4_in     <= '0;
      v5_in      <= '0;
      loss_in    <= 1'b0;
    end else begin
      b1_in      <= b1_errors;
      b2_in      <= b2_errors;
      oof_in     <= oof;
      elastic_in <= elastic_overflow;
      lock_in    <= lock_lost;
      deskew_in  <= deskew_overflow;
      au4_in     <= au4_count;
      v5_in      <= v5_count;
      loss_in    <= demap_loss;
    end
  end

  always_ff @(posedge clk) begin
    loss_channel_in <= demap_loss_channel;
  end

  // ==========================================================================
  // Register decode
  // ==========================================================================

  logic       access;
  logic       lane_access;
  logic       au4_access;
  logic       channel_access;
  logic       channel_hole;
  logic       read_access;

  assign access         = rbus_req && !rbus_ack;
  assign read_access    = !rbus_write;
  assign lane_access    = access && (rbus_addr[15:5] == 11'h008);
  assign au4_access     = access && (rbus_addr[15:7] == 9'h006);
  assign channel_access = access && (rbus_addr[15:8] == 8'h05);
  assign channel_hole   = channel_access && (rbus_addr[7:0] > 8'(LAST_CHANNEL));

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
  // AU-4 pending increments
  // ==========================================================================

  logic [63:0][4:0] pending_b3;
  logic [63:0][4:0] pending_bip2;
  logic [63:0][3:0] pending_rei;
  logic [63:0][1:0] pending_increment;
  logic [63:0][1:0] pending_decrement;

  logic [5:0] au4_head;
  logic [5:0] au4_next;
  logic       au4_sweep;

  // Increments of this cycle, per AU-4
  logic [63:0][4:0] delta_b3;
  logic [63:0][2:0] delta_bip2;
  logic [63:0][1:0] delta_rei;
  logic [63:0][1:0] delta_increment;
  logic [63:0][1:0] delta_decrement;

  always_comb begin
    for (int au4 = 0; au4 < 64; au4++) begin
      delta_b3[au4]        = '0;
      delta_bip2[au4]      = '0;
      delta_rei[au4]       = '0;
      delta_increment[au4] = '0;
      delta_decrement[au4] = '0;
      for (int lane = 0; lane < 2; lane++) begin
        if (au4_in[lane].valid && (au4_in[lane].au4 == 6'(au4))) begin
          delta_b3[au4]        = delta_b3[au4] + {1'b0, au4_in[lane].b3_errors};
          delta_increment[au4] = delta_increment[au4] + {1'b0, au4_in[lane].increment};
          delta_decrement[au4] = delta_decrement[au4] + {1'b0, au4_in[lane].decrement};
        end
        if (v5_in[lane].valid && (v5_in[lane].au4 == 6'(au4))) begin
          delta_bip2[au4] = delta_bip2[au4] + {1'b0, v5_in[lane].bip2_errors};
          delta_rei[au4]  = delta_rei[au4] + {1'b0, v5_in[lane].rei};
        end
      end
    end
  end

  // Saturating pending counts; the row taken to the head restarts from the
  // increments of its own cycle
  always_ff @(posedge clk) begin
    for (int au4 = 0; au4 < 64; au4++) begin
      logic [5:0] sum_b3;
      logic [5:0] sum_bip2;
      logic [4:0] sum_rei;
      logic [2:0] sum_increment;
      logic [2:0] sum_decrement;

      sum_b3        = {1'b0, pending_b3[au4]} + {1'b0, delta_b3[au4]};
      sum_bip2      = {1'b0, pending_bip2[au4]} + {3'd0, delta_bip2[au4]};
      sum_rei       = {1'b0, pending_rei[au4]} + {3'd0, delta_rei[au4]};
      sum_increment = {1'b0, pending_increment[au4]} + {1'b0, delta_increment[au4]};
      sum_decrement = {1'b0, pending_decrement[au4]} + {1'b0, delta_decrement[au4]};

      if (au4_next == 6'(au4)) begin
        pending_b3[au4]        <= delta_b3[au4];
        pending_bip2[au4]      <= {2'd0, delta_bip2[au4]};
        pending_rei[au4]       <= {2'd0, delta_rei[au4]};
        pending_increment[au4] <= delta_increment[au4];
        pending_decrement[au4] <= delta_decrement[au4];
      end else begin
        pending_b3[au4]        <= (sum_b3 > 6'd31) ? 5'h1f : sum_b3[4:0];
        pending_bip2[au4]      <= (sum_bip2 > 6'd31) ? 5'h1f : sum_bip2[4:0];
        pending_rei[au4]       <= (sum_rei > 5'd15) ? 4'hf : sum_rei[3:0];
        pending_increment[au4] <= (sum_increment > 3'd3) ? 2'd3 : sum_increment[1:0];
        pending_decrement[au4] <= (sum_decrement > 3'd3) ? 2'd3 : sum_decrement[1:0];
      end
    end
  end

  // Pending counts of the next head row, taken one cycle ahead
  logic [4:0] head_b3;
  logic [4:0] head_bip2;
  logic [3:0] head_rei;
  logic [1:0] head_increment;
  logic [1:0] head_decrement;

  always_ff @(posedge clk) begin
    if (au4_sweep) begin
      head_b3        <= '0;
      head_bip2      <= '0;
      head_rei       <= '0;
      head_increment <= '0;
      head_decrement <= '0;
    end else begin
      head_b3        <= pending_b3[au4_next];
      head_bip2      <= pending_bip2[au4_next];
      head_rei       <= pending_rei[au4_next];
      head_increment <= pending_increment[au4_next];
      head_decrement <= pending_decrement[au4_next];
    end
  end

  // ==========================================================================
  // AU-4 counter ring
  // ==========================================================================

  // Row fields: [15:0] B3, [31:16] BIP-2, [47:32] REI, [55:48] increments,
  // [63:56] decrements, so that the two register words are the two halves.
  logic [63:0][63:0] au4_ring;
  logic [63:0]       au4_total;
  logic [16:0]       total_b3;
  logic [16:0]       total_bip2;
  logic [16:0]       total_rei;
  logic [8:0]        total_increment;
  logic [8:0]        total_decrement;
  logic              au4_hit;

  always_comb begin
    total_b3        = {1'b0, au4_ring[0][15:0]} + {12'd0, head_b3};
    total_bip2      = {1'b0, au4_ring[0][31:16]} + {12'd0, head_bip2};
    total_rei       = {1'b0, au4_ring[0][47:32]} + {13'd0, head_rei};
    total_increment = {1'b0, au4_ring[0][55:48]} + {7'd0, head_increment};
    total_decrement = {1'b0, au4_ring[0][63:56]} + {7'd0, head_decrement};

    au4_total[15:0]  = total_b3[16] ? 16'hffff : total_b3[15:0];
    au4_total[31:16] = total_bip2[16] ? 16'hffff : total_bip2[15:0];
    au4_total[47:32] = total_rei[16] ? 16'hffff : total_rei[15:0];
    au4_total[55:48] = total_increment[8] ? 8'hff : total_increment[7:0];
    au4_total[63:56] = total_decrement[8] ? 8'hff : total_decrement[7:0];
  end

  assign au4_hit = au4_access && !au4_sweep && (rbus_addr[5:0] == au4_head);

  logic [63:0] au4_tail;

  always_comb begin
    if (au4_sweep) begin
      au4_tail = '0;
    end else if (au4_hit && read_access && !rbus_addr[6]) begin
      au4_tail = {au4_total[63:32], 32'd0};
    end else if (au4_hit && read_access) begin
      au4_tail = {32'd0, au4_total[31:0]};
    end else begin
      au4_tail = au4_total;
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 63; row++) begin
      au4_ring[row] <= ~au4_ring[row + 1];
    end
    au4_ring[63] <= au4_tail ^ {64{AU4_FLIP}};
  end

  // Head position and the reset sweep, which zeroes one row per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      au4_head  <= 6'd0;
      au4_next  <= 6'd1;
      au4_sweep <= 1'b1;
    end else begin
      au4_head <= au4_next;
      au4_next <= au4_next + 6'd1;
      if (au4_head == 6'd63) begin
        au4_sweep <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Channel counters
  // ==========================================================================

  logic [LAST_CHANNEL:0][1:0]  pending_loss;
  logic [LAST_CHANNEL:0][15:0] channel_ring;
  logic [6:0]                  channel_head;
  logic [6:0]                  channel_next;
  logic                        channel_sweep;
  logic [1:0]                  head_loss;
  logic [16:0]                 channel_total;
  logic [15:0]                 channel_value;
  logic                        channel_hit;

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic add;

      add = loss_in && (loss_channel_in == 7'(channel));
      if (channel_next == 7'(channel)) begin
        pending_loss[channel] <= {1'b0, add};
      end else if (add && (pending_loss[channel] != 2'd3)) begin
        pending_loss[channel] <= pending_loss[channel] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (channel_sweep) begin
      head_loss <= '0;
    end else begin
      head_loss <= pending_loss[channel_next];
    end
  end

  assign channel_total = {1'b0, channel_ring[0]} + {15'd0, head_loss};
  assign channel_value = channel_total[16] ? 16'hffff : channel_total[15:0];
  assign channel_hit   = channel_access && !channel_sweep && (rbus_addr[7:0] == {1'b0, channel_head});

  logic [15:0] channel_tail;

  assign channel_tail = (channel_sweep || (channel_hit && read_access)) ? 16'd0 : channel_value;

  always_ff @(posedge clk) begin
    for (int row = 0; row < LAST_CHANNEL; row++) begin
      channel_ring[row] <= ~channel_ring[row + 1];
    end
    channel_ring[LAST_CHANNEL] <= channel_tail ^ {16{CHANNEL_FLIP}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_head  <= 7'd0;
      channel_next  <= 7'd1;
      channel_sweep <= 1'b1;
    end else begin
      channel_head <= channel_next;
      if (channel_next == 7'(LAST_CHANNEL)) begin
        channel_next <= 7'd0;
      end else begin
        channel_next <= channel_next + 7'd1;
      end
      if (channel_head == 7'(LAST_CHANNEL)) begin
        channel_sweep <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Register answer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rbus_ack   <= 1'b0;
      rbus_rdata <= '0;
    end else begin
      rbus_ack   <= lane_access || au4_hit || channel_hit || channel_hole;
      rbus_rdata <= '0;
      if (read_access) begin
        if (lane_access && !lane_hole) begin
          rbus_rdata[15:0] <= lane_counter[lane_select];
        end
        if (au4_hit && !rbus_addr[6]) begin
          rbus_rdata <= au4_total[31:0];
        end
        if (au4_hit && rbus_addr[6]) begin
          rbus_rdata <= au4_total[63:32];
        end
        if (channel_hit) begin
          rbus_rdata[15:0] <= channel_value;
        end
      end
    end
  end

endmodule
