// ============================================================================
// ptr_analyzer_tb.sv
// Self-checking top-level testbench of the analyzer
// ============================================================================

module ptr_analyzer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ptr_pkg::*;
  import ptr_model_pkg::*;

  // ==========================================================================
  // Bench settings
  // ==========================================================================

  localparam real NOMINAL_WORD_NS = 6.4300411;
  localparam real FRAME_NS        = 125000.0;
  localparam real LATENCY_MAX_NS  = 8000.0;

  string test_name;
  real   core_period_ns;
  int    errors;
  int    warnings;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic       core_clk;
  logic       mgmt_clk;
  logic [3:0] rx_clk;
  logic       core_rst_n;
  logic       mgmt_rst_n;
  logic [3:0] rx_rst_n;

  real lane_period_ns [LANES] = '{6.429, 6.429, 6.429, 6.429};
  real lane_phase_ns  [LANES] = '{0.41, 1.93, 3.17, 4.66};

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.25;
    #0.2;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // Every edge costs a time step of the whole model, so mgmt_clk edges fall
  // on core_clk edges (four core periods) and each rx falling edge is moved
  // to the nearest core edge. No flop uses a falling rx edge. Both wait for
  // the core period, which is read at time 0.
  initial begin
    mgmt_clk = 1'b0;
    #0.1;
    #(0.1 + core_period_ns);
    forever #(2.0 * core_period_ns) mgmt_clk = ~mgmt_clk;
  end

  // Rising edges step on whole picoseconds and carry the remainder, so an
  // offset of a few ppm keeps its exact mean period
  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_clock
    initial begin
      longint edge_fs;
      longint now_ps;
      longint rise_ps;
      longint fall_ps;
      longint grid_ps;
      rx_clk[lane] = 1'b0;
      now_ps  = longint'(lane_phase_ns[lane] * 1000.0);
      edge_fs = now_ps * 1000;
      #(lane_phase_ns[lane]);
      grid_ps = longint'(core_period_ns * 500.0);
      forever begin
        edge_fs += longint'(lane_period_ns[lane] * 500000.0);
        rise_ps  = (edge_fs + 500) / 1000;
        #((rise_ps - now_ps) / 1000.0);
        rx_clk[lane] = 1'b1;
        edge_fs += longint'(lane_period_ns[lane] * 500000.0);
        fall_ps  = (edge_fs + 500) / 1000 - 200;
        fall_ps  = 200 + ((fall_ps + grid_ps / 2) / grid_ps) * grid_ps;
        #((fall_ps - rise_ps) / 1000.0);
        rx_clk[lane] = 1'b0;
        now_ps = fall_ps;
      end
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [3:0]        line_valid;
  logic [3:0]        line_lock;
  logic [15:0]       line_data [LANES];


  logic        demap_valid;
  logic [6:0]  demap_channel;
  logic [31:0] demap_data;
  logic        demap_ready;
  logic        event_valid;
  logic [63:0] event_record;
  logic        event_ready;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  ptr_analyzer dut (
    .rx_clk0       (rx_clk[0]),
    .rx_rst0_n     (rx_rst_n[0]),
    .line0_valid   (line_valid[0]),
    .line0_lock    (line_lock[0]),
    .line0_data    (line_data[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_rst1_n     (rx_rst_n[1]),
    .line1_valid   (line_valid[1]),
    .line1_lock    (line_lock[1]),
    .line1_data    (line_data[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_rst2_n     (rx_rst_n[2]),
    .line2_valid   (line_valid[2]),
    .line2_lock    (line_lock[2]),
    .line2_data    (line_data[2]),
    .rx_clk3       (rx_clk[3]),
    .rx_rst3_n     (rx_rst_n[3]),
    .line3_valid   (line_valid[3]),
    .line3_lock    (line_lock[3]),
    .line3_data    (line_data[3]),
    .demap_valid   (demap_valid),
    .demap_channel (demap_channel),
    .demap_data    (demap_data),
    .demap_ready   (demap_ready),
    .event_valid   (event_valid),
    .event_record  (event_record),
    .event_ready   (event_ready),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .mgmt_clk      (mgmt_clk),
    .mgmt_rst_n    (mgmt_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR %0.1f ns: %s", $realtime, text);
    if (errors == 40) $display("ERROR further errors are counted only");
  endfunction

  function automatic void note(string text);
    $display("NOTE  %0.1f ns: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Line drivers
  // ==========================================================================

  bit  [3:0] lane_run;
  bit  [3:0] lane_lock_drive;
  bit  [3:0] lane_valid_drive;
  int        lane_word        [LANES];
  int        lane_shift       [LANES];
  logic [15:0] lane_previous  [LANES];
  longint    lane_words_sent  [LANES];
  longint    lane_words_taken [LANES];
  bit  [3:0] acquire_request;
  int        acquire_frame    [LANES];
  int        lock_hold        [LANES];
  int        lane_gap         [LANES];

  // Fired at every lane's frame start; waits on frame counts loop on it, so
  // that they share one trigger
  event frame_tick;

  // AU-4s left out of acquisition on purpose
  bit au4_held [AU4_COUNT] = '{default: 1'b0};

  function automatic void lane_frame_start(int lane);
    int a;
    if (acquire_request[lane]) begin
      acquire_request[lane] = 1'b0;
      acquire_frame[lane]   = tx_frame_number[lane];
      for (int s = 0; s < n_au4_lane; s++) begin
        a = lane * AU4_PER_LANE + s;
        if (au4_held[a]) continue;
        au4_command_action[a] = ACT_NEW_DATA;
        au4_command_value[a]  = au4_plan_pointer[a];
        au4_command_count[a]  = 1;
      end
      rx_enabled[lane] = 1'b1;
    end
    tx_build_frame(lane);
    rx_process_frame(lane, $realtime + lane_period_ns[lane] * (lane_shift[lane] > 0 ? 2.0 : 1.0),
                     lane_period_ns[lane]);
    -> frame_tick;
  endfunction

  // One process serves every lane, so the model has a single call site
  logic [3:0] rx_clk_seen = 4'b0000;

  // Edges of two lanes can fall in one time step, so every change is compared
  // with the last clock value seen
  always @(rx_clk) begin
    for (int lane = 0; lane < n_lanes; lane++) begin
      if (rx_clk[lane] && !rx_clk_seen[lane]) lane_step(lane);
    end
    rx_clk_seen = rx_clk;
  end

  task automatic lane_step(input int lane);
    logic [15:0] word;
    if (!lane_run[lane]) begin
      line_valid[lane] <= 1'b0;
      line_data[lane]  <= 16'h0000;
      return;
    end
    if (lane_gap[lane] > 0) begin
      lane_gap[lane]--;
      line_valid[lane] <= 1'b0;
      return;
    end
    if (lane_word[lane] == 0) lane_frame_start(lane);
    word = tx_frame[lane][lane_word[lane]];
    if (lane_shift[lane] == 0) begin
      line_data[lane] <= word;
    end else begin
      line_data[lane] <= 16'(({lane_previous[lane], word}) >> lane_shift[lane]);
    end
    lane_previous[lane] = word;
    line_valid[lane] <= lane_valid_drive[lane];
    if (lock_hold[lane] > 0) begin
      lock_hold[lane]--;
      line_lock[lane] <= 1'b0;
    end else begin
      line_lock[lane] <= lane_lock_drive[lane];
    end
    lane_words_sent[lane]++;
    if (lane_valid_drive[lane] && lane_lock_drive[lane] && lock_hold[lane] == 0) begin
      lane_words_taken[lane]++;
    end
    lane_word[lane] = (lane_word[lane] + 1) % WORDS_PER_FRAME;
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  bit          reg_busy;
  real         reg_request_ns;
  real         reg_ack_ns;
  int          reg_timeout_cycles = 20000;
  bit          request_valid;
  bit          request_aborted;
  bit          request_done;
  bit          request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] request_rdata;

  // The handshake runs in one process; callers post a request and wait
  initial begin
    request_valid = 1'b0;
    request_done  = 1'b0;
    forever begin
      int waited;
      wait (request_valid && !request_done);
      @(negedge mgmt_clk);
      reg_req   = 1'b1;
      reg_write = request_write;
      reg_addr  = request_addr;
      reg_wdata = request_wdata;
      reg_request_ns = $realtime;
      waited = 0;
      request_aborted = 1'b0;
      do begin
        @(posedge mgmt_clk);
        waited++;
        if (mgmt_rst_n !== 1'b1) request_aborted = 1'b1;
      end while (reg_ack !== 1'b1 && waited < reg_timeout_cycles && !request_aborted);
      request_rdata = reg_rdata;
      reg_ack_ns    = $realtime;
      if (request_aborted) begin
        // The host gives up an access that a mgmt reset interrupts
        reg_req = 1'b0;
        request_rdata = 'x;
        request_done  = 1'b1;
        continue;
      end
      if (waited >= reg_timeout_cycles) begin
        fail($sformatf("register %s of 0x%04h got no acknowledge", request_write ? "write" : "read", request_addr));
        request_rdata = 'x;
      end
      @(negedge mgmt_clk);
      reg_req = 1'b0;
      waited  = 0;
      while (reg_ack !== 1'b0 && waited < reg_timeout_cycles) begin
        @(posedge mgmt_clk);
        waited++;
      end
      if (waited >= reg_timeout_cycles) fail($sformatf("reg_ack stayed high after 0x%04h", request_addr));
      request_done = 1'b1;
    end
  end

  real reg_ack_rise_ns = -1.0;

  always @(posedge reg_ack) reg_ack_rise_ns = $realtime;

  // Recent mgmt_clk edges, for the acknowledge of an answer that was
  // already crossing when the core entered reset
  real mgmt_edge_ns[$];

  always @(posedge mgmt_clk) begin
    mgmt_edge_ns.push_back($realtime);
    if (mgmt_edge_ns.size() > 256) void'(mgmt_edge_ns.pop_front());
  end

  function automatic real third_mgmt_edge_after(input real since_ns);
    int seen;
    seen = 0;
    foreach (mgmt_edge_ns[n]) begin
      if (mgmt_edge_ns[n] > since_ns) begin
        seen++;
        if (seen == 3) return mgmt_edge_ns[n];
      end
    end
    return -1.0;
  endfunction

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    wait (!reg_busy);
    reg_busy      = 1'b1;
    request_write = write;
    request_addr  = addr;
    request_wdata = wdata;
    request_done  = 1'b0;
    request_valid = 1'b1;
    wait (request_done);
    request_valid = 1'b0;
    rdata    = request_rdata;
    reg_busy = 1'b0;
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read_word(input logic [15:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'h0, rdata);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    reg_read_word(addr, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%04h read 0x%08h, expected 0x%08h (mask 0x%08h)",
                     addr, value, expected, mask));
    end
  endtask

  // Reads a clear-on-read register and holds one field to the model's count
  task automatic check_counter_field(input logic [31:0] value, input int id, input int shift,
                                     input int width, input string name, input bit report);
    int low;
    int high;
    int seen;
    int limit;
    count_window(id, reg_request_ns - LATENCY_MAX_NS, reg_ack_ns, low, high);
    limit = (1 << width) - 1;
    seen  = int'((value >> shift) & 32'(limit));
    if (high > limit) high = limit;
    if (low > limit) low = limit;
    if (report && (seen < low || seen > high)) begin
      fail($sformatf("%s read %0d, expected %0d to %0d", name, seen, low, high));
    end
  endtask

  // Every counter, checked against the model or (report 0) just cleared
  task automatic check_all_counters(input bit report);
    logic [31:0] value;
    for (int lane = 0; lane < n_lanes; lane++) begin
      for (int n = 0; n < n_b2 + n_b2; n++) begin
        reg_read_word(16'h0100 + 16'(8 * lane + n), value);
        if (n < 2) begin
          check_counter_field(value, CNT_LANE + 8 * lane + n, 0, 16,
                              $sformatf("lane %0d %s errors", lane, n == 0 ? "B1" : "B2"), report);
        end else begin
          check_counter_field(value, CNT_LANE + 8 * lane + n, 0, 16,
                              $sformatf("lane %0d counter %0d", lane, n), report);
        end
      end
    end
    for (int a = 0; a < n_au4; a++) begin
      reg_read_word(16'h0300 + 16'(a), value);
      check_counter_field(value, CNT_B3 + a, 0, 16, $sformatf("AU-4 %0d B3 errors", a), report);
      check_counter_field(value, CNT_BIP2 + a, 16, 16, $sformatf("AU-4 %0d BIP-2 errors", a), report);
      reg_read_word(16'h0340 + 16'(a), value);
      check_counter_field(value, CNT_REI + a, 0, 16, $sformatf("AU-4 %0d REI count", a), report);
      check_counter_field(value, CNT_INC + a, 16, 8, $sformatf("AU-4 %0d increments", a), report);
      check_counter_field(value, CNT_DEC + a, 24, 8, $sformatf("AU-4 %0d decrements", a), report);
    end
    for (int c = 0; c < n_channels; c++) begin
      reg_read_word(16'h0500 + 16'(c), value);
      check_counter_field(value, CNT_DEMAP + c, 0, 16, $sformatf("demap channel %0d losses", c), report);
    end
    reg_read_word(16'h0600, value);
    event_lost_total += int'(value[15:0]);
    check_counter_field(value, CNT_EVENTS, 0, 16, "EVENT_LOST", report);
  endtask

  // ==========================================================================
  // Event output
  // ==========================================================================

  typedef struct {
    int  code;
    int  lane;
    int  au4;
    int  tu12;
    int  info;
    int  stamp;
    real time_ns;
  } seen_event_t;

  int          event_ready_mode;
  seen_event_t line_log [$];
  longint      core_cycle;
  int          events_seen;
  int          pointer_events_seen;
  int          records_lost_reported;
  int          event_lost_total;
  int          records_lost_records;
  bit          allow_event_loss;
  int          events_skipped;
  bit          previous_event_pending;
  logic [63:0] previous_event_record;
  int          frame_stamp   [LANES][MAX_FRAMES];
  bit          frame_stamped [LANES][MAX_FRAMES];
  real         stamp_offset;
  bit          stamp_offset_set;
  real         latency_min_ns;
  real         latency_max_ns;
  real         core_zero_ns;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    case (event_ready_mode)
      0:       event_ready <= 1'b1;
      1:       event_ready <= ~event_ready;
      2:       event_ready <= 1'b0;
      default: event_ready <= 1'($urandom_range(0, 1));
    endcase
  end

  function automatic string event_text(seen_event_t e);
    return $sformatf("code 0x%02h lane %0d AU-4 %0d TU-12 %0d info %0d stamp %0d",
                     e.code, e.lane, e.au4, e.tu12, e.info, e.stamp);
  endfunction

  function automatic void check_stamp(seen_event_t e, expected_event_t x);
    int  implied;
    real line_cycles;
    real offset;
    implied = e.stamp - int'((longint'(x.word) * 21070) >> 12);
    if (x.frame < 0 || x.frame >= MAX_FRAMES) return;
    if (frame_stamped[x.lane][x.frame]) begin
      if (implied != frame_stamp[x.lane][x.frame]) begin
        fail($sformatf("stamp of %s implies frame stamp %0d, other events of lane %0d frame %0d give %0d",
                       event_text(e), implied, x.lane, x.frame, frame_stamp[x.lane][x.frame]));
      end
      return;
    end
    frame_stamped[x.lane][x.frame] = 1'b1;
    frame_stamp[x.lane][x.frame]   = implied;

    // Frame stamps of every lane and frame sit at one offset from line time
    line_cycles = (frame_start_ns[x.lane][x.frame] - core_zero_ns) / core_period_ns;
    offset      = real'(implied) - line_cycles;
    if (!stamp_offset_set) begin
      stamp_offset     = offset;
      stamp_offset_set = 1'b1;
    end else if (offset - stamp_offset > 8.0 || stamp_offset - offset > 8.0) begin
      fail($sformatf("lane %0d frame %0d stamp %0d is %0.1f cycles off the common timebase",
                     x.lane, x.frame, implied, offset - stamp_offset));
    end
  endfunction

  bit  latency_probe;
  int  event_tally [int];
  int  au4_ais_records [AU4_COUNT];
  real lane_latency_ns [LANES];
  real au4_latency [AU4_COUNT];

  // Events of a disturbed lane, or in the cycles around a core reset, are
  // taken when they match and tolerated otherwise
  real tolerate_until_ns;

  function automatic bit tolerated(int lane);
    return $realtime >= loose_after_ns[lane] || $realtime < tolerate_until_ns;
  endfunction

  // One TU-12 whose state a register write may have replaced, from the
  // first write on. An expected record is compared in line time, so it is
  // free when it can reach the port after that write.
  int  loose_key = -1;
  real loose_key_after_ns;

  function automatic bit tolerated_key(int lane, int key);
    return tolerated(lane) || (key == loose_key && $realtime >= loose_key_after_ns);
  endfunction

  // Every pointer record by key and code, matched or not
  int record_count [int];
  int record_info  [int];

  function automatic void take_pointer_event(seen_event_t e);
    int key;
    expected_event_t x;
    bit found;
    key = (e.tu12 == 63) ? KEY_AU4 + e.lane * AU4_PER_LANE + e.au4
                         : (e.lane * AU4_PER_LANE + e.au4) * TU12_PER_AU4 + e.tu12;
    pointer_events_seen++;
    record_count[key * 64 + e.code]++;
    record_info[key] = e.info;
    found = 1'b0;
    while (expected_events[key].size() > 0) begin
      x = expected_events[key].pop_front();
      if (x.code == e.code && x.info == e.info) begin
        found = 1'b1;
        break;
      end
      if (tolerated_key(e.lane, key)) begin
        expected_events[key].push_front(x);
        return;
      end
      if (!allow_event_loss) begin
        fail($sformatf("event %s, expected code 0x%02h info %0d (lane %0d frame %0d word %0d)",
                       event_text(e), x.code, x.info, x.lane, x.frame, x.word));
        return;
      end
      events_skipped++;
    end
    if (!found) begin
      if (!tolerated_key(e.lane, key)) fail($sformatf("unexpected event %s", event_text(e)));
      return;
    end
    check_stamp(e, x);
    event_tally[key * 64 + e.code]++;
    lane_latency_ns[e.lane] = e.time_ns - x.time_ns;
    if (latency_probe && (e.code == int'(EV_AU4_INCREMENT) || e.code == int'(EV_AU4_DECREMENT))) begin
      au4_latency[e.lane * AU4_PER_LANE + e.au4] = e.time_ns - x.time_ns;
    end
    begin
      real latency;
      latency = e.time_ns - x.time_ns;
      if (latency < latency_min_ns) latency_min_ns = latency;
      if (latency > latency_max_ns) latency_max_ns = latency;
    end
  endfunction

  // An overflow record of a lane that has already left alignment full marks
  // a dropped word. The model restarts the lane at the frame start that
  // follows the drain of its 1,024 words at 1,944 per 10,000 cycles.
  int overflows_unaligned [LANES];

  function automatic void follow_deskew_drop(seen_event_t e);
    if (e.code == int'(EV_DESKEW_ALIGNED)) overflows_unaligned[e.lane] = 0;
    if (e.code != int'(EV_DESKEW_OVERFLOW)) return;
    overflows_unaligned[e.lane]++;
    if (overflows_unaligned[e.lane] > 1) rx_deskew_drop(e.lane, e.time_ns, 1024.0 * 10000.0 / 1944.0 * core_period_ns);
  endfunction

  function automatic void take_event(logic [63:0] record);
    seen_event_t e;
    e.code    = int'(record[63:58]);
    e.lane    = int'(record[57:56]);
    e.au4     = int'(record[55:52]);
    e.tu12    = int'(record[51:46]);
    e.info    = int'(record[45:32]);
    e.stamp   = int'(record[31:0]);
    e.time_ns = $realtime;
    events_seen++;
    if (e.code == int'(EV_AU4_AIS)) au4_ais_records[e.lane * AU4_PER_LANE + e.au4]++;
    if (e.code >= 1 && e.code <= 9) begin
      if (e.au4 != 0 || e.tu12 != 63 || e.info != 0) fail($sformatf("lane event fields %s", event_text(e)));
      line_log.push_back(e);
      follow_deskew_drop(e);
    end else if (e.code == int'(EV_RECORDS_LOST)) begin
      if (e.lane != 0 || e.au4 != 0 || e.tu12 != 63) fail($sformatf("records-lost fields %s", event_text(e)));
      records_lost_reported += e.info;
      records_lost_records++;
      if (!allow_event_loss) fail($sformatf("records lost where none may be: %s", event_text(e)));
    end else if ((e.code >= 16 && e.code <= 21) || (e.code >= 32 && e.code <= 37)) begin
      if (e.code < 32 && e.tu12 != 63) fail($sformatf("AU-4 event with a TU-12 number: %s", event_text(e)));
      if (e.code >= 32 && e.tu12 > 62) fail($sformatf("TU-12 event without a TU-12 number: %s", event_text(e)));
      else take_pointer_event(e);
    end else begin
      fail($sformatf("unknown event code: %s", event_text(e)));
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      if (previous_event_pending && event_valid !== 1'b1) begin
        fail("event_valid fell before its record was taken");
      end else if (previous_event_pending && event_record !== previous_event_record) begin
        fail("event_record changed before it was taken");
      end
      previous_event_pending <= event_valid === 1'b1 && event_ready !== 1'b1;
      previous_event_record  <= event_record;
      if (event_valid === 1'b1 && event_ready === 1'b1) take_event(event_record);
    end else begin
      previous_event_pending <= 1'b0;
    end
  end

  function automatic int line_events_count(int code, int lane, real after_ns);
    int count;
    count = 0;
    foreach (line_log[i]) begin
      if (line_log[i].code == code && line_log[i].lane == lane && line_log[i].time_ns >= after_ns) count++;
    end
    return count;
  endfunction

  function automatic int line_events_any(int lane, real after_ns, real before_ns);
    int count;
    count = 0;
    foreach (line_log[i]) begin
      if ((lane < 0 || line_log[i].lane == lane) && line_log[i].time_ns >= after_ns &&
          line_log[i].time_ns < before_ns) count++;
    end
    return count;
  endfunction

  function automatic void report_line_events(real after_ns);
    foreach (line_log[i]) begin
      if (line_log[i].time_ns >= after_ns) note($sformatf("line event at %0.1f ns: %s",
                                                          line_log[i].time_ns, event_text(line_log[i])));
    end
  endfunction

  // Expected pointer events older than the deskew and pipeline latency must have been seen
  function automatic void check_missing_events(real before_ns);
    int missing;
    missing = 0;
    for (int key = 0; key < n_keys; key++) begin
      while (expected_events[key].size() > 0 && expected_events[key][0].time_ns < before_ns) begin
        expected_event_t x;
        x = expected_events[key].pop_front();
        if (x.time_ns >= loose_after_ns[x.lane]) continue;
        if (key == loose_key && x.time_ns + LATENCY_MAX_NS >= loose_key_after_ns) continue;
        if (allow_event_loss) begin
          events_skipped++;
          continue;
        end
        missing++;
        if (missing <= 8) begin
          fail($sformatf("missing event code 0x%02h lane %0d AU-4 %0d TU-12 %0d info %0d (frame %0d word %0d, line time %0.1f ns)",
                         x.code, x.lane, x.au4, x.tu12, x.info, x.frame, x.word, x.time_ns));
        end
      end
    end
    if (missing > 8) fail($sformatf("%0d events missing in all", missing));
  endfunction

  // ==========================================================================
  // Demap output
  // ==========================================================================

  int          demap_ready_mode;
  bit          demap_half     [CHANNELS];
  logic [31:0] demap_first    [CHANNELS];
  int          blocks_seen    [CHANNELS];
  int          blocks_skipped [CHANNELS];
  bit          allow_demap_loss;
  int          demap_last_channel;
  bit          demap_mid_block;

  always @(posedge core_clk) begin
    case (demap_ready_mode)
      0:       demap_ready <= 1'b1;
      1:       demap_ready <= ~demap_ready;
      2:       demap_ready <= 1'b0;
      default: demap_ready <= 1'($urandom_range(0, 1));
    endcase
  end

  function automatic void take_demap(int c, logic [31:0] data);
    expected_block_t x;
    logic [63:0] block;
    int lane;
    if (c >= CHANNELS) begin
      fail($sformatf("demap word on channel %0d", c));
      return;
    end
    if (demap_mid_block && c != demap_last_channel) begin
      fail($sformatf("demap channel %0d word between the two words of a channel %0d block", c, demap_last_channel));
    end
    demap_last_channel = c;
    if (!demap_half[c]) begin
      demap_first[c]  = data;
      demap_half[c]   = 1'b1;
      demap_mid_block = 1'b1;
      return;
    end
    demap_half[c]   = 1'b0;
    demap_mid_block = 1'b0;
    block = {demap_first[c], data};
    blocks_seen[c]++;
    if (!channel_enabled[c]) return;
    lane = (channel_tu12[c] / TU12_PER_AU4) / AU4_PER_LANE;
    while (expected_blocks[c].size() > 0) begin
      x = expected_blocks[c].pop_front();
      if (x.data == block) return;
      if (tolerated(lane)) begin
        expected_blocks[c].push_front(x);
        return;
      end
      if (!allow_demap_loss) begin
        fail($sformatf("demap channel %0d block %0d is %016h, expected %016h", c, blocks_seen[c], block, x.data));
        return;
      end
      blocks_skipped[c]++;
    end
    if (!tolerated(lane)) fail($sformatf("demap channel %0d block %016h not expected", c, block));
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && demap_valid === 1'b1 && demap_ready === 1'b1) begin
      take_demap(int'(demap_channel), demap_data);
    end
  end

  function automatic void check_missing_blocks(real before_ns);
    for (int c = 0; c < n_channels; c++) begin
      int missing;
      missing = 0;
      if (!channel_enabled[c]) continue;
      while (expected_blocks[c].size() > 0 && expected_blocks[c][0].time_ns < before_ns) begin
        expected_block_t x;
        x = expected_blocks[c].pop_front();
        if (x.time_ns >= loose_after_ns[(channel_tu12[c] / TU12_PER_AU4) / AU4_PER_LANE]) continue;
        if (allow_demap_loss) blocks_skipped[c]++;
        else missing++;
      end
      if (missing > 0) fail($sformatf("demap channel %0d: %0d blocks missing", c, missing));
    end
  endfunction

  // ==========================================================================
  // Run set-up
  // ==========================================================================

  // AU-4 pointers 21 apart within a lane put the V bytes of each AU-4 in its own 63 columns
  task automatic plan_pointers(input int style);
    for (int a = 0; a < n_au4; a++) begin
      case (style)
        1:       au4_plan_pointer[a] = 100;
        2:       au4_plan_pointer[a] = (a % 2 == 0) ? 100 : 121;
        3:       au4_plan_pointer[a] = wrap(174 + 21 * (a % AU4_PER_LANE) + 5 * (a / AU4_PER_LANE), AU4_RANGE);
        default: au4_plan_pointer[a] = wrap(522 + 21 * (a % AU4_PER_LANE) + 5 * (a / AU4_PER_LANE), AU4_RANGE);
      endcase
    end
    for (int t = 0; t < n_tu12; t++) tu12_plan_pointer[t] = wrap(t * 37 + 11, TU12_RANGE);
  endtask

  task automatic reset_all();
    lane_run        = 4'b0000;
    lane_lock_drive = 4'b1111;
    lane_valid_drive = 4'b1111;
    acquire_request = 4'b0000;
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    rx_rst_n   = 4'b0000;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = 16'h0;
    reg_wdata  = 32'h0;
    for (int lane = 0; lane < n_lanes; lane++) begin
      lane_word[lane]        = 0;
      lane_words_sent[lane]  = 0;
      lane_words_taken[lane] = 0;
      lane_previous[lane]    = 16'h0;
      lock_hold[lane]        = 0;
      lane_gap[lane]         = 0;
      acquire_frame[lane]    = -1;
    end
    model_reset();
    #100;
    rx_rst_n[0] = 1'b1;
    #3.3;
    rx_rst_n[2] = 1'b1;
    #4.1;
    mgmt_rst_n = 1'b1;
    #2.9;
    rx_rst_n[1] = 1'b1;
    #1.7;
    core_rst_n = 1'b1;
    core_zero_ns = $realtime + 2.5 * core_period_ns;
    #5.3;
    rx_rst_n[3] = 1'b1;
  endtask

  task automatic enable_channel(input int c, input int t);
    reg_write_word(16'h0400 + 16'(c), 32'h8000_0000 | 32'(t));
    set_channel(c, 1'b1, t);
  endtask

  // Lanes start in order of their skew (line time, under 6 us)
  task automatic start_lanes(input real skew0, input real skew1, input real skew2, input real skew3);
    real skew [LANES];
    real elapsed;
    bit  [3:0] started;
    skew    = '{skew0, skew1, skew2, skew3};
    elapsed = 0.0;
    started = 4'b0000;
    for (int step = 0; step < n_lanes; step++) begin
      int next;
      next = -1;
      for (int lane = 0; lane < n_lanes; lane++) begin
        if (!started[lane] && (next < 0 || skew[lane] < skew[next])) next = lane;
      end
      if (skew[next] > elapsed) begin
        #(skew[next] - elapsed);
        elapsed = skew[next];
      end
      lane_run[next] = 1'b1;
      started[next]  = 1'b1;
    end
  endtask

  task automatic wait_aligned(input logic [3:0] lanes_mask, input real since_ns, input real timeout_ns);
    real start_ns;
    start_ns = $realtime;
    forever begin
      int done;
      done = 0;
      for (int lane = 0; lane < n_lanes; lane++) begin
        if (!lanes_mask[lane] || line_events_count(int'(EV_DESKEW_ALIGNED), lane, since_ns) > 0) done++;
      end
      if (done == LANES) break;
      if ($realtime - start_ns > timeout_ns) begin
        fail($sformatf("lanes not aligned after %0.0f us (mask %b)", timeout_ns / 1000.0, lanes_mask));
        report_line_events(since_ns);
        break;
      end
      #1000;
    end
  endtask

  // The AU-4s of the given lanes get a new data flag in the next frame, and
  // the model's receiver starts on that frame
  task automatic acquire(input logic [3:0] lanes_mask);
    for (int lane = 0; lane < n_lanes; lane++) if (lanes_mask[lane]) acquire_request[lane] = 1'b1;
    while (acquire_request != 4'b0000) @(frame_tick);
  endtask

  // Waits for the given number of frame starts of lane 0
  task automatic wait_frames(input int count);
    int target;
    target = tx_frame_number[0] + count;
    while (tx_frame_number[0] < target) @(frame_tick);
  endtask

  // Waits for the next frame start of one lane
  task automatic wait_lane_frame(input int lane);
    int target;
    target = tx_frame_number[lane] + 1;
    while (tx_frame_number[lane] < target) @(frame_tick);
  endtask

  task automatic bring_up(input real skew0, input real skew1, input real skew2, input real skew3);
    logic [31:0] value;
    real since_ns;
    reset_all();
    repeat (4) @(posedge mgmt_clk);
    reg_expect(16'h0000, 32'h5054_5201, 32'hFFFF_FFFF);
    since_ns = $realtime;
    start_lanes(skew0, skew1, skew2, skew3);
    wait_aligned(4'hF, since_ns, 6.0 * FRAME_NS);
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic finish_run();
    int total_blocks;
    int total_expected_left;
    check_missing_events($realtime - 20000.0);
    check_missing_blocks($realtime - 20000.0);
    total_blocks = 0;
    for (int c = 0; c < n_channels; c++) total_blocks += blocks_seen[c];
    note($sformatf("%0d events (%0d pointer events), %0d demap blocks, %0d frames on lane 0",
                   events_seen, pointer_events_seen, total_blocks, tx_frame_number[0]));
    if (latency_max_ns > 0.0) begin
      note($sformatf("line-to-port event latency %0.1f to %0.1f ns", latency_min_ns, latency_max_ns));
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // ==========================================================================
  // Run helpers
  // ==========================================================================

  function automatic int tu12_number(int lane, int au4, int j);
    return (lane * AU4_PER_LANE + au4) * TU12_PER_AU4 + j;
  endfunction

  task automatic enable_spread_channels(input int count);
    for (int c = 0; c < count; c++) begin
      enable_channel(c, tu12_number(c % LANES, (c * 5 + 3) % AU4_PER_LANE, (c * 17 + 2) % TU12_PER_AU4));
    end
  endtask

  task automatic inject_line_error(input int lane, input int word, input logic [15:0] mask);
    error_word[lane].push_back(word);
    error_mask[lane].push_back(mask);
  endtask

  task automatic au4_command(input int a, input int action, input int value, input int count);
    au4_command_action[a] = action;
    au4_command_value[a]  = value;
    au4_command_count[a]  = count;
  endtask

  task automatic tu12_command(input int t, input int action, input int value, input int count);
    tu12_command_action[t] = action;
    tu12_command_value[t]  = value;
    tu12_command_count[t]  = count;
  endtask

  // Active pointer and state of every AU-4 of the lanes against the model
  task automatic check_au4_states(input logic [3:0] lanes_mask);
    logic [31:0] value;
    for (int a = 0; a < n_au4; a++) begin
      if (!lanes_mask[a / AU4_PER_LANE] || loose_after_ns[a / AU4_PER_LANE] < 1.0e17) continue;
      reg_read_word(16'h0200 + 16'(a), value);
      if (int'(value[9:0]) != au4_rx[a].ptr.pointer || value[11:10] != au4_rx[a].ptr.state) begin
        fail($sformatf("AU4_STATE %0d reads pointer %0d state %0d, expected pointer %0d state %0d",
                       a, value[9:0], value[11:10], au4_rx[a].ptr.pointer, au4_rx[a].ptr.state));
      end
      if (au4_rx[a].ptr.state == PTR_NORMAL && au4_rx[a].phase_known && value[14] !== 1'b1) begin
        fail($sformatf("AU4_STATE %0d reads phase unknown (0x%08h)", a, value));
      end
    end
  endtask

  task automatic check_lane_status(input int lane, input logic [4:0] expected);
    logic [31:0] value;
    reg_read_word(16'h0010 + 16'(lane), value);
    if (value[4:0] !== expected) begin
      fail($sformatf("LANE_STATUS %0d reads 0x%08h, expected bits [4:0] = %b", lane, value, expected));
    end
  endtask

  // Bring-up, acquisition and the settling multiframe after it; returns at the
  // point from which every count and byte is exact
  task automatic settle(input int channels, output real acquired_ns);
    enable_spread_channels(channels);
    acquire(4'hF);
    acquired_ns = $realtime;
    wait_tu12_acquired(6);
    check_au4_states(4'hF);
    check_all_counters(1'b0);
  endtask

  // TU-12s left out of acquisition on purpose
  bit tu12_held [TU12_COUNT] = '{default: 1'b0};

  // The model takes a whole frame at its start, so it knows that every TU-12
  // is in NORMAL about a frame before the design does
  task automatic wait_tu12_acquired(input int frame_limit);
    int frames;
    for (frames = 0; frames < frame_limit; frames++) begin
      int waiting;
      waiting = 0;
      for (int t = 0; t < n_tu12; t++) begin
        if (!tu12_held[t] && tu12_rx[t].ptr.state != PTR_NORMAL) waiting++;
      end
      if (waiting == 0) break;
      wait_frames(1);
    end
    if (frames == frame_limit) fail($sformatf("TU-12s not acquired within %0d frames", frame_limit));
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic check_window(input real ppm [LANES], input real window_start_ns, input longint taken_start [LANES]);
    real    window_ns;
    longint taken;
    int     occupancy_min;
    int     occupancy_max;
    int     deskew_peak;
    int     overflow_words;
    logic [31:0] value;
    window_ns = $realtime - window_start_ns;
    taken = 0;
    for (int lane = 0; lane < n_lanes; lane++) taken += lane_words_taken[lane] - taken_start[lane];

    occupancy_min = 15;
    occupancy_max = 0;
    deskew_peak   = 0;
    overflow_words = 0;
    for (int lane = 0; lane < n_lanes; lane++) begin
      reg_read_word(16'h0014 + 16'(lane), value);
      note($sformatf("lane %0d at %0.0f ppm: elastic occupancy %0d to %0d, deskew peak %0d words",
                     lane, ppm[lane], value[3:0], value[7:4], value[25:16]));
      // The read side sees the word it reads and no other (specification, 6.3)
      if (value[7:0] !== 8'h11) fail($sformatf("LANE_OCCUPANCY %0d reads 0x%08h, expected 1 to 1", lane, value));
      if (int'(value[3:0]) < occupancy_min) occupancy_min = int'(value[3:0]);
      if (int'(value[7:4]) > occupancy_max) occupancy_max = int'(value[7:4]);
      if (int'(value[25:16]) > deskew_peak) deskew_peak = int'(value[25:16]);
      reg_read_word(16'h0100 + 16'(8 * lane + 3), value);
      overflow_words += int'(value[15:0]);
      check_counter_field(value, CNT_LANE + 8 * lane + 3, 0, 16, $sformatf("lane %0d elastic overflow", lane), 1'b1);
    end
    if (overflow_words != 0) fail($sformatf("%0d words lost to elastic overflow", overflow_words));
    $display("FIGURE core_words_per_us %0.3f", real'(taken - longint'(overflow_words)) / (window_ns / 1000.0));
    $display("FIGURE elastic_occupancy_min %0d", occupancy_min);
    $display("FIGURE elastic_occupancy_max %0d", occupancy_max);
    $display("FIGURE deskew_depth_peak %0d", deskew_peak);
    if (occupancy_max >= 8) fail("elastic buffer reached its full occupancy");
  endtask

  task automatic run_workload();
    real    acquired_ns;
    real    window_start_ns;
    longint taken_start [LANES];
    logic [31:0] value;
    int     justified;
    real ppm [LANES];
    ppm = '{100.0, 35.0, -45.0, -100.0};
    for (int lane = 0; lane < n_lanes; lane++) lane_period_ns[lane] = NOMINAL_WORD_NS / (1.0 + ppm[lane] * 1.0e-6);
    lane_shift = '{0, 5, 8, 13};
    bring_up(0.0, 2100.0, 700.0, 4400.0);
    settle(16, acquired_ns);

    // AU-4 justifications count from the fourth pointer after the NDF
    wait_frames(1);

    // Line bit errors, V5 and B3 errors
    for (int i = 0; i < n_b2 + n_b2; i++) begin
      inject_line_error(i % 2 == 0 ? 0 : 2, 4 * WORDS_PER_ROW + 300 + 2311 * i, 16'h0001 << (i * 3));
    end
    inject_line_error(1, 6 * WORDS_PER_ROW + 777, 16'h0900);
    inject_line_error(3, 7 * WORDS_PER_ROW + 1555, 16'h0042);
    tu12_tx[tu12_number(1, 2, 7)].bip_flip = 2'b11;
    tu12_tx[tu12_number(3, 9, 40)].bip_flip = 2'b01;
    tu12_tx[tu12_number(2, 4, 12)].rei = 1'b1;
    au4_tx[37].b3_flip = 8'h83;

    // TU-12 justifications inside the hold-off after the NDF are new candidates
    tu12_command(channel_tu12[0], ACT_INCREMENT, 0, 1);
    tu12_command(channel_tu12[1], ACT_DECREMENT, 0, 1);
    tu12_command(tu12_number(2, 11, 50), ACT_INCREMENT, 0, 1);
    tu12_command(tu12_number(3, 0, 0), ACT_DECREMENT, 0, 1);

    // Sustained window of four frames with justifications spread over the
    // AU-4s and TU-12s. Beside it, AU-4 justifications in every lane, frame
    // after frame, so that events of lanes at +100 and -100 ppm meet on one
    // timebase.
    for (int lane = 0; lane < n_lanes; lane++) reg_read_word(16'h0014 + 16'(lane), value);
    window_start_ns = $realtime;
    for (int lane = 0; lane < n_lanes; lane++) taken_start[lane] = lane_words_taken[lane];
    for (int frame = 0; frame < 6; frame++) begin
      // Errored A1A2 in three frames of lane 0, one short of OOF
      if (frame >= 1 && frame <= 3) inject_line_error(0, 23, 16'h0010);

      // Cycles without a word, after the window
      if (frame == 4) lane_gap = '{1, 2, 3, 4};

      if (frame == 0 || frame == 2) begin
        for (int i = 0; i < n_au4 / 8; i++) begin
          au4_command(8 * i + frame / 2, (i + frame / 2) % 2 == 0 ? ACT_INCREMENT : ACT_DECREMENT, 0, 1);
        end
        // TU-12s are still inside their hold-off, so they move by new data flags
        for (int t = frame / 2; t < n_tu12; t += 11) begin
          tu12_command(t, ACT_NEW_DATA, wrap(tu12_plan_pointer[t] + 3 * (frame / 2) + 1, TU12_RANGE), 1);
        end
      end
      if (frame < 5) begin
        for (int lane = 0; lane < n_lanes; lane++) begin
          au4_command(lane * AU4_PER_LANE + 2 + frame, frame % 2 == 0 ? ACT_INCREMENT : ACT_DECREMENT, 0, 1);
          au4_command(lane * AU4_PER_LANE + 15 - frame, frame % 2 == 0 ? ACT_DECREMENT : ACT_INCREMENT, 0, 1);
        end
      end
      wait_frames(1);
      if (frame == 3) check_window(ppm, window_start_ns, taken_start);
    end

    // 16 justifications in the window and 40 beside it
    justified = 0;
    for (int a = 0; a < n_au4; a++) begin
      justified += event_tally[(KEY_AU4 + a) * 64 + int'(EV_AU4_INCREMENT)];
      justified += event_tally[(KEY_AU4 + a) * 64 + int'(EV_AU4_DECREMENT)];
    end
    if (justified != 56) fail($sformatf("%0d AU-4 justification records, expected 56", justified));
    check_all_counters(1'b1);

    // Read again, the lane counters hold only what came since
    for (int n = 0; n < n_lanes * 8; n++) begin
      reg_read_word(16'h0100 + 16'(n), value);
      if (n % 8 < 6) check_counter_field(value, CNT_LANE + n, 0, 16, $sformatf("lane counter 0x%03h read again", n), 1'b1);
    end
    check_au4_states(4'hF);
    for (int lane = 0; lane < n_lanes; lane++) check_lane_status(lane, 5'b01011);
    if (line_events_any(-1, acquired_ns, $realtime) != 0) begin
      fail("line events after acquisition");
      report_line_events(acquired_ns);
    end
    return_case(2, 3);
  endtask

  // ==========================================================================
  // Helpers of the later runs
  // ==========================================================================

  // Line time of the first event of that code and lane after since_ns, or -1
  function automatic real first_line_event(int code, int lane, real since_ns);
    foreach (line_log[i]) begin
      if (line_log[i].code == code && line_log[i].lane == lane && line_log[i].time_ns >= since_ns) begin
        return line_log[i].time_ns;
      end
    end
    return -1.0;
  endfunction

  // A lane failure raises lock, framing and alignment events and no other
  function automatic void check_failure_events(int lane, real since_ns);
    foreach (line_log[i]) begin
      if (line_log[i].lane == lane && line_log[i].time_ns >= since_ns && !(line_log[i].code inside {1, 2, 3, 4, 7})) begin
        fail($sformatf("line event of lane %0d after its failure: %s", lane, event_text(line_log[i])));
      end
    end
  endfunction

  task automatic wait_line_event(input int code, input int lane, input real since_ns, input real timeout_ns,
                                 output real seen_ns);
    real start_ns;
    start_ns = $realtime;
    seen_ns  = first_line_event(code, lane, since_ns);
    while (seen_ns < 0.0 && $realtime - start_ns < timeout_ns) begin
      #500;
      seen_ns = first_line_event(code, lane, since_ns);
    end
    if (seen_ns < 0.0) begin
      fail($sformatf("no line event 0x%02h on lane %0d within %0.0f us", code, lane, timeout_ns / 1000.0));
    end
  endtask

  // Posts a register access and returns while it runs
  task automatic post_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata);
    wait (!reg_busy);
    reg_busy      = 1'b1;
    request_write = write;
    request_addr  = addr;
    request_wdata = wdata;
    request_done  = 1'b0;
    request_valid = 1'b1;
  endtask

  task automatic finish_access(output logic [31:0] rdata, output bit aborted);
    wait (request_done);
    request_valid = 1'b0;
    rdata    = request_rdata;
    aborted  = request_aborted;
    reg_busy = 1'b0;
  endtask

  task automatic clear_stamps();
    for (int lane = 0; lane < n_lanes; lane++) begin
      for (int f = 0; f < MAX_FRAMES; f++) frame_stamped[lane][f] = 1'b0;
    end
    stamp_offset_set = 1'b0;
  endtask

  function automatic logic [15:0] tu12_context_address(int t, int half);
    int a;
    a = t / TU12_PER_AU4;
    return 16'(16'h2000 + 16'h1000 * (a % 2) + 2 * ((a / 2) * TU12_PER_AU4 + t % TU12_PER_AU4) + half);
  endfunction

  // ==========================================================================
  // TU-12 context writes
  // ==========================================================================

  // Non-zero V1 fields unlike the given ones
  function automatic logic [3:0] other_fields(logic [3:0] fields);
    return (fields == 4'hF) ? 4'h6 : ~fields;
  endfunction

  // Both halves of a context entry against the words written
  task automatic context_expect(input logic [15:0] address, input string step,
                                input logic [31:0] low, input logic [31:0] high,
                                output logic [31:0] value_low);
    logic [31:0] value_high;
    reg_read_word(address, value_low);
    reg_read_word(address + 16'd1, value_high);
    if (value_low !== low || value_high !== (high & 32'h7F)) begin
      fail($sformatf("context write, %s: 0x%04h reads 0x%02h_%08h, expected 0x%02h_%08h",
                     step, address, value_high, value_low, high & 32'h7F, low));
    end
  endtask

  // A half-1 write whose unused port bits [30:27] are set and unlike the
  // entry's must leave half 0 as it reads before the write
  task automatic half_one_case(input logic [15:0] address, input string condition,
                               input logic [31:0] low, input logic [6:0] high);
    logic [31:0] port_high;
    logic [31:0] value;
    port_high = {1'b1, other_fields(low[30:27]), 20'hA_5A5A, high};
    reg_write_word(address + 16'd1, port_high);
    context_expect(address, {condition, ", half 1 write"}, low, port_high, value);
  endtask

  // A half-0 write that changes the V1 fields and every other bit of the
  // entry, a half-1 write as above, and the entry restored. The pipeline
  // must leave the entry alone meanwhile.
  task automatic exact_context_case(input logic [15:0] address, input string condition);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] written_low;
    logic [31:0] written_high;
    logic [31:0] value;
    int          errors_before;
    errors_before = errors;
    reg_read_word(address, low);
    reg_read_word(address + 16'd1, high);

    written_low  = ~low;
    written_high = {25'd0, ~high[6:0]};
    reg_write_word(address + 16'd1, written_high);
    reg_write_word(address, written_low);
    context_expect(address, {condition, ", half 0 write"}, written_low, written_high, value);
    half_one_case(address, condition, value, high[6:0]);

    reg_write_word(address + 16'd1, high);
    reg_write_word(address, low);
    context_expect(address, {condition, ", restore"}, low, high, value);
    if (errors == errors_before) note($sformatf("context write, %s: 0x%04h exact in both halves", condition, address));
    else note($sformatf("context write, %s: 0x%04h not exact", condition, address));
  endtask

  // Reads a counter register and takes its window out of the model unchecked
  task automatic clear_counter(input logic [15:0] addr, input int id);
    logic [31:0] value;
    int low;
    int high;
    reg_read_word(addr, value);
    count_window(id, reg_request_ns - LATENCY_MAX_NS, reg_ack_ns, low, high);
  endtask

  // B3, BIP-2 and REI counts of the AU-4s given against the model, with one
  // error line for each count that any of them misses. The justification
  // counts of AU4_COUNTERS2 are only taken out of the model.
  task automatic au4_counts_case(input bit au4s [AU4_COUNT], input string label, input bit report);
    string       names [3] = '{"B3 errors", "BIP-2 errors", "REI count"};
    int          ids [3];
    int          seen [3];
    int          low [3];
    int          high [3];
    int          missed [3];
    int          total [3];
    string       first [3];
    int          count;
    logic [31:0] value;
    missed = '{0, 0, 0};
    total  = '{0, 0, 0};
    count  = 0;
    for (int a = 0; a < n_au4; a++) begin
      if (!au4s[a]) continue;
      count++;
      ids = '{CNT_B3 + a, CNT_BIP2 + a, CNT_REI + a};
      reg_read_word(16'h0300 + 16'(a), value);
      seen[0] = int'(value[15:0]);
      seen[1] = int'(value[31:16]);
      count_window(ids[0], reg_request_ns - LATENCY_MAX_NS, reg_ack_ns, low[0], high[0]);
      count_window(ids[1], reg_request_ns - LATENCY_MAX_NS, reg_ack_ns, low[1], high[1]);
      reg_read_word(16'h0340 + 16'(a), value);
      seen[2] = int'(value[15:0]);
      count_window(ids[2], reg_request_ns - LATENCY_MAX_NS, reg_ack_ns, low[2], high[2]);
      check_counter_field(value, CNT_INC + a, 16, 8, "", 1'b0);
      check_counter_field(value, CNT_DEC + a, 24, 8, "", 1'b0);
      for (int k = 0; k < 3; k++) begin
        if (high[k] > 65535) high[k] = 65535;
        if (low[k] > 65535) low[k] = 65535;
        if (seen[k] < low[k] || seen[k] > high[k]) begin
          if (missed[k] == 0) first[k] = $sformatf("AU-4 %0d read %0d, expected %0d to %0d", a, seen[k], low[k], high[k]);
          missed[k]++;
          total[k] += seen[k];
        end
      end
    end
    if (!report) return;
    for (int k = 0; k < 3; k++) begin
      if (missed[k] > 0) begin
        fail($sformatf("%s: %s of %0d of %0d AU-4s off the model, %0d counted on them; first %s",
                       label, names[k], missed[k], count, total[k], first[k]));
      end
    end
    if (missed[0] + missed[1] + missed[2] == 0) note($sformatf("%s: B3, BIP-2 and REI counts of %0d AU-4s as the model's", label, count));
  endtask

  // Counts of every AU-4 of the lanes given, long after each lane's break.
  // No error is sent, so the model counts none.
  task automatic break_counts_case(input logic [3:0] lanes_mask, input string cause);
    bit au4s [AU4_COUNT];
    foreach (au4s[a]) au4s[a] = lanes_mask[a / AU4_PER_LANE];
    au4_counts_case(au4s, $sformatf("break B3 and REI, %s", cause), 1'b1);
  endtask

  // Lane reset or lock loss: the event is immediate and nothing is counted
  // from a wrong frame position
  task automatic check_lane_failure(input int lane, input real fall_ns);
    real seen_ns;
    logic [31:0] value;
    wait_line_event(int'(EV_LOCK_LOST), lane, fall_ns - 10.0, 2000.0, seen_ns);
    if (seen_ns >= 0.0 && seen_ns - fall_ns > 40.0) begin
      fail($sformatf("lane %0d lock loss reported %0.1f ns after the line failed", lane, seen_ns - fall_ns));
    end
    if (seen_ns >= 0.0) note($sformatf("lane %0d lock loss at the port %0.1f ns after the pin", lane, seen_ns - fall_ns));
    wait_line_event(int'(EV_OOF), lane, fall_ns, 20000.0, seen_ns);
    #(LATENCY_MAX_NS);
    for (int n = 0; n < n_b2 - 1; n++) begin
      reg_read_word(16'h0100 + 16'(8 * lane + n), value);
      check_counter_field(value, CNT_LANE + 8 * lane + n, 0, 16,
                          $sformatf("lane %0d %s errors up to OOF", lane, n == 0 ? "B1" : "B2"), 1'b1);
    end
    for (int s = 0; s < n_au4_lane; s++) begin
      reg_read_word(16'h0300 + 16'(lane * AU4_PER_LANE + s), value);
      check_counter_field(value, CNT_B3 + lane * AU4_PER_LANE + s, 0, 16,
                          $sformatf("AU-4 %0d B3 errors up to OOF", lane * AU4_PER_LANE + s), 1'b1);
      check_counter_field(value, CNT_BIP2 + lane * AU4_PER_LANE + s, 16, 16,
                          $sformatf("AU-4 %0d BIP-2 errors up to OOF", lane * AU4_PER_LANE + s), 1'b1);
    end
    reg_read_word(16'h0100 + 16'(8 * lane + 4), value);
    if (value[15:0] !== 16'd1) fail($sformatf("lane %0d lock losses read %0d, expected 1", lane, value[15:0]));
    reg_read_word(16'h0100 + 16'(8 * lane + 2), value);
    if (value[15:0] !== 16'd1) fail($sformatf("lane %0d OOF count read %0d, expected 1", lane, value[15:0]));
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  // Address map with no traffic, so every write is exact and every other
  // register still holds its reset value
  task automatic register_map_case(input logic [31:0] reset_low, input logic [31:0] reset_high);
    logic [15:0] holes [6] = '{16'h0003, 16'h0018, 16'h0601, 16'h1000, 16'h4100, 16'h8000};
    logic [15:0] fixed [8] = '{16'h0000, 16'h0100, 16'h0106, 16'h0107, 16'h0300, 16'h0420, 16'h0520, 16'h0600};
    int          entries [6] = '{37, 63, 1953, 2015, 2016, 2047};
    logic [15:0] swept [6] = '{16'h2000, 16'h203E, 16'h2FFE, 16'h3000, 16'h303E, 16'h3FFE};
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] low;
    logic [15:0] address;
    int          errors_before;

    // The first and last entries of both banks hold the reset word
    foreach (swept[i]) begin
      reg_expect(swept[i], reset_low, 32'hFFFF_FFFF);
      reg_expect(swept[i] + 16'd1, reset_high, 32'hFFFF_FFFF);
    end

    // Outside every block, and read-only registers
    foreach (holes[i]) begin
      reg_write_word(holes[i], 32'hFFFF_FFFF);
      reg_expect(holes[i], 32'h0, 32'hFFFF_FFFF);
    end
    foreach (fixed[i]) reg_write_word(fixed[i], 32'hFFFF_FFFF);
    reg_expect(16'h0000, 32'h5054_5201, 32'hFFFF_FFFF);
    for (int i = 1; i < 8; i++) reg_expect(fixed[i], 32'h0, 32'hFFFF_FFFF);
    reg_expect(16'h0002, 32'h5A5A_0F0F, 32'hFFFF_FFFF);
    reg_read_word(16'h0011, status);
    reg_write_word(16'h0011, 32'hFFFF_FFFF);
    reg_expect(16'h0011, status, 32'hFFFF_FFFE);

    // CONTROL
    reg_write_word(16'h0001, 32'hFFFF_FFF5);
    reg_expect(16'h0001, 32'h0000_0005, 32'hFFFF_FFFF);
    reg_write_word(16'h0001, 32'h0000_000A);
    reg_expect(16'h0001, 32'h0000_000A, 32'hFFFF_FFFF);
    reg_write_word(16'h0001, 32'h0000_000F);
    reg_expect(16'h0001, 32'h0000_000F, 32'hFFFF_FFFF);

    // AU4_STATE: a pointer above 782 keeps the old one
    reg_write_word(16'h0205, {18'b0, 2'b11, PTR_NORMAL, 10'd800});
    reg_expect(16'h0205, {18'b0, 2'b11, PTR_NORMAL, 10'd0}, 32'hFFFF_FFFF);
    reg_write_word(16'h0205, {18'b0, 2'b01, PTR_AIS, 10'd782});
    reg_expect(16'h0205, {18'b0, 2'b01, PTR_AIS, 10'd782}, 32'hFFFF_FFFF);
    reg_write_word(16'h0205, {18'b0, 2'b00, PTR_LOP, 10'd0});
    reg_expect(16'h0205, {18'b0, 2'b00, PTR_LOP, 10'd0}, 32'hFFFF_FFFF);

    // AU4_CONTEXT words read back as written
    for (int a = 0; a < n_au4; a += 21) begin
      reg_write_word(16'h0240 + 16'(a), 32'hF000_0000 | (32'h0A5C_3E1 * 32'(a + 1)));
    end
    for (int a = 0; a < n_au4; a += 21) begin
      reg_expect(16'h0240 + 16'(a), 32'h0FFF_FFFF & (32'h0A5C_3E1 * 32'(a + 1)), 32'hFFFF_FFFF);
      reg_write_word(16'h0240 + 16'(a), 32'h0);
    end

    // TU-12 context entries on both sides of the entry mapping's wrap, and
    // the reserved ones, each with its own word, whose bits [30:27] differ
    // from the reset word's. Lanes 0 and 3 hold the AU-4s of the first four
    // entries and are disabled.
    reg_write_word(16'h0001, 32'h0000_0006);
    errors_before = errors;
    for (int bank = 0; bank < 2; bank++) begin
      foreach (entries[i]) begin
        address = 16'(16'h2000 + 16'h1000 * bank + 2 * entries[i]);
        reg_write_word(address + 16'd1, 32'(entries[i] * 3 + bank));
        reg_write_word(address, {8'(entries[i]), 8'(bank), 16'(entries[i] * 7)} ^ 32'h8765_4321);
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      foreach (entries[i]) begin
        address = 16'(16'h2000 + 16'h1000 * bank + 2 * entries[i]);
        low = {8'(entries[i]), 8'(bank), 16'(entries[i] * 7)} ^ 32'h8765_4321;
        context_expect(address, "lane disabled, half 0 write", low, 32'(entries[i] * 3 + bank), value);
        half_one_case(address, "lane disabled", value, 7'(entries[i] * 3 + bank));
        reg_write_word(address, reset_low);
        reg_write_word(address + 16'd1, reset_high);
        context_expect(address, "lane disabled, restore", reset_low, reset_high, value);
      end
    end
    if (errors == errors_before) note("context write, lane disabled: 12 entries of both banks exact in both halves");
    else note("context write, lane disabled: 12 entries of both banks not exact");
    reg_write_word(16'h0001, 32'h0000_000F);
    reg_expect(16'h0001, 32'h0000_000F, 32'hFFFF_FFFF);
  endtask

  // Reads of ID with the lines idle, each with core_rst_n falling some core
  // cycles after reg_req rises and low for 10 cycles. Each delay is run twice
  // in a row, so that both values of the request sequence bit meet it. The
  // core domain is in reset from the second core edge after the pin falls to
  // the second after it rises. In that time reg_ack may rise only for an
  // answer that was already crossing, at one of the first three mgmt_clk
  // edges of the reset (port interface, sections 6.1 and 10.3).
  task automatic core_reset_read_case();
    logic [31:0] value;
    bit          aborted;
    real         enter_ns;
    real         leave_ns;
    real         rise_ns;
    real         late_ns;
    int          in_flight;
    int          crossing;
    int          errors_before;
    errors_before = errors;
    in_flight     = 0;
    crossing      = 0;
    for (int delay = 5; delay <= 14; delay++) begin
      repeat (2) begin
        reg_ack_rise_ns = -1.0;
        post_access(1'b0, 16'h0000, 32'h0);
        wait (reg_req === 1'b1);
        repeat (delay) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (2) @(posedge core_clk);
        enter_ns = $realtime;
        if (reg_ack_rise_ns < 0.0) in_flight++;
        repeat (8) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        rise_ns    = $realtime;
        repeat (2) @(posedge core_clk);
        leave_ns = $realtime;
        finish_access(value, aborted);
        late_ns = third_mgmt_edge_after(enter_ns);
        if (late_ns < 0.0) begin
          fail($sformatf("read across core reset, delay %0d: no third mgmt_clk edge recorded after %0.1f ns",
                         delay, enter_ns));
        end else if (reg_ack_rise_ns >= enter_ns && reg_ack_rise_ns <= leave_ns) begin
          if (reg_ack_rise_ns > late_ns) begin
            fail($sformatf("read across core reset, delay %0d: reg_ack rose at %0.1f ns, after the third mgmt_clk edge (%0.1f ns) of a core reset from %0.1f to %0.1f ns",
                           delay, reg_ack_rise_ns, late_ns, enter_ns, leave_ns));
          end else begin
            crossing++;
          end
        end
        if (value !== 32'h5054_5201) begin
          fail($sformatf("read across core reset, delay %0d: ID read 0x%08h, acknowledged at %0.1f ns, core in reset from %0.1f to %0.1f ns",
                         delay, value, reg_ack_rise_ns, enter_ns, leave_ns));
        end
      end
    end
    model_core_reset();
    core_zero_ns = rise_ns + 2.5 * core_period_ns;
    clear_stamps();
    if (in_flight == 0) fail("read across core reset: no read was in flight when the core entered reset");
    if (errors == errors_before) begin
      note($sformatf("read across core reset: 20 ID reads exact, %0d in flight at the reset, %0d acknowledged in its first three mgmt_clk edges",
                     in_flight, crossing));
    end
  endtask

  task automatic run_resets();
    logic [31:0] value;
    bit          aborted;
    real         since_ns;
    real         fall_ns;
    real         seen_ns;
    real         lane_reset_ns [LANES];
    logic [31:0] high;

    // mgmt reset during an access held by the memory sweep after core reset
    reset_all();
    repeat (2) @(posedge mgmt_clk);
    reg_write_word(16'h0002, 32'h5A5A_0F0F);
    post_access(1'b0, tu12_context_address(100, 0), 32'h0);
    repeat (20) @(posedge mgmt_clk);
    if (reg_ack === 1'b1) fail("TU-12 context read answered during the memory sweep");
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b0;
    repeat (4) @(posedge mgmt_clk);
    if (reg_ack !== 1'b0) fail("reg_ack high during mgmt reset");
    finish_access(value, aborted);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    repeat (2) @(posedge mgmt_clk);
    reg_expect(16'h0002, 32'h5A5A_0F0F, 32'hFFFF_FFFF);
    reg_read_word(tu12_context_address(100, 0), value);
    note($sformatf("TU-12 reset context reads 0x%08h in half 0", value));
    reg_read_word(tu12_context_address(100, 1), high);
    register_map_case(value, high);
    core_reset_read_case();
    reg_write_word(16'h0002, 32'h5A5A_0F0F);

    // Traffic up to TU-12 acquisition
    since_ns = $realtime;
    start_lanes(0.0, 900.0, 1800.0, 2700.0);
    wait_aligned(4'hF, since_ns, 6.0 * FRAME_NS);
    enable_spread_channels(8);
    acquire(4'hF);
    wait_frames(3);
    check_au4_states(4'hF);
    for (int n = 0; n < n_lanes * 8; n++) clear_counter(16'h0100 + 16'(n), CNT_LANE + n);

    // mgmt reset alone in traffic
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b0;
    repeat (4) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    repeat (2) @(posedge mgmt_clk);
    reg_expect(16'h0002, 32'h5A5A_0F0F, 32'hFFFF_FFFF);
    check_au4_states(4'hF);

    // rx reset of each lane alone, with an access in the first cycle after it
    for (int lane = 0; lane < n_lanes; lane++) begin
      @(negedge rx_clk[lane]);
      fall_ns = $realtime;
      loose_after_ns[lane] = fall_ns - 30.0;
      rx_lane_break(lane);
      rx_rst_n[lane] = 1'b0;
      repeat (6) @(posedge rx_clk[lane]);
      @(negedge rx_clk[lane]);
      rx_rst_n[lane] = 1'b1;
      repeat (2) @(posedge rx_clk[lane]);
      reg_expect(16'h0010 + 16'(lane), 32'h0000_0000, 32'h0000_0008);
      wait_line_event(int'(EV_LOCK_RESTORED), lane, fall_ns, 2000.0, seen_ns);
      reg_expect(16'h0010 + 16'(lane), 32'h0000_0001, 32'h0000_0009);
      check_lane_failure(lane, fall_ns);
      lane_reset_ns[lane] = fall_ns;

      // Read again, both counts were cleared by the first read
      for (int n = 2; n < 5; n += 2) reg_expect(16'h0100 + 16'(8 * lane + n), 32'h0, 32'hFFFF_FFFF);
    end

    // Every lane finds its frame and alignment again
    for (int lane = 0; lane < n_lanes; lane++) begin
      wait_line_event(int'(EV_DESKEW_ALIGNED), lane, lane_reset_ns[lane], 5.0 * FRAME_NS, seen_ns);
    end
    for (int lane = 0; lane < n_lanes; lane++) check_failure_events(lane, lane_reset_ns[lane]);
    wait_frames(2);
    break_counts_case(4'hF, "rx reset");

    // core reset alone in traffic: everything on core_clk starts again
    @(negedge core_clk);
    fall_ns = $realtime;
    tolerate_until_ns = fall_ns + 20.0;
    core_rst_n = 1'b0;
    model_core_reset();
    for (int lane = 0; lane < n_lanes; lane++) loose_after_ns[lane] = 1.0e18;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_zero_ns = $realtime + 2.5 * core_period_ns;
    clear_stamps();
    repeat (2) @(posedge core_clk);
    reg_expect(16'h0002, 32'h0000_0000, 32'hFFFF_FFFF);
    reg_expect(16'h0001, 32'h0000_000F, 32'hFFFF_FFFF);
    reg_expect(16'h0000, 32'h5054_5201, 32'hFFFF_FFFF);
    reg_expect(16'h0400, 32'h0000_0000, 32'hFFFF_FFFF);
    reg_expect(16'h0200, 32'h0000_0800, 32'h0000_4FFF);
    for (int lane = 0; lane < n_lanes; lane++) begin
      wait_line_event(int'(EV_LOCK_RESTORED), lane, fall_ns, 2000.0, seen_ns);
    end
    wait_aligned(4'hF, fall_ns, 5.0 * FRAME_NS);
    acquire(4'hF);
    wait_frames(2);
    check_au4_states(4'hF);
  endtask

  // Waits until lead_ns before the line time of the next expected event of
  // that code for the TU-12, plus the lane's deskew and pipeline delay as
  // seen on earlier events
  task automatic aim_at_event(input int key, input int code, input real lead_ns);
    real target_ns;
    target_ns = -1.0;
    while (target_ns < 0.0) begin
      foreach (expected_events[key][i]) begin
        if (expected_events[key][i].code == code) begin
          target_ns = expected_events[key][i].time_ns;
          break;
        end
      end
      if (target_ns < 0.0) #1000;
    end
    target_ns += lane_latency_ns[(key / TU12_PER_AU4) / AU4_PER_LANE] - lead_ns;
    if (target_ns > $realtime) #(target_ns - $realtime);
  endtask

  // ==========================================================================
  // Run: collisions
  // ==========================================================================

  task automatic run_collisions();
    real         acquired_ns;
    logic [31:0] value;
    logic [31:0] context_low;
    logic [31:0] context_high;
    logic [31:0] reset_low;
    logic [31:0] reset_high;
    logic [31:0] words [$];
    int          t_context;
    int          t_queue;
    int          a_quiet;
    int          bank;
    int          word;
    int          flipped;
    int          low;
    int          high;
    int          rei_total;
    int          a_held;
    int          frame;
    bit          au4s [AU4_COUNT];

    // Lane 3 AU-4 11 takes invalid pointers in LOP to the end of the run,
    // far more than 15 in a row
    a_held = AU4_PER_LANE * 3 + 11;

    // AU-4s 0 and 1, whose first 32 TU-12 entries fill BIP-2 word 0 of
    // banks 0 and 1, carry quiet payload with one pointer, so their parities
    // move only at V5
    a_quiet = 0;
    for (int j = 0; j < 2 * n_tu12_au4; j++) begin
      tu12_plan_pointer[j] = 2;
      tu12_tx[j].quiet     = 1'b1;
    end
    bring_up(0.0, 600.0, 1500.0, 2100.0);
    for (int j = 0; j < 2 * n_tu12_au4; j++) begin
      tu12_tx[j].quiet   = 1'b1;
      tu12_tx[j].pointer = 2;
    end
    reg_read_word(tu12_context_address(300, 0), reset_low);
    reg_read_word(tu12_context_address(300, 1), reset_high);
    hold_tu12_cases();
    hold_au4(a_held);
    fork
      run_tu12_cases();
      run_au4_rounds();
    join_none
    settle(4, acquired_ns);
    fork
      ais_return_phase_case(15, 31);
    join_none
    untouched_state_case(a_held, 27);
    exact_context_case(tu12_context_address(a_held * TU12_PER_AU4 + 7, 0),
                       $sformatf("AU-4 %0d in LOP", a_held));
    au4_state_write_case(AU4_PER_LANE * 3 + 12);
    exact_context_case(tu12_context_address((AU4_PER_LANE * 3 + 12) * TU12_PER_AU4 + 30, 0),
                       $sformatf("AU-4 %0d in AIS", AU4_PER_LANE * 3 + 12));

    // Read of a counter as it increments: REI on every V5 of 63 TU-12s of AU-4 9
    for (int j = 0; j < n_tu12_au4; j++) begin
      tu12_tx[9 * TU12_PER_AU4 + j].rei        = 1'b1;
      tu12_tx[9 * TU12_PER_AU4 + j].rei_repeat = 1;
    end
    rei_total = 0;
    repeat (20) begin
      reg_read_word(16'h0349, value);
      rei_total += int'(value[15:0]);
      check_counter_field(value, CNT_REI + 9, 0, 16, "AU-4 9 REI count read during increments", 1'b1);
      #(FRAME_NS / 10.0);
    end
    note($sformatf("AU-4 9 REI counted %0d over 20 reads", rei_total));
    if (rei_total == 0) fail("no REI counted while AU-4 9 sent it");

    // Then REI in four V5s of each, read once at the end of the run
    for (int j = 0; j < n_tu12_au4; j++) begin
      tu12_tx[9 * TU12_PER_AU4 + j].rei        = 1'b1;
      tu12_tx[9 * TU12_PER_AU4 + j].rei_repeat = 4;
    end

    // BIP-2 word 0 of bank 0 holds entries 0 to 31, TU-12s 0 to 31 of AU-4 0.
    // Their V5s are at offset 2, so the word is stable from phase 1 on and a
    // read-modify-write by the port is exact except for the TU-12 that the
    // pipeline updates in the same cycle.
    while (!(au4_rx[0].phase_known && au4_rx[0].phase == 2)) @(frame_tick);

    // Both words hold the parity of each TU-12's last V5 at any time
    repeat (3) begin
      for (int half = 0; half < 4; half++) begin
        logic [31:0] expected;
        for (int k = 0; k < 16; k++) begin
          expected[2 * k +: 2] = tu12_rx[(half / 2) * TU12_PER_AU4 + 16 * (half % 2) + k].bip_acc;
        end
        reg_read_word(16'h4000 + 16'h0080 * 16'(half / 2) + 16'(half % 2), value);
        if (value !== expected) begin
          fail($sformatf("BIP-2 word 0 of bank %0d half %0d reads 0x%08h, expected 0x%08h", half / 2, half % 2, value, expected));
        end
      end
      #(5000.0);
    end
    reg_read_word(16'h4000, context_low);
    flipped = 0;
    reg_write_word(16'h4000, context_low ^ 32'h0000_0F0F);
    count_add(CNT_BIP2 + 0, $realtime, 6, 2);
    note("BIP-2 word 0 written with the bits of four TU-12s inverted");
    frame = tx_frame_number[0] + 5;
    v2_window_case();
    while (tx_frame_number[0] < frame) @(frame_tick);
    reg_read_word(16'h0300, value);
    check_counter_field(value, CNT_BIP2 + 0, 16, 16, "AU-4 0 BIP-2 errors after the accumulator write", 1'b1);

    // Write to a TU-12 context as its V2 goes by (a new pointer, so the V
    // byte writes too). The order is free: the entry ends as the pipeline
    // wrote it or as one of the words written here. A write that lands
    // between the V1 and the V2 decides the V2 from its own V1 fields, so
    // the TU-12's records are free from the first write on.
    t_context = tu12_number(2, 5, 20);
    reg_read_word(tu12_context_address(t_context, 0), context_low);
    tu12_command(t_context, ACT_NEW_DATA, wrap(tu12_plan_pointer[t_context] + 20, TU12_RANGE), 1);
    aim_at_event(t_context, int'(EV_TU12_NEW_DATA), 600.0);
    loose_key          = t_context;
    loose_key_after_ns = $realtime;
    repeat (30) begin
      reg_write_word(tu12_context_address(t_context, 0), reset_low);
      reg_write_word(tu12_context_address(t_context, 0), context_low);
    end
    reg_read_word(tu12_context_address(t_context, 0), value);
    note($sformatf("TU-12 %0d context reads 0x%08h after the colliding writes (old 0x%08h, reset 0x%08h)",
                   t_context, value, context_low, reset_low));

    // Reads of a context while the pipeline's write of it waits in the queue:
    // every read returns the old word until the first new one, then the new one
    t_queue = tu12_number(1, 6, 33);
    reg_read_word(tu12_context_address(t_queue, 0), context_low);
    tu12_command(t_queue, ACT_NEW_DATA, wrap(tu12_plan_pointer[t_queue] + 40, TU12_RANGE), 1);
    aim_at_event(t_queue, int'(EV_TU12_NEW_DATA), 600.0);
    words = {};
    repeat (200) begin
      reg_read_word(tu12_context_address(t_queue, 0), value);
      if (words.size() == 0 || words[words.size() - 1] !== value) words.push_back(value);
      if (words.size() > 1 && value === words[0]) begin
        fail($sformatf("TU-12 %0d context went back to its old word 0x%08h", t_queue, value));
        break;
      end
    end
    note($sformatf("TU-12 %0d context took %0d values while its new pointer was written", t_queue, words.size()));
    if (words.size() < 2) fail($sformatf("TU-12 %0d context never changed", t_queue));

    while (!(tu12_cases_done && au4_rounds_done)) @(frame_tick);
    check_au4_states(4'hF);
    reg_read_word(16'h0354, value);
    check_counter_field(value, CNT_INC + 20, 16, 8, "AU-4 20 increments", 1'b1);
    foreach (event_tally[key]) begin
      if ((key / 64 == KEY_AU4 + 20 || key / 64 == KEY_AU4 + a_renewed) &&
          (key % 64 == int'(EV_AU4_INCREMENT) || key % 64 == int'(EV_AU4_DECREMENT))) begin
        fail($sformatf("AU-4 %0d justified inside the hold-off after NEW_POINTER", key / 64 - KEY_AU4));
      end
    end

    // The first B3 after a new pointer or a new data flag is not counted
    for (int i = 0; i < 4; i++) begin
      int a;
      a = (i == 0) ? 20 : (i == 1 ? a_renewed : (i == 2 ? a_ndf : 6));
      reg_read_word(16'h0300 + 16'(a), value);
      check_counter_field(value, CNT_B3 + a, 0, 16, $sformatf("AU-4 %0d B3 errors after its pointer change", a), 1'b1);
    end
    reg_read_word(16'h0349, value);
    check_counter_field(value, CNT_REI + 9, 0, 16, "AU-4 9 REI count over four multiframes", 1'b1);
    note($sformatf("AU-4 9 REI counted %0d over four multiframes", value[15:0]));
    if (event_tally[(KEY_AU4 + au4_written) * 64 + int'(EV_AU4_NEW_POINTER)] != 1) begin
      fail($sformatf("AU-4 %0d: no NEW_POINTER after its state was written to AIS", au4_written));
    end
    if (event_tally[(KEY_AU4 + 6) * 64 + int'(EV_AU4_DECREMENT)] != 1) fail("AU-4 6: no decrement on its invalid pointer");

    wait (ais_return_done);

    // All 64 AU-4s enter AIS in one frame. AIS fills the TU-12 bytes from its
    // first frame on, so it starts after the last TU-12 pointer case.
    foreach (au4_ais_records[a]) au4_ais_records[a] = 0;
    for (int a = 0; a < n_au4; a++) au4_command(a, ACT_AIS, 0, 3);
    wait_frames(4);
    check_tu12_cases();
    check_au4_states(4'hF);
    for (int a = 0; a < n_au4; a++) begin
      if (au4_ais_records[a] != 1) fail($sformatf("AU-4 %0d: %0d AIS records after AIS on all AU-4s", a, au4_ais_records[a]));
    end
    check_missing_events($realtime - 20000.0);
    check_missing_blocks($realtime - 20000.0);

    // Entry into NORMAL after an announced phase, on every AU-4. The model
    // takes the frame of the LOP write in LOP from its start, while the
    // design sends VC-12 bytes up to the write, so the demap channels are
    // disabled first.
    wait_frames(1);
    check_missing_blocks($realtime - 20000.0);
    for (int c = 0; c < n_channels; c++) begin
      if (!channel_enabled[c]) continue;
      reg_write_word(16'h0400 + 16'(c), 32'(channel_tu12[c]));
      set_channel(c, 1'b0, channel_tu12[c]);
    end
    foreach (au4s[a]) au4s[a] = 1'b1;
    entry_phase_case(au4s);
    check_au4_states(4'hF);
    check_missing_events($realtime - 20000.0);
  endtask

  // Both AU-4s take three frames of AIS and return by a new pointer (54 and
  // 59), which the context engine takes about 9 us before their first J1.
  // No H4 has come since the entry, so the phase is not known in the first
  // VC-4, whatever the H4s before the AIS announced. AU-4 a_written gets
  // AU4_STATE with phase 2 and the phase known between the entry and that
  // J1, and the VC-4 takes it. The H4 of that VC-4 then gives both AU-4s
  // phase 0.
  bit ais_return_done;

  task automatic ais_return_phase_case(input int a_written, input int a_plain);
    int          key_written;
    int          key_plain;
    int          base;
    real         entry_ns;
    logic [31:0] word;
    logic [31:0] value;
    ais_return_done = 1'b0;
    key_written = (KEY_AU4 + a_written) * 64 + int'(EV_AU4_NEW_POINTER);
    key_plain   = (KEY_AU4 + a_plain) * 64 + int'(EV_AU4_NEW_POINTER);
    base = record_count.exists(key_written) ? record_count[key_written] : 0;
    au4_command(a_written, ACT_AIS, 0, 3);
    au4_command(a_plain, ACT_AIS, 0, 3);
    entry_ns = $realtime;
    while ((record_count.exists(key_written) ? record_count[key_written] : 0) == base &&
           $realtime - entry_ns < 8.0 * FRAME_NS) #(100.0);
    if ($realtime - entry_ns >= 8.0 * FRAME_NS) begin
      fail($sformatf("AIS return: no NEW_POINTER record of AU-4 %0d", a_written));
      ais_return_done = 1'b1;
      return;
    end
    entry_ns = $realtime;
    word = {17'd0, 1'b1, 2'd2, PTR_NORMAL, 10'(au4_rx[a_written].ptr.pointer)};
    reg_write_word(16'h0200 + 16'(a_written), word);
    au4_state_write(a_written, PTR_NORMAL, au4_rx[a_written].ptr.pointer);
    note($sformatf("AIS return: AU4_STATE %0d written 0x%08h, acknowledged %0.1f ns after its NEW_POINTER record",
                   a_written, word, reg_ack_ns - entry_ns));

    // In the first VC-4 after the entry
    #(entry_ns + 40000.0 - $realtime);
    if (!record_count.exists(key_plain)) fail($sformatf("AIS return: no NEW_POINTER record of AU-4 %0d", a_plain));
    reg_read_word(16'h0200 + 16'(a_written), value);
    if (value[14:10] !== {1'b1, 2'd2, PTR_NORMAL}) begin
      fail($sformatf("AIS return: AU4_STATE %0d reads 0x%08h in the first VC-4, expected phase 2 known", a_written, value));
    end
    reg_read_word(16'h0200 + 16'(a_plain), value);
    if (value[14] !== 1'b0 || value[11:10] !== PTR_NORMAL) begin
      fail($sformatf("AIS return: AU4_STATE %0d reads 0x%08h in the first VC-4, expected NORMAL with the phase unknown", a_plain, value));
    end

    // In the second
    #(entry_ns + 150000.0 - $realtime);
    reg_read_word(16'h0200 + 16'(a_written), value);
    if (value[14:10] !== {1'b1, 2'd0, PTR_NORMAL}) begin
      fail($sformatf("AIS return: AU4_STATE %0d reads 0x%08h in the second VC-4, expected phase 0 known", a_written, value));
    end
    reg_read_word(16'h0200 + 16'(a_plain), value);
    if (value[14:10] !== {1'b1, 2'd0, PTR_NORMAL}) begin
      fail($sformatf("AIS return: AU4_STATE %0d reads 0x%08h in the second VC-4, expected phase 0 known", a_plain, value));
    end
    ais_return_done = 1'b1;
  endtask

  function automatic real slot_line_ns(int lane, int frame, int s, int row, int k);
    return frame_start_ns[lane][frame] + real'(row * WORDS_PER_ROW + (16 * k + s) / 2) * lane_period_ns[lane];
  endfunction

  // Waits for the next frame start of every lane
  task automatic wait_every_lane();
    int target [LANES];
    foreach (target[lane]) target[lane] = tx_frame_number[lane] + 1;
    foreach (target[lane]) while (tx_frame_number[lane] < target[lane]) @(frame_tick);
  endtask

  // At pointer 87 the H4 of each VC-4 is the first payload byte of a frame,
  // ahead of the H2, and the J1 follows in row 4. Each AU-4 receives 140 in
  // three frames. In the third, after that frame's H4, AU4_STATE sets LOP
  // and the AU4_CONTEXT word read just before is written back, so the
  // engine takes the third 140 as an entry into NORMAL from LOP. AU4_STATE
  // is then written, phase unknown, with phase bits that neither the H4 nor
  // the LOP write gave, before the first J1 at 140. No H4 has come since the
  // entry, so that VC-4 keeps the written phase bits. The AU-4s given run
  // the case in the same frames, with their register accesses in the order
  // of their H4s.
  task automatic entry_phase_case(input bit au4s_in [AU4_COUNT]);
    string        label;
    bit           au4s [AU4_COUNT];
    int           order [$];
    int           lane;
    int           slot;
    int           frame;
    int           key;
    int           count;
    int           late;
    int           missing;
    int           wrong;
    int           base [AU4_COUNT];
    int           announced [AU4_COUNT];
    int           lop_phase [AU4_COUNT];
    int           written_phase [AU4_COUNT];
    real          h4_ns [AU4_COUNT];
    real          h2_ns [AU4_COUNT];
    real          j1_ns [AU4_COUNT];
    real          last_ns;
    logic [31:0]  saved;
    logic [31:0]  value;
    logic [31:0]  expected [AU4_COUNT];
    bit           written [AU4_COUNT];
    interpreter_t runs;
    label = "entry phase";
    au4s  = au4s_in;
    foreach (written[a]) written[a] = 1'b0;
    au4_counts_case(au4s, "", 1'b0);

    // New data flag to 87, then two frames of 140. From pointer 435 up the
    // flag ends a VC-4 before its H4, and the next VC-4 repeats its phase.
    foreach (au4s[a]) if (au4s[a]) au4_command(a, ACT_NEW_DATA, 87, 1);
    wait_every_lane();
    foreach (au4s[a]) if (au4s[a]) au4_command(a, ACT_WORD, int'(pointer_word(4'b0110, 140)), 2);
    repeat (2) wait_every_lane();
    foreach (au4s[a]) begin
      if (!au4s[a]) continue;
      if (au4_rx[a].ptr.state != PTR_NORMAL || au4_rx[a].ptr.pointer != 87 || !au4_rx[a].phase_known ||
          au4_rx[a].ptr.candidate != 140 || au4_rx[a].ptr.candidate_count != 2) begin
        fail($sformatf("%s: AU-4 %0d not in NORMAL at 87 with its phase known and two candidates of 140", label, a));
        au4s[a] = 1'b0;
      end
    end

    // The model takes the next frame in LOP with the restored run
    foreach (au4s[a]) begin
      if (!au4s[a]) continue;
      announced[a]     = (au4_rx[a].phase + 1) & 3;
      lop_phase[a]     = (announced[a] + 1) & 3;
      written_phase[a] = (announced[a] + 2) & 3;
      runs = au4_rx[a].ptr;
      au4_state_write(a, PTR_LOP, 87);
      au4_rx[a].ptr.candidate       = runs.candidate;
      au4_rx[a].ptr.candidate_count = runs.candidate_count;
      au4_command(a, ACT_MOVE, 140, 1);
    end
    wait_every_lane();
    foreach (au4s[a]) begin
      int place;
      if (!au4s[a]) continue;
      lane  = a / AU4_PER_LANE;
      slot  = a % AU4_PER_LANE;
      frame = tx_frame_number[lane] - 1;
      h4_ns[a] = slot_line_ns(lane, frame, slot, 0, 9);
      h2_ns[a] = slot_line_ns(lane, frame, slot, 3, 3);
      j1_ns[a] = slot_line_ns(lane, frame, slot, 4, 9 + 3 * 140 - 261);
      place = 0;
      while (place < order.size() && h4_ns[order[place]] <= h4_ns[a]) place++;
      order.insert(place, a);
    end

    // LOP after the H4 has passed the pipeline
    late = 0;
    foreach (order[i]) begin
      int a;
      a   = order[i];
      key = (KEY_AU4 + a) * 64 + int'(EV_AU4_NEW_POINTER);
      if (h4_ns[a] + LATENCY_MAX_NS > $realtime) #(h4_ns[a] + LATENCY_MAX_NS - $realtime);
      base[a] = record_count.exists(key) ? record_count[key] : 0;
      reg_read_word(16'h0240 + 16'(a), saved);
      reg_write_word(16'h0200 + 16'(a), {17'd0, 1'b0, 2'(lop_phase[a]), PTR_LOP, 10'd87});
      reg_write_word(16'h0240 + 16'(a), saved);
      if ($realtime > h2_ns[a]) begin
        if (late == 0) fail($sformatf("%s: LOP write to AU-4 %0d acknowledged %0.1f us after its H2", label, a, ($realtime - h2_ns[a]) / 1000.0));
        late++;
      end
    end
    note($sformatf("%s: LOP written to %0d AU-4s, the last %0.1f us after its H4", label, order.size(),
                   ($realtime - h4_ns[order[order.size() - 1]]) / 1000.0));

    // Phase written between the entry and the first J1
    missing = 0;
    foreach (order[i]) begin
      int a;
      a   = order[i];
      key = (KEY_AU4 + a) * 64 + int'(EV_AU4_NEW_POINTER);
      while ((record_count.exists(key) ? record_count[key] : 0) == base[a] && $realtime < j1_ns[a]) #(100.0);
      if ((record_count.exists(key) ? record_count[key] : 0) == base[a]) begin
        if (missing == 0) fail($sformatf("%s: no NEW_POINTER record of AU-4 %0d before its J1", label, a));
        missing++;
        continue;
      end
      reg_write_word(16'h0200 + 16'(a), {17'd0, 1'b0, 2'(written_phase[a]), PTR_NORMAL, 10'd140});
      au4_state_write(a, PTR_NORMAL, 140);
      written[a]  = 1'b1;
      expected[a] = {17'd0, au4_rx[a].phase_known, 2'(written_phase[a]), au4_rx[a].ptr.state, 10'(au4_rx[a].ptr.pointer)};
      if ($realtime > j1_ns[a]) begin
        if (late == 0) fail($sformatf("%s: phase write to AU-4 %0d acknowledged %0.1f us after its J1", label, a, ($realtime - j1_ns[a]) / 1000.0));
        late++;
      end
    end
    if (late > 1) fail($sformatf("%s: %0d register writes acknowledged too late", label, late));
    if (missing > 1) fail($sformatf("%s: %0d AU-4s sent no NEW_POINTER record before their J1", label, missing));

    // In the first VC-4 at 140
    wrong = 0;
    count = 0;
    foreach (order[i]) begin
      int a;
      a = order[i];
      if (!written[a]) continue;
      if (j1_ns[a] + LATENCY_MAX_NS > $realtime) #(j1_ns[a] + LATENCY_MAX_NS - $realtime);
      reg_read_word(16'h0200 + 16'(a), value);
      count++;
      if (value !== expected[a]) begin
        if (wrong < 4) begin
          fail($sformatf("%s: AU4_STATE %0d reads 0x%08h after the J1, expected 0x%08h (H4 announced phase %0d, LOP written with %0d)",
                         label, a, value, expected[a], announced[a], lop_phase[a]));
        end
        wrong++;
      end
    end
    if (wrong > 4) fail($sformatf("%s: AU4_STATE wrong after the J1 on %0d of %0d AU-4s", label, wrong, count));
    if (wrong == 0) begin
      note($sformatf("%s: %0d AU-4s entered NORMAL %0.1f us after the H4 that announced their next phase, and each first VC-4 took its written phase",
                     label, count, (h2_ns[order[0]] - h4_ns[order[0]]) / 1000.0));
    end

    // The model takes the next frame whole, so the states agree once the
    // design has passed that frame's J1 as well
    wait_every_lane();
    last_ns = 0.0;
    foreach (order[i]) begin
      lane = order[i] / AU4_PER_LANE;
      frame = tx_frame_number[lane] - 1;
      if (slot_line_ns(lane, frame, order[i] % AU4_PER_LANE, 4, 9 + 3 * 140 - 261) > last_ns) begin
        last_ns = slot_line_ns(lane, frame, order[i] % AU4_PER_LANE, 4, 9 + 3 * 140 - 261);
      end
    end
    #(last_ns + LATENCY_MAX_NS - $realtime);
    au4_counts_case(au4s, label, 1'b1);
  endtask

  task automatic hold_au4(input int a);
    au4_held[a] = 1'b1;
    for (int j = 0; j < n_tu12_au4; j++) tu12_held[a * TU12_PER_AU4 + j] = 1'b1;
  endtask

  // Writes that no pipeline update can meet: the TU-12 contexts of an AU-4
  // in LOP, on both sides of the entry mapping's wrap, and the AU-4 context
  // of an AU-4 whose pointer stays put
  task automatic untouched_state_case(input int a_lop, input int a_quiet);
    int          tu12s [4] = '{0, 28, 29, 62};
    logic [31:0] saved [4];
    logic [31:0] word;
    logic [31:0] value;
    logic [15:0] address;
    foreach (tu12s[i]) begin
      address = tu12_context_address(a_lop * TU12_PER_AU4 + tu12s[i], 0);
      reg_read_word(address, saved[i]);
      reg_write_word(address, saved[i] ^ (32'h8123_4567 + 32'(tu12s[i])));
    end
    foreach (tu12s[i]) begin
      address = tu12_context_address(a_lop * TU12_PER_AU4 + tu12s[i], 0);
      reg_expect(address, saved[i] ^ ((32'h8123_4567 + 32'(tu12s[i])) & 32'h87FF_FFFF), 32'hFFFF_FFFF);
      reg_write_word(address, saved[i]);
      reg_expect(address, saved[i], 32'hFFFF_FFFF);
    end
    reg_read_word(16'h0240 + 16'(a_quiet), word);
    reg_write_word(16'h0240 + 16'(a_quiet), ~word);
    reg_expect(16'h0240 + 16'(a_quiet), ~word & 32'h0FFF_FFFF, 32'hFFFF_FFFF);
    reg_write_word(16'h0240 + 16'(a_quiet), word);
    reg_read_word(16'h0240 + 16'(a_quiet), value);
    if (value !== word) fail($sformatf("AU4_CONTEXT %0d not restored: 0x%08h, was 0x%08h", a_quiet, value, word));
  endtask

  // AU-4s that take a new pointer in NORMAL and leave AIS by a new data flag
  int a_renewed = AU4_PER_LANE * 3 + 15;
  int a_ndf     = 13;

  // Two frames of a new value, then the payload moves with the third. The
  // first B3 after the move is not checked, so it is sent wrong.
  task automatic move_pointer(input int a, input int value);
    au4_command(a, ACT_WORD, int'(pointer_word(4'b0110, value)), 2);
    repeat (2) wait_lane_frame(a / AU4_PER_LANE);
    au4_tx[a].b3_flip_moved = 8'h5A;
    au4_command(a, ACT_MOVE, value, 1);
  endtask

  // The second and third pointers after a NEW_POINTER carry justification
  // patterns, which the hold-off refuses: each is a candidate of its own and
  // the active pointer stays.
  task automatic holdoff_probe(input int a);
    int lane;
    lane = a / AU4_PER_LANE;
    do wait_lane_frame(lane); while (!(au4_rx[a].ptr.state == PTR_NORMAL && au4_rx[a].ptr.since_change == 0));
    wait_lane_frame(lane);
    au4_command(a, ACT_WORD, int'(pointer_word(4'b0110, au4_tx[a].pointer) ^ {6'b0, I_MASK}), 1);
    wait_lane_frame(lane);
    au4_command(a, ACT_WORD, int'(pointer_word(4'b0110, au4_tx[a].pointer) ^ {6'b0, D_MASK}), 1);
  endtask

  // Lane 2: eight invalid pointers, each followed by a normal one. Lane 1
  // AU-4 20: AIS and back to the old pointer. Lane 0 AU-4 6: one invalid
  // pointer whose value holds 8 bits of 648 XOR 0x155, a decrement.
  bit au4_rounds_done;

  task automatic run_au4_rounds();
    au4_rounds_done = 1'b0;
    while (!(rx_enabled[0] && acquire_request == 4'b0000)) @(frame_tick);
    for (int i = 0; i < 8; i++) begin
      for (int s = 0; s < n_au4_lane; s++) au4_command(2 * AU4_PER_LANE + s, ACT_WORD, int'(INVALID_WORD), 1);

      // After the TU-12s are acquired and the AU-4 hold-off has passed
      if (i == 4) begin
        au4_command(20, ACT_AIS, 0, 3);
        au4_command(6, ACT_WORD, int'(INVALID_WORD), 1);
        fork
          holdoff_probe(20);
          begin
            move_pointer(a_renewed, wrap(au4_tx[a_renewed].pointer - 2, AU4_RANGE));
            holdoff_probe(a_renewed);
          end
          begin
            au4_command(a_ndf, ACT_AIS, 0, 3);
            repeat (3) wait_lane_frame(a_ndf / AU4_PER_LANE);
            au4_command(a_ndf, ACT_NEW_DATA, au4_tx[a_ndf].pointer, 1);
          end
        join_none
      end

      // A new data flag in NORMAL, four frames after AU-4 6's decrement
      if (i == 6) begin
        au4_tx[6].b3_flip_moved = 8'hC3;
        au4_command(6, ACT_NEW_DATA, wrap(au4_tx[6].pointer - 2, AU4_RANGE), 1);
      end
      wait_frames(2);
    end
    wait_frames(1);
    au4_rounds_done = 1'b1;
  endtask

  // ==========================================================================
  // Pointer cases of the collision run
  // ==========================================================================

  // TU-12 justifications on demap channels 0 and 1 (lanes 0 and 1), an AIS
  // and a LOP TU-12 taking in-range pointers with an invalid NDF (lane 3)
  int t_increment;
  int t_decrement;
  int t_ais;
  int t_lop;
  bit tu12_cases_done;

  function automatic logic [15:0] invalid_ndf_word(int value);
    return pointer_word(4'b1100, value);
  endfunction

  // Before acquisition: the two NDF cases never send an NDF
  task automatic hold_tu12_cases();
    t_ais = tu12_number(3, 5, 10);
    t_lop = tu12_number(3, 5, 11);
    foreach (tu12_held[t]) tu12_held[t] = 1'b0;
    tu12_held[t_ais] = 1'b1;
    tu12_held[t_lop] = 1'b1;
    tu12_tx[t_ais].live = 1'b1;
    tu12_tx[t_lop].live = 1'b1;
    tu12_command(t_ais, ACT_AIS, 0, 3);
    tu12_command(t_lop, ACT_WORD, int'(invalid_ndf_word(tu12_plan_pointer[t_lop])), 2);
    tu12_cases_done = 1'b0;
  endtask

  // Justifications wait for the fourth pointer after the NDF. The AIS TU-12
  // then takes one invalid NDF with its own pointer value and normal pointers
  // after it: taken as an NDF it would give NEW_DATA at once, taken as a
  // normal pointer it would give NEW_POINTER one multiframe early.
  // Four more justified TU-12s, both ways in both banks
  int t_justified [4] = '{135, 151, 198, 214};
  int justified_action [4] = '{ACT_DECREMENT, ACT_INCREMENT, ACT_INCREMENT, ACT_DECREMENT};

  task automatic run_tu12_cases();
    bit increment_sent;
    bit decrement_sent;
    bit invalid_sent;
    bit justified_sent [4];
    increment_sent = 1'b0;
    decrement_sent = 1'b0;
    invalid_sent   = 1'b0;
    justified_sent = '{default: 1'b0};
    while (!channel_enabled[1]) @(frame_tick);
    t_increment = channel_tu12[0];
    t_decrement = channel_tu12[1];
    while (!(increment_sent && decrement_sent && invalid_sent && justified_sent.and())) begin
      @(frame_tick);
      foreach (t_justified[i]) begin
        if (!justified_sent[i] && tu12_rx[t_justified[i]].ptr.state == PTR_NORMAL &&
            tu12_rx[t_justified[i]].ptr.since_change >= 3) begin
          tu12_command(t_justified[i], justified_action[i], 0, 1);
          justified_sent[i] = 1'b1;
        end
      end
      if (!increment_sent && tu12_rx[t_increment].ptr.state == PTR_NORMAL &&
          tu12_rx[t_increment].ptr.since_change >= 3) begin
        tu12_command(t_increment, ACT_INCREMENT, 0, 1);
        increment_sent = 1'b1;
      end
      if (!decrement_sent && tu12_rx[t_decrement].ptr.state == PTR_NORMAL &&
          tu12_rx[t_decrement].ptr.since_change >= 3) begin
        tu12_command(t_decrement, ACT_DECREMENT, 0, 1);
        decrement_sent = 1'b1;
      end
      if (!invalid_sent && tu12_command_count[t_ais] == 0) begin
        tu12_command(t_ais, ACT_WORD, int'(invalid_ndf_word(tu12_plan_pointer[t_ais])), 1);
        invalid_sent = 1'b1;
      end
    end

    // Up to the second normal pointer after the invalid one, and the V5
    // after both justifications
    while (!(tu12_rx[t_ais].ptr.candidate_count >= 2 && tu12_command_count[t_increment] == 0 &&
             tu12_command_count[t_decrement] == 0 && tu12_command_count[t_justified[0]] == 0 &&
             tu12_command_count[t_justified[1]] == 0 && tu12_command_count[t_justified[2]] == 0 &&
             tu12_command_count[t_justified[3]] == 0)) @(frame_tick);
    if (tu12_rx[t_ais].ptr.state != PTR_AIS) fail($sformatf("TU-12 %0d left AIS before its third normal pointer", t_ais));
    tu12_cases_done = 1'b1;
  endtask

  task automatic check_tu12_cases();
    logic [31:0] value;
    int a;
    int code;
    if (event_tally[t_increment * 64 + int'(EV_TU12_INCREMENT)] != 1) begin
      fail($sformatf("TU-12 %0d: %0d increment records", t_increment, event_tally[t_increment * 64 + int'(EV_TU12_INCREMENT)]));
    end
    if (event_tally[t_decrement * 64 + int'(EV_TU12_DECREMENT)] != 1) begin
      fail($sformatf("TU-12 %0d: %0d decrement records", t_decrement, event_tally[t_decrement * 64 + int'(EV_TU12_DECREMENT)]));
    end
    if (event_tally[t_ais * 64 + int'(EV_TU12_AIS)] != 1) fail($sformatf("TU-12 %0d never entered AIS", t_ais));
    if (event_tally[t_lop * 64 + int'(EV_TU12_NEW_POINTER)] != 1) begin
      fail($sformatf("TU-12 %0d: no NEW_POINTER after its invalid NDFs in LOP", t_lop));
    end
    foreach (event_tally[key]) begin
      if ((key / 64 == t_ais || key / 64 == t_lop) && key % 64 == int'(EV_TU12_NEW_DATA)) begin
        fail($sformatf("TU-12 %0d took an invalid NDF as a new data flag", key / 64));
      end
    end

    foreach (t_justified[i]) begin
      code = justified_action[i] == ACT_INCREMENT ? int'(EV_TU12_INCREMENT) : int'(EV_TU12_DECREMENT);
      if (event_tally[t_justified[i] * 64 + code] != 1) fail($sformatf("TU-12 %0d: no justification record", t_justified[i]));
    end

    // BIP-2 of the justified TU-12s: the stuff byte and the V3 byte each
    // carry both parities
    for (int i = 0; i < 3; i++) begin
      a = (i == 0 ? t_increment : (i == 1 ? t_decrement : t_justified[0])) / TU12_PER_AU4;
      reg_read_word(16'h0300 + 16'(a), value);
      note($sformatf("AU-4 %0d BIP-2 errors read %0d after its TU-12 justifications", a, value[31:16]));
      check_counter_field(value, CNT_BIP2 + a, 16, 16, $sformatf("AU-4 %0d BIP-2 errors after a TU-12 justification", a), 1'b1);
    end
    note($sformatf("TU-12 %0d incremented, %0d decremented, %0d AIS with an invalid NDF, %0d LOP with invalid NDFs",
                   t_increment, t_decrement, t_ais, t_lop));
  endtask

  int au4_written;

  // AU4_STATE written to AIS well after the AU-4's payload started and
  // before its next H2. The normal pointers after it give NEW_POINTER on
  // the third.
  task automatic au4_state_write_case(input int a);
    logic [31:0] value;
    int lane;
    lane = a / AU4_PER_LANE;
    wait_lane_frame(lane);
    #(80000.0);
    reg_read_word(16'h0200 + 16'(a), value);
    if (int'(value[9:0]) != au4_rx[a].ptr.pointer || value[11:10] != PTR_NORMAL) begin
      fail($sformatf("AU4_STATE %0d reads 0x%08h before the write, expected pointer %0d in NORMAL",
                     a, value, au4_rx[a].ptr.pointer));
    end
    reg_write_word(16'h0200 + 16'(a), {18'b0, 2'b00, PTR_AIS, 10'(au4_rx[a].ptr.pointer)});
    au4_state_write(a, PTR_AIS, au4_rx[a].ptr.pointer);
    reg_read_word(16'h0200 + 16'(a), value);
    if (int'(value[9:0]) != au4_rx[a].ptr.pointer || value[11:10] != PTR_AIS || value[14] !== 1'b0) begin
      fail($sformatf("AU4_STATE %0d reads 0x%08h after the write, expected pointer %0d in AIS, phase unknown",
                     a, value, au4_rx[a].ptr.pointer));
    end
    note($sformatf("AU4_STATE %0d written to AIS at %0.1f us of its lane's frame", a,
                   ($realtime - frame_start_ns[lane][tx_frame_number[lane] - 1]) / 1000.0));
    au4_written = a;
  endtask

  // ==========================================================================
  // Context writes between a V1 and its V2
  // ==========================================================================

  function automatic int v2_prediction(int t, logic [7:0] v1, output int info);
    interpreter_t next;
    int           outcome;
    outcome = interpret(tu12_rx[t].ptr, next, {v1, tu12_tx[t].word[7:0]}, TU12_RANGE, info);
    return outcome == OUT_NONE ? 0 : tu12_code(outcome);
  endfunction

  function automatic string record_text(int code, int info);
    return code == 0 ? "no record" : $sformatf("code 0x%02h info %0d", code, info);
  endfunction

  // Lane 1 AU-4s 10 and 11 share their multiframe phase, so a TU-12 of each
  // bank has its V1 in the same frame. The even one receives a normal NDF
  // and is written NDF enabled, which gives NEW_DATA at its V2. The odd one
  // receives an enabled NDF with its own pointer and is written NDF normal,
  // which gives no record. The writes wait until the V1 has passed the
  // pipeline, and must end before the model takes the frame of the V2.
  task automatic v2_window_case();
    int          lane;
    int          t [2];
    logic [3:0]  fields [2];
    logic [31:0] low [2];
    logic [31:0] written [2];
    logic [31:0] value;
    int          given [2];
    int          given_info [2];
    int          info;
    int          counts [2][6];
    int          frame;
    int          waited;
    real         start_ns;
    string       label;

    lane      = 1;
    t[0]      = tu12_number(lane, 10, 40);
    t[1]      = tu12_number(lane, 11, 41);
    fields[0] = {V1_NDF_ENABLED, 2'b00};
    fields[1] = {V1_NDF_NORMAL, 2'b00};
    tu12_command(t[1], ACT_NEW_DATA, tu12_tx[t[1]].pointer, 1);
    waited = 0;
    do begin
      wait_lane_frame(lane);
      waited++;
    end while (waited < 6 && !(tu12_rx[t[1]].v1_seen && v1_fields(tu12_rx[t[1]].v1) == {V1_NDF_ENABLED, 2'b00}));
    frame = tx_frame_number[lane];
    foreach (t[i]) begin
      if (!tu12_rx[t[i]].v1_seen || tu12_rx[t[i]].v1_ns < frame_start_ns[lane][frame - 1]) begin
        fail($sformatf("context write, V2 window: TU-12 %0d has no V1 in lane %0d frame %0d", t[i], lane, frame - 1));
        return;
      end
    end
    start_ns = tu12_rx[t[0]].v1_ns > tu12_rx[t[1]].v1_ns ? tu12_rx[t[0]].v1_ns : tu12_rx[t[1]].v1_ns;
    start_ns += LATENCY_MAX_NS;
    if (start_ns > $realtime) #(start_ns - $realtime);

    // Fields of the received V1, and the decision they would give
    foreach (t[i]) begin
      reg_read_word(tu12_context_address(t[i], 0), low[i]);
      if (low[i][30:27] !== v1_fields(tu12_rx[t[i]].v1)) begin
        fail($sformatf("context write, V2 window: TU-12 %0d holds V1 fields %b, its V1 0x%02h gives %b",
                       t[i], low[i][30:27], tu12_rx[t[i]].v1, v1_fields(tu12_rx[t[i]].v1)));
      end
      written[i] = {low[i][31], fields[i], low[i][26:0]};
      given[i]   = v2_prediction(t[i], tu12_rx[t[i]].v1, given_info[i]);
      if (v2_prediction(t[i], v1_byte(fields[i]), info) == given[i]) begin
        fail($sformatf("context write, V2 window: TU-12 %0d V1 fields %b give the same V2 decision", t[i], fields[i]));
      end
      for (int c = 0; c < 6; c++) counts[i][c] = record_count[t[i] * 64 + int'(EV_TU12_INCREMENT) + c];
    end
    foreach (t[i]) begin
      reg_write_word(tu12_context_address(t[i], 0), written[i]);
      tu12_context_write(t[i], written[i]);
    end
    foreach (t[i]) begin
      reg_read_word(tu12_context_address(t[i], 0), value);
      if (value !== written[i]) begin
        fail($sformatf("context write, V2 window: TU-12 %0d reads 0x%08h after the write of 0x%08h", t[i], value, written[i]));
      end
    end
    if (tx_frame_number[lane] != frame) fail("context write, V2 window: the writes ended after the V2's frame was taken");

    // Records against the model's V2 decisions
    wait_lane_frame(lane);
    start_ns = tu12_rx[t[0]].v2_ns > tu12_rx[t[1]].v2_ns ? tu12_rx[t[0]].v2_ns : tu12_rx[t[1]].v2_ns;
    start_ns += LATENCY_MAX_NS;
    if (start_ns > $realtime) #(start_ns - $realtime);
    foreach (t[i]) begin
      int    seen;
      int    code;
      bit    differs;
      string seen_text;
      seen    = 0;
      code    = 0;
      differs = 1'b0;
      for (int c = 0; c < 6; c++) begin
        int count;
        count = record_count[t[i] * 64 + int'(EV_TU12_INCREMENT) + c] - counts[i][c];
        seen += count;
        if (count > 0) code = int'(EV_TU12_INCREMENT) + c;
        if (count != (int'(EV_TU12_INCREMENT) + c == tu12_rx[t[i]].v2_code ? 1 : 0)) differs = 1'b1;
      end
      if (seen == 1 && tu12_rx[t[i]].v2_code != 0 && record_info[t[i]] != tu12_rx[t[i]].v2_info) differs = 1'b1;
      seen_text = seen > 1 ? $sformatf("%0d records", seen) : record_text(code, record_info[t[i]]);
      label = $sformatf("context write, V2 window: TU-12 %0d (bank %0d) written with V1 fields %b over %b",
                        t[i], (t[i] / TU12_PER_AU4) % 2, fields[i], low[i][30:27]);
      if (differs) begin
        fail($sformatf("%s: V2 gave %s, predicted %s", label, seen_text,
                       record_text(tu12_rx[t[i]].v2_code, tu12_rx[t[i]].v2_info)));
      end else begin
        note($sformatf("%s: V2 gave %s as predicted (%s from its own V1)", label, seen_text,
                       record_text(given[i], given_info[i])));
      end
    end
  endtask

  // ==========================================================================
  // Run: ready patterns, full queues and a lock loss
  // ==========================================================================

  task automatic run_ready();
    real         acquired_ns;
    logic [31:0] value;
    int          lost_register;
    int          demap_lost;
    int          skipped_blocks;

    allow_event_loss = 1'b1;
    allow_demap_loss = 1'b1;
    event_ready_mode = 1;
    demap_ready_mode = 1;
    bring_up(0.0, 700.0, 1400.0, 2100.0);
    settle(16, acquired_ns);

    // Random ready, then both held low through a new pointer on every TU-12
    event_ready_mode = 3;
    demap_ready_mode = 3;
    wait_frames(1);

    // Held from the frame before the next V1, which carries the new pointers
    while ((au4_tx[0].number & 3) != 3) wait_frames(1);
    event_ready_mode = 2;
    demap_ready_mode = 2;
    for (int t = 0; t < n_tu12; t++) tu12_command(t, ACT_NEW_DATA, wrap(tu12_plan_pointer[t] + 70, TU12_RANGE), 1);
    wait_frames(3);
    event_ready_mode = 0;
    demap_ready_mode = 1;
    wait_frames(1);

    reg_read_word(16'h0600, value);
    lost_register = event_lost_total + int'(value[15:0]);
    note($sformatf("events: %0d lost by the register, %0d in EV_RECORDS_LOST records (%0d records), %0d missing at the port",
                   lost_register, records_lost_reported, records_lost_records, events_skipped));
    check_missing_events($realtime - 20000.0);
    if (records_lost_records == 0) fail("the held event output lost no record");
    if (lost_register != records_lost_reported) fail("EVENT_LOST and the EV_RECORDS_LOST records disagree");
    if (events_skipped != records_lost_reported) begin
      fail($sformatf("%0d records missing at the port, %0d reported lost", events_skipped, records_lost_reported));
    end
    check_missing_blocks($realtime - 20000.0);
    demap_lost = 0;
    skipped_blocks = 0;
    for (int c = 0; c < n_channels; c++) begin
      reg_read_word(16'h0500 + 16'(c), value);
      demap_lost += int'(value[15:0]);
      skipped_blocks += blocks_skipped[c];
      if (int'(value[15:0]) != blocks_skipped[c]) begin
        fail($sformatf("demap channel %0d: %0d blocks missing, DEMAP_LOSS reads %0d", c, blocks_skipped[c], value[15:0]));
      end
    end
    note($sformatf("demap: %0d blocks lost and counted", demap_lost));
    if (demap_lost == 0) fail("the held demap output lost no block");

    fork
      boundary_v5_case(AU4_PER_LANE * 3 + 5);
    join_none

    // Lane 1, ahead of the last lane, loses lock for one word beside lane 2,
    // which loses it for ten
    fork
      lock_loss_case(2, 10);
      lock_loss_case(1, 1);
    join
    range_case();
    break_counts_case(4'b0110, "lock loss");
    wait (boundary_v5_done);
    break_v5_case();
    change_v5_cases(0, 3 * AU4_PER_LANE + 9);
  endtask

  // Lane 3, the last lane, stops for 650 words. Lane 0 would then hold more
  // than 933 words over it and leaves alignment out of range, while lanes 1
  // and 2 stay. After 150 words of pause lane 0 rejoins at a frame start. No
  // word of any lane is lost, so every event and block is still expected.
  task automatic range_case();
    logic [31:0] value;
    int          delay [LANES];
    real         since_ns;
    real         seen_ns;

    // Delays are taken at row starts, and lane 2 has just rejoined
    #(15000.0);
    for (int lane = 0; lane < n_lanes; lane++) begin
      reg_read_word(16'h0010 + 16'(lane), value);
      delay[lane] = int'(value[25:16]);
    end
    since_ns = $realtime;
    lane_gap[3] = 650;
    wait_line_event(int'(EV_DESKEW_OUT_OF_RANGE), 0, since_ns, 40000.0, seen_ns);
    check_lane_status(0, 5'b10011);
    for (int lane = 1; lane < n_lanes; lane++) begin
      check_lane_status(lane, 5'b01011);
      reg_read_word(16'h0010 + 16'(lane), value);
      if (lane < 3 && (int'(value[25:16]) < delay[lane] + 648 || int'(value[25:16]) > delay[lane] + 652)) begin
        fail($sformatf("lane %0d delay %0d words after lane 3 stopped for 650, was %0d", lane, value[25:16], delay[lane]));
      end
    end

    // Its next frame start is still out of range
    wait_lane_frame(0);
    #(20000.0);
    check_lane_status(0, 5'b10011);
    lane_gap[0] = 150;
    wait_line_event(int'(EV_DESKEW_ALIGNED), 0, since_ns, 2.0 * FRAME_NS, seen_ns);
    #(15000.0);
    for (int lane = 0; lane < n_lanes; lane++) check_lane_status(lane, 5'b01011);
    reg_read_word(16'h0010, value);
    if (int'(value[25:16]) < delay[0] + 498 || int'(value[25:16]) > delay[0] + 502) begin
      fail($sformatf("lane 0 delay %0d words after rejoining, was %0d", value[25:16], delay[0]));
    end
    if (line_events_any(-1, since_ns, $realtime) != 2) begin
      fail("line events other than lane 0 leaving and rejoining alignment");
      report_line_events(since_ns);
    end
    overflow_case(delay[2] + 650);
  endtask

  // Lanes 0, 1 and 3 stop together for 300 words, so lane 2 alone passes
  // 1,021 words and leaves alignment with a deskew overflow, before its
  // buffer is full. It stops for 300 words of its own and rejoins at its
  // next frame start.
  task automatic overflow_case(input int delay_two);
    logic [31:0] value;
    real         since_ns;
    real         seen_ns;
    reg_read_word(16'h0115, value);
    since_ns = $realtime;
    lane_gap = '{300, 300, 0, 300};
    wait_line_event(int'(EV_DESKEW_OVERFLOW), 2, since_ns, 40000.0, seen_ns);
    lane_gap[2] = 300;
    wait_line_event(int'(EV_DESKEW_ALIGNED), 2, since_ns, 2.0 * FRAME_NS, seen_ns);
    #(15000.0);
    for (int lane = 0; lane < n_lanes; lane++) check_lane_status(lane, 5'b01011);
    reg_read_word(16'h0012, value);
    if (int'(value[25:16]) < delay_two - 2 || int'(value[25:16]) > delay_two + 2) begin
      fail($sformatf("lane 2 delay %0d words after rejoining, was %0d", value[25:16], delay_two));
    end
    reg_expect(16'h0115, 32'h1, 32'hFFFF_FFFF);
    reg_expect(16'h0115, 32'h0, 32'hFFFF_FFFF);
    if (line_events_any(-1, since_ns, $realtime) != 2) begin
      fail("line events other than lane 2 leaving alignment full and rejoining");
      report_line_events(since_ns);
    end
  endtask

  // A lane loses lock for some words in mid-frame
  task automatic lock_loss_case(input int lane, input int words);
    real fall_ns;
    real seen_ns;
    for (int n = 0; n < n_b2 + n_b2; n++) clear_counter(16'h0100 + 16'(8 * lane + n), CNT_LANE + 8 * lane + n);
    for (int s = 0; s < n_au4_lane; s++) begin
      int low;
      int high;
      clear_counter(16'h0300 + 16'(lane * AU4_PER_LANE + s), CNT_B3 + lane * AU4_PER_LANE + s);
      count_window(CNT_BIP2 + lane * AU4_PER_LANE + s, reg_request_ns - LATENCY_MAX_NS, reg_ack_ns, low, high);
    end
    @(posedge rx_clk[lane]);
    fall_ns = $realtime + lane_period_ns[lane];
    loose_after_ns[lane] = fall_ns - 30.0;
    rx_lane_break(lane);
    lock_hold[lane] = words;
    check_lane_failure(lane, fall_ns);
    wait_line_event(int'(EV_LOCK_RESTORED), lane, fall_ns, 1000.0, seen_ns);
    wait_line_event(int'(EV_DESKEW_ALIGNED), lane, fall_ns, 4.0 * FRAME_NS, seen_ns);
    check_failure_events(lane, fall_ns);
  endtask

  // Every TU-12 of the AU-4 takes an NDF, to pointer 104 for even j and 105
  // for odd j, which puts its V5 last in phase 3 or first in phase 0. The
  // H4s then jump from phase 3 back to 1, so the lone V2 after the jump
  // follows a V5 at 104 and none at 105. Both BIP-2 bits are inverted in the
  // first two V5s of each TU-12 after the NDF. The first is not checked and
  // the second is, so the model counts 2 errors on each TU-12.
  bit boundary_v5_done;

  task automatic boundary_v5_case(input int a);
    int lane;
    int t;
    int left;
    int frames;
    int flipped [TU12_PER_AU4];
    int phases [10] = '{0, 1, 2, 3, 1, 2, 3, 0, 1, 0};
    bit au4s [AU4_COUNT];
    boundary_v5_done = 1'b0;
    lane = a / AU4_PER_LANE;
    foreach (au4s[b]) au4s[b] = b == a;
    au4_counts_case(au4s, "", 1'b0);

    // No VC-4 of phase 0 may start before the planned ones
    do wait_lane_frame(lane); while (!((au4_tx[a].number & 3) inside {1, 2}));
    for (int j = 0; j < n_tu12_au4; j++) begin
      t = a * TU12_PER_AU4 + j;
      flipped[j] = 0;
      tu12_tx[t].bip_flip_moved = 2'b11;
      tu12_command(t, ACT_NEW_DATA, 104 + j % 2, 1);
    end
    foreach (phases[i]) au4_phase_plan[a].push_back(phases[i]);

    // A flip that is gone from the transmitter went out in the frame just built
    frames = 0;
    do begin
      wait_lane_frame(lane);
      frames++;
      left = 0;
      for (int j = 0; j < n_tu12_au4; j++) begin
        t = a * TU12_PER_AU4 + j;
        if (tu12_tx[t].bip_flip == 2'b00 && tu12_tx[t].bip_flip_moved == 2'b00 && flipped[j] < 2) begin
          flipped[j]++;
          if (flipped[j] < 2) tu12_tx[t].bip_flip = 2'b11;
        end
        if (flipped[j] < 2) left++;
      end
    end while (left > 0 && frames < 14);
    wait_lane_frame(lane);
    #(6000.0 + LATENCY_MAX_NS);

    if (left > 0) fail($sformatf("V5 at 104 and 105: %0d TU-12s of AU-4 %0d sent fewer than two V5s after the NDF", left, a));
    au4_counts_case(au4s, "V5 at 104 and 105", 1'b1);
    note($sformatf("V5 at 104 and 105: 63 TU-12s of AU-4 %0d took the NDF, H4 phases 0, 1, 2, 3, 1, 2, 3, 0, 1, 0", a));
    boundary_v5_done = 1'b1;
  endtask

  // All four lanes are disabled for a moment after their H2s, so every AU-4
  // restarts at the next frame start. Each TU-12 inverts both BIP-2 bits
  // until the model has taken its first V5 after the break, which closes a
  // cut VC-12 and is not checked. The TU-12s settled long before, so only
  // the phases cut by the break leave those V5s unchecked.
  task automatic break_v5_case();
    int  left;
    bit  au4s [AU4_COUNT];
    int  break_frame [LANES];
    real break_ns;
    foreach (au4s[a]) au4s[a] = 1'b1;
    au4_counts_case(au4s, "", 1'b0);

    // Break
    wait_lane_frame(3);
    #(60000.0);
    break_ns = $realtime;
    for (int lane = 0; lane < n_lanes; lane++) begin
      if (loose_after_ns[lane] > break_ns - 30.0) loose_after_ns[lane] = break_ns - 30.0;
      rx_lane_break(lane);
      break_frame[lane] = rx_frame[lane];
    end
    reg_write_word(16'h0001, 32'h0000_0000);
    reg_write_word(16'h0001, 32'h0000_000F);
    for (int t = 0; t < n_tu12; t++) tu12_tx[t].bip_flip = 2'b11;

    // A flip is renewed until the model has taken a V5
    do begin
      @(frame_tick);
      left = 0;
      for (int t = 0; t < n_tu12; t++) begin
        if (tu12_v5_frame[t] > break_frame[t / TU12_PER_AU4 / AU4_PER_LANE]) continue;
        left++;
        if (tu12_tx[t].bip_flip == 2'b00) tu12_tx[t].bip_flip = 2'b11;
      end
    end while (left > 0 && $realtime - break_ns < 8.0 * FRAME_NS);
    wait_frames(1);
    #(6000.0 + LATENCY_MAX_NS);

    if (left > 0) fail($sformatf("break first V5: %0d TU-12s took no V5 within eight frames of the break", left));
    au4_counts_case(au4s, "break first V5", 1'b1);
    note($sformatf("break first V5: lanes restarted at %0.1f us, first V5 of 4032 TU-12s sent with BIP-2 inverted",
                   break_ns / 1000.0));
  endtask

  // ==========================================================================
  // Run: all-TU-12 burst with three early lanes
  // ==========================================================================

  int burst_peak [LANES];

  task automatic take_burst_peaks();
    logic [31:0] value;
    for (int lane = 0; lane < n_lanes; lane++) begin
      reg_read_word(16'h0014 + 16'(lane), value);
      if (int'(value[25:16]) > burst_peak[lane]) burst_peak[lane] = int'(value[25:16]);
    end
  endtask

  // Host traffic through the burst: reads of random TU-12 context words, both
  // halves, each raised once the previous one is acknowledged, and
  // LANE_OCCUPANCY after every 50. Every occupancy read restarts the peaks,
  // so the run keeps the largest of them.
  bit burst_reads_stop;
  int burst_reads_done;

  task automatic burst_reads();
    logic [31:0] value;
    burst_reads_done = 0;
    while (!burst_reads_stop) begin
      reg_read_word(tu12_context_address($urandom_range(0, TU12_COUNT - 1), $urandom_range(0, 1)), value);
      burst_reads_done++;
      if (burst_reads_done % 50 == 0) take_burst_peaks();
    end
  endtask

  task automatic run_burst(input int style);
    logic [31:0] value;
    real         acquired_ns;
    int          peak;
    real         skew_ns;
    int          reads;
    int          overflows;
    int          errors_before;
    string       label;

    // Lanes 0 to 2 lead by 930 words with equal pointers and by 925 with
    // offset ones. Probe runs outside the bench change the lead, and can
    // leave out the host traffic.
    skew_ns = style == 1 ? 5982.0 : 5950.0;
    void'($value$plusargs("burst_skew_ns=%f", skew_ns));
    reads = 1;
    void'($value$plusargs("burst_reads=%d", reads));
    label = reads != 0 ? "burst with context reads" : "burst";
    allow_event_loss = 1'b1;
    plan_pointers(style);
    bring_up(0.0, 0.0, 0.0, skew_ns);
    enable_spread_channels(8);
    for (int lane = 0; lane < n_lanes; lane++) reg_read_word(16'h0014 + 16'(lane), value);
    foreach (burst_peak[lane]) burst_peak[lane] = 0;
    acquire(4'hF);
    acquired_ns = $realtime;
    errors_before = errors;
    burst_reads_stop = 1'b0;
    burst_reads_done = 0;
    if (reads != 0) begin
      fork
        burst_reads();
      join_none
    end
    wait_frames(4);
    burst_reads_stop = 1'b1;
    wait (!reg_busy);
    take_burst_peaks();
    peak = 0;
    for (int lane = 0; lane < n_lanes; lane++) begin
      $display("FIGURE deskew_depth_peak_lane%0d %0d", lane, burst_peak[lane]);
      if (burst_peak[lane] > peak) peak = burst_peak[lane];
    end
    $display("FIGURE deskew_depth_peak %0d", peak);
    for (int lane = 0; lane < n_lanes; lane++) begin
      reg_read_word(16'h0010 + 16'(lane), value);
      note($sformatf("lane %0d status 0x%08h, differential delay %0d words", lane, value, value[25:16]));
    end

    // Specification 6.1: a deep lane needs at most 1,020 words
    for (int lane = 0; lane < n_lanes; lane++) begin
      overflows = line_events_count(int'(EV_DESKEW_OVERFLOW), lane, acquired_ns);
      if (overflows > 0) begin
        fail($sformatf("%s: %0d EV_DESKEW_OVERFLOW records on lane %0d, first at %0.1f ns",
                       label, overflows, lane, first_line_event(int'(EV_DESKEW_OVERFLOW), lane, acquired_ns)));
      end
      if (burst_peak[lane] > 1020) begin
        fail($sformatf("%s: lane %0d peaked at %0d words, above 1,020", label, lane, burst_peak[lane]));
      end
    end
    if (errors == errors_before) begin
      note($sformatf("%s: %0d reads, peaks %0d, %0d, %0d and %0d words, no deskew overflow",
                     label, burst_reads_done, burst_peak[0], burst_peak[1], burst_peak[2], burst_peak[3]));
    end

    if (line_events_any(-1, acquired_ns, $realtime) != 0) begin
      fail("line events during the burst (deskew overflow or realignment)");
      report_line_events(acquired_ns);
    end
    reg_read_word(16'h0600, value);
    value[15:0] = 16'(event_lost_total + int'(value[15:0]));
    check_missing_events($realtime - 20000.0);
    note($sformatf("events: %0d lost by the register, %0d reported lost, %0d missing at the port",
                   value[15:0], records_lost_reported, events_skipped));
    if (int'(value[15:0]) != records_lost_reported || events_skipped != records_lost_reported) begin
      fail("event losses disagree between the port, the records and EVENT_LOST");
    end
  endtask

  // ==========================================================================
  // Run: event latency by deskew entry position and byte
  // ==========================================================================

  // H2 of AU-4 s is word 6504 + s / 2, so AU-4s 0, 2, 4 and 6 put it in
  // entry positions 0 to 3 in the upper byte, and 9, 11, 13 and 15 in the
  // lower byte of positions 0 to 3. AU-4s 0 and 1 of lane 1 share a word.
  // With +latency_pace the lanes run at the nominal rate and the AU-4s of
  // lane 0 move to lane 3, which comes up last and so sets the pace.
  task automatic run_latency();
    real         acquired_ns;
    real         low;
    real         high;
    int          first;

    // Lane of the justified AU-4s
    first = 0;
    if ($test$plusargs("latency_pace")) begin
      foreach (lane_period_ns[lane]) lane_period_ns[lane] = NOMINAL_WORD_NS;
      first = 3 * AU4_PER_LANE;
    end

    // Pointers in VC-4 rows 2 to 5, and justifications across the wrap
    plan_pointers(3);
    au4_plan_pointer[first] = AU4_RANGE - 1;
    au4_plan_pointer[first + 9] = 0;
    bring_up(0.0, 1000.0, 2000.0, 3000.0);

    // Lane 2 AU-4 9 is acquired by three normal pointers instead, and takes
    // justification patterns inside the hold-off after them
    hold_au4(AU4_PER_LANE * 2 + 9);
    au4_command(AU4_PER_LANE * 2 + 9, ACT_MOVE, au4_plan_pointer[AU4_PER_LANE * 2 + 9], 1);
    fork
      holdoff_probe(AU4_PER_LANE * 2 + 9);
      renewal_case(AU4_PER_LANE * 2, 17);
    join_none
    acquire(4'hF);
    wait_frames(3);
    latency_min_ns = 1.0e12;
    latency_max_ns = 0.0;
    foreach (au4_latency[a]) au4_latency[a] = -1.0;
    latency_probe = 1'b1;

    // Lane 3 builds its frames 3 us after lane 0. Its justifications wait
    // for its next frame start, since one frame sooner they would fall in
    // the hold-off after the acquiring NDF and be taken as invalid.
    if (first > 0) wait_lane_frame(3);
    for (int s = 0; s < 8; s += 2) au4_command(first + s, ACT_INCREMENT, 0, 1);
    wait_frames(1);
    for (int s = 9; s < 16; s += 2) au4_command(first + s, ACT_DECREMENT, 0, 1);
    au4_command(16, ACT_INCREMENT, 0, 1);
    au4_command(17, ACT_DECREMENT, 0, 1);
    wait_frames(2);
    latency_probe = 1'b0;
    while (!renewal_done) @(frame_tick);
    low = 1.0e12;
    high = 0.0;
    for (int s = 0; s < n_au4_lane; s++) begin
      if ((s % 2 == 1 && s < 9) || (s % 2 == 0 && s >= 8)) continue;
      if (au4_latency[first + s] < 0.0) begin
        fail($sformatf("no latency measured for AU-4 %0d", first + s));
        continue;
      end
      note($sformatf("AU-4 %0d (%s byte, entry position %0d): pin to event_valid %0.2f ns",
                     first + s, s % 2 == 0 ? "upper" : "lower", (s / 2) % 4, au4_latency[first + s]));
      if (au4_latency[first + s] < low) low = au4_latency[first + s];
      if (au4_latency[first + s] > high) high = au4_latency[first + s];
    end
    note($sformatf("lane 1 AU-4 0 and 1 (one word): %0.2f and %0.2f ns", au4_latency[16], au4_latency[17]));
    $display("FIGURE event_latency_spread_ns %0.2f", high - low);
    $display("FIGURE event_latency_spread_cycles %0.1f", (high - low) / core_period_ns);
    if (au4_latency[17] - au4_latency[16] > 2.0 * core_period_ns + 0.1 ||
        au4_latency[16] - au4_latency[17] > 2.0 * core_period_ns + 0.1) begin
      fail("the two records of one word left more than one cycle apart");
    end
    phase_cases(1, AU4_PER_LANE * 2);
    v5_cases(1, AU4_PER_LANE + 4, AU4_PER_LANE * 2 + 6, AU4_PER_LANE * 2 + 13);
  endtask

  // ==========================================================================
  // Multiframe phase cases of the latency run
  // ==========================================================================

  // Every AU-4 is NORMAL and steady. AU-4 a_jump runs the first V5 case while
  // the others but a_left take the AU4_STATE save and restore, and then the
  // counts of all but a_left are held to the model.
  bit first_v5_done;

  task automatic phase_cases(input int a_jump, input int a_left);
    bit au4s [AU4_COUNT];
    foreach (au4s[a]) au4s[a] = 1'b1;
    au4_counts_case(au4s, "", 1'b0);
    first_v5_done = 1'b0;
    fork
      first_v5_case(a_jump);
      phase_restore_case(150000.0, a_jump, a_left);
    join
    foreach (au4s[a]) au4s[a] = 1'b0;
    au4s[a_jump] = 1'b1;
    au4_counts_case(au4s, "first V5", 1'b1);
    foreach (au4s[a]) au4s[a] = a != a_jump && a != a_left;
    au4_counts_case(au4s, "phase restore", 1'b1);
  endtask

  // Every TU-12 of the AU-4 takes an NDF to pointer 35, which puts its V5 at
  // (ph 2, b 1), and sends both BIP-2 bits inverted in that V5. The H4s jump
  // so that the multiframe of the NDF is followed by two more V1 and V2
  // multiframes before phase 2. The V5 is still the first after the NDF and
  // is not checked.
  task automatic first_v5_case(input int a);
    int lane;
    int t;
    int taken;
    int tally [TU12_PER_AU4];
    int phases [7] = '{0, 1, 0, 1, 0, 1, 2};
    lane = a / AU4_PER_LANE;

    // No VC-4 of phase 0 may start before the planned ones
    do wait_lane_frame(lane); while (!((au4_tx[a].number & 3) inside {1, 2}));
    for (int j = 0; j < n_tu12_au4; j++) begin
      t = a * TU12_PER_AU4 + j;
      tally[j] = event_tally[t * 64 + int'(EV_TU12_NEW_DATA)];
      tu12_tx[t].bip_flip_moved = 2'b11;
      tu12_command(t, ACT_NEW_DATA, 35, 1);
    end
    foreach (phases[i]) au4_phase_plan[a].push_back(phases[i]);
    while (au4_phase_plan[a].size() > 0) wait_lane_frame(lane);

    // The model takes the V5 with its frame, the design one frame and the
    // deskew and pipeline delay later
    for (int frame = 0; frame < 2; frame++) begin
      taken = 0;
      for (int j = 0; j < n_tu12_au4; j++) taken += int'(tu12_rx[a * TU12_PER_AU4 + j].bip_valid);
      if (taken == n_tu12_au4) break;
      wait_lane_frame(lane);
    end
    wait_lane_frame(lane);
    #(6000.0 + LATENCY_MAX_NS);

    taken = 0;
    for (int j = 0; j < n_tu12_au4; j++) begin
      t = a * TU12_PER_AU4 + j;
      if (event_tally[t * 64 + int'(EV_TU12_NEW_DATA)] == tally[j] + 1 && tu12_tx[t].bip_flip == 2'b00 &&
          tu12_tx[t].bip_flip_moved == 2'b00 && tu12_rx[t].bip_valid) taken++;
    end
    if (taken != n_tu12_au4) begin
      fail($sformatf("first V5: %0d of the 63 TU-12s of AU-4 %0d took the NDF and sent its V5", taken, a));
    end else begin
      note($sformatf("first V5: 63 TU-12s of AU-4 %0d took the NDF, then H4 phases 0, 1, 0, 1, 2 before their V5", a));
    end
    first_v5_done = 1'b1;
  endtask

  // AU4_STATE of each AU-4 read and written back unchanged, one AU-4 after
  // the other, for the given time, and then read alone until the first V5
  // case ends. Writes land at every point of the VC-4, many of them between
  // an H4 and the next J1. With H4 counting on, the phase read back must
  // step by one from VC-4 to VC-4 and never stay for two.
  task automatic phase_restore_case(input real duration_ns, input int skip_one, input int skip_two);
    logic [31:0] value;
    int          last_phase [AU4_COUNT];
    real         changed_ns [AU4_COUNT];
    bit          wrong [AU4_COUNT];
    real         start_ns;
    int          writes;
    int          steps;
    int          phase;
    int          count;
    int          missed;
    string       text;
    foreach (last_phase[a]) last_phase[a] = -1;
    foreach (wrong[a]) wrong[a] = 1'b0;
    writes   = 0;
    steps    = 0;
    missed   = 0;
    start_ns = $realtime;
    while (!first_v5_done) begin
      for (int a = 0; a < n_au4; a++) begin
        if (a == skip_one || a == skip_two) continue;
        reg_read_word(16'h0200 + 16'(a), value);
        phase = int'(value[13:12]);
        text  = "";
        if (value[11:10] != PTR_NORMAL || value[14] !== 1'b1) begin
          text = $sformatf("reads 0x%08h, expected NORMAL with its phase known", value);
        end else if (last_phase[a] < 0) begin
          changed_ns[a] = reg_ack_ns;
        end else if (phase != last_phase[a]) begin
          if (phase != ((last_phase[a] + 1) & 3)) text = $sformatf("phase went from %0d to %0d (0x%08h)", last_phase[a], phase, value);
          changed_ns[a] = reg_ack_ns;
          steps++;
        end else if (reg_ack_ns - changed_ns[a] > FRAME_NS + 5000.0) begin
          text = $sformatf("phase %0d held for %0.1f us (0x%08h)", phase, (reg_ack_ns - changed_ns[a]) / 1000.0, value);
          changed_ns[a] = reg_ack_ns;
        end
        if (text != "" && !wrong[a]) begin
          wrong[a] = 1'b1;
          missed++;
          if (missed <= 4) fail($sformatf("phase restore: AU4_STATE %0d %s, %0.1f us after the first write", a, text,
                                          ($realtime - start_ns) / 1000.0));
        end
        last_phase[a] = phase;
        if ($realtime - start_ns < duration_ns) begin
          reg_write_word(16'h0200 + 16'(a), value);
          writes++;
        end
      end
    end
    count = n_au4 - 2;
    if (missed > 4) fail($sformatf("phase restore: AU4_STATE phase wrong on %0d of %0d AU-4s", missed, count));
    if (writes == 0 || steps == 0) fail("phase restore: no AU4_STATE written back or no phase step read");
    if (missed == 0) begin
      note($sformatf("phase restore: %0d AU4_STATE words of %0d AU-4s written back over %0.0f us, %0d phase steps read, each by one",
                     writes, count, duration_ns / 1000.0, steps));
    end
  endtask

  // An AU-4 takes a new data flag with its own pointer in the VC-4 of
  // multiframe phase 0, after its V1 bytes, while one of its TU-12s sends a
  // new data flag in that multiframe. The next V2 belongs to no V1
  // multiframe of the new state, so that TU-12 makes no decision on it.
  bit renewal_done;

  task automatic renewal_case(input int a, input int j);
    int t;
    int lane;
    t    = a * TU12_PER_AU4 + j;
    lane = a / AU4_PER_LANE;
    renewal_done = 1'b0;
    do wait_lane_frame(lane); while (!(au4_rx[a].phase_known && au4_rx[a].phase == 3));
    tu12_command(t, ACT_NEW_DATA, wrap(tu12_tx[t].pointer + 9, TU12_RANGE), 1);
    wait_lane_frame(lane);
    au4_command(a, ACT_NEW_DATA, au4_tx[a].pointer, 1);
    repeat (2) wait_lane_frame(lane);
    if (event_tally[(KEY_AU4 + a) * 64 + int'(EV_AU4_NEW_DATA)] != 2) begin
      fail($sformatf("AU-4 %0d: no NEW_DATA for its own pointer", a));
    end
    if (event_tally[t * 64 + int'(EV_TU12_NEW_DATA)] != 1) fail($sformatf("TU-12 %0d took a new data flag after its AU-4 changed", t));
    renewal_done = 1'b1;
  endtask

  // ==========================================================================
  // Unchecked V5 cases of the latency run
  // ==========================================================================

  // AU-4 a_repeat has its TU-12s at pointer 35 and takes a repeated phase 2,
  // and AU-4 a_skip, on another lane, a decrement in a multiframe without
  // phase 2. AU-4s a_even and a_odd, one in each BIP-2 bank, take a
  // decrement whose V3 carries the V5. The counts of each are held to the
  // model at its end.
  task automatic v5_cases(input int a_repeat, input int a_skip, input int a_even, input int a_odd);
    bit au4s [AU4_COUNT];
    foreach (au4s[a]) au4s[a] = 1'b1;
    au4_counts_case(au4s, "", 1'b0);
    fork
      repeated_phase_case(a_repeat);
      skipped_v3_case(a_skip);
      decrement_v3_case(a_even);
      decrement_v3_case(a_odd);
    join
  endtask

  // Waits for a VC-4 of phase 3 and plans the phases after the V1 multiframe
  // that follows it
  task automatic plan_after_phase_three(input int a, input int phases [$]);
    do wait_lane_frame(a / AU4_PER_LANE); while ((au4_tx[a].number & 3) != 3);
    if (au4_tx[a].last_v < 5 * VC4_COLUMNS) au4_phase_plan[a].push_back(0);
    foreach (phases[i]) au4_phase_plan[a].push_back(phases[i]);
  endtask

  // At one V2 every TU-12 takes an NDF from pointer 35 to a V5 in the ph-2
  // VC-4 that follows, whose H4 announces phase 2 again. Both that V5 and the
  // next one, a VC-4 later and before any V2, carry two BIP-2 errors, and
  // only the second is counted.
  task automatic repeated_phase_case(input int a);
    int lane;
    int t;
    int waiting;
    bit armed [TU12_PER_AU4];
    bit au4s [AU4_COUNT];
    lane = a / AU4_PER_LANE;
    plan_after_phase_three(a, '{1, 2, 2});
    for (int j = 0; j < n_tu12_au4; j++) begin
      t = a * TU12_PER_AU4 + j;
      armed[j] = 1'b0;
      tu12_tx[t].bip_flip_moved = 2'b11;
      tu12_command(t, ACT_NEW_DATA, 36 + j % 34, 1);
    end

    // The second V5 is armed once the first has gone
    for (int frame = 0; frame < 8; frame++) begin
      wait_lane_frame(lane);
      waiting = 0;
      for (int j = 0; j < n_tu12_au4; j++) begin
        t = a * TU12_PER_AU4 + j;
        if (!armed[j] && tu12_tx[t].bip_flip_moved == 2'b00 && tu12_tx[t].bip_flip == 2'b00) begin
          tu12_tx[t].bip_flip = 2'b11;
          armed[j] = 1'b1;
        end else if (!armed[j] || tu12_tx[t].bip_flip != 2'b00) begin
          waiting++;
        end
      end
      if (waiting == 0) break;
    end
    if (waiting > 0) fail($sformatf("repeated phase: %0d TU-12s of AU-4 %0d sent no second V5", waiting, a));
    wait_lane_frame(lane);
    #(6000.0 + LATENCY_MAX_NS);
    foreach (au4s[b]) au4s[b] = b == a;
    au4_counts_case(au4s, "repeated phase 2, second V5 after the NDF", 1'b1);
  endtask

  // The multiframe alternates phases 0 and 1. Every TU-12 takes an NDF to
  // pointer 35, whose V5 never comes, and after the hold-off a decrement to
  // 34. With no phase 2 the new pointer applies from the next VC-4, and its
  // first V5 is the last byte of the next ph-1 VC-4, after a V2. That V5
  // carries two BIP-2 errors and is not counted.
  task automatic skipped_v3_case(input int a);
    int lane;
    int t;
    int waiting;
    int step [TU12_PER_AU4];
    bit au4s [AU4_COUNT];
    lane = a / AU4_PER_LANE;
    plan_after_phase_three(a, '{1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1});
    for (int j = 0; j < n_tu12_au4; j++) begin
      t = a * TU12_PER_AU4 + j;
      step[j] = 0;
      tu12_command(t, ACT_NEW_DATA, 35, 1);
    end

    // The transmitter takes the decrement by hand, since it moves its
    // pointer only at a V3
    for (int frame = 0; frame < 16; frame++) begin
      wait_lane_frame(lane);
      waiting = 0;
      for (int j = 0; j < n_tu12_au4; j++) begin
        t = a * TU12_PER_AU4 + j;
        case (step[j])
          0: if (tu12_rx[t].ptr.pointer == 35 && tu12_rx[t].ptr.since_change == 3) begin
            tu12_command(t, ACT_WORD, int'(pointer_word(4'b0110, 35) ^ {6'b0, D_MASK}), 1);
            step[j] = 1;
          end
          1: if (tu12_rx[t].v2_code == int'(EV_TU12_DECREMENT)) begin
            tu12_command(t, ACT_WORD, int'(pointer_word(4'b0110, 34)), 1);
            step[j] = 2;
          end
          2: if (tu12_rx[t].ptr.pointer == 34) begin
            tu12_tx[t].pointer  = 34;
            tu12_tx[t].bip_flip = 2'b11;
            step[j] = 3;
          end
          3: if (tu12_tx[t].bip_flip == 2'b00) step[j] = 4;
          default: ;
        endcase
        if (step[j] < 4) waiting++;
      end
      if (waiting == 0) break;
    end
    if (waiting > 0) fail($sformatf("skipped V3: %0d TU-12s of AU-4 %0d sent no V5 at pointer 34", waiting, a));
    wait_lane_frame(lane);
    #(6000.0 + LATENCY_MAX_NS);
    foreach (au4s[b]) au4s[b] = b == a;
    au4_counts_case(au4s, "decrement without phase 2, first V5 after the NDF", 1'b1);
  endtask

  // The multiframe alternates phases 0 and 1 from the NDF to pointer 35 to
  // the end of the hold-off, so the V5 at 35 never comes. The decrement to 34
  // is then sent in a multiframe with phase 2, and its V3 carries the first
  // V5 after the NDF, which is not counted. The next V5, the last byte of the
  // next ph-1 VC-4, is counted. Both carry two BIP-2 errors.
  task automatic decrement_v3_case(input int a);
    int lane;
    int t;
    int waiting;
    int early;
    int misplaced;
    int step [TU12_PER_AU4];
    bit au4s [AU4_COUNT];
    lane = a / AU4_PER_LANE;
    plan_after_phase_three(a, '{1, 0, 1, 0, 1, 0, 1, 0, 1, 2});
    for (int j = 0; j < n_tu12_au4; j++) begin
      t = a * TU12_PER_AU4 + j;
      step[j] = 0;
      tu12_tx[t].bip_flip_moved = 2'b11;
      tu12_command(t, ACT_NEW_DATA, 35, 1);
    end

    // The decrement goes out in the multiframe after the hold-off
    early     = 0;
    misplaced = 0;
    for (int frame = 0; frame < 20; frame++) begin
      wait_lane_frame(lane);
      waiting = 0;
      for (int j = 0; j < n_tu12_au4; j++) begin
        t = a * TU12_PER_AU4 + j;
        case (step[j])
          0: if (tu12_rx[t].ptr.pointer == 35 && tu12_rx[t].ptr.since_change == 3) begin
            if (tu12_rx[t].bip_valid) early++;
            tu12_command(t, ACT_DECREMENT, 0, 1);
            step[j] = 1;
          end
          1: if (tu12_rx[t].ptr.pointer == 34) begin
            if (!(au4_rx[a].phase_known && au4_rx[a].phase == 2 && tu12_rx[t].bip_valid && tu12_tx[t].bip_flip == 2'b00)) misplaced++;
            tu12_tx[t].bip_flip = 2'b11;
            step[j] = 2;
          end
          2: if (tu12_tx[t].bip_flip == 2'b00) step[j] = 3;
          default: ;
        endcase
        if (step[j] < 3) waiting++;
      end
      if (waiting == 0) break;
    end
    if (early > 0) fail($sformatf("decrement in V3: %0d TU-12s of AU-4 %0d took a V5 before the decrement", early, a));
    if (misplaced > 0) fail($sformatf("decrement in V3: %0d TU-12s of AU-4 %0d took their first V5 elsewhere than in V3", misplaced, a));
    if (waiting > 0) fail($sformatf("decrement in V3: %0d TU-12s of AU-4 %0d sent no second V5 at pointer 34", waiting, a));
    wait_lane_frame(lane);
    #(6000.0 + LATENCY_MAX_NS);
    foreach (au4s[b]) au4s[b] = b == a;
    au4_counts_case(au4s, $sformatf("decrement carrying the V5 in V3 on AU-4 %0d, second V5 after the NDF", a), 1'b1);
  endtask

  // The AU-4s of lane_lop take nine invalid pointers and those of lane_ais
  // four frames of AIS, so that both lanes are out of NORMAL together. The
  // counts are read then, and after the return no BIP-2 error is sent.
  task automatic return_case(input int lane_ais, input int lane_lop);
    bit au4s [AU4_COUNT];
    int out_frame [LANES];
    int count;
    int waiting;
    count = 0;
    foreach (au4s[a]) begin
      au4s[a] = a / AU4_PER_LANE == lane_ais || a / AU4_PER_LANE == lane_lop;
      if (au4s[a]) count++;
    end
    // NDF bits 0000, since INVALID_WORD reads as a justification of some pointers
    for (int s = 0; s < n_au4_lane; s++) au4_command(lane_lop * AU4_PER_LANE + s, ACT_WORD, int'(16'h03FF), 9);
    wait_frames(5);
    for (int s = 0; s < n_au4_lane; s++) au4_command(lane_ais * AU4_PER_LANE + s, ACT_AIS, 0, 4);

    // Read while all are out
    for (int frame = 0; frame < 8; frame++) begin
      wait_frames(1);
      waiting = 0;
      foreach (au4s[a]) if (au4s[a] && au4_rx[a].ptr.state == PTR_NORMAL) waiting++;
      if (waiting == 0) break;
    end
    if (waiting > 0) fail($sformatf("return: %0d of %0d AU-4s never left NORMAL", waiting, count));
    wait_frames(1);
    au4_counts_case(au4s, "", 1'b0);
    foreach (out_frame[lane]) out_frame[lane] = rx_frame[lane];

    // The first V5 of every TU-12 after the return
    for (int frame = 0; frame < 12; frame++) begin
      wait_frames(1);
      waiting = 0;
      foreach (au4s[a]) begin
        if (!au4s[a]) continue;
        for (int j = 0; j < n_tu12_au4; j++) begin
          waiting += int'(tu12_v5_frame[a * TU12_PER_AU4 + j] <= out_frame[a / AU4_PER_LANE]);
        end
      end
      if (waiting == 0) break;
    end
    if (waiting > 0) fail($sformatf("return: %0d TU-12s took no V5 after their AU-4 returned", waiting));
    wait_frames(1);
    #(6000.0 + LATENCY_MAX_NS);
    au4_counts_case(au4s, "return from AIS and LOP, first V5s", 1'b1);
  endtask

  // ==========================================================================
  // First V5 after a change in NORMAL
  // ==========================================================================

  // One AU-4 of lane_write has its AU4_STATE written back unchanged and AU-4
  // a_ndf takes a new data flag for its own pointer. Both stay in NORMAL, and
  // in each the first V5 of every TU-12 after the change and the second carry
  // two BIP-2 errors. The first is never counted. The second is counted
  // unless the TU-12's first V5 lay after the change in the VC-4 of the
  // change, since no whole VC-4 of its phase has passed by then.
  task automatic change_v5_cases(input int lane_write, input int a_ndf);
    bit au4s [AU4_COUNT];
    foreach (au4s[a]) au4s[a] = a / AU4_PER_LANE == lane_write || a == a_ndf;
    au4_counts_case(au4s, "", 1'b0);
    fork
      state_write_v5_case(lane_write);
      ndf_v5_case(a_ndf);
    join
  endtask

  // Arms the second V5 of each TU-12 of the AU-4 once its first errored V5
  // has gone, and holds the counts to the model after the last
  task automatic second_v5_case(input int a, input string label);
    int lane;
    int t;
    int waiting;
    bit armed [TU12_PER_AU4];
    bit au4s [AU4_COUNT];
    lane = a / AU4_PER_LANE;
    foreach (armed[j]) armed[j] = 1'b0;
    for (int frame = 0; frame < 12; frame++) begin
      wait_lane_frame(lane);
      waiting = 0;
      for (int j = 0; j < n_tu12_au4; j++) begin
        t = a * TU12_PER_AU4 + j;
        if (tu12_tx[t].bip_flip != 2'b00 || tu12_tx[t].bip_flip_moved != 2'b00) begin
          waiting++;
        end else if (!armed[j]) begin
          tu12_tx[t].bip_flip = 2'b11;
          armed[j] = 1'b1;
          waiting++;
        end
      end
      if (waiting == 0) break;
    end
    if (waiting > 0) fail($sformatf("%s: %0d TU-12s of AU-4 %0d sent no second errored V5", label, waiting, a));
    wait_lane_frame(lane);
    #(6000.0 + LATENCY_MAX_NS);
    foreach (au4s[b]) au4s[b] = b == a;
    au4_counts_case(au4s, label, 1'b1);
  endtask

  // The write is made 1.5 us before a frame end of the lane, and every V5 of
  // the AU-4 in that frame lies at least the longest pipeline delay and 2 us
  // before its end, so the design sees them all ahead of the write and the
  // model takes the write before the next frame. V5 places repeat every
  // multiframe. The AU-4's J1 falls in the first rows of the next frame, so
  // that the read and the write fall in one VC-4 and the phase stands. The
  // V5s of the next frame ahead of that J1 lie in the VC-4 of the write,
  // after it, and the model leaves them and the next V5 of their TU-12s
  // unchecked.
  task automatic state_write_v5_case(input int lane);
    string       label;
    logic [31:0] value;
    int          a;
    int          t;
    int          chosen;
    int          frame_now;
    int          last_word;
    int          chosen_word;
    real         end_ns;
    real         write_ns;
    real         best_ns;
    int          candidates;
    label = "AU4_STATE written back in NORMAL, first and second V5 after it";
    wait_lane_frame(lane);
    frame_now = tx_frame_number[lane] - 1;
    chosen     = -1;
    candidates = 0;
    best_ns    = 0.0;
    for (int ahead = 0; ahead < 4 && chosen < 0; ahead++) begin
      end_ns = frame_start_ns[lane][frame_now] + real'((ahead + 1) * WORDS_PER_FRAME) * lane_period_ns[lane];
      if (end_ns - 1500.0 < $realtime + 1000.0) continue;
      for (int s = 0; s < n_au4_lane && chosen < 0; s++) begin
        a = lane * AU4_PER_LANE + s;
        if (au4_rx[a].ptr.state != PTR_NORMAL || !au4_rx[a].phase_known || au4_rx[a].ptr.pointer < 522) continue;
        if (ahead == 0) candidates++;
        last_word = 0;
        for (int j = 0; j < n_tu12_au4; j++) begin
          t = a * TU12_PER_AU4 + j;
          if (tu12_v5_frame[t] < 0 || frame_now - tu12_v5_frame[t] >= 4) last_word = WORDS_PER_FRAME;
          else if ((frame_now + ahead - tu12_v5_frame[t]) % 4 == 0 && tu12_v5_word[t] > last_word) last_word = tu12_v5_word[t];
        end
        if (real'(WORDS_PER_FRAME - last_word) * lane_period_ns[lane] > best_ns) best_ns = real'(WORDS_PER_FRAME - last_word) * lane_period_ns[lane];
        if (real'(WORDS_PER_FRAME - last_word) * lane_period_ns[lane] > LATENCY_MAX_NS + 2000.0) begin
          chosen      = a;
          chosen_word = last_word;
          write_ns    = end_ns - 1500.0;
        end
      end
    end
    if (chosen < 0) begin
      fail($sformatf("%s: no AU-4 of lane %0d leaves room for the write before a frame end (%0d in NORMAL with J1 late, most room %0.1f us)",
                     label, lane, candidates, best_ns / 1000.0));
      return;
    end
    a = chosen;

    #(write_ns - $realtime);
    reg_read_word(16'h0200 + 16'(a), value);
    if (int'(value[9:0]) != au4_rx[a].ptr.pointer || value[11:10] != PTR_NORMAL || value[14] !== 1'b1) begin
      fail($sformatf("%s: AU4_STATE %0d reads 0x%08h, expected pointer %0d in NORMAL, phase known",
                     label, a, value, au4_rx[a].ptr.pointer));
    end
    reg_write_word(16'h0200 + 16'(a), value);
    if ($realtime > end_ns - 4.0 * lane_period_ns[lane]) fail($sformatf("%s: write to AU-4 %0d acknowledged after the frame end", label, a));
    au4_state_write(a, PTR_NORMAL, int'(value[9:0]));
    for (int j = 0; j < n_tu12_au4; j++) begin
      t = a * TU12_PER_AU4 + j;
      if (tu12_tx[t].bip_flip != 2'b00) fail($sformatf("%s: TU-12 %0d had an errored V5 pending", label, t));
      tu12_tx[t].bip_flip = 2'b11;
    end
    note($sformatf("%s: AU-4 %0d written %0.1f us before a frame end, its last V5 %0.1f us before it", label, a,
                   (end_ns - $realtime) / 1000.0, real'(WORDS_PER_FRAME - chosen_word) * lane_period_ns[lane] / 1000.0));
    second_v5_case(a, label);
  endtask

  // The transmitter inverts the BIP-2 of the first V5 of each TU-12 that it
  // sends after the pointer bytes of the new data flag. The flag falls in
  // mid VC-4, so the TU-12s whose V5 follows it in that VC-4 have both errored
  // V5s unchecked. The lanes are loose since the break case, so the record is
  // taken from all records seen rather than from the matched ones.
  task automatic ndf_v5_case(input int a);
    int records;
    records = record_count[(KEY_AU4 + a) * 64 + int'(EV_AU4_NEW_DATA)];
    for (int j = 0; j < n_tu12_au4; j++) tu12_tx[a * TU12_PER_AU4 + j].bip_flip_moved = 2'b11;
    au4_command(a, ACT_NEW_DATA, au4_tx[a].pointer, 1);
    second_v5_case(a, "AU-4 NDF in NORMAL, first and second V5 after it");
    if (record_count[(KEY_AU4 + a) * 64 + int'(EV_AU4_NEW_DATA)] != records + 1 ||
        record_info[KEY_AU4 + a] != au4_rx[a].ptr.pointer) begin
      fail($sformatf("AU-4 %0d: no NEW_DATA for its own pointer in NORMAL", a));
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  task automatic run_test(input string name);
    case (name)
      "workload":     run_workload();
      "resets":       run_resets();
      "collisions":   run_collisions();
      "ready":        run_ready();
      "burst":        run_burst(1);
      "burst_offset": run_burst(2);
      "latency":      run_latency();
      default: fail($sformatf("no run named %s", name));
    endcase
  endtask

  real watchdog_ns;

  initial begin
    errors = 0;
    warnings = 0;
    core_cycle = 0;
    event_ready_mode = 0;
    demap_ready_mode = 0;
    latency_min_ns = 1.0e12;
    latency_max_ns = 0.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    note($sformatf("run %s, core_clk period %0.3f ns", test_name, core_period_ns));
    plan_pointers(0);
    run_test(test_name);
    finish_run();
  end

  initial begin
    watchdog_ns = 48.0 * FRAME_NS;
    void'($value$plusargs("watchdog_us=%f", watchdog_ns));
    #(watchdog_ns);
    $display("ERROR %0.1f ns: watchdog expired", $realtime);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
