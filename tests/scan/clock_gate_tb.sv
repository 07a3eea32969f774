// ============================================================================
// clock_gate_tb.sv
// Kit clock gate models in every threshold flavour
// ============================================================================

module clock_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  GATES     = 3;
  localparam real PERIOD_NS = 10.0;

  logic             clk    = 1'b0;
  logic             enable = 1'b0;
  logic             test   = 1'b0;
  wire  [GATES-1:0] gated;

  always #(PERIOD_NS / 2) clk = ~clk;

  ICGx1_ASAP7_75t_R  u_rvt  (.CLK(clk), .ENA(enable), .SE(test), .GCLK(gated[0]));
  ICGx1_ASAP7_75t_L  u_lvt  (.CLK(clk), .ENA(enable), .SE(test), .GCLK(gated[1]));
  ICGx1_ASAP7_75t_SL u_slvt (.CLK(clk), .ENA(enable), .SE(test), .GCLK(gated[2]));

  string flavours [GATES] = '{"R", "L", "SL"};

  // ==========================================================================
  // Edge counts
  // ==========================================================================

  int rises [GATES];
  int faults;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_count
    always @(posedge gated[gate]) begin
      if ($time > 0) begin
        rises[gate]++;
      end
    end
  end

  // Each step runs CYCLES clock periods from a falling edge and expects
  // RISES rising edges on every gate.
  task automatic expect_rises(string step, int cycles, int expected);
    foreach (rises[gate]) begin
      rises[gate] = 0;
    end
    repeat (cycles) @(negedge clk);
    foreach (rises[gate]) begin
      if (rises[gate] != expected) begin
        $display("FAIL clock_gate %s on ICGx1_ASAP7_75t_%s: %0d rising edges, expected %0d",
                 step, flavours[gate], rises[gate], expected);
        faults++;
      end
    end
  endtask

  // Every gate output must be known and equal to the clock or to 0.
  task automatic expect_output(string step, logic open);
    foreach (flavours[gate]) begin
      if (gated[gate] !== (open & clk)) begin
        $display("FAIL clock_gate %s on ICGx1_ASAP7_75t_%s: GCLK %b with CLK %b",
                 step, flavours[gate], gated[gate], clk);
        faults++;
      end
    end
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================

  initial begin
    faults = 0;
    repeat (2) @(negedge clk);

    expect_rises("closed", 4, 0);
    expect_output("closed", 1'b0);

    test = 1'b1;
    expect_rises("test enable", 4, 4);
    @(posedge clk) #1;
    expect_output("test enable", 1'b1);
    @(negedge clk);
    test = 1'b0;

    enable = 1'b1;
    expect_rises("enable", 4, 4);
    enable = 1'b0;
    expect_rises("enable low again", 4, 0);

    // An enable that rises while the clock is high waits for the next edge,
    // and one that falls while it is high leaves the pulse whole.
    @(posedge clk) #1;
    enable = 1'b1;
    #1;
    expect_output("enable rising in the high phase", 1'b0);
    @(negedge clk);
    @(posedge clk) #1;
    enable = 1'b0;
    #1;
    expect_output("enable falling in the high phase", 1'b1);
    @(negedge clk) #1;
    expect_output("after the gated pulse", 1'b0);

    if (faults == 0) begin
      $display("PASS clock_gate ICGx1 in flavours R, L and SL");
    end else begin
      $error("%0d clock gate checks failed", faults);
    end
    $finish;
  end

endmodule
