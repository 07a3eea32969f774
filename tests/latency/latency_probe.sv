// ============================================================================
// latency_probe.sv
// Deskew buffer read to event port latency
// ============================================================================

module latency_probe;

  import ptr_pkg::*;

  ptr_analyzer_tb bench ();

  localparam logic [2:0] LANE_ALIGNED = 3'd4;
  localparam int         AU4          = 0;
  localparam int         TU12         = 1;

  typedef struct packed {
    longint read_cycle;
    longint issue_cycle;
    int     read_time;
    logic   issued;
    logic   from_pack;
    logic   pace;
  } word_t;

  int     limit;
  longint cycle;
  word_t  words [longint];

  // ==========================================================================
  // Buffer read
  // ==========================================================================

  // A word leaves the deskew buffer in the cycle in which fetch selects it
  // from the packing register or the SRAM's read data. Its stamp is known
  // one cycle later, in the head register.
  logic [3:0]       fetch;
  logic [3:0]       from_pack;
  logic [3:0][2:0]  state;
  logic [3:0][9:0]  delay;
  logic [3:0][31:0] head_stamp;

  assign fetch[0]     = bench.dut.u_deskew.g_buffer[0].fetch;
  assign fetch[1]     = bench.dut.u_deskew.g_buffer[1].fetch;
  assign fetch[2]     = bench.dut.u_deskew.g_buffer[2].fetch;
  assign fetch[3]     = bench.dut.u_deskew.g_buffer[3].fetch;
  assign from_pack[0] = bench.dut.u_deskew.g_buffer[0].in_pack;
  assign from_pack[1] = bench.dut.u_deskew.g_buffer[1].in_pack;
  assign from_pack[2] = bench.dut.u_deskew.g_buffer[2].in_pack;
  assign from_pack[3] = bench.dut.u_deskew.g_buffer[3].in_pack;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      state[lane]      = 3'(bench.dut.u_deskew.lane_state[lane]);
      delay[lane]      = bench.dut.u_deskew.differential_delay[lane];
      head_stamp[lane] = bench.dut.u_deskew.head_stamp[lane];
    end
  end

  // The lane that sets the pace is the aligned lane with the least
  // differential delay
  function automatic logic [3:0] pace_lanes();
    logic [9:0] least;
    logic       any;
    logic [3:0] pace;
    least = '1;
    any   = 1'b0;
    pace  = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if ((state[lane] == LANE_ALIGNED) && (delay[lane] <= least)) begin
        least = delay[lane];
        any   = 1'b1;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      pace[lane] = any && (state[lane] == LANE_ALIGNED) && (delay[lane] == least);
    end
    return pace;
  endfunction

  logic [3:0]      pending;
  longint          pending_cycle [4];
  logic [3:0]      pending_pack;
  logic [3:0]      pending_pace;
  int              pending_time [4];

  initial begin
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = EVENT_LATENCY;
    end
    cycle   = 0;
    pending = '0;
  end

  always @(posedge bench.dut.core_clk) begin
    logic [3:0] pace;
    pace = pace_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      if (pending[lane]) begin
        word_t  word;
        longint key;
        key              = (longint'(lane) << 32) | longint'(head_stamp[lane]);
        word             = '0;
        word.read_cycle  = pending_cycle[lane];
        word.from_pack   = pending_pack[lane];
        word.pace        = pending_pace[lane];
        word.read_time   = pending_time[lane];
        words[key]       = word;
      end
      pending[lane]       = fetch[lane];
      pending_cycle[lane] = cycle;
      pending_pack[lane]  = from_pack[lane];
      pending_pace[lane]  = pace[lane];
      pending_time[lane]  = int'(bench.dut.u_deskew.core_time);
    end
  end

  // ==========================================================================
  // Issue register
  // ==========================================================================

  always @(posedge bench.dut.core_clk) begin
    longint key;
    key = (longint'(bench.dut.u_deskew.issue.lane) << 32) | longint'(bench.dut.u_deskew.issue.stamp);
    if (bench.dut.u_deskew.issue.valid && words.exists(key) && !words[key].issued) begin
      words[key].issued      = 1'b1;
      words[key].issue_cycle = cycle;
    end
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Event port
  // ==========================================================================

  // Only the first record after an idle port is taken, so that no other
  // record is ahead of it
  int buffer_counts     [2][int];
  int issue_counts      [2][int];
  int stamp_counts      [2][int];
  int stamp_read_counts [2][int];
  int pace_read_counts  [2][int];
  int pace_records      [2][4];
  int issue_worst       [2];
  int issue_records     [2];
  int contended;
  int unmatched;
  int from_pack_records;
  int from_sram_records;

  logic previous_valid;

  initial begin
    previous_valid    = 1'b0;
    contended         = 0;
    unmatched         = 0;
    from_pack_records = 0;
    from_sram_records = 0;
    issue_worst       = '{0, 0};
    issue_records     = '{0, 0};
    pace_records      = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
  end

  always @(posedge bench.dut.core_clk) begin
    event_record_t record;
    int            kind;
    longint        key;
    record = bench.dut.event_record;
    kind   = -1;
    case (record.code)
      EV_AU4_INCREMENT, EV_AU4_DECREMENT, EV_AU4_NEW_DATA:    kind = AU4;
      EV_TU12_INCREMENT, EV_TU12_DECREMENT, EV_TU12_NEW_DATA: kind = TU12;
      default:                                                kind = -1;
    endcase
    key = (longint'(record.lane) << 32) | longint'(record.stamp);

    if (bench.dut.event_valid && !previous_valid && bench.dut.event_ready && (kind >= 0)) begin
      if (!words.exists(key) || !words[key].issued) begin
        unmatched++;
      end else begin
        word_t word;
        int    from_buffer;
        int    from_issue;
        int    from_stamp;
        word        = words[key];
        from_buffer = int'(cycle - word.read_cycle);
        from_issue  = int'(cycle - word.issue_cycle);
        from_stamp  = int'(bench.dut.u_deskew.core_time - record.stamp);

        // Every record at an idle port, as the issue register sees it
        issue_records[kind]++;
        if (from_issue > issue_worst[kind]) begin
          issue_worst[kind] = from_issue;
        end

        // Granted no later than its first cycle in the head register. A word
        // that reaches the issue register sooner is kept, so a bypass of the
        // head register still leaves the record measured.
        if (word.issue_cycle <= word.read_cycle + 2) begin
          buffer_counts[kind][from_buffer]++;
          issue_counts[kind][from_issue]++;
          if (word.from_pack) begin
            from_pack_records++;
          end else begin
            from_sram_records++;
          end
        end else begin
          contended++;
        end

        if (word.pace) begin
          stamp_counts[kind][from_stamp]++;
          stamp_read_counts[kind][int'(word.read_time - int'(record.stamp))]++;
          pace_read_counts[kind][from_buffer]++;
          pace_records[kind][record.lane]++;
        end
      end
    end
    previous_valid = bench.dut.event_valid;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  function automatic string kind_name(int kind);
    return (kind == AU4) ? "AU-4" : "TU-12";
  endfunction

  function automatic int total(int counts [int]);
    int sum;
    sum = 0;
    foreach (counts[figure]) begin
      sum += counts[figure];
    end
    return sum;
  endfunction

  function automatic int highest(int counts [int]);
    int worst;
    worst = -1;
    foreach (counts[figure]) begin
      if (figure > worst) begin
        worst = figure;
      end
    end
    return worst;
  endfunction

  function automatic string span(int counts [int]);
    int least;
    if (counts.size() == 0) begin
      return "no record";
    end
    least = highest(counts);
    foreach (counts[figure]) begin
      if (figure < least) begin
        least = figure;
      end
    end
    return $sformatf("%0d to %0d cycles, %0d records", least, highest(counts), total(counts));
  endfunction

  function automatic void print_counts(string start, int kind, int counts [int]);
    foreach (counts[figure]) begin
      $display("LATENCY %s %s %0d cycles %0d records", start, kind_name(kind), figure, counts[figure]);
    end
    if (counts.size() == 0) begin
      $display("LATENCY %s %s no record", start, kind_name(kind));
    end
  endfunction

  final begin
    int    worst;
    int    records;
    string missing;

    for (int kind = 0; kind < 2; kind++) begin
      print_counts("buffer_read", kind, buffer_counts[kind]);
      print_counts("issue", kind, issue_counts[kind]);
      print_counts("stamp_pace", kind, stamp_counts[kind]);
      print_counts("stamp_read_pace", kind, stamp_read_counts[kind]);
      print_counts("read_port_pace", kind, pace_read_counts[kind]);
    end

    for (int kind = 0; kind < 2; kind++) begin
      $display("LATENCY %s from the buffer read, uncontended: %s", kind_name(kind), span(buffer_counts[kind]));
      $display("LATENCY %s from the issue register, idle port: worst %0d cycles, %0d records",
               kind_name(kind), issue_worst[kind], issue_records[kind]);
      $display("LATENCY %s from the stamp, pace lane: %s", kind_name(kind), span(stamp_counts[kind]));
    end
    $display("LATENCY uncontended words read from the packing register: %0d, from the SRAM: %0d",
             from_pack_records, from_sram_records);
    for (int kind = 0; kind < 2; kind++) begin
      $display("LATENCY %s pace lane records by lane: %0d %0d %0d %0d", kind_name(kind),
               pace_records[kind][0], pace_records[kind][1], pace_records[kind][2], pace_records[kind][3]);
    end
    $display("LATENCY left out: %0d records granted after their first head cycle, %0d without a buffer read",
             contended, unmatched);

    // Stamp to port on the pace lane
    for (int kind = 0; kind < 2; kind++) begin
      string name;
      name = (kind == AU4) ? "au4" : "tu12";
      $display("FIGURE port_latency_%s_records %0d", name, total(stamp_counts[kind]));
      if (stamp_counts[kind].size() > 0) begin
        $display("FIGURE port_latency_%s_worst_cycles %0d", name, highest(stamp_counts[kind]));
      end
      foreach (stamp_counts[kind][figure]) begin
        $display("FIGURE port_latency_%s_records_at_%0d %0d", name, figure, stamp_counts[kind][figure]);
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (pace_records[kind][lane] > 0) begin
          $display("FIGURE port_latency_%s_records_lane%0d %0d", name, lane, pace_records[kind][lane]);
        end
      end
    end

    // Both record kinds must give both judged figures. The stamp figure
    // needs a pointer event on the pace lane, which a run may not have.
    worst   = 0;
    records = 0;
    missing = "";
    for (int kind = 0; kind < 2; kind++) begin
      if (total(buffer_counts[kind]) == 0) begin
        missing = {missing, " ", kind_name(kind), " from the buffer read;"};
      end
      if (issue_records[kind] == 0) begin
        missing = {missing, " ", kind_name(kind), " from the issue register;"};
      end
      if (highest(buffer_counts[kind]) > worst) begin
        worst = highest(buffer_counts[kind]);
      end
      records += total(buffer_counts[kind]);
    end

    if (missing != "") begin
      $display("FAIL pointer_event_latency: no figure for%s", missing);
    end else if (worst > limit) begin
      $display("FAIL pointer_event_latency: %0d cycles from the buffer read over %0d uncontended records, limit %0d",
               worst, records, limit);
    end else begin
      $display("PASS pointer_event_latency: %0d cycles from the buffer read over %0d uncontended records, limit %0d",
               worst, records, limit);
    end
  end

endmodule
