// ============================================================================
// xcheck_tb.sv
// Control outputs known after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  logic       core_clk = 1'b0;
  logic       mgmt_clk = 1'b0;
  logic [3:0] rx_clk = 4'b0;
  logic       core_rst_n = 1'b0;
  logic       mgmt_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'b0;

  logic       demap_valid;
  logic       event_valid;
  logic       reg_ack;
  logic [15:0] scan_out;

  int skip_core;
  int skip_mgmt;
  int errors;
  int checked;

  // Clocks
  always #0.625 core_clk = ~core_clk;
  always #2.5   mgmt_clk = ~mgmt_clk;
  always #3.2145 rx_clk[0] = ~rx_clk[0];
  always #3.2141 rx_clk[1] = ~rx_clk[1];
  always #3.2149 rx_clk[2] = ~rx_clk[2];
  always #3.2137 rx_clk[3] = ~rx_clk[3];

  ptr_analyzer dut (
    .rx_clk0 (rx_clk[0]), .rx_rst0_n (rx_rst_n[0]), .line0_valid (1'b0), .line0_lock (1'b0), .line0_data (16'h0),
    .rx_clk1 (rx_clk[1]), .rx_rst1_n (rx_rst_n[1]), .line1_valid (1'b0), .line1_lock (1'b0), .line1_data (16'h0),
    .rx_clk2 (rx_clk[2]), .rx_rst2_n (rx_rst_n[2]), .line2_valid (1'b0), .line2_lock (1'b0), .line2_data (16'h0),
    .rx_clk3 (rx_clk[3]), .rx_rst3_n (rx_rst_n[3]), .line3_valid (1'b0), .line3_lock (1'b0), .line3_data (16'h0),
    .demap_valid (demap_valid), .demap_channel (), .demap_data (), .demap_ready (1'b1),
    .event_valid (event_valid), .event_record (), .event_ready (1'b1),
    .core_clk (core_clk), .core_rst_n (core_rst_n), .mgmt_clk (mgmt_clk), .mgmt_rst_n (mgmt_rst_n),
    .reg_req (1'b0), .reg_write (1'b0), .reg_addr (16'h0), .reg_wdata (32'h0),
    .reg_ack (reg_ack), .reg_rdata (),
    .scan_en (1'b0), .scan_in (16'h0), .scan_out (scan_out)
  );

  // Resets held for 16 cycles of the slowest clock
  initial begin
    skip_core = $test$plusargs("skip_core_reset");
    skip_mgmt = $test$plusargs("skip_mgmt_reset");
    errors = 0;
    checked = 0;
    if (skip_core) core_rst_n = 1'b1;
    if (skip_mgmt) mgmt_rst_n = 1'b1;
    #110;
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    rx_rst_n = 4'hf;
  end

  // Control outputs from 64 core cycles after the resets end
  always @(posedge core_clk) begin
    if ($time > 200.0 && $time < 3000.0) begin
      checked++;
      if ($isunknown({demap_valid, event_valid, reg_ack, scan_out})) begin
        errors++;
        if (errors <= 5) begin
          $display("X at %0.3f ns: demap_valid %b event_valid %b reg_ack %b scan_out %h",
                   $realtime, demap_valid, event_valid, reg_ack, scan_out);
        end
      end
    end
  end

  initial begin
    #3000;
    if (checked == 0) begin
      $display("FAIL control_outputs_known: nothing was checked");
    end else if (errors != 0) begin
      $display("FAIL control_outputs_known: unknown in %0d of %0d cycles", errors, checked);
    end else begin
      $display("PASS control_outputs_known: %0d cycles after reset", checked);
    end
    $finish;
  end

endmodule
