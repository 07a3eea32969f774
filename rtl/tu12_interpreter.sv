// ============================================================================
// tu12_interpreter.sv
// TU-12 pointer interpreter with context banks and write queues
// ============================================================================

module tu12_interpreter
  import ptr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  tu_byte_t      [1:0] tu_bytes,
  input  logic         [31:0] tu_stamp,
  output vc_byte_t      [1:0] vc_bytes,
  output logic          [1:0] vc_first,
  output logic                hold,
  output logic          [1:0] event_valid,
  output event_record_t [1:0] event_record,
  input  logic                rbus_req,
  input  logic                rbus_write,
  input  logic         [15:0] rbus_addr,
  input  logic         [31:0] rbus_wdata,
  output logic                rbus_ack,
  output logic         [31:0] rbus_rdata
);

  // ==========================================================================
  // Context word
  // ==========================================================================

  // Bits [38:32] of the bank word keep what a register write put there until
  // the pipeline next writes the entry, which clears them.
  typedef struct packed {
    logic       first_v5;
    logic [1:0] v1_class;
    logic [1:0] v1_value;
    logic [2:0] run_count;
    logic [1:0] run_kind;
    logic [7:0] candidate;
    logic [1:0] holdoff;
    logic [1:0] pending;
    logic [1:0] state;
    logic [7:0] pointer;
  } context_t;

  localparam int CONTEXT_BITS = 32;
  localparam int SPARE_BITS   = 39 - CONTEXT_BITS;
  localparam int BANK_WORDS   = 2048;

  localparam logic [1:0] V1_INVALID     = 2'd0;
  localparam logic [1:0] V1_NDF_NORMAL  = 2'd1;
  localparam logic [1:0] V1_NDF_ENABLED = 2'd2;
  localparam logic [1:0] V1_ALL_ONES    = 2'd3;

  localparam logic [1:0] JUSTIFY_NONE      = 2'd0;
  localparam logic [1:0] JUSTIFY_INCREMENT = 2'd1;
  localparam logic [1:0] JUSTIFY_DECREMENT = 2'd2;

  localparam logic [1:0] RUN_CANDIDATE = 2'd0;
  localparam logic [1:0] RUN_AIS       = 2'd1;
  localparam logic [1:0] RUN_INVALID   = 2'd2;

  localparam logic [9:0] I_MASK      = 10'h2AA;
  localparam logic [9:0] D_MASK      = 10'h155;
  localparam logic [7:0] POINTER_MAX = 8'd139;

  localparam context_t RESET_CONTEXT = '{
    first_v5:  1'b0,
    v1_class:  V1_INVALID,
    v1_value:  2'd0,
    run_count: 3'd0,
    run_kind:  RUN_CANDIDATE,
    candidate: 8'd0,
    holdoff:   2'd0,
    pending:   JUSTIFY_NONE,
    state:     PTR_LOP,
    pointer:   8'd0
  };

  // ==========================================================================
  // Write queue sizing
  // ==========================================================================

  // Hold is registered and a word is issued only after a cycle with hold low.
  // Hold rises when occupancy, the writers in stages 3 to 6 and the word that
  // may still be issued reach HOLD_LEVEL, because the AU4_LATENCY words not
  // yet visible can each add a write.
  localparam int QUEUE_DEPTH = 16;
  localparam int HOLD_LEVEL  = QUEUE_DEPTH - AU4_LATENCY;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic three_of_four(input logic [3:0] bits);
    three_of_four = (bits[0] & bits[1] & bits[2])
                  | (bits[0] & bits[1] & bits[3])
                  | (bits[0] & bits[2] & bits[3])
                  | (bits[1] & bits[2] & bits[3]);
  endfunction

  // At most two of ten bits set, split as two groups of five
  function automatic logic at_most_two(input logic [9:0] bits);
    logic [2:0] low;
    logic [2:0] high;
    low  = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]} + {2'b00, bits[4]};
    high = {2'b00, bits[5]} + {2'b00, bits[6]} + {2'b00, bits[7]} + {2'b00, bits[8]} + {2'b00, bits[9]};
    at_most_two = ({1'b0, low} + {1'b0, high}) <= 4'd2;
  endfunction

  function automatic logic [7:0] pointer_plus(input logic [7:0] pointer);
    pointer_plus = (pointer == POINTER_MAX) ? 8'd0 : pointer + 8'd1;
  endfunction

  function automatic logic [7:0] pointer_minus(input logic [7:0] pointer);
    pointer_minus = (pointer == 8'd0) ? POINTER_MAX : pointer - 8'd1;
  endfunction

  // ==========================================================================
  // Initialization sweep
  // ==========================================================================

  logic        sweeping;
  logic [10:0] sweep_address;
  logic        sweep_enable;
  logic        sweep_clk;

  assign sweep_enable = !rst_n || sweeping;

  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_enable),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (!rst_n) begin
      sweeping      <= 1'b1;
      sweep_address <= '0;
    end else begin
      sweep_address <= sweep_address + 11'd1;
      if (sweep_address == 11'(BANK_WORDS - 1)) begin
        sweeping <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Register access decode
  // ==========================================================================

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_SPLIT,
    ACCESS_MAP,
    ACCESS_READ,
    ACCESS_READ_WAIT,
    ACCESS_WRITE
  } access_state_t;

  access_state_t access_state;
  logic          access_done;
  logic [6:0]    access_sum;
  logic          access_top;
  logic [10:0]   register_address;
  logic          register_bank;
  logic [10:0]   register_entry;
  logic [1:0]    register_read_pending;
  logic [1:0]    register_read_issue;
  logic [1:0]    register_write_pending;
  logic [1:0]    register_write_done;
  logic [1:0]    register_read_return;
  logic          register_write_ready;
  logic [1:0]    writer_conflict;
  logic [1:0]    queue_empty;
  logic [1:0][SPARE_BITS-1:0] read_spare;
  logic [SPARE_BITS-1:0] register_spare;
  logic [38:0]   register_word;
  logic [38:0]   returned_word;
  logic [38:0]   written_word;
  logic          register_push_hit;
  logic          register_stale;

  assign register_bank  = rbus_addr[12];
  assign register_entry = rbus_addr[11:1];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      register_read_pending[bank]  = (access_state == ACCESS_READ) && (register_bank == 1'(bank));
      register_write_pending[bank] = (access_state == ACCESS_WRITE) && (register_bank == 1'(bank)) && register_write_ready;
    end
  end

  // ==========================================================================
  // Per-bank pipeline
  // ==========================================================================

  // Stage 3 is the tu_bytes register of the AU-4 stage, stage 4 holds the
  // bank read, stage 5 the context, stage 6 the next context and its push.
  logic [1:0]       read_request;
  logic [1:0][10:0] lookup_address;
  logic [1:0]       stage3_writer;

  logic [1:0]       stage4_valid;
  logic [1:0]       stage4_read;
  logic [1:0]       stage4_writer;
  logic [1:0][5:0]  stage4_au4;
  logic [1:0][5:0]  stage4_tu12;
  logic [1:0][5:0]  stage4_position;
  logic [1:0][1:0]  stage4_phase;
  logic [1:0][1:0]  stage4_previous_phase;
  logic [1:0]       stage4_previous_known;
  logic [1:0]       stage4_cut;
  logic [1:0][7:0]  stage4_data;
  logic [1:0]       stage4_hit;
  logic [1:0][QUEUE_DEPTH-1:0] stage4_select;

  logic [1:0]       stage5_valid;
  logic [1:0]       stage5_read;
  logic [1:0]       stage5_writer;
  logic [1:0]       stage5_v1;
  logic [1:0]       stage5_v2;
  logic [1:0]       stage5_after_v2;
  logic [1:0]       stage5_payload;
  logic [1:0]       stage5_v3;
  logic [1:0]       stage5_lone_v2;
  logic [1:0]       stage5_stuff;
  logic [1:0][1:0]  stage5_previous_phase;
  logic [1:0]       stage5_previous_known;
  logic [1:0]       stage5_cut;
  logic [1:0][5:0]  stage5_au4;
  logic [1:0][5:0]  stage5_tu12;
  logic [1:0][7:0]  stage5_offset;
  logic [1:0][7:0]  stage5_data;
  logic [1:0][1:0]  stage5_v1_class;
  logic [1:0]       stage5_in_range;
  logic [1:0]       stage5_all_ones;
  context_t [1:0]   stage5_context;

  logic [1:0]       stage6_valid;
  logic [1:0]       stage6_v1;
  logic [1:0]       stage6_v2;
  logic [1:0]       stage6_lone_v2;
  logic [1:0][10:0] stage6_address;
  context_t [1:0]   stage6_context;
  logic [1:0][7:0]  stage6_data;
  logic [1:0][1:0]  stage6_v1_class;
  logic [1:0][7:0]  stage6_pointer;
  logic [1:0]       stage6_increment;
  logic [1:0]       stage6_decrement;
  logic [1:0]       stage6_ndf;
  logic [1:0]       stage6_ais;
  logic [1:0]       stage6_candidate;
  logic [1:0]       stage6_invalid;
  logic [1:0]       stage6_third;
  logic [1:0]       stage6_enter_ais;
  logic [1:0]       stage6_eighth;
  logic [1:0]       stage6_continues;
  logic [1:0]       stage6_v5_passed;
  logic [1:0]       stage6_v5;
  context_t [1:0]   stage6_next;
  logic [1:0]       push;

  logic [1:0][4:0]  queue_count;
  logic [1:0][2:0]  visible_writers;
  logic [1:0]       queue_pressure;

  logic [1:0]       vc_valid;
  logic [1:0]       vc_v5;
  logic [1:0]       vc_unchecked;
  logic [1:0][11:0] vc_tu12;
  logic [1:0][7:0]  vc_data;
  logic [1:0][5:0]  event_code;
  logic [1:0][5:0]  event_au4;
  logic [1:0][5:0]  event_tu12;
  logic [1:0][7:0]  event_pointer;

  logic [31:0]      stamp_stage4;
  logic [31:0]      stamp_stage5;
  logic [31:0]      event_stamp;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    // ------------------------------------------------------------------------
    // Write queue, oldest entry in slot 0
    // ------------------------------------------------------------------------

    // Each slot is written on its own gated clock. The arrays are packed,
    // so that a reader takes them as registers and not as a memory with a
    // write port on every gated clock.
    /* verilator lint_off MULTIDRIVEN */
    logic [QUEUE_DEPTH-1:0][10:0] queue_address;
    context_t [QUEUE_DEPTH-1:0]   queue_data;
    /* verilator lint_on MULTIDRIVEN */
    logic [QUEUE_DEPTH-1:0] queue_valid;
    logic [QUEUE_DEPTH-1:0] queue_tail;
    logic [QUEUE_DEPTH-1:0] queue_last;
    logic                   pop;
    logic [10:0]            push_address;
    context_t               push_data;

    always_comb begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (slot == 0) begin
          queue_tail[slot] = !queue_valid[slot];
        end else begin
          queue_tail[slot] = queue_valid[slot-1] && !queue_valid[slot];
        end
        if (slot == QUEUE_DEPTH - 1) begin
          queue_last[slot] = queue_valid[slot];
        end else begin
          queue_last[slot] = queue_valid[slot] && !queue_valid[slot+1];
        end
      end
    end

    assign push_address = stage6_address[bank];
    assign push_data    = stage6_next[bank];

    // The free slot behind the last entry takes the stage 6 word in every
    // cycle and only the valid bits follow the push, which keeps the push
    // decision off the load of the slots. A slot is clocked on a pop and
    // while it is that free slot.
    for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
      logic slot_enable;
      logic slot_clk;

      if (slot < QUEUE_DEPTH - 1) begin : g_shift
        assign slot_enable = pop || queue_tail[slot];

        always_ff @(posedge slot_clk) begin
          if (pop && !queue_last[slot]) begin
            queue_address[slot] <= queue_address[slot + 1];
            queue_data[slot]    <= queue_data[slot + 1];
          end else begin
            queue_address[slot] <= push_address;
            queue_data[slot]    <= push_data;
          end
        end
      end else begin : g_end
        assign slot_enable = (pop && queue_last[slot]) || (!pop && queue_tail[slot]);

        always_ff @(posedge slot_clk) begin
          queue_address[slot] <= push_address;
          queue_data[slot]    <= push_data;
        end
      end

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_enable),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );
    end

    // The push term passes through the 32-bit change compare of stage 6, so
    // this enable settles later than the others of the unit.
    logic queue_enable;
    logic queue_clk;

    assign queue_enable = !rst_n || (pop && !push[bank]) || (push[bank] && !pop);

    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_enable),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (!rst_n) begin
        queue_valid        <= '0;
        queue_count[bank]  <= '0;
      end else if (pop && !push[bank]) begin
        queue_valid        <= queue_valid >> 1;
        queue_count[bank]  <= queue_count[bank] - 5'd1;
      end else begin
        queue_valid        <= queue_valid | queue_tail;
        queue_count[bank]  <= queue_count[bank] + 5'd1;
      end
    end

    // No context write is ever dropped
    always_ff @(posedge clk) begin
      if (rst_n && push[bank]) begin
        assert (queue_count[bank] < 5'(QUEUE_DEPTH));
      end
    end

    // ------------------------------------------------------------------------
    // Bank port
    // ------------------------------------------------------------------------

    logic        bank_enable;
    logic        bank_write;
    logic [10:0] bank_address;
    logic [38:0] bank_write_data;
    logic [38:0] bank_read_data;
    logic [10:0] idle_address;
    logic        idle_write;
    logic        idle_enable;
    logic [10:0] pipe_address;

    // The word address is {AU-4 pair, TU-12}, so the pipeline needs no
    // multiplier. The register map's entry numbering is converted in the
    // register access path instead.
    assign pipe_address = {tu_bytes[bank].au4[5:1], tu_bytes[bank].tu12};

    // A register read waits while the bank's write queue holds an entry.
    // Otherwise each access takes a free cycle that the queue needs, and the
    // longer hold lets the deep lanes overflow during a burst.
    always_comb begin
      read_request[bank] = tu_bytes[bank].valid;
      if (sweeping) begin
        idle_address = sweep_address;
        idle_write   = 1'b1;
        idle_enable  = 1'b1;
      end else if (register_write_pending[bank]) begin
        idle_address = register_address;
        idle_write   = 1'b1;
        idle_enable  = 1'b1;
      end else if (register_read_pending[bank] && !queue_valid[0]) begin
        idle_address = register_address;
        idle_write   = 1'b0;
        idle_enable  = 1'b1;
      end else begin
        idle_address = queue_address[0];
        idle_write   = queue_valid[0];
        idle_enable  = queue_valid[0];
      end
      bank_address    = read_request[bank] ? pipe_address : idle_address;
      bank_write      = !read_request[bank] && idle_write;
      bank_enable     = read_request[bank] || idle_enable;
      if (sweeping) begin
        bank_write_data = {{SPARE_BITS{1'b0}}, RESET_CONTEXT};
      end else if (register_write_pending[bank]) begin
        bank_write_data = register_word;
      end else begin
        bank_write_data = {{SPARE_BITS{1'b0}}, queue_data[0]};
      end
      pop = !read_request[bank] && !sweeping && !register_write_pending[bank] && queue_valid[0];
      register_read_issue[bank] = !read_request[bank] && !sweeping && register_read_pending[bank] && !queue_valid[0];
      register_write_done[bank] = !read_request[bank] && !sweeping && register_write_pending[bank];
      queue_empty[bank]         = !queue_valid[0];
      lookup_address[bank]      = read_request[bank] ? pipe_address : register_address;
      stage3_writer[bank]       = read_request[bank]
                                && ((tu_bytes[bank].position == 6'd0)
                                 || (tu_bytes[bank].position == POSITION_LONE_V2));
    end

    sram_tu12_context u_bank (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (bank_write_data),
      .read_data  (bank_read_data)
    );

    // ------------------------------------------------------------------------
    // Stage 3: queue lookup
    // ------------------------------------------------------------------------

    // Nothing pops in a cycle with a read, so the selected slot still holds
    // the same entry in stage 4.
    logic [QUEUE_DEPTH-1:0] match;
    logic [QUEUE_DEPTH-1:0] newest;

    always_comb begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        match[slot] = queue_valid[slot] && (queue_address[slot] == lookup_address[bank]);
      end
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (slot == QUEUE_DEPTH - 1) begin
          newest[slot] = match[slot];
        end else begin
          newest[slot] = match[slot] && !(|(match >> (slot + 1)));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage4_valid[bank]  <= 1'b0;
        stage4_read[bank]   <= 1'b0;
        stage4_writer[bank] <= 1'b0;
      end else begin
        stage4_valid[bank]  <= read_request[bank];
        stage4_read[bank]   <= register_read_issue[bank];
        stage4_writer[bank] <= stage3_writer[bank];
      end
    end

    always_ff @(posedge clk) begin
      stage4_au4[bank]      <= tu_bytes[bank].au4;
      stage4_tu12[bank]     <= tu_bytes[bank].tu12;
      stage4_position[bank] <= tu_bytes[bank].position;
      stage4_phase[bank]    <= tu_bytes[bank].phase;
      stage4_previous_phase[bank] <= tu_bytes[bank].previous_phase;
      stage4_previous_known[bank] <= tu_bytes[bank].previous_known;
      stage4_cut[bank]      <= tu_bytes[bank].cut;
      stage4_data[bank]     <= tu_bytes[bank].data;
      stage4_hit[bank]      <= |match;
      stage4_select[bank]   <= newest;
    end

    // ------------------------------------------------------------------------
    // Stage 4: bank data or queued word, byte decode
    // ------------------------------------------------------------------------

    context_t    queued_context;
    context_t    read_context;
    logic        position_zero;
    logic        lone_v2;
    logic [7:0]  offset_base;
    logic [3:0]  ndf_bits;

    always_comb begin
      queued_context = '0;
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        queued_context = queued_context | (queue_data[slot] & {CONTEXT_BITS{stage4_select[bank][slot]}});
      end
      read_context = stage4_hit[bank] ? queued_context : context_t'(bank_read_data[CONTEXT_BITS-1:0]);
      read_spare[bank] = stage4_hit[bank] ? '0 : bank_read_data[38:CONTEXT_BITS];
    end

    // VC-12 offset of a byte is base(phase) + position; V3 lands on 34
    always_comb begin
      position_zero = stage4_position[bank] == 6'd0;
      lone_v2       = stage4_position[bank] == POSITION_LONE_V2;
      case (stage4_phase[bank])
        2'd0:    offset_base = 8'd104;
        2'd1:    offset_base = 8'd255;
        2'd2:    offset_base = 8'd34;
        default: offset_base = 8'd69;
      endcase
      ndf_bits = stage4_data[bank][7:4];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage5_valid[bank]  <= 1'b0;
        stage5_read[bank]   <= 1'b0;
        stage5_writer[bank] <= 1'b0;
      end else begin
        stage5_valid[bank]  <= stage4_valid[bank];
        stage5_read[bank]   <= stage4_read[bank];
        stage5_writer[bank] <= stage4_valid[bank] && stage4_writer[bank];
      end
    end

    always_ff @(posedge clk) begin
      stage5_context[bank]    <= read_context;
      stage5_au4[bank]        <= stage4_au4[bank];
      stage5_tu12[bank]       <= stage4_tu12[bank];
      stage5_data[bank]       <= stage4_data[bank];
      stage5_v1[bank]         <= position_zero && (stage4_phase[bank] == 2'd0);
      stage5_v2[bank]         <= position_zero && (stage4_phase[bank] == 2'd1);
      stage5_v3[bank]         <= position_zero && (stage4_phase[bank] == 2'd2);
      stage5_lone_v2[bank]    <= lone_v2;
      stage5_after_v2[bank]   <= stage4_phase[bank] == 2'd1;
      stage5_payload[bank]    <= !position_zero && !lone_v2;
      stage5_stuff[bank]      <= (stage4_position[bank] == 6'd1) && (stage4_phase[bank] == 2'd2);
      stage5_previous_phase[bank] <= stage4_previous_phase[bank];
      stage5_previous_known[bank] <= stage4_previous_known[bank];
      stage5_cut[bank]        <= stage4_cut[bank];
      stage5_offset[bank]     <= offset_base + {2'b00, stage4_position[bank]};
      stage5_in_range[bank]   <= stage4_data[bank] <= POINTER_MAX;
      stage5_all_ones[bank]   <= &stage4_data[bank];
      if (&stage4_data[bank]) begin
        stage5_v1_class[bank] <= V1_ALL_ONES;
      end else if (three_of_four(~(ndf_bits ^ 4'b1001))) begin
        stage5_v1_class[bank] <= V1_NDF_ENABLED;
      end else if (three_of_four(~(ndf_bits ^ 4'b0110))) begin
        stage5_v1_class[bank] <= V1_NDF_NORMAL;
      end else begin
        stage5_v1_class[bank] <= V1_INVALID;
      end
    end

    // ------------------------------------------------------------------------
    // Stage 5: pointer rules, VC-12 byte, event
    // ------------------------------------------------------------------------

    // The increment and decrement votes are the deepest terms, so they enter
    // only at the last select of the pointer and event code; the rules that
    // exclude them are finished in stage 6.
    context_t    context_now;
    logic [9:0]  received;
    logic        value_valid;
    logic        ais_indication;
    logic        ndf_enabled;
    logic        ndf_normal;
    logic        in_normal;
    logic        equal_pointer;
    logic        adjust_allowed;
    logic        increment;
    logic        decrement;
    logic        run_live;
    logic        ais_run;
    logic        invalid_run;
    logic        candidate_run;
    logic        rule_ndf;
    logic        rule_keep;
    logic        candidate_valid;
    logic        invalid_pointer;
    logic        third_candidate;
    logic        enter_ais;
    logic        eighth_invalid;
    logic [7:0]  pointer_up;
    logic [7:0]  pointer_down;
    logic [7:0]  settled_pointer;
    logic [7:0]  next_pointer;
    logic [5:0]  settled_event;
    logic [5:0]  next_event;
    logic        report;
    logic [7:0]  pointer_in_force;
    logic        payload;
    logic        v5_match;
    logic        first_v5;
    logic [7:0]  pointer_before;
    logic [1:0]  v5_phase;
    logic        v5_passed;
    logic [6:0]  difference;

    always_comb begin
      context_now    = stage5_context[bank];
      received       = {context_now.v1_value, stage5_data[bank]};
      value_valid    = (context_now.v1_value == 2'd0) && stage5_in_range[bank];
      ais_indication = (context_now.v1_class == V1_ALL_ONES) && stage5_all_ones[bank];
      ndf_enabled    = context_now.v1_class == V1_NDF_ENABLED;
      ndf_normal     = context_now.v1_class == V1_NDF_NORMAL;
      in_normal      = context_now.state == PTR_NORMAL;
      equal_pointer  = (context_now.v1_value == 2'd0) && (stage5_data[bank] == context_now.pointer);
      adjust_allowed = stage5_valid[bank] && stage5_v2[bank] && ndf_normal && in_normal && (context_now.holdoff == 2'd3);
      increment      = adjust_allowed && at_most_two(received ^ {2'b00, context_now.pointer} ^ I_MASK);
      decrement      = adjust_allowed && at_most_two(received ^ {2'b00, context_now.pointer} ^ D_MASK);
      pointer_up     = pointer_plus(context_now.pointer);
      pointer_down   = pointer_minus(context_now.pointer);

      // Runs
      run_live      = context_now.run_count != 3'd0;
      ais_run       = run_live && (context_now.run_kind == RUN_AIS);
      invalid_run   = run_live && (context_now.run_kind == RUN_INVALID);
      candidate_run = run_live && (context_now.run_kind == RUN_CANDIDATE) && (context_now.candidate == stage5_data[bank]);

      // Rules other than increment and decrement. A candidate carries a
      // normal NDF in every state, and in AIS and LOP the active value is
      // one too.
      rule_ndf        = !ais_indication && ndf_enabled && value_valid;
      rule_keep       = ndf_normal && value_valid && equal_pointer && in_normal;
      candidate_valid = ndf_normal && value_valid && !rule_keep;
      invalid_pointer = !ais_indication && !rule_ndf && !rule_keep && !candidate_valid;
      third_candidate = candidate_valid && candidate_run && (context_now.run_count >= 3'd2);
      enter_ais       = ais_indication && ais_run && (context_now.run_count >= 3'd2) && (context_now.state != PTR_AIS);
      eighth_invalid  = invalid_pointer && invalid_run && (context_now.run_count == 3'd7) && (context_now.state != PTR_LOP);

      if (rule_ndf || third_candidate) begin
        settled_pointer = stage5_data[bank];
      end else begin
        settled_pointer = context_now.pointer;
      end
      if (rule_ndf) begin
        settled_event = EV_TU12_NEW_DATA;
      end else if (third_candidate) begin
        settled_event = EV_TU12_NEW_POINTER;
      end else if (enter_ais) begin
        settled_event = EV_TU12_AIS;
      end else begin
        settled_event = EV_TU12_LOP;
      end

      if (increment) begin
        next_pointer = pointer_up;
        next_event   = EV_TU12_INCREMENT;
      end else if (decrement) begin
        next_pointer = pointer_down;
        next_event   = EV_TU12_DECREMENT;
      end else begin
        next_pointer = settled_pointer;
        next_event   = settled_event;
      end
      report = (stage5_valid[bank] && stage5_v2[bank] && (rule_ndf || third_candidate || enter_ais || eighth_invalid))
            || increment || decrement;

      // The stored pointer moves at V2; until the justification point the
      // bytes of that multiframe still use the old one.
      if (stage5_after_v2[bank] && (context_now.pending == JUSTIFY_INCREMENT)) begin
        pointer_in_force = pointer_down;
      end else if (stage5_after_v2[bank] && (context_now.pending == JUSTIFY_DECREMENT)) begin
        pointer_in_force = pointer_up;
      end else begin
        pointer_in_force = context_now.pointer;
      end
      payload = in_normal
             && ((stage5_payload[bank] && !(stage5_stuff[bank] && (context_now.pending == JUSTIFY_INCREMENT)))
              || (stage5_v3[bank] && (context_now.pending == JUSTIFY_DECREMENT)));
      v5_match   = stage5_offset[bank] == pointer_in_force;
      first_v5   = context_now.first_v5;

      // Pointer in force in the previous VC-4, which differs from the
      // stored one only after a justification decided at its V2, and the
      // phase of the V5 at that pointer. A V byte learns from them whether
      // the V5 went by in the previous VC-4.
      if ((stage5_previous_phase[bank] == 2'd1) && (context_now.pending == JUSTIFY_INCREMENT)) begin
        pointer_before = pointer_down;
      end else if ((stage5_previous_phase[bank] == 2'd1) && (context_now.pending == JUSTIFY_DECREMENT)) begin
        pointer_before = pointer_up;
      end else begin
        pointer_before = context_now.pointer;
      end
      if (pointer_before < 8'd35) begin
        v5_phase = 2'd1;
      end else if (pointer_before < 8'd70) begin
        v5_phase = 2'd2;
      end else if (pointer_before < 8'd105) begin
        v5_phase = 2'd3;
      end else begin
        v5_phase = 2'd0;
      end
      v5_passed = stage5_previous_known[bank] && (stage5_previous_phase[bank] == v5_phase);
      difference = {1'b0, stage5_tu12[bank]} - {1'b0, stage5_au4[bank]};
    end

    // VC-12 byte, global TU-12 number = AU-4 * 63 + TU-12
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        vc_valid[bank]    <= 1'b0;
        event_valid[bank] <= 1'b0;
      end else begin
        vc_valid[bank]    <= stage5_valid[bank] && payload;
        event_valid[bank] <= report;
      end
    end

    always_ff @(posedge clk) begin
      vc_v5[bank]         <= v5_match;
      vc_unchecked[bank]  <= v5_match && (first_v5 || stage5_cut[bank]);
      vc_tu12[bank]       <= {stage5_au4[bank] - {5'd0, difference[6]}, difference[5:0]};
      vc_data[bank]       <= stage5_data[bank];
      event_code[bank]    <= next_event;
      event_au4[bank]     <= stage5_au4[bank];
      event_tu12[bank]    <= stage5_tu12[bank];
      event_pointer[bank] <= next_pointer;
    end

    always_comb begin
      vc_bytes[bank].valid     = vc_valid[bank];
      vc_bytes[bank].v5        = vc_v5[bank];
      vc_bytes[bank].tu12      = vc_tu12[bank];
      vc_bytes[bank].data      = vc_data[bank];
      vc_first[bank]           = vc_unchecked[bank];
      event_record[bank].code  = event_code[bank];
      event_record[bank].lane  = event_au4[bank][5:4];
      event_record[bank].au4   = event_au4[bank][3:0];
      event_record[bank].tu12  = event_tu12[bank];
      event_record[bank].info  = {6'd0, event_pointer[bank]};
      event_record[bank].stamp = event_stamp;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage6_valid[bank] <= 1'b0;
      end else begin
        stage6_valid[bank] <= stage5_writer[bank];
      end
    end

    always_ff @(posedge clk) begin
      stage6_address[bank]    <= {stage5_au4[bank][5:1], stage5_tu12[bank]};
      stage6_context[bank]    <= context_now;
      stage6_v1[bank]         <= stage5_v1[bank];
      stage6_v2[bank]         <= stage5_v2[bank];
      stage6_lone_v2[bank]    <= stage5_lone_v2[bank];
      stage6_data[bank]       <= stage5_data[bank];
      stage6_v1_class[bank]   <= stage5_v1_class[bank];
      stage6_pointer[bank]    <= next_pointer;
      stage6_increment[bank]  <= increment;
      stage6_decrement[bank]  <= decrement;
      stage6_ndf[bank]        <= rule_ndf;
      stage6_ais[bank]        <= ais_indication;
      stage6_candidate[bank]  <= candidate_valid;
      stage6_invalid[bank]    <= invalid_pointer;
      stage6_third[bank]      <= third_candidate;
      stage6_enter_ais[bank]  <= enter_ais;
      stage6_eighth[bank]     <= eighth_invalid;
      stage6_continues[bank]  <= (ais_indication && ais_run) || (invalid_pointer && invalid_run) || (candidate_valid && candidate_run);
      stage6_v5_passed[bank]  <= v5_passed;
      stage6_v5[bank]         <= v5_match && payload;
    end

    // ------------------------------------------------------------------------
    // Stage 6: next context, written only on change
    // ------------------------------------------------------------------------

    context_t   old_context;
    context_t   next_context;
    logic [2:0] run_next;
    logic       adjusted;

    always_comb begin
      old_context  = stage6_context[bank];
      next_context = old_context;
      adjusted     = stage6_increment[bank] || stage6_decrement[bank];
      if (!stage6_continues[bank]) begin
        run_next = 3'd1;
      end else if (old_context.run_count == 3'd7) begin
        run_next = 3'd7;
      end else begin
        run_next = old_context.run_count + 3'd1;
      end

      // Every V byte ends the first-V5 mark once the V5 went by in the
      // previous VC-4. A V3 that carries data after a decrement can be the
      // V5 itself.
      if (stage6_v5_passed[bank] || stage6_v5[bank]) begin
        next_context.first_v5 = 1'b0;
      end

      if (stage6_v1[bank]) begin
        next_context.v1_class = stage6_v1_class[bank];
        next_context.v1_value = stage6_data[bank][1:0];
      end else if (stage6_lone_v2[bank]) begin
        next_context.pending = JUSTIFY_NONE;
      end else if (stage6_v2[bank]) begin
        next_context.pointer = stage6_pointer[bank];
        if (stage6_increment[bank]) begin
          next_context.pending = JUSTIFY_INCREMENT;
        end else if (stage6_decrement[bank]) begin
          next_context.pending = JUSTIFY_DECREMENT;
        end else begin
          next_context.pending = JUSTIFY_NONE;
        end
        if (adjusted || stage6_ndf[bank] || stage6_third[bank]) begin
          next_context.holdoff = 2'd0;
        end else if (old_context.holdoff != 2'd3) begin
          next_context.holdoff = old_context.holdoff + 2'd1;
        end
        // The first V5 after a change is not checked
        if (stage6_ndf[bank] || stage6_third[bank]) begin
          next_context.first_v5 = 1'b1;
        end
        if (adjusted) begin
          next_context.state = old_context.state;
        end else if (stage6_ndf[bank] || stage6_third[bank]) begin
          next_context.state = PTR_NORMAL;
        end else if (stage6_enter_ais[bank]) begin
          next_context.state = PTR_AIS;
        end else if (stage6_eighth[bank]) begin
          next_context.state = PTR_LOP;
        end
        if (adjusted || stage6_ndf[bank] || stage6_third[bank]) begin
          next_context.run_count = 3'd0;
        end else if (stage6_ais[bank]) begin
          next_context.run_kind  = RUN_AIS;
          next_context.run_count = run_next;
        end else if (stage6_invalid[bank]) begin
          next_context.run_kind  = RUN_INVALID;
          next_context.run_count = run_next;
        end else if (stage6_candidate[bank]) begin
          next_context.run_kind  = RUN_CANDIDATE;
          next_context.run_count = run_next;
          next_context.candidate = stage6_data[bank];
        end else begin
          next_context.run_count = 3'd0;
        end
      end
      stage6_next[bank] = next_context;
      push[bank] = stage6_valid[bank] && (next_context != old_context);
    end

    // ------------------------------------------------------------------------
    // Queue pressure
    // ------------------------------------------------------------------------

    always_comb begin
      visible_writers[bank] = {2'b00, stage3_writer[bank]}
                            + {2'b00, stage4_valid[bank] && stage4_writer[bank]}
                            + {2'b00, stage5_writer[bank]}
                            + {2'b00, stage6_valid[bank]};
      queue_pressure[bank]  = ({2'b00, queue_count[bank]} + {4'd0, visible_writers[bank]} + {6'd0, !hold}) >= 7'(HOLD_LEVEL);
    end

    // A writer byte of the same TU-12 that has read the old context and not
    // yet pushed its update
    always_comb begin
      writer_conflict[bank] = (stage3_writer[bank] && (lookup_address[bank] == register_address))
                           || (stage4_valid[bank] && stage4_writer[bank] && ({stage4_au4[bank][5:1], stage4_tu12[bank]} == register_address))
                           || (stage5_writer[bank] && ({stage5_au4[bank][5:1], stage5_tu12[bank]} == register_address))
                           || (stage6_valid[bank] && (stage6_address[bank] == register_address));
      register_read_return[bank] = stage5_read[bank];
    end

  end

  // ==========================================================================
  // Time stamp
  // ==========================================================================

  always_ff @(posedge clk) begin
    stamp_stage4 <= tu_stamp;
    stamp_stage5 <= stamp_stage4;
    event_stamp  <= stamp_stage5;
  end

  // ==========================================================================
  // Hold
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b1;
    end else begin
      hold <= sweeping || (|queue_pressure);
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  // A register write goes to the bank itself, in a free slot of a cycle that
  // follows one with an empty queue and no writer byte of that TU-12 in
  // flight, so it lands behind every queued write of the entry and ahead of
  // any later read.
  assign returned_word = {register_spare, register_bank ? stage5_context[1] : stage5_context[0]};

  // A register write is exact, the V1 fields included. A write between a V1
  // and its V2 decides that V2 from the written fields.
  assign written_word = {returned_word[38:32], rbus_wdata};

  // A pipeline write of the entry at or after the register read makes the
  // word just read stale, and the access reads the entry again.
  assign register_push_hit = push[register_bank] && (stage6_address[register_bank] == register_address);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_stale <= 1'b0;
    end else if (access_state == ACCESS_READ) begin
      register_stale <= register_read_issue[register_bank] && register_push_hit;
    end else if (register_push_hit) begin
      register_stale <= 1'b1;
    end
  end

  // The other half of a register write is taken from the word just read
  logic spare_enable;
  logic spare_clk;
  logic word_enable;
  logic word_clk;

  assign spare_enable = stage4_read[0] || stage4_read[1];
  assign word_enable  = (access_state == ACCESS_READ_WAIT) && register_read_return[register_bank];

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_enable),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (stage4_read[0]) begin
      register_spare <= read_spare[0];
    end else begin
      register_spare <= read_spare[1];
    end
  end

  always_ff @(posedge word_clk) begin
    if (rbus_addr[0]) begin
      register_word <= {rbus_wdata[6:0], returned_word[31:0]};
    end else begin
      register_word <= written_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_write_ready <= 1'b0;
    end else begin
      register_write_ready <= (access_state == ACCESS_WRITE) && (register_write_done == 2'b00) && !register_stale
                           && queue_empty[register_bank] && !writer_conflict[register_bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      access_done  <= 1'b0;
      rbus_ack     <= 1'b0;
      rbus_rdata   <= '0;
    end else begin
      rbus_ack   <= 1'b0;
      rbus_rdata <= '0;
      if (!rbus_req) begin
        access_done <= 1'b0;
      end
      case (access_state)
        ACCESS_IDLE: begin
          if (rbus_req && !access_done && !sweeping && (rbus_addr[15:13] == 3'b001)) begin
            access_state <= ACCESS_SPLIT;
          end
        end
        ACCESS_SPLIT: begin
          access_state <= ACCESS_MAP;
        end
        ACCESS_MAP: begin
          access_state <= ACCESS_READ;
        end
        ACCESS_READ: begin
          if (register_read_issue[register_bank]) begin
            access_state <= ACCESS_READ_WAIT;
          end
        end
        ACCESS_READ_WAIT: begin
          if (register_read_return[register_bank]) begin
            if (rbus_write) begin
              access_state <= ACCESS_WRITE;
            end else begin
              access_state <= ACCESS_IDLE;
              access_done  <= 1'b1;
              rbus_ack     <= 1'b1;
              rbus_rdata   <= rbus_addr[0] ? {25'd0, returned_word[38:32]} : returned_word[31:0];
            end
          end
        end
        default: begin
          if (register_write_done[register_bank]) begin
            access_state <= ACCESS_IDLE;
            access_done  <= 1'b1;
            rbus_ack     <= 1'b1;
          end else if (register_stale) begin
            access_state <= ACCESS_READ;
          end
        end
      endcase
    end
  end

  // Entry e maps to word {e / 63, e mod 63}; entries 2016 and up take the
  // unused words {e - 2016, 63}.
  logic address_enable;
  logic address_clk;

  assign address_enable = access_state == ACCESS_MAP;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge clk) begin
    access_sum <= {1'b0, register_entry[5:0]} + {2'b00, register_entry[10:6]};
    access_top <= &register_entry[10:5];
  end

  always_ff @(posedge address_clk) begin
    if (access_top) begin
      register_address <= {register_entry[4:0], 6'd63};
    end else if (access_sum >= 7'd63) begin
      register_address <= {register_entry[10:6] + 5'd1, access_sum[5:0] + 6'd1};
    end else begin
      register_address <= {register_entry[10:6], access_sum[5:0]};
    end
  end

endmodule
