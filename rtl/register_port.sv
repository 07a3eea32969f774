// ============================================================================
// register_port.sv
// Host handshake, clock crossing and core register bus master
// ============================================================================

module register_port #(
  parameter int OWNERS = 7
) (
  input  logic                    mgmt_clk,
  input  logic                    mgmt_rst_n,
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [15:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,
  output logic                    rbus_req,
  output logic                    rbus_write,
  output logic [15:0]             rbus_addr,
  output logic [31:0]             rbus_wdata,
  input  logic [OWNERS-1:0]       rbus_ack,
  input  logic [OWNERS-1:0][31:0] rbus_rdata,
  output logic [3:0]              lane_enable
);

  localparam logic [31:0] DEVICE_ID = 32'h5054_5201;

  // ==========================================================================
  // Management side
  // ==========================================================================

  // The request level crosses to the core with the address, data and
  // sequence bit held beside it; the answer level crosses back the same way.
  logic        request;
  logic        request_sequence;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;

  logic        answer;
  logic        answer_sequence;
  logic [31:0] answer_rdata;
  logic        core_idle;

  logic        answer_seen;
  logic        idle_seen;

  sync_2ff #(
    .WIDTH (2)
  ) u_to_mgmt (
    .clk   (mgmt_clk),
    .clear (!mgmt_rst_n),
    .d     ({answer, core_idle}),
    .q     ({answer_seen, idle_seen})
  );

  // Idle: wait for a request and an idle core. Busy: request level high.
  // Done: reg_ack high until the host drops reg_req.
  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_BUSY,
    HOST_DONE
  } host_state_t;

  host_state_t host_state;

  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      host_state       <= HOST_IDLE;
      request          <= 1'b0;
      request_sequence <= 1'b0;
      request_write    <= 1'b0;
      request_addr     <= '0;
      request_wdata    <= '0;
      reg_ack          <= 1'b0;
      reg_rdata        <= '0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (reg_req && idle_seen) begin
            host_state       <= HOST_BUSY;
            request          <= 1'b1;
            request_sequence <= !request_sequence;
            request_write    <= reg_write;
            request_addr     <= reg_addr;
            request_wdata    <= reg_wdata;
          end
        end
        HOST_BUSY: begin
          if (answer_seen && (answer_sequence == request_sequence)) begin
            host_state <= HOST_DONE;
            request    <= 1'b0;
            reg_ack    <= 1'b1;
            reg_rdata  <= answer_rdata;
          end
        end
        default: begin
          if (!reg_req) begin
            host_state <= HOST_IDLE;
            reg_ack    <= 1'b0;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic request_seen;

  sync_2ff #(
    .WIDTH (1)
  ) u_to_core (
    .clk   (core_clk),
    .clear (!core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // Owner-less addresses, acknowledged here after four cycles
  function automatic logic owned(input logic [15:0] addr);
    owned = ((addr[15:2] == 14'h0000) && (addr[1:0] != 2'b11)) ||
            (addr[15:3] == 13'h0002) ||
            (addr[15:5] == 11'h008) ||
            (addr[15:7] == 9'h004) ||
            (addr[15:7] == 9'h006) ||
            (addr[15:8] == 8'h04) ||
            (addr[15:8] == 8'h05) ||
            (addr == 16'h0600) ||
            (addr[15:13] == 3'b001) ||
            (addr[15:8] == 8'h40);
  endfunction

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_ACCESS,
    BUS_ANSWER
  } bus_state_t;

  bus_state_t  bus_state;
  logic [3:0]  bus_settle;
  logic        bus_pending;
  logic        bus_unowned;
  logic [1:0]  bus_wait;
  logic        self_ack;
  logic [31:0] self_rdata;
  logic        any_ack;
  logic [31:0] any_rdata;

  // rbus_req falls in the cycle of the acknowledge, so no owner sees the
  // request again after it has answered.
  assign rbus_req = bus_pending && !any_ack;

  always_comb begin
    any_ack   = self_ack;
    any_rdata = self_rdata;
    for (int owner = 0; owner < OWNERS; owner++) begin
      any_ack   = any_ack | rbus_ack[owner];
      any_rdata = any_rdata | rbus_rdata[owner];
    end
  end

  // No request is taken in the first 12 cycles after a core reset. By then
  // an answer raised before the reset has left the mgmt synchronizer, and a
  // request that it acknowledged has been seen to fall, so the answer fields
  // never change while the mgmt side can still take them.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bus_settle <= '0;
    end else if (bus_settle != 4'd12) begin
      bus_settle <= bus_settle + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bus_state   <= BUS_IDLE;
      bus_pending <= 1'b0;
      bus_unowned <= 1'b0;
      bus_wait    <= '0;
      rbus_write  <= 1'b0;
      rbus_addr   <= '0;
      rbus_wdata  <= '0;
      answer      <= 1'b0;
      core_idle   <= 1'b0;
    end else begin
      core_idle <= (bus_state == BUS_IDLE) && !request_seen;
      case (bus_state)
        BUS_IDLE: begin
          if (request_seen && (bus_settle == 4'd12)) begin
            bus_state   <= BUS_ACCESS;
            bus_pending <= 1'b1;
            bus_unowned <= !owned(request_addr);
            bus_wait    <= '0;
            rbus_write  <= request_write;
            rbus_addr   <= request_addr;
            rbus_wdata  <= request_wdata;
          end
        end
        BUS_ACCESS: begin
          bus_wait <= bus_wait + 2'd1;
          if (any_ack) begin
            bus_state   <= BUS_ANSWER;
            bus_pending <= 1'b0;
            answer      <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            bus_state <= BUS_IDLE;
            answer    <= 1'b0;
          end
        end
      endcase
    end
  end

  // The answer's sequence bit and data are kept out of the core reset. An
  // answer raised just before the reset is still in the mgmt synchronizer
  // when the reset drops the level, and the mgmt side takes these fields
  // with it.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && (bus_state == BUS_IDLE) && request_seen && (bus_settle == 4'd12)) begin
      answer_sequence <= request_sequence;
    end
    if (core_rst_n && (bus_state == BUS_ACCESS) && any_ack) begin
      answer_rdata <= any_rdata;
    end
  end

  // ==========================================================================
  // Local registers
  // ==========================================================================

  logic        local_access;
  logic        scratch_write;
  logic        scratch_clk;
  logic [31:0] scratch;

  assign local_access  = rbus_req && (rbus_addr[15:2] == 14'h0000) && (rbus_addr[1:0] != 2'b11);
  assign scratch_write = local_access && rbus_write && (rbus_addr[1:0] == 2'd2);

  clock_gate u_scratch_gate (
    .clk         (core_clk),
    .enable      (!core_rst_n || scratch_write),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!core_rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= rbus_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_enable <= 4'hf;
      self_ack    <= 1'b0;
      self_rdata  <= '0;
    end else begin
      self_ack   <= 1'b0;
      self_rdata <= '0;
      if (local_access) begin
        self_ack <= 1'b1;
        if (rbus_write && (rbus_addr[1:0] == 2'd1)) begin
          lane_enable <= rbus_wdata[3:0];
        end
        if (!rbus_write && (rbus_addr[1:0] == 2'd0)) begin
          self_rdata <= DEVICE_ID;
        end
        if (!rbus_write && (rbus_addr[1:0] == 2'd1)) begin
          self_rdata <= {28'd0, lane_enable};
        end
        if (!rbus_write && (rbus_addr[1:0] == 2'd2)) begin
          self_rdata <= scratch;
        end
      end
      if (rbus_req && bus_unowned && (bus_wait == 2'd3)) begin
        self_ack <= 1'b1;
      end
    end
  end

endmodule
