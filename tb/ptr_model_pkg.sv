// ============================================================================
// ptr_model_pkg.sv
// Line generator and expected receiver for the analyzer bench
// ============================================================================

package ptr_model_pkg;

  import ptr_pkg::*;

  // ==========================================================================
  // Geometry and coding
  // ==========================================================================

  localparam int ROW_BYTES      = 4320;
  localparam int FRAME_BYTES    = 38880;
  localparam int VC4_BYTES      = 2349;
  localparam int VC4_COLUMNS    = 261;
  localparam int VC12_BYTES     = 140;
  localparam int AU4_RANGE      = 783;
  localparam int TU12_RANGE     = 140;
  localparam int CHANNELS       = 32;
  localparam int MAX_FRAMES     = 512;

  localparam logic [9:0]  I_MASK       = 10'h2AA;
  localparam logic [9:0]  D_MASK       = 10'h155;
  localparam logic [15:0] INVALID_WORD = 16'h6BFF;
  localparam logic [15:0] AIS_WORD     = 16'hFFFF;
  localparam logic [7:0]  STUFF_BYTE   = 8'hC0;

  // Transmitter actions, one per pointer frame or multiframe
  localparam int ACT_NONE      = 0;
  localparam int ACT_INCREMENT = 1;
  localparam int ACT_DECREMENT = 2;
  localparam int ACT_NEW_DATA  = 3;
  localparam int ACT_AIS       = 4;
  localparam int ACT_WORD      = 5;
  localparam int ACT_MOVE      = 6;

  // Receiver outcomes of one pointer
  localparam int OUT_NONE        = 0;
  localparam int OUT_INCREMENT   = 1;
  localparam int OUT_DECREMENT   = 2;
  localparam int OUT_NEW_DATA    = 3;
  localparam int OUT_NEW_POINTER = 4;
  localparam int OUT_AIS         = 5;
  localparam int OUT_LOP         = 6;

  // Counter numbers in the model's count log
  localparam int CNT_LANE   = 0;      // + 8 * lane + n
  localparam int CNT_B3     = 32;     // + a
  localparam int CNT_BIP2   = 96;
  localparam int CNT_REI    = 160;
  localparam int CNT_INC    = 224;
  localparam int CNT_DEC    = 288;
  localparam int CNT_DEMAP  = 352;    // + channel
  localparam int CNT_EVENTS = 416;
  localparam int COUNTERS   = 417;

  // Event queue keys: TU-12 0..4031, AU-4 4032..4095, lane 4096..4099
  localparam int KEY_AU4    = 4032;
  localparam int KEY_LANE   = 4096;
  localparam int KEYS       = 4100;

  // Loop bounds held in variables, so that loops stay loops in the compiled model
  int n_lanes    = LANES;
  int n_au4      = AU4_COUNT;
  int n_au4_lane = AU4_PER_LANE;
  int n_tu12     = TU12_COUNT;
  int n_tu12_au4 = TU12_PER_AU4;
  int n_channels = CHANNELS;
  int n_stm1     = 16;
  int n_b2       = 3;
  int n_keys     = KEYS;
  int n_counters = COUNTERS;

  // ==========================================================================
  // Small helpers
  // ==========================================================================

  function automatic int wrap(int value, int range);
    int result;
    result = value % range;
    if (result < 0) result += range;
    return result;
  endfunction

  function automatic int ones8(logic [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) count += int'(value[i]);
    return count;
  endfunction

  function automatic int ones10(logic [9:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 10; i++) count += int'(value[i]);
    return count;
  endfunction

  function automatic logic [1:0] bip2_of(logic [7:0] value);
    logic [1:0] parity;
    parity[1] = value[7] ^ value[5] ^ value[3] ^ value[1];
    parity[0] = value[6] ^ value[4] ^ value[2] ^ value[0];
    return parity;
  endfunction

  function automatic logic [7:0] payload_byte(int tu12, int serial);
    logic [31:0] hash;
    hash = 32'(serial) * 32'h9E3779B1;
    hash = hash ^ (32'(tu12) * 32'h7F4A7C15);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 13);
    return hash[7:0];
  endfunction

  function automatic logic [15:0] pointer_word(logic [3:0] flag, int value);
    return {flag, 2'b10, 10'(value)};
  endfunction

  // ==========================================================================
  // Scrambler
  // ==========================================================================

  logic [7:0] scrambler [FRAME_BYTES];

  function automatic void init_scrambler();
    logic [6:0] history;
    logic       bit_value;
    logic [7:0] pattern;
    history = 7'h7F;
    for (int index = 0; index < FRAME_BYTES; index++) begin
      if (index < 144) begin
        scrambler[index] = 8'h00;
      end else begin
        for (int b = 7; b >= 0; b--) begin
          // history[6] is x(n-7) and history[5] is x(n-6); the first seven bits are ones
          bit_value  = history[6];
          pattern[b] = bit_value;
          history    = {history[5:0], history[6] ^ history[5]};
        end
        scrambler[index] = pattern;
      end
    end
  endfunction

  // Position tables, so the per-byte work needs no division
  typedef int unsigned uint_t;

  uint_t vc4_row_of   [VC4_BYTES];
  uint_t vc4_kind     [VC4_BYTES];
  uint_t vc4_tu12     [VC4_BYTES];
  uint_t vc4_position [VC4_BYTES];
  uint_t tu12_offset  [4][36];

  function automatic void init_tables();
    for (int v = 0; v < VC4_BYTES; v++) begin
      int column;
      column          = v % VC4_COLUMNS;
      vc4_row_of[v]   = uint_t'(v / VC4_COLUMNS);
      vc4_kind[v]     = column == 0 ? 0 : (column < 9 ? 1 : 2);
      vc4_tu12[v]     = column < 9 ? 0 : uint_t'((column - 9) % TU12_PER_AU4);
      vc4_position[v] = column < 9 ? 0 : uint_t'(4 * (v / VC4_COLUMNS) + (column - 9) / TU12_PER_AU4);
    end
    for (int phase = 0; phase < n_lanes; phase++) begin
      for (int position = 0; position < 36; position++) begin
        tu12_offset[phase][position] = uint_t'(wrap(35 * phase + position - 36, VC12_BYTES));
      end
    end
  endfunction

  // (value - minus) modulo range, for value and minus below range
  function automatic uint_t sub_mod(uint_t value, uint_t minus, uint_t range);
    return value >= minus ? value - minus : value + range - minus;
  endfunction

  // ==========================================================================
  // Run configuration
  // ==========================================================================

  int au4_plan_pointer  [AU4_COUNT];
  int tu12_plan_pointer [TU12_COUNT];
  int channel_tu12      [CHANNELS];
  bit channel_enabled   [CHANNELS];
  int tu12_channel      [TU12_COUNT];
  bit tu12_auto_acquire;

  // ==========================================================================
  // Transmitter state
  // ==========================================================================

  typedef struct {
    bit          live;
    int          pointer;
    int          last_v;
    int          number;
    int          force_number;
    bit          ais;
    bit          resume;
    int          justify;
    logic [15:0] word;
    logic [7:0]  b3_acc;
    logic [7:0]  b3_last;
    logic [7:0]  b3_flip;
    logic [7:0]  b3_flip_moved;
    logic [7:0]  b3_flip_armed;
    bit          phase_armed;
  } au4_tx_t;

  typedef struct {
    bit          live;
    int          pointer;
    int          pending_pointer;
    int          serial;
    int          justify;
    bit          ais;
    bit          new_data;
    logic [15:0] word;
    logic [1:0]  bip_acc;
    logic [1:0]  bip_flip;
    logic [1:0]  bip_flip_moved;
    bit          rei;
    int          rei_repeat;
    bit          quiet;
  } tu12_tx_t;

  au4_tx_t  au4_tx  [AU4_COUNT];
  tu12_tx_t tu12_tx [TU12_COUNT];

  // Commands: an action repeated for count pointer frames or multiframes
  int au4_command_action  [AU4_COUNT];
  int au4_command_value   [AU4_COUNT];
  int au4_command_count   [AU4_COUNT];
  int tu12_command_action [TU12_COUNT];
  int tu12_command_value  [TU12_COUNT];
  int tu12_command_count  [TU12_COUNT];

  // Multiframe phases of the next VC-4s of an AU-4, in place of counting on.
  // Each is announced by the H4 before it.
  int au4_phase_plan [int][$];

  // Per lane line state
  logic [7:0]  tx_b1_acc   [LANES];
  logic [7:0]  tx_b1_last  [LANES];
  logic [7:0]  tx_b2_acc   [LANES][16][3];
  logic [7:0]  tx_b2_last  [LANES][16][3];
  int          tx_frame_number [LANES];

  // Frame being sent, as line words, and one-shot line bit errors
  logic [15:0] tx_frame [LANES][WORDS_PER_FRAME];
  // Queues are kept in associative arrays, which index reliably inside functions
  int          error_word [int][$];
  logic [15:0] error_mask [int][$];

  // ==========================================================================
  // Transmitter: TU-12
  // ==========================================================================

  function automatic void tu12_tx_start(int t);
    int action;
    int value;
    action = ACT_NONE;
    value  = 0;
    if (tu12_command_count[t] > 0) begin
      action = tu12_command_action[t];
      value  = tu12_command_value[t];
      tu12_command_count[t]--;
    end
    if (!tu12_tx[t].live) begin
      if (tu12_auto_acquire || action == ACT_NEW_DATA) begin
        if (action != ACT_NEW_DATA) value = tu12_plan_pointer[t];
        action = ACT_NEW_DATA;
        tu12_tx[t].live = 1'b1;
      end else begin
        action = ACT_WORD;
        value  = int'(INVALID_WORD);
      end
    end
    tu12_tx[t].ais      = 1'b0;
    tu12_tx[t].justify  = ACT_NONE;
    tu12_tx[t].new_data = 1'b0;
    case (action)
      ACT_INCREMENT: begin
        tu12_tx[t].word    = pointer_word(4'b0110, tu12_tx[t].pointer) ^ {6'b0, I_MASK};
        tu12_tx[t].justify = ACT_INCREMENT;
      end
      ACT_DECREMENT: begin
        tu12_tx[t].word    = pointer_word(4'b0110, tu12_tx[t].pointer) ^ {6'b0, D_MASK};
        tu12_tx[t].justify = ACT_DECREMENT;
      end
      ACT_NEW_DATA: begin
        tu12_tx[t].word            = pointer_word(4'b1001, value);
        tu12_tx[t].pending_pointer = value;
        tu12_tx[t].new_data        = 1'b1;
      end
      ACT_AIS: begin
        tu12_tx[t].word = AIS_WORD;
        tu12_tx[t].ais  = 1'b1;
      end
      ACT_WORD: tu12_tx[t].word = 16'(value);
      default:  tu12_tx[t].word = pointer_word(4'b0110, tu12_tx[t].pointer);
    endcase
  endfunction

  // Next VC-12 byte for offset o; the serial jumps forward whenever the
  // pointer and the slot disagree, so justification keeps it continuous and
  // a new pointer or a pause restarts it at the right index.
  function automatic logic [7:0] tu12_tx_data(uint_t t, uint_t offset, bit odd = 1'b0);
    uint_t      index;
    uint_t      skip;
    logic [7:0] value;
    index = sub_mod(offset, uint_t'(tu12_tx[t].pointer), VC12_BYTES);
    skip  = sub_mod(index, uint_t'(tu12_tx[t].serial) % VC12_BYTES, VC12_BYTES);
    tu12_tx[t].serial += int'(skip);
    if (index == 0) begin
      value = {tu12_tx[t].bip_acc ^ tu12_tx[t].bip_flip, tu12_tx[t].rei, 1'b0, 3'b010, 1'b0};
      tu12_tx[t].bip_flip = 2'b00;
      tu12_tx[t].rei      = tu12_tx[t].rei_repeat > 1;
      if (tu12_tx[t].rei_repeat > 0) tu12_tx[t].rei_repeat--;
      tu12_tx[t].bip_acc  = bip2_of(value);
    end else begin
      value = payload_byte(t, tu12_tx[t].serial);
      // A quiet TU-12 sends bytes of even parity in both BIP-2 groups, so its
      // accumulator changes only at V5
      if (tu12_tx[t].quiet) value = value ^ {6'b0, bip2_of(value)};
      // Both parities of a V3 data byte are set, so BIP-2 shows a V3 left out
      if (odd) value = value ^ {6'b0, bip2_of(value) ^ 2'b11};
      tu12_tx[t].bip_acc ^= bip2_of(value);
    end
    tu12_tx[t].serial++;
    return value;
  endfunction

  function automatic logic [7:0] tu12_tx_byte(uint_t t, uint_t phase, uint_t position);
    if (phase == 0 && position == 0) tu12_tx_start(t);
    if (tu12_tx[t].ais) return 8'hFF;
    if (!tu12_tx[t].live) return 8'h00;
    if (position == 0) begin
      case (phase)
        0: return tu12_tx[t].word[15:8];
        1: begin
          if (tu12_tx[t].new_data) begin
            tu12_tx[t].pointer         = tu12_tx[t].pending_pointer;
            tu12_tx[t].bip_flip       ^= tu12_tx[t].bip_flip_moved;
            tu12_tx[t].bip_flip_moved  = 2'b00;
          end
          return tu12_tx[t].word[7:0];
        end
        2: begin
          if (tu12_tx[t].justify == ACT_DECREMENT) begin
            tu12_tx[t].pointer = wrap(tu12_tx[t].pointer - 1, TU12_RANGE);
            return tu12_tx_data(t, 34, 1'b1);
          end
          return 8'h00;
        end
        default: return 8'h00;
      endcase
    end
    // The stuff byte has both parities set, so BIP-2 shows one that is counted
    if (phase == 2 && position == 1 && tu12_tx[t].justify == ACT_INCREMENT) begin
      tu12_tx[t].pointer = wrap(tu12_tx[t].pointer + 1, TU12_RANGE);
      return STUFF_BYTE;
    end
    return tu12_tx_data(t, tu12_offset[phase][position]);
  endfunction

  // ==========================================================================
  // Transmitter: AU-4
  // ==========================================================================

  function automatic void au4_tx_start(int a);
    int action;
    int value;
    action = ACT_NONE;
    value  = 0;
    if (au4_command_count[a] > 0) begin
      action = au4_command_action[a];
      value  = au4_command_value[a];
      au4_command_count[a]--;
    end
    au4_tx[a].justify = ACT_NONE;
    if (!au4_tx[a].live && action != ACT_NEW_DATA && action != ACT_AIS && action != ACT_MOVE) begin
      action = ACT_WORD;
      value  = int'(INVALID_WORD);
    end
    if (action != ACT_AIS && au4_tx[a].ais && au4_tx[a].live) begin
      // The VC-4 that starts in the first frame after AIS gets phase 1, so the
      // one after the receiver's three-pointer acceptance has phase 0.
      au4_tx[a].force_number = 1;
    end
    au4_tx[a].ais = 1'b0;

    // B3 bits to invert in the first VC-4 that starts after a pointer change
    if (au4_tx[a].live && (action == ACT_NEW_DATA || action == ACT_MOVE)) begin
      au4_tx[a].b3_flip_armed = au4_tx[a].b3_flip_moved;
      au4_tx[a].b3_flip_moved = 8'h00;
    end

    // BIP-2 bits to invert in the first V5 of each TU-12 after a new data flag
    if (au4_tx[a].live && action == ACT_NEW_DATA) begin
      for (int j = 0; j < n_tu12_au4; j++) begin
        tu12_tx[a * TU12_PER_AU4 + j].bip_flip      ^= tu12_tx[a * TU12_PER_AU4 + j].bip_flip_moved;
        tu12_tx[a * TU12_PER_AU4 + j].bip_flip_moved = 2'b00;
      end
    end

    case (action)
      ACT_INCREMENT: begin
        au4_tx[a].word    = pointer_word(4'b0110, au4_tx[a].pointer) ^ {6'b0, I_MASK};
        au4_tx[a].pointer = wrap(au4_tx[a].pointer + 1, AU4_RANGE);
        au4_tx[a].justify = ACT_INCREMENT;
      end
      ACT_DECREMENT: begin
        au4_tx[a].word    = pointer_word(4'b0110, au4_tx[a].pointer) ^ {6'b0, D_MASK};
        au4_tx[a].pointer = wrap(au4_tx[a].pointer - 1, AU4_RANGE);
        au4_tx[a].justify = ACT_DECREMENT;
      end
      ACT_NEW_DATA: begin
        au4_tx[a].word    = pointer_word(4'b1001, value);
        au4_tx[a].pointer = value;
        if (!au4_tx[a].live) begin
          // The VC-4 that starts in this frame gets phase 3, so its H4 announces phase 0
          au4_tx[a].live         = 1'b1;
          au4_tx[a].number       = 2;
          au4_tx[a].force_number = 3;
          au4_tx[a].last_v       = -1;
        end
      end
      ACT_AIS: begin
        au4_tx[a].word = AIS_WORD;
        au4_tx[a].ais  = 1'b1;
      end
      ACT_WORD: au4_tx[a].word = 16'(value);
      // New pointer without a new data flag, payload moved from this frame on
      ACT_MOVE: begin
        au4_tx[a].word    = pointer_word(4'b0110, value);
        au4_tx[a].pointer = value;
        if (!au4_tx[a].live) begin
          au4_tx[a].live         = 1'b1;
          au4_tx[a].number       = 2;
          au4_tx[a].force_number = 3;
          au4_tx[a].last_v       = -1;
        end
      end
      default:  au4_tx[a].word = pointer_word(4'b0110, au4_tx[a].pointer);
    endcase
  endfunction

  function automatic logic [7:0] vc4_tx_byte(uint_t a, uint_t v);
    logic [7:0] value;
    if (au4_tx[a].last_v >= 0 && v <= uint_t'(au4_tx[a].last_v)) begin
      if (au4_tx[a].force_number >= 0) au4_tx[a].number = au4_tx[a].force_number;
      else if (au4_tx[a].phase_armed) au4_tx[a].number = au4_phase_plan[a].pop_front();
      else au4_tx[a].number = au4_tx[a].number + 1;
      au4_tx[a].phase_armed   = 1'b0;
      au4_tx[a].force_number  = -1;
      au4_tx[a].b3_last       = au4_tx[a].b3_acc;
      au4_tx[a].b3_acc        = 8'h00;
      au4_tx[a].b3_flip      ^= au4_tx[a].b3_flip_armed;
      au4_tx[a].b3_flip_armed = 8'h00;
    end else if (au4_tx[a].last_v < 0 && v == 0) begin
      if (au4_tx[a].force_number >= 0) au4_tx[a].number = au4_tx[a].force_number;
      au4_tx[a].force_number = -1;
      au4_tx[a].b3_acc       = 8'h00;
    end
    au4_tx[a].last_v = int'(v);
    case (vc4_kind[v])
      0: begin
        case (vc4_row_of[v])
          0:       value = 8'h50;
          1: begin
            value = au4_tx[a].b3_last ^ au4_tx[a].b3_flip;
            au4_tx[a].b3_flip = 8'h00;
          end
          2:       value = 8'h02;
          5: begin
            au4_tx[a].phase_armed = au4_phase_plan[a].size() > 0;
            if (au4_tx[a].phase_armed) value = 8'hFC | 8'(au4_phase_plan[a][0]) & 8'h03;
            else value = 8'hFC | 8'(au4_tx[a].number + 1) & 8'h03;
          end
          default: value = 8'h00;
        endcase
      end
      1:       value = 8'h00;
      default: value = tu12_tx_byte(a * TU12_PER_AU4 + vc4_tu12[v], uint_t'(au4_tx[a].number) & 3,
                                    vc4_position[v]);
    endcase
    au4_tx[a].b3_acc ^= value;
    return value;
  endfunction

  // q is offset by 3 so that the H3 bytes of a decrement (q = -3 to -1) stay unsigned
  function automatic logic [7:0] au4_tx_slot(uint_t a, uint_t q3);
    uint_t v;
    if (!au4_tx[a].live) return 8'h00;
    v = q3 + VC4_BYTES - 3 - 3 * uint_t'(au4_tx[a].pointer);
    if (v >= VC4_BYTES) v -= VC4_BYTES;
    if (v >= VC4_BYTES) v -= VC4_BYTES;
    return vc4_tx_byte(a, v);
  endfunction

  // ==========================================================================
  // Transmitter: frame
  // ==========================================================================

  function automatic logic [7:0] tx_byte(uint_t lane, uint_t row, uint_t c);
    uint_t s;
    uint_t k;
    uint_t a;
    s = c & 15;
    k = c >> 4;
    a = lane * AU4_PER_LANE + s;
    if (k < 9) begin
      if (row == 0) begin
        if (c < 48) return 8'hF6;
        if (c < 96) return 8'h28;
        if (c == 96) return 8'h01;
        return 8'hCC;
      end
      if (row == 1 && c == 0) return tx_b1_last[lane];
      if (row == 4 && k < 3) return tx_b2_last[lane][s][k];
      if (row != 3) return 8'h00;
      if (k == 0) au4_tx_start(int'(a));
      if (au4_tx[a].ais) return 8'hFF;
      case (k)
        0:       return au4_tx[a].word[15:8];
        3:       return au4_tx[a].word[7:0];
        1, 2:    return 8'h93;
        4, 5:    return 8'hFF;
        default: begin
          if (au4_tx[a].justify == ACT_DECREMENT) return au4_tx_slot(a, k - 6);
          return 8'h00;
        end
      endcase
    end
    if (au4_tx[a].ais) return 8'hFF;
    if (row == 3 && k < 12 && au4_tx[a].justify == ACT_INCREMENT) return 8'h00;
    if (row >= 3) return au4_tx_slot(a, (row - 3) * VC4_COLUMNS + k - 6);
    return au4_tx_slot(a, (row + 6) * VC4_COLUMNS + k - 6);
  endfunction

  function automatic void tx_build_frame(int lane);
    logic [7:0]  plain;
    logic [7:0]  sent;
    logic [15:0] word;
    uint_t       index;
    uint_t       row;
    uint_t       c;
    index = 0;
    for (row = 0; row < ROWS; row++) begin
      for (c = 0; c < ROW_BYTES; c++) begin
        plain = tx_byte(uint_t'(lane), row, c);
        if (!(row < 3 && c < 144)) tx_b2_acc[lane][c & 15][(c >> 4) % 3] ^= plain;
        sent = plain ^ scrambler[index];
        tx_b1_acc[lane] ^= sent;
        if ((c & 1) == 0) begin
          word[15:8] = sent;
        end else begin
          word[7:0] = sent;
          tx_frame[lane][index >> 1] = word;
        end
        index++;
      end
    end
    while (error_word[lane].size() > 0) begin
      int w;
      w = error_word[lane].pop_front();
      tx_frame[lane][w] ^= error_mask[lane].pop_front();
    end
    tx_b1_last[lane] = tx_b1_acc[lane];
    tx_b1_acc[lane]  = 8'h00;
    for (int s = 0; s < n_stm1; s++) begin
      for (int j = 0; j < n_b2; j++) begin
        tx_b2_last[lane][s][j] = tx_b2_acc[lane][s][j];
        tx_b2_acc[lane][s][j]  = 8'h00;
      end
    end
    tx_frame_number[lane]++;
  endfunction

  // ==========================================================================
  // Expected outputs
  // ==========================================================================

  typedef struct {
    int          code;
    int          lane;
    int          au4;
    int          tu12;
    int          info;
    int          frame;
    int          word;
    real         time_ns;
  } expected_event_t;

  typedef struct {
    logic [63:0] data;
    real         time_ns;
  } expected_block_t;

  typedef struct {
    real time_ns;
    int  amount;
    int  slack;
  } count_entry_t;

  expected_event_t expected_events [int][$];
  int              expected_total;
  expected_block_t expected_blocks [int][$];
  logic [63:0]     staging       [CHANNELS];
  int              staging_count [CHANNELS];
  count_entry_t    count_log     [int][$];
  int              count_carry   [COUNTERS];

  // Line time from which a lane's pointer events and demap bytes are not
  // predicted, after a disturbance of that lane
  real             loose_after_ns [LANES];

  function automatic void count_add(int id, real time_ns, int amount, int slack);
    count_entry_t entry;
    if (amount == 0 && slack == 0) return;
    entry.time_ns = time_ns;
    entry.amount  = amount;
    entry.slack   = slack;
    count_log[id].push_back(entry);
  endfunction

  // Range of a clear-on-read counter read whose value was certainly taken
  // after early_ns of line time and previous_state late_ns
  function automatic void count_window(int id, real early_ns, real late_ns,
                                       output int low, output int high);
    int carry;
    low   = 0;
    high  = count_carry[id];
    carry = 0;
    while (count_log[id].size() > 0 && count_log[id][0].time_ns < late_ns) begin
      count_entry_t entry;
      entry = count_log[id].pop_front();
      if (entry.time_ns < early_ns) begin
        low  += entry.amount;
        high += entry.amount + entry.slack;
      end else begin
        high  += entry.amount + entry.slack;
        carry += entry.amount + entry.slack;
      end
    end
    count_carry[id] = carry;
  endfunction

  function automatic void expect_event(int code, int lane, int au4, int tu12, int info,
                                       int frame, int word, real time_ns);
    expected_event_t entry;
    int key;
    if (time_ns >= loose_after_ns[lane]) return;
    entry.code    = code;
    entry.lane    = lane;
    entry.au4     = au4;
    entry.tu12    = tu12;
    entry.info    = info;
    entry.frame   = frame;
    entry.word    = word;
    entry.time_ns = time_ns;
    key = (tu12 == 63) ? KEY_AU4 + lane * AU4_PER_LANE + au4
                       : (lane * AU4_PER_LANE + au4) * TU12_PER_AU4 + tu12;
    expected_events[key].push_back(entry);
    expected_total++;
  endfunction

  function automatic void demap_byte(int t, logic [7:0] value, real time_ns);
    int c;
    c = tu12_channel[t];
    if (c < 0) return;
    staging[c] = {staging[c][55:0], value};
    staging_count[c]++;
    if (staging_count[c] == 8) begin
      expected_block_t block;
      block.data    = staging[c];
      block.time_ns = time_ns;
      expected_blocks[c].push_back(block);
      staging_count[c] = 0;
    end
  endfunction

  // One channel per TU-12 in the model
  function automatic void set_channel(int c, bit enable, int t);
    if (channel_enabled[c] && channel_tu12[c] < TU12_COUNT) tu12_channel[channel_tu12[c]] = -1;
    channel_enabled[c] = enable;
    channel_tu12[c]    = t;
    staging_count[c]   = 0;
    if (enable && t < TU12_COUNT) tu12_channel[t] = c;
  endfunction

  // ==========================================================================
  // Receiver: pointer interpretation
  // ==========================================================================

  typedef struct {
    logic [1:0] state;
    int         pointer;
    int         ais_count;
    int         invalid_count;
    int         candidate_count;
    int         candidate;
    int         since_change;
  } interpreter_t;

  function automatic interpreter_t interpreter_reset();
    interpreter_t st;
    st.state           = PTR_LOP;
    st.pointer         = 0;
    st.ais_count       = 0;
    st.invalid_count   = 0;
    st.candidate_count = 0;
    st.candidate       = -1;
    st.since_change    = 0;
    return st;
  endfunction

  function automatic int flag_match(logic [3:0] flag, logic [3:0] pattern);
    int count;
    count = 0;
    for (int i = 0; i < 4; i++) count += int'(flag[i] == pattern[i]);
    return count;
  endfunction

  // One received pointer; returns the outcome and the info of its event.
  // The state goes in and out by value, because a reference to a field of
  // an array element is not kept reliably by every simulator.
  function automatic int interpret(input interpreter_t state_in, output interpreter_t st,
                                   input logic [15:0] word, input int range, output int info);
    bit  ndf_enabled;
    bit  ndf_normal;
    int  value;
    bit  valid;
    int  outcome;
    st          = state_in;
    outcome     = OUT_NONE;
    info        = st.pointer;
    value       = int'(word[9:0]);
    valid       = value < range;
    ndf_enabled = flag_match(word[15:12], 4'b1001) >= 3;
    ndf_normal  = flag_match(word[15:12], 4'b0110) >= 3;
    if (st.since_change < 1000) st.since_change++;

    if (word == AIS_WORD) begin
      st.invalid_count   = 0;
      st.candidate_count = 0;
      st.ais_count++;
      if (st.ais_count >= 3 && st.state != PTR_AIS) begin
        st.state = PTR_AIS;
        outcome  = OUT_AIS;
      end
      return outcome;
    end

    if (ndf_enabled && valid) begin
      st.ais_count       = 0;
      st.invalid_count   = 0;
      st.candidate_count = 0;
      st.state           = PTR_NORMAL;
      st.pointer         = value;
      st.since_change    = 0;
      info               = value;
      return OUT_NEW_DATA;
    end

    if (ndf_normal && st.state == PTR_NORMAL && valid && value == st.pointer) begin
      st.ais_count       = 0;
      st.invalid_count   = 0;
      st.candidate_count = 0;
      return OUT_NONE;
    end

    if (ndf_normal && st.state == PTR_NORMAL && st.since_change > 3) begin
      logic [9:0] current;
      current = 10'(st.pointer);
      if (ones10(~(10'(value) ^ (current ^ I_MASK))) >= 8) begin
        st.ais_count       = 0;
        st.invalid_count   = 0;
        st.candidate_count = 0;
        st.pointer         = wrap(st.pointer + 1, range);
        st.since_change    = 0;
        info               = st.pointer;
        return OUT_INCREMENT;
      end
      if (ones10(~(10'(value) ^ (current ^ D_MASK))) >= 8) begin
        st.ais_count       = 0;
        st.invalid_count   = 0;
        st.candidate_count = 0;
        st.pointer         = wrap(st.pointer - 1, range);
        st.since_change    = 0;
        info               = st.pointer;
        return OUT_DECREMENT;
      end
    end

    if (ndf_normal && valid) begin
      st.ais_count     = 0;
      st.invalid_count = 0;
      if (st.candidate_count > 0 && st.candidate == value) begin
        st.candidate_count++;
      end else begin
        st.candidate       = value;
        st.candidate_count = 1;
      end
      if (st.candidate_count >= 3) begin
        st.candidate_count = 0;
        st.state           = PTR_NORMAL;
        st.pointer         = value;
        st.since_change    = 0;
        info               = value;
        return OUT_NEW_POINTER;
      end
      return OUT_NONE;
    end

    st.ais_count       = 0;
    st.candidate_count = 0;
    st.invalid_count++;
    if (st.invalid_count >= 8 && st.state != PTR_LOP) begin
      st.state = PTR_LOP;
      return OUT_LOP;
    end
    return OUT_NONE;
  endfunction

  function automatic int au4_code(int outcome);
    case (outcome)
      OUT_INCREMENT:   return int'(EV_AU4_INCREMENT);
      OUT_DECREMENT:   return int'(EV_AU4_DECREMENT);
      OUT_NEW_DATA:    return int'(EV_AU4_NEW_DATA);
      OUT_NEW_POINTER: return int'(EV_AU4_NEW_POINTER);
      OUT_AIS:         return int'(EV_AU4_AIS);
      default:         return int'(EV_AU4_LOP);
    endcase
  endfunction

  // ==========================================================================
  // Receiver state
  // ==========================================================================

  typedef struct {
    interpreter_t ptr;
    logic [7:0]   h1;
    int           justify;
    bit           phase_known;
    int           phase;
    bit           next_known;
    int           next_phase;
    logic [7:0]   b3_acc;
    logic [7:0]   b3_expect;
    bit           b3_started;
    bit           b3_valid;
    bit           b3_slack;
    int           last_v;
    logic [3:0]   cut_phases;
    bit           cut_open;
  } au4_rx_t;

  typedef struct {
    interpreter_t ptr;
    logic [7:0]   v1;
    bit           v1_seen;
    real          v1_ns;
    int           v2_code;
    int           v2_info;
    real          v2_ns;
    int           justify;
    logic [1:0]   bip_acc;
    bit           bip_valid;
  } tu12_rx_t;

  au4_rx_t  au4_rx  [AU4_COUNT];
  tu12_rx_t tu12_rx [TU12_COUNT];

  bit          rx_enabled      [LANES];
  bit          rx_line_valid   [LANES];
  logic [7:0]  rx_b1_acc       [LANES];
  logic [7:0]  rx_b1_expect    [LANES];
  logic [7:0]  rx_b2_acc       [LANES][16][3];
  logic [7:0]  rx_b2_expect    [LANES][16][3];
  int          rx_frame        [LANES];
  real         rx_word_ns      [LANES];
  real         rx_start_ns     [LANES];
  int          rx_word_index;

  // Line time of each lane's frame starts, for stamps and latency
  real         frame_start_ns  [LANES][MAX_FRAMES];

  // Counts of what the receiver saw, for the bench's reports
  int          seen_v5         [LANES];
  int          seen_vc12_bytes [LANES];

  // Frame and word of the last V5 of each TU-12
  int          tu12_v5_frame   [TU12_COUNT] = '{default: -1};
  int          tu12_v5_word    [TU12_COUNT];

  // ==========================================================================
  // Receiver: TU-12
  // ==========================================================================

  function automatic void tu12_resync(int t);
    tu12_rx[t].v1_seen = 1'b0;
    tu12_rx[t].justify = ACT_NONE;
  endfunction

  // A cut of the AU-4's TU-12 bytes. Every phase stays cut until a whole
  // VC-4 of that phase has passed, and the VC-4 in which the cut falls
  // is not whole.
  function automatic void au4_cut(int a);
    au4_rx[a].cut_phases = 4'hF;
    au4_rx[a].cut_open   = 1'b1;
  endfunction

  function automatic void tu12_rx_data(uint_t t, int lane, uint_t index, logic [7:0] value, real time_ns);
    uint_t a;
    a = t / TU12_PER_AU4;
    if (index == 0) begin
      if (tu12_rx[t].bip_valid && !au4_rx[a].cut_phases[au4_rx[a].phase]) begin
        logic [1:0] diff;
        diff = tu12_rx[t].bip_acc ^ value[7:6];
        if (diff != 2'b00) count_add(CNT_BIP2 + int'(a), time_ns, int'(diff[1]) + int'(diff[0]), 0);
      end
      if (value[5]) count_add(CNT_REI + int'(a), time_ns, 1, 0);
      tu12_rx[t].bip_acc   = bip2_of(value);
      tu12_rx[t].bip_valid = 1'b1;
      tu12_v5_frame[t]     = rx_frame[lane];
      tu12_v5_word[t]      = rx_word_index;
      seen_v5[lane]++;
    end else begin
      tu12_rx[t].bip_acc ^= bip2_of(value);
    end
    seen_vc12_bytes[lane]++;
    if (tu12_channel[t] >= 0 && time_ns < loose_after_ns[lane]) demap_byte(int'(t), value, time_ns);
  endfunction

  // A justification decided at a V2 whose next VC-4 is not of phase 2 moves
  // the pointer at that VC-4's V byte, and no V3 or stuff byte is taken
  function automatic void tu12_rx_skip_justification(uint_t t);
    if (tu12_rx[t].ptr.state != PTR_NORMAL) tu12_rx[t].justify = ACT_NONE;
    case (tu12_rx[t].justify)
      ACT_INCREMENT: tu12_rx[t].ptr.pointer = wrap(tu12_rx[t].ptr.pointer + 1, TU12_RANGE);
      ACT_DECREMENT: tu12_rx[t].ptr.pointer = wrap(tu12_rx[t].ptr.pointer - 1, TU12_RANGE);
      default: ;
    endcase
    tu12_rx[t].justify = ACT_NONE;
  endfunction

  function automatic int tu12_code(int outcome);
    case (outcome)
      OUT_INCREMENT:   return int'(EV_TU12_INCREMENT);
      OUT_DECREMENT:   return int'(EV_TU12_DECREMENT);
      OUT_NEW_DATA:    return int'(EV_TU12_NEW_DATA);
      OUT_NEW_POINTER: return int'(EV_TU12_NEW_POINTER);
      OUT_AIS:         return int'(EV_TU12_AIS);
      default:         return int'(EV_TU12_LOP);
    endcase
  endfunction

  function automatic void tu12_rx_byte(uint_t t, int lane, uint_t phase, uint_t position,
                                       logic [7:0] value, real time_ns);
    int           outcome;
    int           info;
    interpreter_t next;
    if (position == 0 && phase != 2) tu12_rx_skip_justification(t);
    if (position == 0) begin
      case (phase)
        0: begin
          tu12_rx[t].v1      = value;
          tu12_rx[t].v1_seen = 1'b1;
          tu12_rx[t].v1_ns   = time_ns;
        end
        1: begin
          tu12_rx[t].justify = ACT_NONE;
          tu12_rx[t].v2_code = 0;
          tu12_rx[t].v2_ns   = time_ns;
          if (!tu12_rx[t].v1_seen) return;
          tu12_rx[t].v1_seen = 1'b0;
          outcome = interpret(tu12_rx[t].ptr, next, {tu12_rx[t].v1, value}, TU12_RANGE, info);
          tu12_rx[t].ptr = next;
          if (outcome != OUT_NONE) begin
            tu12_rx[t].v2_code = tu12_code(outcome);
            tu12_rx[t].v2_info = info;
          end
          case (outcome)
            OUT_INCREMENT: begin
              tu12_rx[t].justify     = ACT_INCREMENT;
              // The pointer moves at the stuff byte
              tu12_rx[t].ptr.pointer = wrap(tu12_rx[t].ptr.pointer - 1, TU12_RANGE);
              expect_event(int'(EV_TU12_INCREMENT), lane, int'((t / TU12_PER_AU4) % AU4_PER_LANE),
                           int'(t % TU12_PER_AU4), info, rx_frame[lane], rx_word_index, time_ns);
            end
            OUT_DECREMENT: begin
              tu12_rx[t].justify     = ACT_DECREMENT;
              tu12_rx[t].ptr.pointer = wrap(tu12_rx[t].ptr.pointer + 1, TU12_RANGE);
              expect_event(int'(EV_TU12_DECREMENT), lane, int'((t / TU12_PER_AU4) % AU4_PER_LANE),
                           int'(t % TU12_PER_AU4), info, rx_frame[lane], rx_word_index, time_ns);
            end
            OUT_NONE: ;
            default: begin
              if (outcome == OUT_NEW_DATA || outcome == OUT_NEW_POINTER) tu12_rx[t].bip_valid = 1'b0;
              expect_event(tu12_code(outcome), lane, int'((t / TU12_PER_AU4) % AU4_PER_LANE),
                           int'(t % TU12_PER_AU4), info, rx_frame[lane], rx_word_index, time_ns);
            end
          endcase
        end
        2: begin
          if (tu12_rx[t].ptr.state == PTR_NORMAL && tu12_rx[t].justify == ACT_DECREMENT) begin
            tu12_rx[t].ptr.pointer = wrap(tu12_rx[t].ptr.pointer - 1, TU12_RANGE);
            tu12_rx[t].justify     = ACT_NONE;
            tu12_rx_data(t, lane, sub_mod(34, uint_t'(tu12_rx[t].ptr.pointer), VC12_BYTES), value, time_ns);
          end
        end
        default: ;
      endcase
      return;
    end
    if (tu12_rx[t].ptr.state != PTR_NORMAL) return;
    if (phase == 2 && position == 1 && tu12_rx[t].justify == ACT_INCREMENT) begin
      tu12_rx[t].ptr.pointer = wrap(tu12_rx[t].ptr.pointer + 1, TU12_RANGE);
      tu12_rx[t].justify     = ACT_NONE;
      return;
    end
    tu12_rx_data(t, lane, sub_mod(tu12_offset[phase][position], uint_t'(tu12_rx[t].ptr.pointer), VC12_BYTES),
                 value, time_ns);
  endfunction

  // ==========================================================================
  // Receiver: TU-12 context writes
  // ==========================================================================

  // V1 fields of a context word, bits [30:27]: NDF class, pointer bits 9 and 8
  localparam logic [1:0] V1_INVALID     = 2'd0;
  localparam logic [1:0] V1_NDF_NORMAL  = 2'd1;
  localparam logic [1:0] V1_NDF_ENABLED = 2'd2;
  localparam logic [1:0] V1_ALL_ONES    = 2'd3;

  function automatic logic [3:0] v1_fields(logic [7:0] v1);
    logic [1:0] kind;
    if (v1 == 8'hFF) kind = V1_ALL_ONES;
    else if (flag_match(v1[7:4], 4'b1001) >= 3) kind = V1_NDF_ENABLED;
    else if (flag_match(v1[7:4], 4'b0110) >= 3) kind = V1_NDF_NORMAL;
    else kind = V1_INVALID;
    return {kind, v1[1:0]};
  endfunction

  // A V1 byte of the class and value bits given. The value bits of an all-ones
  // V1 are lost, which the interpreter allows, since such a V1 can only
  // start an AIS indication.
  function automatic logic [7:0] v1_byte(logic [3:0] fields);
    case (fields[3:2])
      V1_ALL_ONES:    return 8'hFF;
      V1_NDF_ENABLED: return {4'b1001, 2'b10, fields[1:0]};
      V1_NDF_NORMAL:  return {4'b0110, 2'b10, fields[1:0]};
      default:        return {4'b0000, 2'b10, fields[1:0]};
    endcase
  endfunction

  // A register write of half 0 that lands between the TU-12's V1 and its V2,
  // called before the frame of that V2 is taken. The V2 pairs with the
  // written V1 fields. A write outside that window needs no call, because
  // the next V1 replaces its fields before a V2 reads them.
  function automatic void tu12_context_write(int t, logic [31:0] low);
    tu12_rx[t].v1 = v1_byte(low[30:27]);
  endfunction

  // ==========================================================================
  // Receiver: AU-4
  // ==========================================================================

  function automatic void au4_leave_normal(int a);
    au4_rx[a].phase_known = 1'b0;
    au4_rx[a].next_known  = 1'b0;
    au4_rx[a].b3_started  = 1'b0;
    au4_rx[a].b3_valid    = 1'b0;
  endfunction

  function automatic void au4_rx_pointer(int a, int lane, logic [7:0] h2, real time_ns);
    int           outcome;
    int           info;
    interpreter_t next;
    bit           was_normal;
    was_normal = au4_rx[a].ptr.state == PTR_NORMAL;
    au4_rx[a].justify = ACT_NONE;
    outcome = interpret(au4_rx[a].ptr, next, {au4_rx[a].h1, h2}, AU4_RANGE, info);
    au4_rx[a].ptr = next;
    if (outcome == OUT_NONE) return;
    expect_event(au4_code(outcome), lane, a % AU4_PER_LANE, 63, info,
                 rx_frame[lane], rx_word_index, time_ns);
    case (outcome)
      OUT_INCREMENT: begin
        au4_rx[a].justify = ACT_INCREMENT;
        count_add(CNT_INC + a, time_ns, 1, 0);
      end
      OUT_DECREMENT: begin
        au4_rx[a].justify = ACT_DECREMENT;
        count_add(CNT_DEC + a, time_ns, 1, 0);
      end
      // In NORMAL the multiframe phase stays known (specification, 3.4)
      OUT_NEW_DATA, OUT_NEW_POINTER: begin
        if (was_normal) begin
          au4_rx[a].b3_started = 1'b0;
          au4_rx[a].b3_valid   = 1'b0;
        end else begin
          au4_leave_normal(a);
        end
        au4_rx[a].last_v = -1;
        au4_cut(a);
        for (int j = 0; j < n_tu12_au4; j++) tu12_resync(a * TU12_PER_AU4 + j);
      end
      default: au4_leave_normal(a);
    endcase
  endfunction

  function automatic void vc4_rx_byte(uint_t a, int lane, uint_t v, logic [7:0] value, real time_ns);
    if (v == 0 || (au4_rx[a].last_v >= 0 && v < uint_t'(au4_rx[a].last_v))) begin
      if (au4_rx[a].phase_known && !au4_rx[a].cut_open) au4_rx[a].cut_phases[au4_rx[a].phase] = 1'b0;
      au4_rx[a].cut_open = 1'b0;
      // A VC-4 that an NDF or a new pointer in NORMAL ended before its H4
      // leaves the phase as it was (specification, 3.4)
      if (au4_rx[a].next_known) begin
        au4_rx[a].phase       = au4_rx[a].next_phase;
        au4_rx[a].phase_known = 1'b1;
        au4_rx[a].next_known  = 1'b0;
      end
      au4_rx[a].b3_expect  = au4_rx[a].b3_acc;
      au4_rx[a].b3_valid   = au4_rx[a].b3_started && v == 0;
      au4_rx[a].b3_started = (v == 0);
      au4_rx[a].b3_acc     = 8'h00;
    end
    au4_rx[a].last_v = int'(v);
    au4_rx[a].b3_acc ^= value;
    case (vc4_kind[v])
      0: begin
        if (vc4_row_of[v] == 1 && au4_rx[a].b3_valid) begin
          count_add(CNT_B3 + int'(a), time_ns, ones8(value ^ au4_rx[a].b3_expect), 0);
        end
        if (vc4_row_of[v] == 5) begin
          au4_rx[a].next_phase = int'(value[1:0]);
          au4_rx[a].next_known = 1'b1;
        end
      end
      1: ;
      default: begin
        if (au4_rx[a].phase_known) begin
          tu12_rx_byte(a * TU12_PER_AU4 + vc4_tu12[v], lane, uint_t'(au4_rx[a].phase),
                       vc4_position[v], value, time_ns);
        end
      end
    endcase
  endfunction

  // q is offset by 3 as in the transmitter
  function automatic void au4_rx_slot(uint_t a, int lane, uint_t q3, logic [7:0] value, real time_ns);
    uint_t v;
    if (au4_rx[a].ptr.state != PTR_NORMAL) return;
    v = q3 + VC4_BYTES - 3 - 3 * uint_t'(au4_rx[a].ptr.pointer);
    if (v >= VC4_BYTES) v -= VC4_BYTES;
    if (v >= VC4_BYTES) v -= VC4_BYTES;
    vc4_rx_byte(a, lane, v, value, time_ns);
  endfunction

  // AU4_STATE written through the register port between two H2s
  function automatic void au4_state_write(int a, logic [1:0] state, int pointer);
    au4_rx[a].ptr.state           = state;
    au4_rx[a].ptr.pointer         = pointer;
    au4_rx[a].ptr.ais_count       = 0;
    au4_rx[a].ptr.invalid_count   = 0;
    au4_rx[a].ptr.candidate_count = 0;
    au4_rx[a].justify             = ACT_NONE;
    if (state != PTR_NORMAL) au4_leave_normal(a);
    au4_cut(a);

    // The first V2 after the write is lone
    for (int j = 0; j < n_tu12_au4; j++) tu12_rx[a * TU12_PER_AU4 + j].v1_seen = 1'b0;
  endfunction

  // A break in a lane's words (lock loss, OOF, lane disable, rx reset, a word
  // dropped by a full deskew buffer). The AU-4s and TU-12s keep their
  // pointers and states. The multiframe phase is unknown until the next H4,
  // and the first B3 after the break is not checked. Taken at the next frame the model processes,
  // which for a clean line counts as the design does.
  function automatic void rx_lane_break(int lane);
    for (int s = 0; s < n_au4_lane; s++) begin
      int a;
      a = lane * AU4_PER_LANE + s;
      au4_rx[a].phase_known = 1'b0;
      au4_rx[a].next_known  = 1'b0;
      au4_rx[a].b3_started  = 1'b0;
      au4_rx[a].b3_valid    = 1'b0;
      au4_rx[a].last_v      = -1;
      au4_cut(a);
      for (int j = 0; j < n_tu12_au4; j++) tu12_resync(a * TU12_PER_AU4 + j);
    end
  endfunction

  // A lane whose full deskew buffer dropped a word is drained and starts a
  // new session at its first frame start after the drain. That frame start
  // restarts the lane as a break does. The drop is known from its record,
  // which reaches the port well within the drain.
  real session_after_ns [LANES];

  function automatic void rx_deskew_drop(int lane, real drop_ns, real drain_ns);
    if (drop_ns + drain_ns < session_after_ns[lane]) session_after_ns[lane] = drop_ns + drain_ns;
  endfunction

  // ==========================================================================
  // Receiver: frame
  // ==========================================================================

  function automatic void rx_reset_lane(int lane);
    rx_enabled[lane]    = 1'b0;
    rx_line_valid[lane] = 1'b0;
    session_after_ns[lane] = 1.0e18;
    for (int s = 0; s < n_au4_lane; s++) begin
      int a;
      a = lane * AU4_PER_LANE + s;
      au4_rx[a].ptr = interpreter_reset();
      au4_rx[a].justify = ACT_NONE;
      au4_rx[a].last_v  = -1;
      au4_leave_normal(a);
      au4_cut(a);
      for (int j = 0; j < n_tu12_au4; j++) begin
        int t;
        t = a * TU12_PER_AU4 + j;
        tu12_rx[t].ptr = interpreter_reset();
        tu12_rx[t].bip_acc = 2'b00;
        tu12_resync(t);
      end
    end
  endfunction

  function automatic void rx_byte(int lane, uint_t row, uint_t c, logic [7:0] sent, real time_ns);
    logic [7:0] value;
    uint_t s;
    uint_t k;
    uint_t a;
    s     = c & 15;
    k     = c >> 4;
    a     = uint_t'(lane) * AU4_PER_LANE + s;
    value = sent ^ scrambler[row * ROW_BYTES + c];
    rx_b1_acc[lane] ^= sent;
    if (k < 9) begin
      if (row == 1 && c == 0 && rx_line_valid[lane]) begin
        count_add(CNT_LANE + 8 * lane + 0, time_ns, ones8(value ^ rx_b1_expect[lane]), 0);
      end
      if (row == 4 && k < 3 && rx_line_valid[lane]) begin
        count_add(CNT_LANE + 8 * lane + 1, time_ns, ones8(value ^ rx_b2_expect[lane][s][k]), 0);
      end
      if (row >= 3) rx_b2_acc[lane][s][k % 3] ^= value;
      if (!rx_enabled[lane] || row != 3) return;
      if (k == 0) au4_rx[a].h1 = value;
      if (k == 3) au4_rx_pointer(int'(a), lane, value, time_ns);
      if (k >= 6 && au4_rx[a].justify == ACT_DECREMENT && au4_rx[a].ptr.state == PTR_NORMAL) begin
        au4_rx_slot(a, lane, k - 6, value, time_ns);
      end
      return;
    end
    rx_b2_acc[lane][s][k % 3] ^= value;
    if (!rx_enabled[lane]) return;
    if (row == 3 && k < 12 && au4_rx[a].justify == ACT_INCREMENT) return;
    if (row >= 3) au4_rx_slot(a, lane, (row - 3) * VC4_COLUMNS + k - 6, value, time_ns);
    else au4_rx_slot(a, lane, (row + 6) * VC4_COLUMNS + k - 6, value, time_ns);
  endfunction

  // Runs the receiver over the frame just built for the lane; start_ns is
  // the line time of its first word and word_ns the line word period.
  function automatic void rx_process_frame(int lane, real start_ns, real word_ns);
    int frame;
    frame = tx_frame_number[lane] - 1;
    if (start_ns >= session_after_ns[lane]) begin
      session_after_ns[lane] = 1.0e18;
      rx_lane_break(lane);
    end
    rx_frame[lane]    = frame;
    rx_word_ns[lane]  = word_ns;
    rx_start_ns[lane] = start_ns;
    if (frame >= 0 && frame < MAX_FRAMES) frame_start_ns[lane][frame] = start_ns;
    for (uint_t row = 0; row < ROWS; row++) begin
      for (uint_t column = 0; column < WORDS_PER_ROW; column++) begin
        uint_t w;
        real   time_ns;
        w = row * WORDS_PER_ROW + column;
        time_ns = start_ns + real'(w) * word_ns;
        rx_word_index = int'(w);
        rx_byte(lane, row, 2 * column, tx_frame[lane][w][15:8], time_ns);
        rx_byte(lane, row, 2 * column + 1, tx_frame[lane][w][7:0], time_ns);
      end
    end
    rx_b1_expect[lane] = rx_b1_acc[lane];
    rx_b1_acc[lane]    = 8'h00;
    for (int s = 0; s < n_stm1; s++) begin
      for (int j = 0; j < n_b2; j++) begin
        rx_b2_expect[lane][s][j] = rx_b2_acc[lane][s][j];
        rx_b2_acc[lane][s][j]    = 8'h00;
      end
    end
    rx_line_valid[lane] = 1'b1;
  endfunction

  // ==========================================================================
  // Set-up
  // ==========================================================================

  function automatic void model_reset();
    n_lanes    = LANES;
    n_au4      = AU4_COUNT;
    n_au4_lane = AU4_PER_LANE;
    n_tu12     = TU12_COUNT;
    n_tu12_au4 = TU12_PER_AU4;
    n_channels = CHANNELS;
    n_stm1     = 16;
    n_b2       = 3;
    n_keys     = KEYS;
    n_counters = COUNTERS;
    init_scrambler();
    init_tables();
    tu12_auto_acquire = 1'b1;
    expected_total    = 0;
    for (int a = 0; a < n_au4; a++) begin
      au4_tx[a].live         = 1'b0;
      au4_tx[a].pointer      = au4_plan_pointer[a];
      au4_tx[a].last_v       = -1;
      au4_tx[a].number       = 0;
      au4_tx[a].force_number = -1;
      au4_tx[a].ais          = 1'b0;
      au4_tx[a].justify      = ACT_NONE;
      au4_tx[a].word         = INVALID_WORD;
      au4_tx[a].b3_acc       = 8'h00;
      au4_tx[a].b3_last      = 8'h00;
      au4_tx[a].b3_flip      = 8'h00;
      au4_tx[a].b3_flip_moved = 8'h00;
      au4_tx[a].b3_flip_armed = 8'h00;
      au4_tx[a].phase_armed  = 1'b0;
      au4_phase_plan[a].delete();
      au4_command_count[a]   = 0;
    end
    for (int t = 0; t < n_tu12; t++) begin
      tu12_tx[t].live            = 1'b0;
      tu12_tx[t].pointer         = tu12_plan_pointer[t];
      tu12_tx[t].pending_pointer = tu12_plan_pointer[t];
      tu12_tx[t].serial        = 0;
      tu12_tx[t].justify         = ACT_NONE;
      tu12_tx[t].ais             = 1'b0;
      tu12_tx[t].new_data        = 1'b0;
      tu12_tx[t].word            = INVALID_WORD;
      tu12_tx[t].bip_acc         = 2'b00;
      tu12_tx[t].bip_flip        = 2'b00;
      tu12_tx[t].bip_flip_moved  = 2'b00;
      tu12_tx[t].rei             = 1'b0;
      tu12_tx[t].rei_repeat      = 0;
      tu12_tx[t].quiet           = 1'b0;
      tu12_command_count[t]      = 0;
      tu12_channel[t]            = -1;
    end
    for (int lane = 0; lane < n_lanes; lane++) begin
      tx_b1_acc[lane]       = 8'h00;
      tx_b1_last[lane]      = 8'h00;
      tx_frame_number[lane] = 0;
      rx_b1_acc[lane]       = 8'h00;
      loose_after_ns[lane]  = 1.0e18;
      seen_v5[lane]         = 0;
      seen_vc12_bytes[lane] = 0;
      for (int s = 0; s < n_stm1; s++) begin
        for (int j = 0; j < n_b2; j++) begin
          tx_b2_acc[lane][s][j]  = 8'h00;
          tx_b2_last[lane][s][j] = 8'h00;
          rx_b2_acc[lane][s][j]  = 8'h00;
        end
      end
      rx_reset_lane(lane);
    end
    for (int c = 0; c < n_channels; c++) begin
      channel_enabled[c] = 1'b0;
      staging_count[c]   = 0;
      staging[c]         = '0;
    end
    for (int id = 0; id < n_counters; id++) count_carry[id] = 0;
  endfunction

  // A core reset clears every receiver state and expectation, and the
  // channel table
  function automatic void model_core_reset();
    expected_events.delete();
    expected_blocks.delete();
    count_log.delete();
    for (int id = 0; id < n_counters; id++) count_carry[id] = 0;
    for (int c = 0; c < n_channels; c++) set_channel(c, 1'b0, 0);
    for (int lane = 0; lane < n_lanes; lane++) rx_reset_lane(lane);
  endfunction

endpackage
