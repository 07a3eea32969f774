// ============================================================================
// ptr_analyzer.sv
// Four-line STM-16 pointer and overhead analyzer
// ============================================================================

module ptr_analyzer
  import ptr_pkg::*;
#(
  parameter int DEMAP_CHANNELS = 32
) (
  // Lane 0
  input  logic        rx_clk0,
  input  logic        rx_rst0_n,
  input  logic        line0_valid,
  input  logic        line0_lock,
  input  logic [15:0] line0_data,

  // Lane 1
  input  logic        rx_clk1,
  input  logic        rx_rst1_n,
  input  logic        line1_valid,
  input  logic        line1_lock,
  input  logic [15:0] line1_data,

  // Lane 2
  input  logic        rx_clk2,
  input  logic        rx_rst2_n,
  input  logic        line2_valid,
  input  logic        line2_lock,
  input  logic [15:0] line2_data,

  // Lane 3
  input  logic        rx_clk3,
  input  logic        rx_rst3_n,
  input  logic        line3_valid,
  input  logic        line3_lock,
  input  logic [15:0] line3_data,

  // Demap output
  output logic        demap_valid,
  output logic [6:0]  demap_channel,
  output logic [31:0] demap_data,
  input  logic        demap_ready,

  // Event output
  output logic        event_valid,
  output logic [63:0] event_record,
  input  logic        event_ready,

  // Clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic       core_rst_sync_n;
  logic       mgmt_rst_sync_n;
  logic [3:0] rx_rst_sync_n;
  logic [3:0] rx_clk;
  logic [3:0] rx_rst_pin_n;

  assign rx_clk       = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_pin_n = {rx_rst3_n, rx_rst2_n, rx_rst1_n, rx_rst0_n};

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_mgmt_reset (
    .clk       (mgmt_clk),
    .rst_n_in  (mgmt_rst_n),
    .rst_n_out (mgmt_rst_sync_n)
  );

  // ==========================================================================
  // Lanes: elastic buffer and framer
  // ==========================================================================

  logic [3:0][15:0]  line_data;
  logic [3:0]        line_valid;
  logic [3:0]        line_lock;

  assign line_data  = {line3_data, line2_data, line1_data, line0_data};
  assign line_valid = {line3_valid, line2_valid, line1_valid, line0_valid};
  assign line_lock  = {line3_lock, line2_lock, line1_lock, line0_lock};

  logic [3:0]        lane_enable;
  logic [3:0]        elastic_valid;
  logic [3:0][15:0]  elastic_data;
  logic [3:0]        elastic_gap;
  logic [3:0]        lane_lock;
  logic [3:0][3:0]   elastic_occupancy;
  logic [3:0]        elastic_overflow;
  lane_word_t [3:0]  lane_word;
  logic [3:0]        lane_in_frame;
  logic [3:0]        lane_lof;
  logic [3:0][3:0]   b1_errors;
  logic [3:0][4:0]   b2_errors;
  line_events_t [3:0] line_events;
  logic [3:0]        framer_oof;
  logic [3:0]        framer_in_frame;
  logic [3:0]        framer_lof;
  logic [3:0]        deskew_aligned;
  logic [3:0]        deskew_out_of_range;
  logic [3:0]        deskew_overflow;
  logic [3:0]        lock_lost;
  logic [3:0]        lock_restored;
  logic [3:0]        lane_restart;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    reset_sync u_rx_reset (
      .clk       (rx_clk[lane]),
      .rst_n_in  (rx_rst_pin_n[lane]),
      .rst_n_out (rx_rst_sync_n[lane])
    );

    line_elastic_buffer u_elastic (
      .rx_clk       (rx_clk[lane]),
      .rx_rst_n     (rx_rst_sync_n[lane]),
      .line_valid   (line_valid[lane]),
      .line_lock    (line_lock[lane]),
      .line_data    (line_data[lane]),
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_sync_n),
      .word_valid   (elastic_valid[lane]),
      .word_data    (elastic_data[lane]),
      .word_gap     (elastic_gap[lane]),
      .lock         (lane_lock[lane]),
      .occupancy    (elastic_occupancy[lane]),
      .overflow     (elastic_overflow[lane])
    );

    line_framer u_framer (
      .clk            (core_clk),
      .rst_n          (core_rst_sync_n),
      .scan_en        (scan_en),
      .enable         (lane_enable[lane]),
      .word_valid     (elastic_valid[lane]),
      .word_data      (elastic_data[lane]),
      .word_gap       (elastic_gap[lane]),
      .out            (lane_word[lane]),
      .in_frame       (lane_in_frame[lane]),
      .lof            (lane_lof[lane]),
      .oof_event      (framer_oof[lane]),
      .in_frame_event (framer_in_frame[lane]),
      .lof_event      (framer_lof[lane]),
      .b1_errors      (b1_errors[lane]),
      .b2_errors      (b2_errors[lane])
    );

    always_comb begin
      line_events[lane].lock_lost           = lock_lost[lane];
      line_events[lane].lock_restored       = lock_restored[lane];
      line_events[lane].oof                 = framer_oof[lane];
      line_events[lane].in_frame            = framer_in_frame[lane];
      line_events[lane].lof                 = framer_lof[lane];
      line_events[lane].elastic_overflow    = elastic_overflow[lane];
      line_events[lane].deskew_aligned      = deskew_aligned[lane];
      line_events[lane].deskew_out_of_range = deskew_out_of_range[lane];
      line_events[lane].deskew_overflow     = deskew_overflow[lane];
    end

  end

  // ==========================================================================
  // Core register bus
  // ==========================================================================

  localparam int OWNERS = 7;

  logic                    rbus_req;
  logic                    rbus_write;
  logic [15:0]             rbus_addr;
  logic [31:0]             rbus_wdata;
  logic [OWNERS-1:0]       rbus_ack;
  logic [OWNERS-1:0][31:0] rbus_rdata;

  // ==========================================================================
  // Deskew and word issue
  // ==========================================================================

  issue_word_t issue;
  logic        tu12_hold;
  logic [31:0] core_time;

  deskew_control u_deskew (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .lane_enable         (lane_enable),
    .lane_word           (lane_word),
    .lane_in_frame       (lane_in_frame),
    .lane_lof            (lane_lof),
    .lane_lock           (lane_lock),
    .elastic_occupancy   (elastic_occupancy),
    .hold                (tu12_hold),
    .issue               (issue),
    .core_time           (core_time),
    .aligned_event       (deskew_aligned),
    .out_of_range_event  (deskew_out_of_range),
    .overflow_event      (deskew_overflow),
    .lock_lost_event     (lock_lost),
    .lock_restored_event (lock_restored),
    .lane_restart        (lane_restart),
    .rbus_req            (rbus_req),
    .rbus_write          (rbus_write),
    .rbus_addr           (rbus_addr),
    .rbus_wdata          (rbus_wdata),
    .rbus_ack            (rbus_ack[0]),
    .rbus_rdata          (rbus_rdata[0])
  );

  // ==========================================================================
  // AU-4 interpreter
  // ==========================================================================

  tu_byte_t      [1:0] tu_bytes;
  logic          [31:0] tu_stamp;
  logic          [1:0] au4_event_valid;
  event_record_t [1:0] au4_event;
  logic                au4_slow_valid;
  event_record_t       au4_slow_event;
  logic                au4_slow_ready;
  au4_count_t    [1:0] au4_count;

  au4_interpreter u_au4 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .issue           (issue),
    .lane_restart    (lane_restart),
    .tu_bytes        (tu_bytes),
    .tu_stamp        (tu_stamp),
    .event_valid     (au4_event_valid),
    .event_record    (au4_event),
    .slow_valid      (au4_slow_valid),
    .slow_record     (au4_slow_event),
    .slow_ready      (au4_slow_ready),
    .count           (au4_count),
    .rbus_req        (rbus_req),
    .rbus_write      (rbus_write),
    .rbus_addr       (rbus_addr),
    .rbus_wdata      (rbus_wdata),
    .rbus_ack        (rbus_ack[1]),
    .rbus_rdata      (rbus_rdata[1])
  );

  // ==========================================================================
  // TU-12 interpreter
  // ==========================================================================

  vc_byte_t      [1:0] vc_bytes;
  logic          [1:0] vc_first;
  logic          [1:0] tu12_event_valid;
  event_record_t [1:0] tu12_event;

  tu12_interpreter u_tu12 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .tu_bytes      (tu_bytes),
    .tu_stamp      (tu_stamp),
    .vc_bytes      (vc_bytes),
    .vc_first      (vc_first),
    .hold          (tu12_hold),
    .event_valid   (tu12_event_valid),
    .event_record  (tu12_event),
    .rbus_req      (rbus_req),
    .rbus_write    (rbus_write),
    .rbus_addr     (rbus_addr),
    .rbus_wdata    (rbus_wdata),
    .rbus_ack      (rbus_ack[2]),
    .rbus_rdata    (rbus_rdata[2])
  );

  // ==========================================================================
  // BIP-2 accumulator
  // ==========================================================================

  v5_count_t [1:0] v5_count;

  bip2_accumulator u_bip2 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .vc_bytes    (vc_bytes),
    .vc_first    (vc_first),
    .count       (v5_count),
    .rbus_req    (rbus_req),
    .rbus_write  (rbus_write),
    .rbus_addr   (rbus_addr),
    .rbus_wdata  (rbus_wdata),
    .rbus_ack    (rbus_ack[3]),
    .rbus_rdata  (rbus_rdata[3])
  );

  // ==========================================================================
  // Demapper
  // ==========================================================================

  logic       demap_loss;
  logic [6:0] demap_loss_channel;

  demapper #(
    .CHANNELS (DEMAP_CHANNELS)
  ) u_demap (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .vc_bytes      (vc_bytes),
    .demap_valid   (demap_valid),
    .demap_channel (demap_channel),
    .demap_data    (demap_data),
    .demap_ready   (demap_ready),
    .loss          (demap_loss),
    .loss_channel  (demap_loss_channel),
    .rbus_req      (rbus_req),
    .rbus_write    (rbus_write),
    .rbus_addr     (rbus_addr),
    .rbus_wdata    (rbus_wdata),
    .rbus_ack      (rbus_ack[4]),
    .rbus_rdata    (rbus_rdata[4])
  );

  // ==========================================================================
  // Event queue
  // ==========================================================================

  event_queue u_events (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .core_time        (core_time),
    .line_events      (line_events),
    .au4_valid        (au4_event_valid),
    .au4_record       (au4_event),
    .tu12_valid       (tu12_event_valid),
    .tu12_record      (tu12_event),
    .slow_valid       (au4_slow_valid),
    .slow_record      (au4_slow_event),
    .slow_ready       (au4_slow_ready),
    .event_valid      (event_valid),
    .event_record     (event_record),
    .event_ready      (event_ready),
    .rbus_req         (rbus_req),
    .rbus_write       (rbus_write),
    .rbus_addr        (rbus_addr),
    .rbus_wdata       (rbus_wdata),
    .rbus_ack         (rbus_ack[5]),
    .rbus_rdata       (rbus_rdata[5])
  );

  // ==========================================================================
  // Counters
  // ==========================================================================

  counters #(
    .CHANNELS (DEMAP_CHANNELS)
  ) u_counters (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .b1_errors         (b1_errors),
    .b2_errors         (b2_errors),
    .oof               (framer_oof),
    .elastic_overflow  (elastic_overflow),
    .lock_lost         (lock_lost),
    .deskew_overflow   (deskew_overflow),
    .au4_count         (au4_count),
    .v5_count          (v5_count),
    .demap_loss        (demap_loss),
    .demap_loss_channel (demap_loss_channel),
    .rbus_req          (rbus_req),
    .rbus_write        (rbus_write),
    .rbus_addr         (rbus_addr),
    .rbus_wdata        (rbus_wdata),
    .rbus_ack          (rbus_ack[6]),
    .rbus_rdata        (rbus_rdata[6])
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  register_port #(
    .OWNERS (OWNERS)
  ) u_registers (
    .mgmt_clk    (mgmt_clk),
    .mgmt_rst_n  (mgmt_rst_sync_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_sync_n),
    .scan_en     (scan_en),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .rbus_req    (rbus_req),
    .rbus_write  (rbus_write),
    .rbus_addr   (rbus_addr),
    .rbus_wdata  (rbus_wdata),
    .rbus_ack    (rbus_ack),
    .rbus_rdata  (rbus_rdata),
    .lane_enable (lane_enable)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched in the layout, which rewires these outputs
  assign scan_out = '0;

endmodule
