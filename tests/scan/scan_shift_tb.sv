// ============================================================================
// scan_shift_tb.sv
// Shift patterns through every scan chain
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int    CHAINS    = 16;
  localparam int    RUN_LIMIT = 32;
  localparam real   PERIOD_NS = 10.0;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  logic        core_clk = 1'b1;
  logic        mgmt_clk = 1'b1;
  logic [3:0]  rx_clk   = 4'hf;
  logic        scan_en  = 1'b1;
  logic [15:0] scan_in  = '0;
  wire  [15:0] scan_out;

  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) mgmt_clk = ~mgmt_clk;
  always #(PERIOD_NS / 2) rx_clk   = ~rx_clk;

  ptr_analyzer dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b0),
    .mgmt_clk     (mgmt_clk),
    .mgmt_rst_n   (1'b0),
    .rx_clk0      (rx_clk[0]),
    .rx_clk1      (rx_clk[1]),
    .rx_clk2      (rx_clk[2]),
    .rx_clk3      (rx_clk[3]),
    .rx_rst0_n    (1'b0),
    .rx_rst1_n    (1'b0),
    .rx_rst2_n    (1'b0),
    .rx_rst3_n    (1'b0),
    .line0_valid  (1'b0),
    .line0_lock   (1'b0),
    .line0_data   (16'h0),
    .line1_valid  (1'b0),
    .line1_lock   (1'b0),
    .line1_data   (16'h0),
    .line2_valid  (1'b0),
    .line2_lock   (1'b0),
    .line2_data   (16'h0),
    .line3_valid  (1'b0),
    .line3_lock   (1'b0),
    .line3_data   (16'h0),
    .demap_valid  (),
    .demap_channel(),
    .demap_data   (),
    .demap_ready  (1'b0),
    .event_valid  (),
    .event_record (),
    .event_ready  (1'b0),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (16'h0),
    .reg_wdata    (32'h0),
    .reg_ack      (),
    .reg_rdata    (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Chain table
  // ==========================================================================

  string clock_of     [CHAINS];
  int    length_of    [CHAINS];
  bit    inverting_of [CHAINS];

  task automatic read_table(string path);
    int    file;
    int    chain;
    int    length;
    int    inverting;
    string clock;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open chain table %s", path);
    end
    foreach (length_of[index]) begin
      length_of[index] = 0;
    end
    while ($fscanf(file, "%d %s %d %d\n", chain, clock, length, inverting) == 4) begin
      clock_of[chain]     = clock;
      length_of[chain]    = length;
      inverting_of[chain] = inverting[0];
    end
    $fclose(file);
    foreach (length_of[index]) begin
      if (length_of[index] <= 0) begin
        $fatal(1, "chain %0d has no length in %s", index, path);
      end
    end
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // A flush of zeros longer than the chain, one marker bit, then words of
  // eight bits with a walking one for eight words and a walking zero for
  // the next eight, for the chain length plus 64 bits.
  function automatic int flush_of(int length);
    return length + RUN_LIMIT;
  endfunction

  function automatic logic stimulus(int length, int cycle);
    int body;
    if (cycle < flush_of(length)) begin
      return 1'b0;
    end
    if (cycle == flush_of(length)) begin
      return 1'b1;
    end
    body = cycle - flush_of(length) - 1;
    if (body >= length + 64) begin
      return 1'b0;
    end
    return ((body % 8) == ((body / 8) % 8)) ^ ((body / 64) % 2);
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic captured [CHAINS][];
  int   cycles;

  initial begin
    string path;
    int    longest;
    int    passed;
    int    failed;
    real   start_ns;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain table, give +chains=FILE");
    end
    read_table(path);

    longest = 0;
    foreach (length_of[chain]) begin
      if (length_of[chain] > longest) begin
        longest = length_of[chain];
      end
    end
    cycles = flush_of(longest) + 1 + (longest + 64) + longest;
    foreach (captured[chain]) begin
      captured[chain] = new[cycles];
    end
    $display("SCAN shift of %0d cycles at %.1f ns, scan_en 1", cycles, PERIOD_NS);

    // Sample before driving, half a period after each rising edge
    start_ns = $realtime;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus(length_of[chain], cycle);
      end
    end

    // Verdict per chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (check_chain(chain)) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("SCAN simulated %.0f ns", $realtime - start_ns);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("%0d scan chains failed", failed);
    end
    $finish;
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  // The marker leaves scan_out at the first change that follows a steady
  // run of RUN_LIMIT known bits, and its delay past the flush is the length
  // found. The table gives each chain's polarity, as every SDFHx1 passes QN
  // on and inverters may sit between flops.
  function automatic bit check_chain(int chain);
    int    expected;
    int    found;
    int    run;
    int    mismatches;
    int    first_mismatch;
    logic  invert;
    logic  want;
    string polarity;

    expected = length_of[chain];
    found = -1;
    run = 0;
    for (int cycle = 1; cycle < cycles; cycle++) begin
      if ($isunknown(captured[chain][cycle - 1])) begin
        run = 0;
      end else if (cycle >= 2 && captured[chain][cycle - 1] === captured[chain][cycle - 2]) begin
        run++;
      end else begin
        run = 1;
      end
      if (run >= RUN_LIMIT && !$isunknown(captured[chain][cycle])
          && captured[chain][cycle] !== captured[chain][cycle - 1]) begin
        found = cycle - flush_of(expected);
        break;
      end
    end

    // Every bit after the netlist's length, against its polarity
    invert = inverting_of[chain];
    mismatches = 0;
    first_mismatch = -1;
    for (int cycle = expected; cycle < cycles; cycle++) begin
      want = stimulus(expected, cycle - expected) ^ invert;
      if (captured[chain][cycle] !== want) begin
        if (mismatches == 0) begin
          first_mismatch = cycle;
        end
        mismatches++;
      end
    end

    if (found == expected && mismatches == 0) begin
      polarity = "in phase";
      if (invert) begin
        polarity = "inverting";
      end
      $display("PASS chain %0d length %0d %s on %s, %0d bits checked", chain, found, polarity,
               clock_of[chain], cycles - expected);
      return 1'b1;
    end
    if (found <= 0) begin
      $display("FAIL chain %0d no marker at scan_out, netlist length %0d on %s, %0d of %0d bits wrong",
               chain, expected, clock_of[chain], mismatches, cycles - expected);
    end else begin
      $display("FAIL chain %0d length found %0d, netlist %0d on %s, %0d of %0d bits wrong from cycle %0d",
               chain, found, expected, clock_of[chain], mismatches, cycles - expected, first_mismatch);
    end
    return 1'b0;
  endfunction

endmodule
