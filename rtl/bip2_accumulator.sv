// ============================================================================
// bip2_accumulator.sv
// VC-12 BIP-2 accumulation and V5 check
// ============================================================================

module bip2_accumulator
  import ptr_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  vc_byte_t  [1:0] vc_bytes,
  input  logic      [1:0] vc_first,
  output v5_count_t [1:0] count,
  input  logic            rbus_req,
  input  logic            rbus_write,
  input  logic     [15:0] rbus_addr,
  input  logic     [31:0] rbus_wdata,
  output logic            rbus_ack,
  output logic     [31:0] rbus_rdata
);

  localparam int WORDS = 64;

  // ==========================================================================
  // Clear after reset
  // ==========================================================================

  logic       clearing;
  logic [5:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 6'd1;
      if (clear_address == 6'(WORDS - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Register access state
  // ==========================================================================

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_READ_WAIT,
    ACCESS_WRITE
  } access_state_t;

  access_state_t    access_state;
  logic             access_done;
  logic             register_bank;
  logic [5:0]       register_word;
  logic             register_half;
  logic [1:0]       register_read_issue;
  logic [1:0]       register_write_issue;
  logic [1:0][63:0] bank_read_data;

  assign register_bank = rbus_addr[7];
  assign register_word = rbus_addr[6:1];
  assign register_half = rbus_addr[0];

  // ==========================================================================
  // Per-bank pipeline
  // ==========================================================================

  // Stage 0 is the vc_bytes register, stage 2 reads the accumulator word and
  // stage 3 updates it.
  logic [1:0] stage2_valid;
  logic [1:0] stage3_valid;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    // ------------------------------------------------------------------------
    // Stage 0: global TU-12 number split by 63
    // ------------------------------------------------------------------------

    logic       stage1_valid;
    logic       stage1_v5;
    logic       stage1_first;
    logic [1:0] stage1_parity;
    logic [2:0] stage1_check;
    logic [5:0] stage1_quotient;
    logic [6:0] stage1_sum;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage1_valid <= 1'b0;
      end else begin
        stage1_valid <= vc_bytes[bank].valid;
      end
    end

    // g = 64 q + r = 63 q + (q + r), and q + r stays below 126
    always_ff @(posedge clk) begin
      stage1_v5       <= vc_bytes[bank].v5;
      stage1_first    <= vc_first[bank];
      stage1_parity   <= {^{vc_bytes[bank].data[7], vc_bytes[bank].data[5], vc_bytes[bank].data[3], vc_bytes[bank].data[1]},
                          ^{vc_bytes[bank].data[6], vc_bytes[bank].data[4], vc_bytes[bank].data[2], vc_bytes[bank].data[0]}};
      stage1_check    <= vc_bytes[bank].data[7:5];
      stage1_quotient <= vc_bytes[bank].tu12[11:6];
      stage1_sum      <= {1'b0, vc_bytes[bank].tu12[5:0]} + {1'b0, vc_bytes[bank].tu12[11:6]};
    end

    // ------------------------------------------------------------------------
    // Stage 1: entry = (AU-4 >> 1) * 63 + TU-12
    // ------------------------------------------------------------------------

    logic        wrap;
    logic [5:0]  au4;
    logic [5:0]  tu12;
    logic [4:0]  pair;
    logic [6:0]  difference;
    logic        stage2_v5;
    logic        stage2_first;
    logic [1:0]  stage2_parity;
    logic [2:0]  stage2_check;
    logic [5:0]  stage2_au4;
    logic [10:0] stage2_entry;

    always_comb begin
      wrap       = stage1_sum >= 7'd63;
      au4        = stage1_quotient + {5'd0, wrap};
      tu12       = stage1_sum[5:0] + {5'd0, wrap};
      pair       = au4[5:1];
      difference = {1'b0, tu12} - {2'b00, pair};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage2_valid[bank] <= 1'b0;
      end else begin
        stage2_valid[bank] <= stage1_valid;
      end
    end

    always_ff @(posedge clk) begin
      stage2_v5     <= stage1_v5;
      stage2_first  <= stage1_first;
      stage2_parity <= stage1_parity;
      stage2_check  <= stage1_check;
      stage2_au4    <= au4;
      stage2_entry  <= {pair - {4'd0, difference[6]}, difference[5:0]};
    end

    // ------------------------------------------------------------------------
    // Stage 2: accumulator read
    // ------------------------------------------------------------------------

    logic        read_enable;
    logic [5:0]  read_address;
    logic        stage3_v5;
    logic        stage3_first;
    logic [1:0]  stage3_parity;
    logic [2:0]  stage3_check;
    logic [5:0]  stage3_au4;
    logic [5:0]  stage3_word;
    logic [4:0]  stage3_index;

    assign register_read_issue[bank] = (access_state == ACCESS_READ) && (register_bank == 1'(bank)) && !stage2_valid[bank];
    assign read_enable  = stage2_valid[bank] || register_read_issue[bank];
    assign read_address = stage2_valid[bank] ? stage2_entry[10:5] : register_word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage3_valid[bank] <= 1'b0;
      end else begin
        stage3_valid[bank] <= stage2_valid[bank];
      end
    end

    always_ff @(posedge clk) begin
      stage3_v5     <= stage2_v5;
      stage3_first  <= stage2_first;
      stage3_parity <= stage2_parity;
      stage3_check  <= stage2_check;
      stage3_au4    <= stage2_au4;
      stage3_word   <= stage2_entry[10:5];
      stage3_index  <= stage2_entry[4:0];
    end

    // ------------------------------------------------------------------------
    // Stage 3: update, V5 check
    // ------------------------------------------------------------------------

    // Each update writes only its own two bits under the mask, so updates of
    // other TU-12s in the same word need no forwarding; one TU-12 returns no
    // sooner than 504 cycles later.
    logic [1:0]  accumulated;
    logic [1:0]  updated;
    logic [1:0]  mismatch;
    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_mask;
    logic [31:0] write_word;

    always_comb begin
      accumulated = bank_read_data[bank][{stage3_index, 1'b0} +: 2];
      updated     = stage3_v5 ? stage3_parity : (accumulated ^ stage3_parity);
      mismatch    = accumulated ^ stage3_check[2:1];
      register_write_issue[bank] = (access_state == ACCESS_WRITE) && (register_bank == 1'(bank))
                                && !stage3_valid[bank] && !clearing;
      if (clearing) begin
        write_enable  = 1'b1;
        write_address = clear_address;
        write_mask    = '1;
        write_word    = '0;
      end else if (stage3_valid[bank]) begin
        write_enable  = 1'b1;
        write_address = stage3_word;
        write_mask    = 64'd3 << {stage3_index, 1'b0};
        write_word    = {16{updated}};
      end else begin
        write_enable  = register_write_issue[bank];
        write_address = register_word;
        write_mask    = register_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
        write_word    = rbus_wdata;
      end
    end

    regfile_bip2 u_bank (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (bank_read_data[bank]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_mask    (write_mask),
      .write_data    ({write_word, write_word})
    );

    // ------------------------------------------------------------------------
    // V5 result
    // ------------------------------------------------------------------------

    // The first V5 after the TU-12 enters NORMAL closes a partial VC-12, so
    // its BIP-2 is not counted; its REI is.
    logic       count_valid;
    logic [5:0] count_au4;
    logic [1:0] count_errors;
    logic       count_rei;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_valid <= 1'b0;
      end else begin
        count_valid <= stage3_valid[bank] && stage3_v5;
      end
    end

    always_ff @(posedge clk) begin
      count_au4    <= stage3_au4;
      count_errors <= stage3_first ? 2'd0 : ({1'b0, mismatch[1]} + {1'b0, mismatch[0]});
      count_rei    <= stage3_check[0];
    end

    always_comb begin
      count[bank].valid       = count_valid;
      count[bank].au4         = count_au4;
      count[bank].bip2_errors = count_errors;
      count[bank].rei         = count_rei;
    end

  end

  // ==========================================================================
  // Register access
  // ==========================================================================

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
          if (rbus_req && !access_done && !clearing && (rbus_addr[15:8] == 8'h40)) begin
            access_state <= rbus_write ? ACCESS_WRITE : ACCESS_READ;
          end
        end
        ACCESS_READ: begin
          if (register_read_issue[register_bank]) begin
            access_state <= ACCESS_READ_WAIT;
          end
        end
        ACCESS_READ_WAIT: begin
          access_state <= ACCESS_IDLE;
          access_done  <= 1'b1;
          rbus_ack     <= 1'b1;
          rbus_rdata   <= bank_read_data[register_bank][{register_half, 5'd0} +: 32];
        end
        default: begin
          if (register_write_issue[register_bank]) begin
            access_state <= ACCESS_IDLE;
            access_done  <= 1'b1;
            rbus_ack     <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
