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

  initial begin
    mgmt_clk = 1'b0;
    #1.1;
    forever #2.5 mgmt_clk = ~mgmt_clk;
  end

  // Each lane clock steps on whole picoseconds and carries the remainder, so
  // an offset of a few ppm keeps its exact mean period.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_clock
    initial begin
      longint edge_fs;
      longint now_ps;
      longint next_ps;
      rx_clk[lane] = 1'b0;
      now_ps  = longint'(lane_phase_ns[lane] * 1000.0);
      edge_fs = now_ps * 1000;
      #(lane_phase_ns[lane]);
      forever begin
        edge_fs += longint'(lane_period_ns[lane] * 500000.0);
        next_ps  = (edge_fs + 500) / 1000;
        #((next_ps - now_ps) / 1000.0);
        now_ps = next_ps;
        rx_clk[lane] = ~rx_clk[lane];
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

  function automatic void lane_frame_start(int lane);
    int a;
    if (acquire_request[lane]) begin
      acquire_request[lane] = 1'b0;
      acquire_frame[lane]   = tx_frame_number[lane];
      for (int s = 0; s < n_au4_lane; s++) begin
        a = lane * AU4_PER_LANE + s;
        au4_command_action[a] = ACT_NEW_DATA;
        au4_command_value[a]  = au4_plan_pointer[a];
        au4_command_count[a]  = 1;
      end
      rx_enabled[lane] = 1'b1;
    end
    tx_build_frame(lane);
    rx_process_frame(lane, $realtime + lane_period_ns[lane] * (lane_shift[lane] > 0 ? 2.0 : 1.0),
                     lane_period_ns[lane]);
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
  real lane_latency_ns [LANES];
  real au4_latency [AU4_COUNT];

  // Events of a disturbed lane, or in the cycles around a core reset, are
  // taken when they match and tolerated otherwise
  real tolerate_until_ns;

  function automatic bit tolerated(int lane);
    return $realtime >= loose_after_ns[lane] || $realtime < tolerate_until_ns;
  endfunction

  function automatic void take_pointer_event(seen_event_t e);
    int key;
    expected_event_t x;
    bit found;
    key = (e.tu12 == 63) ? KEY_AU4 + e.lane * AU4_PER_LANE + e.au4
                         : (e.lane * AU4_PER_LANE + e.au4) * TU12_PER_AU4 + e.tu12;
    pointer_events_seen++;
    found = 1'b0;
    while (expected_events[key].size() > 0) begin
      x = expected_events[key].pop_front();
      if (x.code == e.code && x.info == e.info) begin
        found = 1'b1;
        break;
      end
      if (tolerated(e.lane)) begin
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
      if (!tolerated(e.lane)) fail($sformatf("unexpected event %s", event_text(e)));
      return;
    end
    check_stamp(e, x);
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
    if (e.code >= 1 && e.code <= 9) begin
      if (e.au4 != 0 || e.tu12 != 63 || e.info != 0) fail($sformatf("lane event fields %s", event_text(e)));
      line_log.push_back(e);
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
    wait (acquire_request == 4'b0000);
  endtask

  // Waits for the given number of frame starts of lane 0
  task automatic wait_frames(input int count);
    int target;
    target = tx_frame_number[0] + count;
    wait (tx_frame_number[0] >= target);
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
    wait_frames(3);
    check_au4_states(4'hF);
    wait_frames(4);
    check_all_counters(1'b0);
  endtask

  // ==========================================================================
  // Run: traffic
  // ==========================================================================

  task automatic run_traffic();
    real acquired_ns;
    int  t_increment;
    int  t_decrement;
    lane_shift = '{0, 5, 8, 13};
    bring_up(0.0, 1210.0, 2530.0, 3790.0);
    settle(8, acquired_ns);

    // Line bit errors, V5 and B3 errors, and one of each justification
    for (int i = 0; i < n_b2 + n_b2; i++) begin
      inject_line_error(i % 2 == 0 ? 0 : 2, 4 * WORDS_PER_ROW + 300 + 2311 * i, 16'h0001 << (i * 3));
    end
    tu12_tx[tu12_number(1, 2, 7)].bip_flip = 2'b11;
    tu12_tx[tu12_number(3, 9, 40)].bip_flip = 2'b01;
    tu12_tx[tu12_number(2, 4, 12)].rei = 1'b1;
    au4_tx[37].b3_flip = 8'h83;
    au4_command(5, ACT_INCREMENT, 0, 1);
    au4_command(22, ACT_DECREMENT, 0, 1);
    au4_command(47, ACT_DECREMENT, 0, 1);
    au4_command(60, ACT_INCREMENT, 0, 1);
    t_increment = channel_tu12[0];
    t_decrement = channel_tu12[1];
    tu12_command(t_increment, ACT_INCREMENT, 0, 1);
    tu12_command(t_decrement, ACT_DECREMENT, 0, 1);
    tu12_command(tu12_number(2, 11, 50), ACT_INCREMENT, 0, 1);
    tu12_command(tu12_number(3, 0, 0), ACT_DECREMENT, 0, 1);
    wait_frames(6);

    check_all_counters(1'b1);
    check_au4_states(4'hF);
    for (int lane = 0; lane < n_lanes; lane++) check_lane_status(lane, 5'b01011);
    if (line_events_any(-1, acquired_ns, $realtime) != 0) begin
      fail("line events after acquisition");
      report_line_events(acquired_ns);
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    real    acquired_ns;
    real    window_start_ns;
    real    window_ns;
    longint taken_start [LANES];
    longint taken;
    int     occupancy_min;
    int     occupancy_max;
    int     deskew_peak;
    int     overflow_words;
    logic [31:0] value;
    real ppm [LANES];
    ppm = '{100.0, 35.0, -45.0, -100.0};
    for (int lane = 0; lane < n_lanes; lane++) lane_period_ns[lane] = NOMINAL_WORD_NS / (1.0 + ppm[lane] * 1.0e-6);
    bring_up(0.0, 2100.0, 700.0, 4400.0);
    settle(16, acquired_ns);

    // Sustained window with justifications spread over the AU-4s and TU-12s
    for (int lane = 0; lane < n_lanes; lane++) reg_read_word(16'h0014 + 16'(lane), value);
    window_start_ns = $realtime;
    for (int lane = 0; lane < n_lanes; lane++) taken_start[lane] = lane_words_taken[lane];
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < n_au4 / 8; i++) begin
        au4_command(8 * i + round, (i + round) % 2 == 0 ? ACT_INCREMENT : ACT_DECREMENT, 0, 1);
      end
      // TU-12s are still inside their hold-off, so they move by new data flags
      for (int t = round; t < n_tu12; t += 11) begin
        tu12_command(t, ACT_NEW_DATA, wrap(tu12_plan_pointer[t] + 3 * round + 1, TU12_RANGE), 1);
      end
      wait_frames(2);
    end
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

    check_all_counters(1'b1);
    check_au4_states(4'hF);
    if (line_events_any(-1, acquired_ns, $realtime) != 0) begin
      fail("line events after acquisition");
      report_line_events(acquired_ns);
    end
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

  // Reads a counter register and takes its window out of the model unchecked
  task automatic clear_counter(input logic [15:0] addr, input int id);
    logic [31:0] value;
    int low;
    int high;
    reg_read_word(addr, value);
    count_window(id, reg_request_ns - LATENCY_MAX_NS, reg_ack_ns, low, high);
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

  task automatic run_resets();
    logic [31:0] value;
    bit          aborted;
    real         since_ns;
    real         fall_ns;
    real         seen_ns;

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

    // Traffic up to TU-12 acquisition
    since_ns = $realtime;
    start_lanes(0.0, 900.0, 1800.0, 2700.0);
    wait_aligned(4'hF, since_ns, 6.0 * FRAME_NS);
    enable_spread_channels(8);
    acquire(4'hF);
    wait_frames(3);
    check_au4_states(4'hF);
    for (int n = 0; n < n_b2 + n_b2; n++) clear_counter(16'h0100 + 16'(n), CNT_LANE + n);

    // rx reset of lane 0 alone, with an access in the first cycle after it
    @(negedge rx_clk[0]);
    fall_ns = $realtime;
    loose_after_ns[0] = fall_ns - 30.0;
    rx_rst_n[0] = 1'b0;
    repeat (6) @(posedge rx_clk[0]);
    @(negedge rx_clk[0]);
    rx_rst_n[0] = 1'b1;
    repeat (2) @(posedge rx_clk[0]);
    reg_expect(16'h0010, 32'h0000_0001, 32'h0000_0009);
    wait_line_event(int'(EV_LOCK_RESTORED), 0, fall_ns, 2000.0, seen_ns);
    check_lane_failure(0, fall_ns);

    // mgmt reset alone in traffic
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b0;
    repeat (4) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    repeat (2) @(posedge mgmt_clk);
    reg_expect(16'h0002, 32'h5A5A_0F0F, 32'hFFFF_FFFF);
    check_au4_states(4'hE);

    // Lane 0 finds its frame and alignment again
    wait_line_event(int'(EV_DESKEW_ALIGNED), 0, fall_ns, 5.0 * FRAME_NS, seen_ns);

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
    repeat (2) @(posedge mgmt_clk);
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
    wait_frames(3);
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

    // Two AU-4s whose first 32 TU-12 entries share BIP-2 word 0 of bank 0
    // carry quiet payload with one pointer, so their parities move only at V5
    a_quiet = 0;
    for (int j = 0; j < n_tu12_au4; j++) begin
      tu12_plan_pointer[j] = 2;
      tu12_tx[j].quiet     = 1'b1;
    end
    bring_up(0.0, 600.0, 1500.0, 2100.0);
    for (int j = 0; j < n_tu12_au4; j++) begin
      tu12_tx[j].quiet   = 1'b1;
      tu12_tx[j].pointer = 2;
    end
    reg_read_word(tu12_context_address(300, 0), reset_low);
    reg_read_word(tu12_context_address(300, 1), reset_high);
    settle(4, acquired_ns);

    // Read of a counter as it increments: REI on every V5 of 63 TU-12s of AU-4 9
    for (int j = 0; j < n_tu12_au4; j++) begin
      tu12_tx[9 * TU12_PER_AU4 + j].rei        = 1'b1;
      tu12_tx[9 * TU12_PER_AU4 + j].rei_repeat = 1;
    end
    rei_total = 0;
    repeat (60) begin
      reg_read_word(16'h0349, value);
      rei_total += int'(value[15:0]);
      check_counter_field(value, CNT_REI + 9, 0, 16, "AU-4 9 REI count read during increments", 1'b1);
      #(FRAME_NS / 10.0);
    end
    note($sformatf("AU-4 9 REI counted %0d over 60 reads", rei_total));
    if (rei_total == 0) fail("no REI counted while AU-4 9 sent it");

    // BIP-2 word 0 of bank 0 holds entries 0 to 31, TU-12s 0 to 31 of AU-4 0.
    // Their V5s are at offset 2, so the word is stable from phase 1 on and a
    // read-modify-write by the port is exact except for the TU-12 that the
    // pipeline updates in the same cycle.
    wait (au4_rx[0].phase_known && au4_rx[0].phase == 2);
    reg_read_word(16'h4000, context_low);
    flipped = 0;
    reg_write_word(16'h4000, context_low ^ 32'h0000_0F0F);
    count_add(CNT_BIP2 + 0, $realtime, 6, 2);
    note("BIP-2 word 0 written with the bits of four TU-12s inverted");
    wait_frames(5);
    reg_read_word(16'h0300, value);
    check_counter_field(value, CNT_BIP2 + 0, 16, 16, "AU-4 0 BIP-2 errors after the accumulator write", 1'b1);

    // Write to a TU-12 context as its V2 goes by (a new pointer, so the V
    // byte writes too). The order is free: the entry ends as the pipeline
    // wrote it or as one of the words written here.
    t_context = tu12_number(2, 5, 20);
    reg_read_word(tu12_context_address(t_context, 0), context_low);
    tu12_command(t_context, ACT_NEW_DATA, wrap(tu12_plan_pointer[t_context] + 20, TU12_RANGE), 1);
    aim_at_event(t_context, int'(EV_TU12_NEW_DATA), 600.0);
    repeat (30) begin
      reg_write_word(tu12_context_address(t_context, 0), reset_low);
      reg_write_word(tu12_context_address(t_context, 0), context_low);
    end
    reg_read_word(tu12_context_address(t_context, 0), value);
    note($sformatf("TU-12 %0d context reads 0x%08h after the colliding writes (old 0x%08h, reset 0x%08h)",
                   t_context, value, context_low, reset_low));
    loose_after_ns[2] = $realtime;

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

    check_missing_events($realtime - 20000.0);
  endtask

  // ==========================================================================
  // Run: ready patterns and full queues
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
    event_ready_mode = 2;
    demap_ready_mode = 2;
    for (int t = 0; t < n_tu12; t++) tu12_command(t, ACT_NEW_DATA, wrap(tu12_plan_pointer[t] + 70, TU12_RANGE), 1);
    wait_frames(5);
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
  endtask

  // ==========================================================================
  // Run: all-TU-12 burst with three early lanes
  // ==========================================================================

  task automatic run_burst(input int style);
    logic [31:0] value;
    real         acquired_ns;
    int          peak;
    real         skew_ns;

    // Probe runs outside the bench change the lead of lanes 0 to 2
    skew_ns = 5950.0;
    void'($value$plusargs("burst_skew_ns=%f", skew_ns));
    allow_event_loss = 1'b1;
    plan_pointers(style);
    bring_up(0.0, 0.0, 0.0, skew_ns);
    enable_spread_channels(8);
    for (int lane = 0; lane < n_lanes; lane++) reg_read_word(16'h0014 + 16'(lane), value);
    acquire(4'hF);
    acquired_ns = $realtime;
    wait_frames(4);
    peak = 0;
    for (int lane = 0; lane < n_lanes; lane++) begin
      reg_read_word(16'h0014 + 16'(lane), value);
      $display("FIGURE deskew_depth_peak_lane%0d %0d", lane, value[25:16]);
      if (int'(value[25:16]) > peak) peak = int'(value[25:16]);
    end
    $display("FIGURE deskew_depth_peak %0d", peak);
    for (int lane = 0; lane < n_lanes; lane++) begin
      reg_read_word(16'h0010 + 16'(lane), value);
      note($sformatf("lane %0d status 0x%08h, differential delay %0d words", lane, value, value[25:16]));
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
  task automatic run_latency();
    real         acquired_ns;
    real         low;
    real         high;
    bring_up(0.0, 1000.0, 2000.0, 3000.0);
    acquire(4'hF);
    wait_frames(5);
    latency_min_ns = 1.0e12;
    latency_max_ns = 0.0;
    foreach (au4_latency[a]) au4_latency[a] = -1.0;
    latency_probe = 1'b1;
    for (int s = 0; s < 8; s += 2) au4_command(s, ACT_INCREMENT, 0, 1);
    wait_frames(1);
    for (int s = 9; s < 16; s += 2) au4_command(s, ACT_DECREMENT, 0, 1);
    au4_command(16, ACT_INCREMENT, 0, 1);
    au4_command(17, ACT_DECREMENT, 0, 1);
    wait_frames(2);
    latency_probe = 1'b0;
    low = 1.0e12;
    high = 0.0;
    for (int s = 0; s < n_au4_lane; s++) begin
      if ((s % 2 == 1 && s < 9) || (s % 2 == 0 && s >= 8)) continue;
      if (au4_latency[s] < 0.0) begin
        fail($sformatf("no latency measured for AU-4 %0d", s));
        continue;
      end
      note($sformatf("AU-4 %0d (%s byte, entry position %0d): pin to event_valid %0.2f ns",
                     s, s % 2 == 0 ? "upper" : "lower", (s / 2) % 4, au4_latency[s]));
      if (au4_latency[s] < low) low = au4_latency[s];
      if (au4_latency[s] > high) high = au4_latency[s];
    end
    note($sformatf("lane 1 AU-4 0 and 1 (one word): %0.2f and %0.2f ns", au4_latency[16], au4_latency[17]));
    $display("FIGURE event_latency_spread_ns %0.2f", high - low);
    $display("FIGURE event_latency_spread_cycles %0.1f", (high - low) / core_period_ns);
    if (au4_latency[17] - au4_latency[16] > 2.0 * core_period_ns + 0.1 ||
        au4_latency[16] - au4_latency[17] > 2.0 * core_period_ns + 0.1) begin
      fail("the two records of one word left more than one cycle apart");
    end
  endtask

  // ==========================================================================
  // Run: lock loss for ten words and rx reset alone
  // ==========================================================================

  task automatic run_lockloss();
    real acquired_ns;
    real fall_ns;
    real seen_ns;
    bring_up(0.0, 1300.0, 2600.0, 3900.0);
    enable_spread_channels(8);
    acquire(4'hF);
    wait_frames(3);
    for (int n = 0; n < n_b2 + n_b2; n++) begin
      clear_counter(16'h0100 + 16'(16 + n), CNT_LANE + 16 + n);
      clear_counter(16'h0100 + 16'(8 + n), CNT_LANE + 8 + n);
    end
    for (int s = 0; s < n_au4_lane; s++) begin
      clear_counter(16'h0300 + 16'(2 * AU4_PER_LANE + s), CNT_B3 + 2 * AU4_PER_LANE + s);
      clear_counter(16'h0300 + 16'(AU4_PER_LANE + s), CNT_B3 + AU4_PER_LANE + s);
    end

    // Lane 2 loses lock for ten words in mid-frame
    @(posedge rx_clk[2]);
    fall_ns = $realtime + lane_period_ns[2];
    loose_after_ns[2] = fall_ns - 30.0;
    lock_hold[2] = 10;
    check_lane_failure(2, fall_ns);
    wait_line_event(int'(EV_LOCK_RESTORED), 2, fall_ns, 1000.0, seen_ns);

    // rx reset of lane 1 alone
    @(negedge rx_clk[1]);
    fall_ns = $realtime;
    loose_after_ns[1] = fall_ns - 30.0;
    rx_rst_n[1] = 1'b0;
    repeat (5) @(posedge rx_clk[1]);
    @(negedge rx_clk[1]);
    rx_rst_n[1] = 1'b1;
    check_lane_failure(1, fall_ns);
    wait_line_event(int'(EV_DESKEW_ALIGNED), 2, fall_ns - 200000.0, 4.0 * FRAME_NS, seen_ns);
    wait_line_event(int'(EV_DESKEW_ALIGNED), 1, fall_ns, 4.0 * FRAME_NS, seen_ns);
  endtask

  // ==========================================================================
  // Run: AU-4 cases of the second review
  // ==========================================================================

  task automatic run_au4_cases();
    real acquired_ns;
    logic [31:0] value;
    bring_up(0.0, 500.0, 1000.0, 1500.0);
    enable_spread_channels(4);
    acquire(4'hF);
    wait_frames(3);

    // Lane 0: eight invalid pointers, each followed by a normal one, and
    // lane 1 AU-4 20: AIS and back to the old pointer
    au4_command(20, ACT_AIS, 0, 3);
    for (int i = 0; i < 8; i++) begin
      for (int s = 0; s < n_au4_lane; s++) au4_command(s, ACT_WORD, int'(INVALID_WORD), 1);
      wait_frames(2);
    end
    check_au4_states(4'hF);
    reg_read_word(16'h0354, value);
    check_counter_field(value, CNT_INC + 20, 16, 8, "AU-4 20 increments", 1'b1);

    // All 64 AU-4s enter AIS in one frame
    for (int a = 0; a < n_au4; a++) au4_command(a, ACT_AIS, 0, 3);
    wait_frames(4);
    check_au4_states(4'hF);
  endtask

  // ==========================================================================
  // Run: lanes at +100 and -100 ppm on one timebase
  // ==========================================================================

  task automatic run_timebase();
    real ppm [LANES];
    ppm = '{100.0, -100.0, 100.0, -100.0};
    for (int lane = 0; lane < n_lanes; lane++) lane_period_ns[lane] = NOMINAL_WORD_NS / (1.0 + ppm[lane] * 1.0e-6);
    bring_up(0.0, 3000.0, 1500.0, 4500.0);
    enable_spread_channels(4);
    acquire(4'hF);
    wait_frames(5);
    for (int round = 0; round < 5; round++) begin
      for (int lane = 0; lane < n_lanes; lane++) begin
        au4_command(lane * AU4_PER_LANE + round, round % 2 == 0 ? ACT_INCREMENT : ACT_DECREMENT, 0, 1);
        au4_command(lane * AU4_PER_LANE + 15 - round, round % 2 == 0 ? ACT_DECREMENT : ACT_INCREMENT, 0, 1);
      end
      wait_frames(1);
    end
    wait_frames(1);
    check_all_counters(1'b1);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  task automatic run_test(input string name);
    case (name)
      "traffic":      run_traffic();
      "workload":     run_workload();
      "resets":       run_resets();
      "collisions":   run_collisions();
      "ready":        run_ready();
      "burst":        run_burst(1);
      "burst_offset": run_burst(2);
      "latency":      run_latency();
      "lockloss":     run_lockloss();
      "au4_cases":    run_au4_cases();
      "timebase":     run_timebase();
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
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    note($sformatf("run %s, core_clk period %0.3f ns", test_name, core_period_ns));
    plan_pointers(0);
    run_test(test_name);
    finish_run();
  end

  initial begin
    watchdog_ns = 40.0 * FRAME_NS;
    void'($value$plusargs("watchdog_us=%f", watchdog_ns));
    #(watchdog_ns);
    $display("ERROR %0.1f ns: watchdog expired", $realtime);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
