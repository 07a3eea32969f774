// ============================================================================
// event_queue.sv
// Event record FIFO with drop counting and output stage
// ============================================================================

module event_queue
  import ptr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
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
  localparam int SOURCES = 5;
  localparam int CODES   = 9;
  localparam int PAIRS   = CODES * (CODES - 1) / 2;

  localparam logic [13:0] LOST_LIMIT  = 14'h3fff;
  localparam logic [15:0] COUNT_LIMIT = 16'hffff;

  // ==========================================================================
  // Line events
  // ==========================================================================

  // Bit b of a lane's line_events_t carries code 9 - b (lock_lost is bit 8
  // and code 1). Each lane keeps one age bit per pair of its codes, set when
  // the lower bit became pending first, so that its records are formed in
  // the order of their events.
  function automatic int pair_index(int first, int second);
    return first * CODES - (first * (first + 1)) / 2 + second - first - 1;
  endfunction

  logic [3:0][CODES-1:0] line_pulse;
  logic [3:0][CODES-1:0] line_pending;
  logic [3:0][PAIRS-1:0] line_age;
  logic [3:0][CODES-1:0] line_oldest;
  logic [3:0][CODES-1:0] line_taken;
  logic [3:0][CODES-1:0] line_staying;
  logic [3:0][CODES-1:0] line_fresh;
  logic [3:0][CODES-1:0] line_merged;
  logic [31:0]           previous_time;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      line_pulse[lane] = line_events[lane];
    end
  end

  // Oldest pending code of each lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int code = 0; code < CODES; code++) begin
        line_oldest[lane][code] = line_pending[lane][code];
        for (int other = 0; other < CODES; other++) begin
          if (other < code) begin
            if (line_pending[lane][other] && line_age[lane][pair_index(other, code)]) begin
              line_oldest[lane][code] = 1'b0;
            end
          end else if (other > code) begin
            if (line_pending[lane][other] && !line_age[lane][pair_index(code, other)]) begin
              line_oldest[lane][code] = 1'b0;
            end
          end
        end
      end
    end
  end

  // Lowest lane with a pending code
  logic       line_found;
  logic [1:0] line_lane;
  logic [3:0] line_bit;

  always_comb begin
    line_found = 1'b0;
    line_lane  = '0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (line_pending[lane] != '0) begin
        line_found = 1'b1;
        line_lane  = 2'(lane);
      end
    end
    line_bit = '0;
    for (int code = 0; code < CODES; code++) begin
      if (line_oldest[line_lane][code]) begin
        line_bit = 4'(code);
      end
    end
  end

  // Record waiting for a slot
  logic          line_held;
  event_record_t line_record;
  logic          line_load;

  assign line_load = !line_held && line_found;

  always_comb begin
    line_taken = '0;
    if (line_load) begin
      line_taken[line_lane][line_bit] = 1'b1;
    end
    line_staying = line_pending & ~line_taken;
    line_merged  = line_pulse & line_staying;
    line_fresh   = line_pulse & ~line_staying;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_pending <= '0;
    end else begin
      line_pending <= line_staying | line_pulse;
    end
  end

  // Events of one cycle count the higher bit, the lower code, as older
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int first = 0; first < CODES - 1; first++) begin
        for (int second = first + 1; second < CODES; second++) begin
          line_age[lane][pair_index(first, second)] <= !line_fresh[lane][first]
            && (line_age[lane][pair_index(first, second)] || line_fresh[lane][second]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    previous_time <= core_time;
  end

  // ==========================================================================
  // Slow source
  // ==========================================================================

  // The AU-4 context engine is never held. A record that finds the holding
  // register still waiting for a slot is dropped and counted.
  logic          slow_held;
  event_record_t slow_hold;
  logic          slow_written;
  logic          slow_take;
  logic          slow_dropped;

  assign slow_ready   = 1'b1;
  assign slow_take    = slow_valid && (!slow_held || slow_written);
  assign slow_dropped = slow_valid && slow_held && !slow_written;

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
  logic                            inner_valid;
  event_record_t                   inner_record;
  logic [SOURCES-1:0]              source_valid;
  event_record_t [SOURCES-1:0]     source_record;
  logic [SOURCES-1:0][SOURCES-1:0] source_rank;
  logic [2:0]                      lower_count;
  logic [SOURCES-1:0]              source_written;
  logic [4:0]                      drop_flags;

  logic [5:0]                      count;
  logic [5:0]                      count_kept;
  logic [3:0]                      room;
  logic [4:0]                      write_pointer;
  logic                            output_taken;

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

    // One-hot rank among the valid sources
    for (int source = 0; source < SOURCES; source++) begin
      lower_count = '0;
      for (int other = 0; other < source; other++) begin
        lower_count = lower_count + {2'd0, source_valid[other]};
      end
      source_rank[source] = SOURCES'(1) << lower_count;
    end

    // Room for ranks 0 to 3, taken from the registers alone
    count_kept = count - {5'd0, output_taken};
    for (int rank = 0; rank < 4; rank++) begin
      room[rank] = (count_kept <= 6'(DEPTH - 1 - rank));
    end

    for (int source = 0; source < SOURCES; source++) begin
      source_written[source] = source_valid[source] && ((source_rank[source][3:0] & room) != '0);
    end
  end

  // The sums for each write count come from registers alone, and the count
  // only picks one of them.
  logic [3:0] rank_used;
  logic [5:0] count_next;
  logic [4:0] write_pointer_next;

  always_comb begin
    for (int rank = 0; rank < 4; rank++) begin
      rank_used[rank] = 1'b0;
      for (int source = 0; source < SOURCES; source++) begin
        rank_used[rank] = rank_used[rank] || (source_valid[source] && source_rank[source][rank]);
      end
    end
    count_next         = count_kept;
    write_pointer_next = write_pointer;
    for (int rank = 0; rank < 4; rank++) begin
      if (rank_used[rank] && room[rank]) begin
        count_next         = count_kept + 6'(rank + 1);
        write_pointer_next = write_pointer + 5'(rank + 1);
      end
    end
  end

  // Pipeline records without a slot and a slow record without a place
  assign drop_flags = {slow_dropped, source_valid[3:0] & ~source_written[3:0]};

  logic inner_written;
  logic lost_written;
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
    end else if (slow_take) begin
      slow_held <= 1'b1;
    end else if (slow_written) begin
      slow_held <= 1'b0;
    end
  end

  logic slow_clk;

  clock_gate u_slow_gate (
    .clk         (clk),
    .enable      (slow_take),
    .test_enable (scan_en),
    .gated_clk   (slow_clk)
  );

  always_ff @(posedge slow_clk) begin
    slow_hold <= slow_record;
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

  logic line_clk;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_record       <= '0;
    line_record.code  <= 6'd9 - {2'd0, line_bit};
    line_record.lane  <= line_lane;
    line_record.tu12  <= TU12_NONE;
    line_record.stamp <= previous_time;
  end

  // ==========================================================================
  // FIFO banks
  // ==========================================================================

  // Entry n of the FIFO is in bank n mod 4, so the up to four records of one
  // cycle land in four different banks. A bank takes the source whose rank
  // matches its distance from the write pointer. The write is registered
  // first and reaches the bank a cycle later.
  logic [BANKS-1:0][ENTRIES-1:0][63:0] memory;
  logic [BANKS-1:0]                    stage_write;
  logic [BANKS-1:0][2:0]               stage_entry;
  logic [BANKS-1:0][63:0]              stage_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [1:0]         offset;
    logic [SOURCES-1:0] bank_select;
    logic [63:0]        bank_data;

    always_comb begin
      offset = 2'(bank) - write_pointer[1:0];
      for (int source = 0; source < SOURCES; source++) begin
        bank_select[source] = source_valid[source] && source_rank[source][{1'b0, offset}];
      end
      bank_data = '0;
      for (int source = 0; source < SOURCES; source++) begin
        bank_data = bank_data | ({64{bank_select[source]}} & source_record[source]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_write[bank] <= 1'b0;
      end else begin
        stage_write[bank] <= (bank_select != '0) && room[offset];
      end
    end

    always_ff @(posedge clk) begin
      stage_entry[bank] <= 3'((write_pointer + {3'd0, offset}) >> 2);
      stage_data[bank]  <= bank_data;
    end

    for (genvar row = 0; row < ENTRIES; row++) begin : g_row
      logic row_clk;

      clock_gate u_row_gate (
        .clk         (clk),
        .enable      (stage_write[bank] && (stage_entry[bank] == 3'(row))),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        memory[bank][row] <= stage_data[bank];
      end
    end
  end

  // fetch_pointer runs two entries ahead of the head
  logic [4:0] fetch_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= '0;
      write_pointer <= '0;
      fetch_pointer <= 5'd2;
    end else begin
      count         <= count_next;
      write_pointer <= write_pointer_next;
      fetch_pointer <= fetch_pointer + {4'd0, output_taken};
    end
  end

  // ==========================================================================
  // Next records
  // ==========================================================================

  // next_record holds copies of the first two FIFO entries after the word
  // taken last cycle is retired. A record written into an empty FIFO is
  // copied at once, so it is at event_valid two edges after it arrived.
  logic [1:0][63:0] next_record;
  logic [1:0]       next_valid;
  logic [63:0]      first_record;
  logic [63:0]      second_record;
  logic             any_valid;
  logic             two_valid;
  logic             kept_none;
  logic             kept_one;
  logic             kept_more;

  // An entry written last cycle is still in the bank write stage
  logic [1:0]  fetch_bank;
  logic [2:0]  fetch_entry;
  logic [63:0] fetch_record;

  assign fetch_bank  = fetch_pointer[1:0];
  assign fetch_entry = fetch_pointer[4:2];

  logic [BANKS-1:0][63:0] fetch_read;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (stage_write[bank] && (stage_entry[bank] == fetch_entry)) begin
        fetch_read[bank] = stage_data[bank];
      end else begin
        fetch_read[bank] = memory[bank][fetch_entry];
      end
    end
    fetch_record = fetch_read[fetch_bank];
  end

  always_comb begin
    first_record  = '0;
    second_record = '0;
    any_valid     = 1'b0;
    two_valid     = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      if (source_valid[source] && source_rank[source][0]) begin
        first_record = first_record | source_record[source];
        any_valid    = 1'b1;
      end
      if (source_valid[source] && source_rank[source][1]) begin
        second_record = second_record | source_record[source];
        two_valid     = 1'b1;
      end
    end
    kept_none = (count_kept == 6'd0);
    kept_one  = (count_kept == 6'd1);
    kept_more = !kept_none && !kept_one;
  end

  logic first_clk;
  logic second_clk;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (kept_none || output_taken),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (kept_none || kept_one || output_taken),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    if (kept_none) begin
      next_record[0] <= first_record;
    end else begin
      next_record[0] <= next_record[1];
    end
  end

  always_ff @(posedge second_clk) begin
    if (kept_none) begin
      next_record[1] <= second_record;
    end else if (kept_one) begin
      next_record[1] <= first_record;
    end else begin
      next_record[1] <= fetch_record;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= '0;
    end else begin
      next_valid[0] <= !kept_none || any_valid;
      next_valid[1] <= kept_more || (kept_one && any_valid) || (kept_none && two_valid);
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  // event_ready drives only the output register's enables and output_taken.
  // The word loaded at an edge is retired one cycle later, and until then
  // the second next record is the one offered.
  logic        offer_valid;
  logic [63:0] offer_record;
  logic        output_load;

  assign offer_valid  = output_taken ? next_valid[1] : next_valid[0];
  assign offer_record = output_taken ? next_record[1] : next_record[0];
  assign output_load  = !event_valid || event_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid  <= 1'b0;
      event_record <= '0;
      output_taken <= 1'b0;
    end else begin
      if (output_load) begin
        event_valid  <= offer_valid;
        event_record <= offer_record;
      end
      output_taken <= output_load && offer_valid;
    end
  end

  // ==========================================================================
  // Drop counts
  // ==========================================================================

  // Drops are registered as flags and summed a cycle later, before they
  // reach the lost count and EVENT_LOST, to keep every sum out of the grant
  // path.
  logic [4:0]            drop_fast;
  logic [3:0][CODES-1:0] drop_merged;
  logic [5:0]            drop_total;
  logic [5:0]            drop_sum;

  always_comb begin
    drop_sum = '0;
    for (int source = 0; source < 5; source++) begin
      drop_sum = drop_sum + {5'd0, drop_fast[source]};
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int code = 0; code < CODES; code++) begin
        drop_sum = drop_sum + {5'd0, drop_merged[lane][code]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_fast   <= '0;
      drop_merged <= '0;
      drop_total  <= '0;
    end else begin
      drop_fast   <= drop_flags;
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
