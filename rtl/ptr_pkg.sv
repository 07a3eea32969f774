// ============================================================================
// ptr_pkg.sv
// Frame geometry, pipeline bus types and event codes
// ============================================================================

package ptr_pkg;

  // Frame geometry
  localparam int LANES            = 4;
  localparam int ROWS             = 9;
  localparam int WORDS_PER_ROW    = 2160;
  localparam int WORDS_PER_FRAME  = 19440;
  localparam int SOH_WORDS        = 72;
  localparam int AU4_PER_LANE     = 16;
  localparam int AU4_COUNT        = 64;
  localparam int TU12_PER_AU4     = 63;
  localparam int TU12_PER_BANK    = 2016;
  localparam int TU12_COUNT       = 4032;

  // Framer output, one lane, core_clk
  typedef struct packed {
    logic        valid;
    logic [15:0] data;
    logic [3:0]  row;
    logic [11:0] column;
    logic        frame_start;
    logic        in_frame;
  } lane_word_t;

  // Word issued to the core pipeline
  typedef struct packed {
    logic        valid;
    logic [1:0]  lane;
    logic [15:0] data;
    logic [3:0]  row;
    logic [11:0] column;
    logic [31:0] stamp;
  } issue_word_t;

  // One TU-12 byte leaving the AU-4 stage
  typedef struct packed {
    logic        valid;
    logic [5:0]  au4;
    logic [5:0]  tu12;
    logic [5:0]  position;
    logic [1:0]  phase;
    logic [1:0]  previous_phase;
    logic        previous_known;
    logic        cut;
    logic [7:0]  data;
  } tu_byte_t;

  // Position of a V2 with no V1 since the last V2. No TU-12 byte has it.
  // Such a V2 carries no pointer and only ends a pending justification.
  localparam logic [5:0] POSITION_LONE_V2 = 6'd63;

  // One VC-12 byte leaving the TU-12 stage
  typedef struct packed {
    logic        valid;
    logic        v5;
    logic [11:0] tu12;
    logic [7:0]  data;
  } vc_byte_t;

  // Event record fields
  typedef struct packed {
    logic [5:0]  code;
    logic [1:0]  lane;
    logic [3:0]  au4;
    logic [5:0]  tu12;
    logic [13:0] info;
    logic [31:0] stamp;
  } event_record_t;

  localparam logic [5:0] TU12_NONE = 6'd63;

  // Pipeline timing
  localparam int AU4_LATENCY      = 3;
  localparam int EVENT_LATENCY    = 8;

  // Event codes, line side
  localparam logic [5:0] EV_LOCK_LOST          = 6'h01;
  localparam logic [5:0] EV_LOCK_RESTORED      = 6'h02;
  localparam logic [5:0] EV_OOF                = 6'h03;
  localparam logic [5:0] EV_IN_FRAME           = 6'h04;
  localparam logic [5:0] EV_LOF                = 6'h05;
  localparam logic [5:0] EV_ELASTIC_OVERFLOW   = 6'h06;
  localparam logic [5:0] EV_DESKEW_ALIGNED     = 6'h07;
  localparam logic [5:0] EV_DESKEW_OUT_OF_RANGE = 6'h08;
  localparam logic [5:0] EV_DESKEW_OVERFLOW    = 6'h09;

  // Event codes, AU-4
  localparam logic [5:0] EV_AU4_INCREMENT      = 6'h10;
  localparam logic [5:0] EV_AU4_DECREMENT      = 6'h11;
  localparam logic [5:0] EV_AU4_NEW_DATA       = 6'h12;
  localparam logic [5:0] EV_AU4_NEW_POINTER    = 6'h13;
  localparam logic [5:0] EV_AU4_AIS            = 6'h14;
  localparam logic [5:0] EV_AU4_LOP            = 6'h15;

  // Event codes, TU-12
  localparam logic [5:0] EV_TU12_INCREMENT     = 6'h20;
  localparam logic [5:0] EV_TU12_DECREMENT     = 6'h21;
  localparam logic [5:0] EV_TU12_NEW_DATA      = 6'h22;
  localparam logic [5:0] EV_TU12_NEW_POINTER   = 6'h23;
  localparam logic [5:0] EV_TU12_AIS           = 6'h24;
  localparam logic [5:0] EV_TU12_LOP           = 6'h25;

  // Event codes, queue
  localparam logic [5:0] EV_RECORDS_LOST       = 6'h3f;

  // Counter updates from the core pipeline, one per byte lane
  typedef struct packed {
    logic        valid;
    logic [5:0]  au4;
    logic [3:0]  b3_errors;
    logic        increment;
    logic        decrement;
  } au4_count_t;

  typedef struct packed {
    logic        valid;
    logic [5:0]  au4;
    logic [1:0]  bip2_errors;
    logic        rei;
  } v5_count_t;

  // Line-side event pulses, one lane
  typedef struct packed {
    logic lock_lost;
    logic lock_restored;
    logic oof;
    logic in_frame;
    logic lof;
    logic elastic_overflow;
    logic deskew_aligned;
    logic deskew_out_of_range;
    logic deskew_overflow;
  } line_events_t;

  // Pointer interpreter states
  localparam logic [1:0] PTR_NORMAL            = 2'd0;
  localparam logic [1:0] PTR_AIS               = 2'd1;
  localparam logic [1:0] PTR_LOP               = 2'd2;

endpackage
