// ============================================================================
// line_elastic_buffer.sv
// Eight-word dual-clock FIFO from line to core
// ============================================================================

module line_elastic_buffer
  import ptr_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        line_valid,
  input  logic        line_lock,
  input  logic [15:0] line_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        word_valid,
  output logic [15:0] word_data,
  output logic        word_gap,
  output logic        lock,
  output logic [3:0]  occupancy,
  output logic        overflow
);

  // ==========================================================================
  // Line side
  // ==========================================================================

  logic        line_valid_q;
  logic        line_lock_q;
  logic [15:0] line_data_q;

  // Input registers
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      line_valid_q <= 1'b0;
      line_lock_q  <= 1'b0;
    end else begin
      line_valid_q <= line_valid;
      line_lock_q  <= line_lock;
    end
  end

  always_ff @(posedge rx_clk) begin
    line_data_q <= line_data;
  end

  // Clear handshake, line side
  logic core_request;
  logic core_request_rx;
  logic rx_request;
  logic rx_acknowledge;
  logic rx_clearing;

  sync_2ff #(
    .WIDTH (1)
  ) u_core_request_sync (
    .clk   (rx_clk),
    .clear (1'b0),
    .d     (core_request),
    .q     (core_request_rx)
  );

  // The line side asks for a clear from its own reset until the core side has
  // answered, so a one-cycle rx reset is never missed by the core.
  always_ff @(posedge rx_clk) begin
    rx_request     <= !rx_rst_n || (rx_request && !core_request_rx);
    rx_acknowledge <= core_request_rx;
  end

  assign rx_clearing = !rx_rst_n || rx_request || rx_acknowledge || core_request_rx;

  // Write pointer
  logic [3:0]  write_binary;
  logic [3:0]  write_binary_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_rx;
  logic        buffer_full;
  logic        write_enable;
  logic        write_drop;
  logic        gap_pending;
  logic        overflow_toggle;
  logic [16:0] storage [8];
  logic [3:0]  read_gray;

  assign buffer_full       = (write_gray == {~read_gray_rx[3:2], read_gray_rx[1:0]});
  assign write_enable      = line_valid_q && line_lock_q && !rx_clearing && !buffer_full;
  assign write_drop        = line_valid_q && line_lock_q && !rx_clearing && buffer_full;
  assign write_binary_next = write_binary + 4'd1;

  // The pointer only moves back to zero once the core side has cleared its
  // synchronizer, which the core request shows.
  always_ff @(posedge rx_clk) begin
    if (core_request_rx) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (write_enable) begin
      storage[write_binary[2:0]] <= {gap_pending, line_data_q};
    end
  end

  // Gap flag for the first word after lock, reset or a dropped word
  always_ff @(posedge rx_clk) begin
    if (rx_clearing || !line_lock_q || write_drop) begin
      gap_pending <= 1'b1;
    end else if (write_enable) begin
      gap_pending <= 1'b0;
    end
  end

  // Overflow toggle, cleared only while the core side synchronizer is clear
  always_ff @(posedge rx_clk) begin
    if (core_request_rx) begin
      overflow_toggle <= 1'b0;
    end else if (write_drop) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  sync_2ff #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk   (rx_clk),
    .clear (rx_clearing),
    .d     (read_gray),
    .q     (read_gray_rx)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic rx_request_core;
  logic rx_acknowledge_core;
  logic core_done;
  logic core_clearing;

  sync_2ff #(
    .WIDTH (2)
  ) u_rx_handshake_sync (
    .clk   (core_clk),
    .clear (1'b0),
    .d     ({rx_request, rx_acknowledge}),
    .q     ({rx_request_core, rx_acknowledge_core})
  );

  // Clear handshake, core side. The request stays high until the line side
  // acknowledges, which stretches a short core reset to several rx cycles.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_request <= 1'b1;
      core_done    <= 1'b0;
    end else if (core_request) begin
      if (rx_acknowledge_core && !rx_request_core) begin
        core_request <= 1'b0;
        core_done    <= 1'b1;
      end
    end else if (core_done) begin
      if (!rx_acknowledge_core) begin
        core_done <= 1'b0;
      end
    end else if (rx_request_core) begin
      core_request <= 1'b1;
    end
  end

  assign core_clearing = core_request || core_done;

  // Read pointer
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] write_gray_core;
  logic [3:0] write_binary_core;
  logic       buffer_empty;
  logic       read_enable;

  sync_2ff #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk   (core_clk),
    .clear (core_clearing),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign buffer_empty     = (read_gray == write_gray_core);
  assign read_enable      = !core_clearing && !buffer_empty;
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge core_clk) begin
    if (core_request && rx_acknowledge_core) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Read data and occupancy at each read
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_binary_core[i] = ^(write_gray_core >> i);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
      occupancy  <= '0;
    end else begin
      word_valid <= read_enable;
      if (read_enable) begin
        occupancy <= write_binary_core - read_binary;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_enable) begin
      word_data <= storage[read_binary[2:0]][15:0];
      word_gap  <= storage[read_binary[2:0]][16];
    end
  end

  // Overflow pulse and lock
  logic overflow_core;
  logic overflow_seen;

  sync_2ff #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk   (core_clk),
    .clear (core_clearing),
    .d     (overflow_toggle),
    .q     (overflow_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_clearing) begin
      overflow_seen <= 1'b0;
      overflow      <= 1'b0;
    end else begin
      overflow_seen <= overflow_core;
      overflow      <= overflow_core ^ overflow_seen;
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_lock_sync (
    .clk   (core_clk),
    .clear (!core_rst_n),
    .d     (line_lock_q),
    .q     (lock)
  );

endmodule
