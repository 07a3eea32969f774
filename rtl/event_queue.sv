// ============================================================================
// event_queue.sv
// Event record FIFO with drop counting and output stage
// ============================================================================

module event_queue
  import ptr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic         [31:0] core_time,
  input  line_events_t  [3:0] line_events,
  input  logic          [1:0] au4_valid,
  input  event_record_t [1:0] au4_record,
  input  logic          [1:0] tu12_valid,
  input  event_record_t [1:0] tu12_record,
  input  logic                slow_valid,
  input  event_record_t       slow_record,
  output logic                slow_ready,
  output logic                event_valid,
  output logic         [63:0] event_record,
  input  logic                event_ready,
  input  logic                rbus_req,
  input  logic                rbus_write,
  input  logic         [15:0] rbus_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         [31:0] rbus_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                rbus_ack,
  output logic         [31:0] rbus_rdata
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int DEPTH   = 32;
  localparam int BANKS   = 4;
  localparam int ENTRIES = DEPTH / BANKS;
  localparam int SOURCES = 36;

  localparam logic [13:0] LOST_LIMIT  = 14'h3fff;
  localparam logic [15:0] COUNT_LIMIT = 16'hffff;

  // ==========================================================================
  // Line events
  // ==========================================================================

  // Source index is lane * 9 + bit of line_events_t, so that the event code
  // is 9 minus the bit (lock_lost is bit 8 and code 1).
  logic [SOURCES-1:0] line_pulse;
  logic [SOURCES-1:0] line_pending;
  logic [SOURCES-1:0] line_taken;
  logic [SOURCES-1:0] line_merged;
  logic [31:0]        previous_time;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      line_pulse[lane * 9 +: 9] = line_events[lane];
    end
  end

  // First pending source
  logic       line_found;
  logic [5:0] line_source;

  always_comb begin
    line_found  = 1'b0;
    line_source = '0;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (line_pending[source]) begin
        line_found  = 1'b1;
        line_source = 6'(source);
      end
    end
  end

  // Record waiting for a slot
  logic          line_held;
  event_record_t line_record;
  logic          line_load;
  logic [1:0]    line_lane;
  logic [3:0]    line_bit;

  assign line_load = !line_held && line_found;

  always_comb begin
    line_taken = '0;
    if (line_load) begin
      line_taken[line_source] = 1'b1;
    end
    line_merged = line_pulse & line_pending & ~line_taken;
    line_lane   = 2'(line_source / 9);
    line_bit    = 4'(line_source % 9);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_pending <= '0;
    end else begin
      line_pending <= (line_pending & ~line_taken) | line_pulse;
    end
  end

  always_ff @(posedge clk) begin
    previous_time <= core_time;
  end

  // ==========================================================================
  // Slow source
  // ==========================================================================

  logic          slow_held;
  event_record_t slow_hold;

  assign slow_ready = !slow_held;

  // ==========================================================================
  // Lost record
  // ==========================================================================

  logic [13:0]   lost_count;
  logic          lost_pending;
  event_record_t lost_record;

  assign lost_pending = (lost_count != '0);

  always_comb begin
    lost_record       = '0;
    lost_record.code  = EV_RECORDS_LOST;
    lost_record.tu12  = TU12_NONE;
    lost_record.info  = lost_count;
    lost_record.stamp = core_time;
  end

  // ==========================================================================
  // Slot grant
  // ==========================================================================

  // The four pipeline records come first and are never stalled. The lost
  // record, the slow record and a line record share one further source that
  // takes a slot only when the pipeline left one free.
  logic                          inner_valid;
  event_record_t                 inner_record;
  logic [4:0]                    source_valid;
  event_record_t [4:0]           source_record;
  logic [4:0][2:0]               source_rank;
  logic [2:0]                    slots;
  logic [4:0]                    source_written;
  logic [2:0]                    write_count;
  logic [2:0]                    drop_count;

  logic [5:0]                    count;
  logic [5:0]                    count_kept;
  logic [4:0]                    write_pointer;
  logic [4:0]                    read_pointer;
  logic                          output_taken;

  always_comb begin
    inner_valid = lost_pending || slow_held || line_held;
    if (lost_pending) begin
      inner_record = lost_record;
    end else if (slow_held) begin
      inner_record = slow_hold;
    end else begin
      inner_record = line_record;
    end

    source_valid  = {inner_valid, tu12_valid, au4_valid};
    source_record = {inner_record, tu12_record, au4_record};

    source_rank[0] = 3'd0;
    source_rank[1] = {2'd0, source_valid[0]};
    source_rank[2] = source_rank[1] + {2'd0, source_valid[1]};
    source_rank[3] = source_rank[2] + {2'd0, source_valid[2]};
    source_rank[4] = source_rank[3] + {2'd0, source_valid[3]};

    // Free entries after the word taken last cycle is retired
    count_kept = count - {5'd0, output_taken};
    if (count_kept > 6'(DEPTH - 4)) begin
      slots = 3'(6'(DEPTH) - count_kept);
    end else begin
      slots = 3'd4;
    end

    for (int source = 0; source < 5; source++) begin
      source_written[source] = source_valid[source] && (source_rank[source] < slots);
    end

    write_count = '0;
    drop_count  = '0;
    for (int source = 0; source < 5; source++) begin
      write_count = write_count + {2'd0, source_written[source]};
    end
    for (int source = 0; source < 4; source++) begin
      drop_count = drop_count + {2'd0, source_valid[source] && !source_written[source]};
    end
  end

  logic inner_written;
  logic lost_written;
  logic slow_written;
  logic line_written;

  assign inner_written = source_written[4];
  assign lost_written  = inner_written && lost_pending;
  assign slow_written  = inner_written && !lost_pending && slow_held;
  assign line_written  = inner_written && !lost_pending && !slow_held;

  // ==========================================================================
  // Holding registers of the inner source
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slow_held <= 1'b0;
    end else if (slow_valid && !slow_held) begin
      slow_held <= 1'b1;
    end else if (slow_written) begin
      slow_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slow_valid && !slow_held) begin
      slow_hold <= slow_record;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_held <= 1'b0;
    end else if (line_load) begin
      line_held <= 1'b1;
    end else if (line_written) begin
      line_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (line_load) begin
      line_record       <= '0;
      line_record.code  <= 6'd9 - {2'd0, line_bit};
      line_record.lane  <= line_lane;
      line_record.tu12  <= TU12_NONE;
      line_record.stamp <= previous_time;
    end
  end

  // ==========================================================================
  // FIFO banks
  // ==========================================================================

  // Entry n of the FIFO is in bank n mod 4, so the up to four records of one
  // cycle land in four different banks.
  logic [BANKS-1:0][ENTRIES-1:0][63:0] memory;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [1:0]  offset;
    logic [2:0]  entry;
    logic        bank_write;
    logic [63:0] bank_data;

    always_comb begin
      offset     = 2'(bank) - write_pointer[1:0];
      entry      = 3'((write_pointer + {3'd0, offset}) >> 2);
      bank_write = 1'b0;
      bank_data  = source_record[4];
      for (int source = 0; source < 5; source++) begin
        if (source_written[source] && (source_rank[source] == {1'b0, offset})) begin
          bank_write = 1'b1;
          bank_data  = source_record[source];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int slot = 0; slot < ENTRIES; slot++) begin
        if (bank_write && (entry == 3'(slot))) begin
          memory[bank][slot] <= bank_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      count         <= count_kept + {3'd0, write_count};
      write_pointer <= write_pointer + {2'd0, write_count};
      read_pointer  <= read_pointer + {4'd0, output_taken};
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  // output_taken marks a record loaded into the output register at the last
  // edge. The FIFO retires it one cycle late, so event_ready drives nothing
  // but the output register's enables. With an empty FIFO a record written
  // at edge n + 1 is offered at once and is at event_valid after edge n + 2.
  logic [4:0]  offer_pointer;
  logic        offer_valid;
  logic [63:0] offer_record;
  logic        output_load;

  assign offer_pointer = read_pointer + {4'd0, output_taken};
  assign offer_valid   = (count_kept != '0);
  assign offer_record  = memory[offer_pointer[1:0]][offer_pointer[4:2]];
  assign output_load   = !event_valid || event_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid  <= 1'b0;
      event_record <= '0;
      output_taken <= 1'b0;
    end else begin
      if (output_load) begin
        event_valid <= offer_valid;
      end
      if (output_load && offer_valid) begin
        event_record <= offer_record;
      end
      output_taken <= output_load && offer_valid;
    end
  end

  // ==========================================================================
  // Drop counts
  // ==========================================================================

  // Drops are summed over two registered stages before they reach the lost
  // count and EVENT_LOST, to keep the 36-source sum out of the grant path.
  logic [2:0]         drop_fast;
  logic [SOURCES-1:0] drop_merged;
  logic [5:0]         drop_total;
  logic [5:0]         drop_sum;

  always_comb begin
    drop_sum = {3'd0, drop_fast};
    for (int source = 0; source < SOURCES; source++) begin
      drop_sum = drop_sum + {5'd0, drop_merged[source]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_fast   <= '0;
      drop_merged <= '0;
      drop_total  <= '0;
    end else begin
      drop_fast   <= drop_count;
      drop_merged <= line_merged;
      drop_total  <= drop_sum;
    end
  end

  logic [14:0] lost_sum;

  assign lost_sum = {1'b0, lost_count} + {9'd0, drop_total};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_count <= '0;
    end else if (lost_written) begin
      lost_count <= {8'd0, drop_total};
    end else if (lost_sum[14]) begin
      lost_count <= LOST_LIMIT;
    end else begin
      lost_count <= lost_sum[13:0];
    end
  end

  // ==========================================================================
  // EVENT_LOST register
  // ==========================================================================

  logic [15:0] event_lost;
  logic [16:0] event_lost_sum;
  logic        lost_read;

  assign event_lost_sum = {1'b0, event_lost} + {11'd0, drop_total};
  assign lost_read      = rbus_req && !rbus_ack && (rbus_addr == 16'h0600);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_lost <= '0;
    end else if (lost_read && !rbus_write) begin
      event_lost <= {10'd0, drop_total};
    end else if (event_lost_sum[16]) begin
      event_lost <= COUNT_LIMIT;
    end else begin
      event_lost <= event_lost_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rbus_ack   <= 1'b0;
      rbus_rdata <= '0;
    end else begin
      rbus_ack   <= lost_read;
      rbus_rdata <= '0;
      if (lost_read && !rbus_write) begin
        rbus_rdata[15:0] <= event_lost;
      end
    end
  end

endmodule
