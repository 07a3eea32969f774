// ============================================================================
// demapper.sv
// Selected VC-12 channels staged into rings and output
// ============================================================================

module demapper
  import ptr_pkg::*;
#(
  parameter int CHANNELS = 64
) (
  input  logic           clk,
  input  logic           rst_n,
  input  vc_byte_t [1:0] vc_bytes,
  output logic           demap_valid,
  output logic [6:0]     demap_channel,
  output logic [31:0]    demap_data,
  input  logic           demap_ready,
  output logic           loss,
  output logic [6:0]     loss_channel,
  input  logic           rbus_req,
  input  logic           rbus_write,
  input  logic [15:0]    rbus_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]    rbus_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic           rbus_ack,
  output logic [31:0]    rbus_rdata
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int RING_BITS    = $clog2(256 / CHANNELS + 1) - 1;
  localparam int RING         = 1 << RING_BITS;
  localparam int POINTER_BITS = RING_BITS + 1;
  localparam int COPIES       = (CHANNELS + 15) / 16;
  localparam int LAST         = CHANNELS - 1;

  // The channel state below is kept in a ring that advances by one element
  // every cycle. Element 0 always holds channel head_channel, so the SRAM
  // write, the ring read, a register access and the reset sweep are all done
  // on element 0 alone, and no wide multiplexer picks a channel.
  //
  // The table and pointer stages invert, because the library's flops only
  // have a QN output. Odd elements hold the complement, and the tail writes
  // its value so that it arrives true at element 0.
  localparam logic FLIP = (LAST % 2) == 1;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [1:0]                    in_valid;
  logic [1:0][7:0]               in_data;
  logic [COPIES-1:0][1:0][11:0]  in_tu12;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid[0] <= vc_bytes[0].valid;
      in_valid[1] <= vc_bytes[1].valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data[0] <= vc_bytes[0].data;
    in_data[1] <= vc_bytes[1].data;
  end

  // One copy of each TU-12 number per 16 comparators, to cut fan-out
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    always_ff @(posedge clk) begin
      in_tu12[copy][0] <= vc_bytes[0].tu12;
      in_tu12[copy][1] <= vc_bytes[1].tu12;
    end
  end

  // ==========================================================================
  // Channel ring
  // ==========================================================================

  logic [LAST:0]                    table_enable;
  logic [LAST:0][11:0]              table_tu12;
  logic [LAST:0]                    match_upper;
  logic [LAST:0]                    match_lower;
  logic [LAST:0][63:0]              stage_data;
  logic [LAST:0][3:0]               stage_count;
  logic [LAST:0][POINTER_BITS-1:0]  write_pointer;
  logic [LAST:0][POINTER_BITS-1:0]  read_pointer;

  logic [6:0] head_channel;
  logic       sweep;

  // Byte match against each element's own table entry
  logic [LAST:0]       entry_enable;
  logic [LAST:0][11:0] entry_tu12;
  logic [LAST:0]       hit_upper;
  logic [LAST:0]       hit_lower;

  always_comb begin
    for (int element = 0; element < CHANNELS; element++) begin
      entry_enable[element] = table_enable[element] ^ element[0];
      entry_tu12[element]   = table_tu12[element] ^ {12{element[0]}};
      hit_upper[element]    = in_valid[0] && entry_enable[element] &&
                              (entry_tu12[element] == in_tu12[element / 16][0]);
      hit_lower[element]    = in_valid[1] && entry_enable[element] &&
                              (entry_tu12[element] == in_tu12[element / 16][1]);
    end
  end

  // Byte latched with the match vector
  logic [1:0][7:0] match_data;

  always_ff @(posedge clk) begin
    match_data <= in_data;
  end

  // Staging update of every element
  logic [LAST:0]       append;
  logic [LAST:0][63:0] stage_shifted;
  logic [LAST:0][3:0]  count_added;

  always_comb begin
    for (int element = 0; element < CHANNELS; element++) begin
      append[element] = match_upper[element] || match_lower[element];
      if (match_upper[element]) begin
        stage_shifted[element] = {stage_data[element][55:0], match_data[0]};
      end else begin
        stage_shifted[element] = {stage_data[element][55:0], match_data[1]};
      end
      count_added[element] = stage_count[element] + {3'd0, append[element]};
    end
  end

  // ==========================================================================
  // Head element
  // ==========================================================================

  logic [POINTER_BITS-1:0] ring_used;
  logic                    ring_full;
  logic                    ring_empty;
  logic                    block_full;
  logic                    ring_write;
  logic                    ring_loss;
  logic                    ring_read;
  logic                    hold_free;
  logic                    table_hit;
  logic                    table_write;
  logic                    flush;

  assign ring_used  = write_pointer[0] - read_pointer[0];
  assign ring_full  = ring_used[RING_BITS];
  assign ring_empty = (ring_used == '0);
  assign block_full = stage_count[0][3];
  assign ring_write = !sweep && block_full && !ring_full;
  assign ring_loss  = !sweep && block_full && ring_full;
  assign ring_read  = !sweep && !ring_empty && !ring_write && hold_free;

  // Register access to the head channel's table entry
  logic       access_table;
  logic       access_hole;

  assign access_table = rbus_req && !rbus_ack && (rbus_addr[15:8] == 8'h04);
  assign access_hole  = access_table && (rbus_addr[7:0] > 8'(LAST));
  assign table_hit    = access_table && !sweep && (rbus_addr[7:0] == {1'b0, head_channel});
  assign table_write  = table_hit && rbus_write;
  assign flush        = sweep || table_write;

  // Ring advance
  always_ff @(posedge clk) begin
    for (int element = 0; element < LAST; element++) begin
      table_enable[element]  <= ~table_enable[element + 1];
      table_tu12[element]    <= ~table_tu12[element + 1];
      match_upper[element]   <= hit_upper[element + 1];
      match_lower[element]   <= hit_lower[element + 1];
      write_pointer[element] <= ~write_pointer[element + 1];
      read_pointer[element]  <= ~read_pointer[element + 1];
      stage_count[element]   <= count_added[element + 1];
      if (append[element + 1]) begin
        stage_data[element] <= stage_shifted[element + 1];
      end else begin
        stage_data[element] <= stage_data[element + 1];
      end
    end

    // Head wraps to the tail, with the channel's own updates
    if (sweep) begin
      table_enable[LAST] <= FLIP;
    end else if (table_write) begin
      table_enable[LAST] <= rbus_wdata[31] ^ FLIP;
    end else begin
      table_enable[LAST] <= table_enable[0] ^ FLIP;
    end

    if (sweep) begin
      table_tu12[LAST] <= {12{FLIP}};
    end else if (table_write) begin
      table_tu12[LAST] <= rbus_wdata[11:0] ^ {12{FLIP}};
    end else begin
      table_tu12[LAST] <= table_tu12[0] ^ {12{FLIP}};
    end

    // A match taken with the old entry is dropped with the flush
    match_upper[LAST] <= hit_upper[0] && !flush;
    match_lower[LAST] <= hit_lower[0] && !flush;

    if (flush) begin
      stage_count[LAST] <= 4'd0;
    end else if (block_full) begin
      stage_count[LAST] <= {3'd0, append[0]};
    end else begin
      stage_count[LAST] <= count_added[0];
    end

    if (append[0]) begin
      stage_data[LAST] <= stage_shifted[0];
    end else begin
      stage_data[LAST] <= stage_data[0];
    end

    if (sweep) begin
      write_pointer[LAST] <= {POINTER_BITS{FLIP}};
      read_pointer[LAST]  <= {POINTER_BITS{FLIP}};
    end else begin
      write_pointer[LAST] <= (write_pointer[0] + POINTER_BITS'(ring_write)) ^ {POINTER_BITS{FLIP}};
      read_pointer[LAST]  <= (read_pointer[0] + POINTER_BITS'(ring_read)) ^ {POINTER_BITS{FLIP}};
    end
  end

  // Head channel and the reset sweep over every element
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_channel <= '0;
      sweep        <= 1'b1;
    end else begin
      if (head_channel == 7'(LAST)) begin
        head_channel <= '0;
        sweep        <= 1'b0;
      end else begin
        head_channel <= head_channel + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Demap buffer
  // ==========================================================================

  logic [7:0]  buffer_address;
  logic [63:0] buffer_data;

  always_comb begin
    if (ring_write) begin
      buffer_address = 8'(head_channel * RING) + 8'(write_pointer[0][RING_BITS-1:0]);
    end else begin
      buffer_address = 8'(head_channel * RING) + 8'(read_pointer[0][RING_BITS-1:0]);
    end
  end

  sram_demap u_buffer (
    .clk        (clk),
    .enable     (ring_write || ring_read),
    .write      (ring_write),
    .address    (buffer_address),
    .write_data (stage_data[0]),
    .read_data  (buffer_data)
  );

  // ==========================================================================
  // Output
  // ==========================================================================

  // The SRAM output holds the block being sent. hold_count is the number of
  // its words not yet known to be taken; output_taken is set for one cycle
  // after the output register took a word, which is counted one cycle late
  // so that demap_ready drives nothing but the output register's enables.
  logic [1:0]  hold_count;
  logic [6:0]  hold_channel;
  logic        output_taken;
  logic [1:0]  words_left;
  logic        offer_valid;
  logic [31:0] offer_data;
  logic        output_load;

  assign words_left  = hold_count - {1'b0, output_taken};
  assign hold_free   = (words_left == 2'd0);
  assign offer_valid = (words_left != 2'd0);
  assign offer_data  = words_left[1] ? buffer_data[63:32] : buffer_data[31:0];
  assign output_load = !demap_valid || demap_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count   <= '0;
      hold_channel <= '0;
    end else if (ring_read) begin
      hold_count   <= 2'd2;
      hold_channel <= head_channel;
    end else begin
      hold_count   <= words_left;
    end
  end

  // Output register, loaded by demap_ready alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demap_valid   <= 1'b0;
      demap_channel <= '0;
      demap_data    <= '0;
      output_taken  <= 1'b0;
    end else begin
      if (output_load) begin
        demap_valid <= offer_valid;
      end
      if (output_load && offer_valid) begin
        demap_channel <= hold_channel;
        demap_data    <= offer_data;
      end
      output_taken <= output_load && offer_valid;
    end
  end

  // ==========================================================================
  // Loss report
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss         <= 1'b0;
      loss_channel <= '0;
    end else begin
      loss         <= ring_loss;
      loss_channel <= head_channel;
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
      rbus_ack   <= table_hit || access_hole;
      rbus_rdata <= '0;
      if (table_hit && !rbus_write) begin
        rbus_rdata[31]   <= table_enable[0];
        rbus_rdata[11:0] <= table_tu12[0];
      end
    end
  end

endmodule
