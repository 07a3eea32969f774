// ============================================================================
// deskew_control.sv
// Deskew buffers, lane alignment and word issue
// ============================================================================

module deskew_control
  import ptr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       lane_enable,
  input  lane_word_t [3:0] lane_word,
  input  logic [3:0]       lane_in_frame,
  input  logic [3:0]       lane_lof,
  input  logic [3:0]       lane_lock,
  input  logic [3:0][3:0]  elastic_occupancy,
  input  logic             hold,
  output issue_word_t      issue,
  output logic [31:0]      core_time,
  output logic [3:0]       aligned_event,
  output logic [3:0]       out_of_range_event,
  output logic [3:0]       overflow_event,
  output logic [3:0]       lock_lost_event,
  output logic [3:0]       lock_restored_event,
  output logic [3:0]       lane_restart,
  input  logic             rbus_req,
  input  logic             rbus_write,
  input  logic [15:0]      rbus_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      rbus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             rbus_ack,
  output logic [31:0]      rbus_rdata
);

  localparam logic [10:0] DEPTH_FULL      = 11'd1024;
  localparam logic [10:0] DEPTH_HIGH      = 11'd1021;
  localparam logic [10:0] UNRELEASED_FAR  = 11'd935;
  localparam logic [11:0] LAG_WINDOW      = 12'd933;
  localparam logic [11:0] LEAD_COLUMN     = 12'd1227;
  localparam logic [11:0] LAST_COLUMN     = 12'd2159;
  localparam logic [3:0]  LAST_ROW        = 4'd8;
  localparam logic [13:0] RATE_STEP       = 14'd1944;
  localparam logic [13:0] RATE_WRAP       = 14'd8056;
  localparam logic [11:0] STAMP_FRACTION  = 12'd590;
  localparam logic [11:0] FRACTION_CARRY  = 12'd3506;
  localparam logic [12:0] REGISTER_BLOCK  = 13'h0002;

  typedef enum logic [2:0] {
    LANE_IDLE    = 3'd0,
    LANE_SOLO    = 3'd1,
    LANE_LEAD    = 3'd2,
    LANE_LAG     = 3'd3,
    LANE_ALIGNED = 3'd4,
    LANE_DRAIN   = 3'd5
  } lane_state_t;

  // ==========================================================================
  // Time base and nominal line rate
  // ==========================================================================

  logic [15:0] time_low;
  logic [15:0] time_high;
  logic        time_carry;
  logic        time_high_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_low   <= '0;
      time_carry <= 1'b0;
    end else begin
      time_low   <= time_low + 16'd1;
      time_carry <= (time_low == 16'hfffe);
    end
  end

  clock_gate u_time_gate (
    .clk         (clk),
    .enable      (!rst_n || time_carry),
    .test_enable (scan_en),
    .gated_clk   (time_high_clk)
  );

  // The upper half steps on a carry registered one cycle ahead
  always_ff @(posedge time_high_clk) begin
    if (!rst_n) begin
      time_high <= '0;
    end else begin
      time_high <= time_high + 16'd1;
    end
  end

  assign core_time = {time_high, time_low};

  logic [13:0] rate_accumulator;
  logic        rate_wrap;
  logic        drain_tick;

  assign rate_wrap = (rate_accumulator >= RATE_WRAP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_accumulator <= '0;
      drain_tick       <= 1'b0;
    end else begin
      rate_accumulator <= rate_wrap ? rate_accumulator - RATE_WRAP : rate_accumulator + RATE_STEP;
      drain_tick       <= rate_wrap;
    end
  end

  // ==========================================================================
  // Lane signals shared with alignment and issue
  // ==========================================================================

  lane_state_t [3:0]       lane_state;
  logic [3:0]              classify_pending;
  logic [3:0]              member;
  logic [3:0]              ready;
  logic [3:0]              grant;
  logic [3:0]              head_valid;
  logic [3:0]              head_restart;
  logic [3:0][15:0]        head_data;
  logic [3:0][3:0]         head_row;
  logic [3:0][11:0]        head_column;
  logic [3:0][31:0]        head_stamp;
  logic [3:0][10:0]        depth;
  logic [3:0][9:0]         differential_delay;
  logic [3:0]              out_of_range;
  logic [3:0][3:0]         elastic_minimum;
  logic [3:0][3:0]         elastic_maximum;
  logic [3:0][9:0]         peak_depth;
  logic [3:0]              restart_extremes;
  logic [3:0]              written_middle;
  logic [3:0]              written_end_far;
  logic [3:0]              written_end_near;
  logic [3:0]              written_start_near;

  logic                    classify_any;
  logic                    window_ok;
  logic                    group_release;
  logic                    group_empty;
  logic                    group_zero;
  logic                    group_row_start;
  logic [3:0]              group_row;
  logic [11:0]             group_column;

  assign classify_any = |classify_pending;

  // ==========================================================================
  // Group release position
  // ==========================================================================

  // Every aligned lane releases the same frame position in the same cycle.
  // The group waits while any lane classifies a new frame start, so the
  // position it reads is exact.
  always_comb begin
    group_empty = 1'b1;
    for (int l = 0; l < 4; l++) begin
      if ((lane_state[l] == LANE_ALIGNED) || (lane_state[l] == LANE_LAG)) begin
        group_empty = 1'b0;
      end
    end
  end

  assign group_zero      = (group_row == 4'd0) && (group_column == 12'd0);
  assign group_row_start = (group_column == 12'd0);
  assign group_release   = !classify_any && (|member) && (&(~member | ready));

  // A frame start is in the window when the latest aligned lane has written
  // the end of row 8 (the new lane leads) or at most 933 words of row 0
  // (the new lane lags). Write positions are used because the release
  // position stands still while a lagging lane catches up.
  always_comb begin
    logic [3:0] reference;
    for (int l = 0; l < 4; l++) begin
      reference[l] = (lane_state[l] == LANE_ALIGNED) || (lane_state[l] == LANE_LAG);
    end
    window_ok = !(|(reference & (written_middle | written_end_far))) &&
                (|(reference & (written_end_near | written_start_near)));
  end

  logic group_clk;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (!rst_n || group_release || group_empty),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      group_row    <= '0;
      group_column <= '0;
    end else if (group_release) begin
      if (group_column == LAST_COLUMN) begin
        group_column <= '0;
        group_row    <= (group_row == LAST_ROW) ? 4'd0 : group_row + 4'd1;
      end else begin
        group_column <= group_column + 12'd1;
      end
    end else begin
      group_row    <= '0;
      group_column <= '0;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_buffer

    lane_word_t  word;
    logic        lane_ok;
    lane_state_t state;

    assign word       = lane_word[lane];
    assign lane_ok    = lane_enable[lane] && lane_lock[lane] && lane_in_frame[lane];
    assign lane_state[lane] = state;

    // Write side
    logic        writing;
    logic        start;
    logic        write_word;
    logic        write_drop;
    logic        session_first;
    logic        entry_done;
    logic [9:0]  write_pointer;
    logic [63:0] pack;
    logic        frame_start_write;

    assign start             = (state == LANE_IDLE) && lane_ok && word.valid && word.frame_start;
    assign write_word        = word.valid && word.in_frame && lane_ok && (writing || start) && (depth[lane] != DEPTH_FULL);
    assign write_drop        = word.valid && lane_ok && writing && (depth[lane] == DEPTH_FULL);
    assign entry_done        = write_word && (write_pointer[1:0] == 2'd3);
    assign frame_start_write = write_word && word.frame_start;

    // Counters and pointers
    logic [10:0] unreleased;
    logic        released;
    logic [9:0]  release_pointer;
    logic [9:0]  fetch_pointer;
    logic [9:0]  frame_start_pointer;
    logic        frame_start_unreleased;
    logic        frame_start_unfetched;
    logic [11:0] catchup;
    logic [31:0] frame_stamp;
    logic        release_word;
    logic        fetch;
    logic        at_frame_start;
    logic        at_least_two;
    logic        lag_counting;
    logic        lag_done;
    logic        solo_release;
    logic        drain_release;
    logic        drained;
    logic        lane_clear;
    logic        ram_enable;
    logic        ram_write;
    logic [7:0]  ram_address;
    logic [63:0] ram_data;
    logic        read_pending;
    logic [7:0]  pending_entry;
    logic [7:0]  tag;
    logic        tag_valid;
    logic        in_pack;
    logic        in_ram;
    logic        ram_hit;
    logic        need_read;
    logic        prefetch;
    logic        read_go;
    logic [7:0]  read_entry;
    logic        frame_start_hit;
    logic [15:0] fetch_data;
    logic [1:0]  slot;

    // Both neighbours of each count are ready before the late fetch and
    // release decisions select one
    logic [10:0] depth_up;
    logic [10:0] depth_down;
    logic [10:0] unreleased_up;
    logic [10:0] unreleased_down;

    assign depth_up        = depth[lane] + 11'd1;
    assign depth_down      = depth[lane] - 11'd1;
    assign unreleased_up   = unreleased + 11'd1;
    assign unreleased_down = unreleased - 11'd1;
    assign at_least_two   = (unreleased[10:1] != 10'd0);
    assign released       = (depth[lane] != unreleased);
    assign at_frame_start = frame_start_unreleased && (release_pointer == frame_start_pointer);
    assign lag_counting   = at_frame_start || !frame_start_unreleased;
    assign lag_done       = (state == LANE_LAG) && !frame_start_unreleased && (catchup == 12'd0);
    assign drained        = (state == LANE_DRAIN) && (depth[lane] == 11'd0);

    // Release rules by lane state
    logic lane_member;
    logic lane_ready;

    assign member[lane] = lane_member;
    assign ready[lane]  = lane_ready;

    always_comb begin
      lane_member = (state == LANE_ALIGNED) || (state == LANE_LAG) ||
                    ((state == LANE_LEAD) && group_zero);
      case (state)
        LANE_ALIGNED: lane_ready = at_least_two;
        LANE_LEAD:    lane_ready = at_frame_start && at_least_two;
        default:      lane_ready = 1'b0;
      endcase
      case (state)
        LANE_SOLO: solo_release = at_least_two;
        LANE_LEAD: solo_release = at_least_two && !at_frame_start;
        LANE_LAG:  solo_release = at_least_two && (!lag_counting || (catchup != 12'd0));
        default:   solo_release = 1'b0;
      endcase
    end

    assign drain_release = (state == LANE_DRAIN) && drain_tick && (unreleased != 11'd0);
    assign release_word  = !classify_any &&
                           (solo_release || drain_release || (member[lane] && group_release));
    assign lane_clear    = !rst_n || !lane_enable[lane] || drained;

    always_ff @(posedge clk) begin
      if (lane_clear) begin
        writing                <= 1'b0;
        session_first          <= 1'b0;
        frame_start_unreleased <= 1'b0;
        frame_start_unfetched  <= 1'b0;
        classify_pending[lane] <= 1'b0;
      end else begin
        if (start) begin
          writing <= 1'b1;
        end else if (!lane_ok || write_drop) begin
          writing <= 1'b0;
        end

        // A session starts after every break in the lane's words
        if (start) begin
          session_first <= 1'b1;
        end else if (fetch) begin
          session_first <= 1'b0;
        end

        if (frame_start_write) begin
          frame_start_unreleased <= 1'b1;
          frame_start_unfetched  <= 1'b1;
        end else begin
          if (release_word && at_frame_start) begin
            frame_start_unreleased <= 1'b0;
          end
          if (fetch && frame_start_hit) begin
            frame_start_unfetched <= 1'b0;
          end
        end

        classify_pending[lane] <= frame_start_write && (state != LANE_ALIGNED);
      end
    end

    // Pointers and counts
    logic write_clk;
    logic release_clk;
    logic fetch_clk;
    logic depth_clk;
    logic unreleased_clk;
    logic frame_start_clk;
    logic stamp_clk;

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (lane_clear || write_word),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    clock_gate u_release_gate (
      .clk         (clk),
      .enable      (lane_clear || release_word),
      .test_enable (scan_en),
      .gated_clk   (release_clk)
    );

    clock_gate u_fetch_gate (
      .clk         (clk),
      .enable      (lane_clear || fetch),
      .test_enable (scan_en),
      .gated_clk   (fetch_clk)
    );

    clock_gate u_depth_gate (
      .clk         (clk),
      .enable      (lane_clear || (write_word != fetch)),
      .test_enable (scan_en),
      .gated_clk   (depth_clk)
    );

    clock_gate u_unreleased_gate (
      .clk         (clk),
      .enable      (lane_clear || (write_word != release_word)),
      .test_enable (scan_en),
      .gated_clk   (unreleased_clk)
    );

    clock_gate u_frame_start_gate (
      .clk         (clk),
      .enable      (frame_start_write && !lane_clear),
      .test_enable (scan_en),
      .gated_clk   (frame_start_clk)
    );

    clock_gate u_stamp_gate (
      .clk         (clk),
      .enable      (frame_start_write),
      .test_enable (scan_en),
      .gated_clk   (stamp_clk)
    );

    always_ff @(posedge write_clk) begin
      if (lane_clear) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + 10'd1;
      end
    end

    always_ff @(posedge release_clk) begin
      if (lane_clear) begin
        release_pointer <= '0;
      end else begin
        release_pointer <= release_pointer + 10'd1;
      end
    end

    always_ff @(posedge fetch_clk) begin
      if (lane_clear) begin
        fetch_pointer <= '0;
      end else begin
        fetch_pointer <= fetch_pointer + 10'd1;
      end
    end

    always_ff @(posedge depth_clk) begin
      if (lane_clear) begin
        depth[lane] <= '0;
      end else if (write_word) begin
        depth[lane] <= depth_up;
      end else begin
        depth[lane] <= depth_down;
      end
    end

    always_ff @(posedge unreleased_clk) begin
      if (lane_clear) begin
        unreleased <= '0;
      end else if (write_word) begin
        unreleased <= unreleased_up;
      end else begin
        unreleased <= unreleased_down;
      end
    end

    always_ff @(posedge frame_start_clk) begin
      frame_start_pointer <= write_pointer;
    end

    always_ff @(posedge stamp_clk) begin
      frame_stamp <= core_time;
    end

    // Pack four words per entry
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_pack
      logic pack_clk;

      clock_gate u_pack_gate (
        .clk         (clk),
        .enable      (write_word && (write_pointer[1:0] == 2'(quarter))),
        .test_enable (scan_en),
        .gated_clk   (pack_clk)
      );

      always_ff @(posedge pack_clk) begin
        pack[16*quarter +: 16] <= word.data;
      end
    end

    // Where the last written word lies, for the alignment window
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written_middle[lane]     <= 1'b0;
        written_end_far[lane]    <= 1'b0;
        written_end_near[lane]   <= 1'b0;
        written_start_near[lane] <= 1'b0;
      end else if (write_word) begin
        written_middle[lane]     <= (word.row != 4'd0) && (word.row != LAST_ROW);
        written_end_far[lane]    <= (word.row == LAST_ROW) && (word.column < LEAD_COLUMN);
        written_end_near[lane]   <= (word.row == LAST_ROW) && (word.column >= LEAD_COLUMN);
        written_start_near[lane] <= (word.row == 4'd0) && (word.column <= LAG_WINDOW);
      end
    end

    // Lane state and events
    logic lane_aligned_event;
    logic lane_range_event;
    logic lane_overflow_event;
    logic near_full;
    logic far_ahead;

    assign near_full = (depth[lane] >= DEPTH_HIGH);
    assign far_ahead = (unreleased > UNRELEASED_FAR);

    always_ff @(posedge clk) begin
      if (!rst_n || !lane_enable[lane]) begin
        state               <= LANE_IDLE;
        out_of_range[lane]  <= 1'b0;
        lane_aligned_event  <= 1'b0;
        lane_range_event    <= 1'b0;
        lane_overflow_event <= 1'b0;
      end else begin
        lane_aligned_event  <= 1'b0;
        lane_range_event    <= 1'b0;
        lane_overflow_event <= write_drop;

        if (writing && (!lane_ok || write_drop)) begin
          state <= LANE_DRAIN;
        end else begin
          case (state)
            LANE_IDLE: begin
              out_of_range[lane] <= 1'b0;
              if (start) begin
                state <= LANE_SOLO;
              end
            end
            LANE_DRAIN: begin
              if (drained) begin
                state <= LANE_IDLE;
              end
            end
            default: begin
              if (classify_pending[lane]) begin
                if (group_empty) begin
                  state <= LANE_LEAD;
                end else if (window_ok && (group_zero || (group_row == LAST_ROW))) begin
                  state <= LANE_LEAD;
                end else if (window_ok && (group_row == 4'd0)) begin
                  state <= LANE_LAG;
                end else begin
                  state              <= LANE_SOLO;
                  out_of_range[lane] <= 1'b1;
                  lane_range_event   <= !out_of_range[lane];
                end
              end else if (near_full && (state != LANE_SOLO)) begin
                state               <= LANE_SOLO;
                lane_overflow_event <= 1'b1;
              end else if ((state == LANE_ALIGNED) && group_release && group_row_start && far_ahead) begin
                state              <= LANE_SOLO;
                out_of_range[lane] <= 1'b1;
                lane_range_event   <= !out_of_range[lane];
              end else if ((state == LANE_LEAD) && member[lane] && group_release) begin
                state              <= LANE_ALIGNED;
                out_of_range[lane] <= 1'b0;
                lane_aligned_event <= 1'b1;
              end else if (lag_done) begin
                state              <= LANE_ALIGNED;
                out_of_range[lane] <= 1'b0;
                lane_aligned_event <= 1'b1;
              end
            end
          endcase
        end
      end
    end

    assign aligned_event[lane]      = lane_aligned_event;
    assign out_of_range_event[lane] = lane_range_event;
    assign overflow_event[lane]     = lane_overflow_event;

    // Words that a lagging lane releases alone. The join is the state
    // machine's own branch into LANE_LAG, taken apart from it so that the
    // count has its own clock.
    logic lag_join;
    logic lag_step;
    logic catchup_clk;

    assign lag_join = classify_pending[lane] && !(writing && (!lane_ok || write_drop)) &&
                      (state != LANE_IDLE) && (state != LANE_DRAIN) && !group_empty &&
                      window_ok && (group_row == 4'd0) && !group_zero;
    assign lag_step = release_word && (state == LANE_LAG) && lag_counting;

    clock_gate u_catchup_gate (
      .clk         (clk),
      .enable      (!rst_n || !lane_enable[lane] || lag_join || lag_step),
      .test_enable (scan_en),
      .gated_clk   (catchup_clk)
    );

    always_ff @(posedge catchup_clk) begin
      if (!rst_n || !lane_enable[lane]) begin
        catchup <= '0;
      end else if (lag_join) begin
        catchup <= group_column;
      end else begin
        catchup <= catchup - 12'd1;
      end
    end

    // Differential delay, taken at the start of every row
    logic delay_clk;

    clock_gate u_delay_gate (
      .clk         (clk),
      .enable      (!rst_n || (state != LANE_ALIGNED) || (group_release && group_row_start)),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      if (!rst_n || (state != LANE_ALIGNED)) begin
        differential_delay[lane] <= '0;
      end else begin
        differential_delay[lane] <= unreleased[9:0] - 10'd2;
      end
    end

    // Read side: SRAM entry cache and head word

    assign slot            = fetch_pointer[1:0];
    assign in_pack         = (depth[lane][10:3] == 8'd0) && (depth[lane][2:0] <= 3'd4);
    assign in_ram          = !in_pack;
    assign ram_hit         = tag_valid && (tag == fetch_pointer[9:2]);
    assign frame_start_hit = frame_start_unfetched && (fetch_pointer == frame_start_pointer);
    assign fetch           = (!head_valid[lane] || grant[lane]) && released &&
                             (in_pack || ram_hit);
    logic [63:0] fetch_entry;

    assign fetch_entry = in_pack ? pack : ram_data;

    always_comb begin
      case (slot)
        2'd0:    fetch_data = fetch_entry[15:0];
        2'd1:    fetch_data = fetch_entry[31:16];
        2'd2:    fetch_data = fetch_entry[47:32];
        default: fetch_data = fetch_entry[63:48];
      endcase
    end

    // A read fetches the entry at the fetch pointer, or the next one while
    // the last word of the current entry leaves the cache.
    assign need_read  = in_ram && !ram_hit && !read_pending;
    assign prefetch   = fetch && in_ram && (slot == 2'd3) && (depth[lane] >= 11'd6) && !read_pending;
    assign read_entry = need_read ? fetch_pointer[9:2] : fetch_pointer[9:2] + 8'd1;
    assign read_go    = (need_read || prefetch) && !entry_done;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ram_enable <= 1'b0;
        ram_write  <= 1'b0;
      end else begin
        ram_enable <= entry_done || read_go;
        ram_write  <= entry_done;
      end
    end

    logic address_clk;
    logic pending_clk;
    logic tag_clk;

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (entry_done || read_go),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (read_go),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (read_pending && !lane_clear),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge address_clk) begin
      if (entry_done) begin
        ram_address <= write_pointer[9:2];
      end else begin
        ram_address <= read_entry;
      end
    end

    // read_go already excludes a cycle with entry_done
    always_ff @(posedge pending_clk) begin
      pending_entry <= read_entry;
    end

    always_ff @(posedge clk) begin
      if (lane_clear) begin
        read_pending <= 1'b0;
        tag_valid    <= 1'b0;
      end else begin
        read_pending <= read_go;
        if (read_pending) begin
          tag_valid <= 1'b1;
        end
        if (entry_done && (tag == write_pointer[9:2])) begin
          tag_valid <= 1'b0;
        end
      end
    end

    always_ff @(posedge tag_clk) begin
      tag <= pending_entry;
    end

    sram_deskew u_sram (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (pack),
      .read_data  (ram_data)
    );

    // Head word with its position and stamp
    logic [11:0] head_fraction;
    logic        fraction_carry;
    logic [31:0] stamp_plus_five;
    logic [31:0] stamp_plus_six;

    // 21070 / 4096 = 5 + 590 / 4096: the fraction carries at 3506 and up
    assign fraction_carry  = (head_fraction >= FRACTION_CARRY);
    assign stamp_plus_five = head_stamp[lane] + 32'd5;
    assign stamp_plus_six  = head_stamp[lane] + 32'd6;

    always_ff @(posedge clk) begin
      if (!rst_n || !lane_enable[lane]) begin
        head_valid[lane] <= 1'b0;
      end else if (fetch) begin
        head_valid[lane] <= 1'b1;
      end else if (grant[lane]) begin
        head_valid[lane] <= 1'b0;
      end
    end

    logic head_clk;

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (fetch),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_data[lane]    <= fetch_data;
      head_restart[lane] <= session_first;
      if (frame_start_hit) begin
        head_row[lane]    <= '0;
        head_column[lane] <= '0;
        head_stamp[lane]  <= frame_stamp;
        head_fraction     <= '0;
      end else begin
        if (head_column[lane] == LAST_COLUMN) begin
          head_column[lane] <= '0;
          head_row[lane]    <= (head_row[lane] == LAST_ROW) ? 4'd0 : head_row[lane] + 4'd1;
        end else begin
          head_column[lane] <= head_column[lane] + 12'd1;
        end
        head_stamp[lane] <= fraction_carry ? stamp_plus_six : stamp_plus_five;
        head_fraction    <= head_fraction + STAMP_FRACTION;
      end
    end

    // Status extremes, restarted by a read of LANE_OCCUPANCY
    logic [3:0] occupancy_now;
    logic       elastic_seen;
    logic [9:0] depth_now;

    assign occupancy_now = elastic_occupancy[lane];
    assign depth_now     = depth[lane][10] ? 10'h3ff : depth[lane][9:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        elastic_seen          <= 1'b0;
        elastic_minimum[lane] <= '0;
        elastic_maximum[lane] <= '0;
      end else begin
        if (restart_extremes[lane] || (!elastic_seen && (occupancy_now != 4'd0))) begin
          elastic_seen          <= (occupancy_now != 4'd0);
          elastic_minimum[lane] <= occupancy_now;
          elastic_maximum[lane] <= occupancy_now;
        end else if (occupancy_now != 4'd0) begin
          if (occupancy_now < elastic_minimum[lane]) begin
            elastic_minimum[lane] <= occupancy_now;
          end
          if (occupancy_now > elastic_maximum[lane]) begin
            elastic_maximum[lane] <= occupancy_now;
          end
        end
      end
    end

    logic peak_clk;

    clock_gate u_peak_gate (
      .clk         (clk),
      .enable      (!rst_n || restart_extremes[lane] || (depth_now > peak_depth[lane])),
      .test_enable (scan_en),
      .gated_clk   (peak_clk)
    );

    always_ff @(posedge peak_clk) begin
      if (!rst_n) begin
        peak_depth[lane] <= '0;
      end else begin
        peak_depth[lane] <= depth_now;
      end
    end

  end

  // ==========================================================================
  // Word issue
  // ==========================================================================

  // Depth order is compared one cycle ahead to keep the arbiter shallow.
  // deeper[j][i] (j > i) says lane j holds more words than lane i.
  logic [3:0][3:0] deeper;
  logic [3:0]      winner;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (j > i) begin
          deeper[j][i] <= (depth[j] > depth[i]);
        end else begin
          deeper[j][i] <= 1'b0;
        end
      end
    end
  end

  // The deepest lane wins, ties to the lowest lane number
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      winner[i] = head_valid[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          winner[i] = winner[i] && (!head_valid[j] || deeper[i][j]);
        end else if (j > i) begin
          winner[i] = winner[i] && (!head_valid[j] || !deeper[j][i]);
        end
      end
    end
  end

  assign grant = hold ? 4'b0000 : winner;

  logic        issue_valid;
  logic [1:0]  issue_lane;
  logic        issue_restart;
  logic [15:0] issue_data;
  logic [3:0]  issue_row;
  logic [11:0] issue_column;
  logic [31:0] issue_stamp;
  logic        issue_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= |grant;
    end
  end

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (|grant),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    for (int l = 0; l < 4; l++) begin
      if (grant[l]) begin
        issue_lane    <= l[1:0];
        issue_restart <= head_restart[l];
        issue_data    <= head_data[l];
        issue_row     <= head_row[l];
        issue_column  <= head_column[l];
        issue_stamp   <= head_stamp[l];
      end
    end
  end

  always_comb begin
    issue.valid  = issue_valid;
    issue.lane   = issue_lane;
    issue.data   = issue_data;
    issue.row    = issue_row;
    issue.column = issue_column;
    issue.stamp  = issue_stamp;
  end

  // The word in the issue register is the first of its lane after a break
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_restart[l] = issue_valid && issue_restart && (issue_lane == l[1:0]);
    end
  end

  // ==========================================================================
  // Lock events
  // ==========================================================================

  logic [3:0] lock_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_seen           <= '0;
      lock_lost_event     <= '0;
      lock_restored_event <= '0;
    end else begin
      lock_seen           <= lane_lock;
      lock_lost_event     <= lane_enable & lock_seen & ~lane_lock;
      lock_restored_event <= lane_enable & ~lock_seen & lane_lock;
    end
  end

  // ==========================================================================
  // Register bus: LANE_STATUS and LANE_OCCUPANCY
  // ==========================================================================

  logic        register_hit;
  logic        register_done;
  logic [1:0]  register_lane;
  logic [31:0] status_word;
  logic [31:0] occupancy_word;

  assign register_hit  = rbus_req && (rbus_addr[15:3] == REGISTER_BLOCK) && !register_done;
  assign register_lane = rbus_addr[1:0];

  always_comb begin
    status_word                = '0;
    status_word[0]             = lane_lock[register_lane];
    status_word[1]             = lane_in_frame[register_lane];
    status_word[2]             = lane_lof[register_lane];
    status_word[3]             = (lane_state[register_lane] == LANE_ALIGNED);
    status_word[4]             = out_of_range[register_lane];
    status_word[25:16]         = differential_delay[register_lane];
    occupancy_word             = '0;
    occupancy_word[3:0]        = elastic_minimum[register_lane];
    occupancy_word[7:4]        = elastic_maximum[register_lane];
    occupancy_word[25:16]      = peak_depth[register_lane];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rbus_ack         <= 1'b0;
      rbus_rdata       <= '0;
      register_done    <= 1'b0;
      restart_extremes <= '0;
    end else begin
      rbus_ack         <= register_hit;
      rbus_rdata       <= '0;
      restart_extremes <= '0;
      if (register_hit) begin
        register_done <= 1'b1;
        if (!rbus_write) begin
          rbus_rdata <= rbus_addr[2] ? occupancy_word : status_word;
          if (rbus_addr[2]) begin
            restart_extremes[register_lane] <= 1'b1;
          end
        end
      end else if (!rbus_req) begin
        register_done <= 1'b0;
      end
    end
  end

endmodule
