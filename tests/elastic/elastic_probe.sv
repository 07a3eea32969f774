// ============================================================================
// elastic_probe.sv
// Elastic buffer occupancy on both sides, per lane
// ============================================================================

module elastic_probe;

  import ptr_pkg::*;

  ptr_analyzer_tb bench ();

  localparam int DEPTH = 8;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    for (int i = 0; i < 4; i++) gray_to_binary[i] = ^(gray >> i);
  endfunction

  // Extremes of one side
  typedef struct {
    longint edges;
    int     minimum;
    int     maximum;
  } extremes_t;

  function automatic void restart(ref extremes_t figure);
    figure.edges   = 0;
    figure.minimum = 99;
    figure.maximum = -1;
  endfunction

  function automatic void fold(ref extremes_t figure, input int value);
    figure.edges++;
    if (value < figure.minimum) figure.minimum = value;
    if (value > figure.maximum) figure.maximum = value;
  endfunction

  function automatic void show(string scope, int lane, string side, extremes_t figure);
    if (figure.edges == 0) begin
      $display("ELASTIC %s lane %0d %s edges 0", scope, lane, side);
    end else begin
      $display("ELASTIC %s lane %0d %s edges %0d min %0d max %0d", scope, lane, side,
               figure.edges, figure.minimum, figure.maximum);
    end
  endfunction

  // ==========================================================================
  // Per-lane probes
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // Whole run from the first write after the last clear, and the window
    // since the last restart of the lane's LANE_OCCUPANCY extremes
    extremes_t run_write;
    extremes_t run_read;
    extremes_t run_read_word;
    extremes_t window_write;
    extremes_t window_read;
    extremes_t window_read_word;

    bit     started;
    bit     window_open;
    real    window_start_ns;
    int     clears;
    longint words_written;
    longint words_read;
    int     drops;
    int     overflow_pulses;
    int     lost;
    int     above_depth;
    int     underflow;

    // Register view: the value held since the last read and the extremes
    // it has shown since the last restart
    int register_held;
    int register_minimum;
    int register_maximum;
    bit register_seen;
    int register_reads;

    initial begin
      restart(run_write);
      restart(run_read);
      restart(run_read_word);
      restart(window_write);
      restart(window_read);
      restart(window_read_word);
      started = 0;
      window_open = 0;
      window_start_ns = 0.0;
      clears = 0;
      words_written = 0;
      words_read = 0;
      drops = 0;
      overflow_pulses = 0;
      lost = 0;
      above_depth = 0;
      underflow = 0;
      register_held = 0;
      register_minimum = 0;
      register_maximum = 0;
      register_seen = 0;
      register_reads = 0;
    end

    // Write side at every rx_clkN edge
    always @(posedge bench.dut.g_lane[lane].u_elastic.rx_clk) begin
      int occupancy;
      occupancy = int'(4'(bench.dut.g_lane[lane].u_elastic.write_binary -
                          gray_to_binary(bench.dut.g_lane[lane].u_elastic.read_gray_rx)));
      if (bench.dut.g_lane[lane].u_elastic.rx_clearing) begin
        if (started) clears++;
        started = 0;
        words_written = 0;
        words_read = 0;
      end else begin
        if (bench.dut.g_lane[lane].u_elastic.write_enable) begin
          started = 1;
          words_written++;
          if (words_written - words_read > DEPTH) above_depth++;
        end
        if (started) begin
          fold(run_write, occupancy);
          if (window_open) fold(window_write, occupancy);
          if (occupancy > DEPTH) above_depth++;
        end
        if (bench.dut.g_lane[lane].u_elastic.line_valid_q && bench.dut.g_lane[lane].u_elastic.line_lock_q &&
            !bench.dut.g_lane[lane].u_elastic.write_enable) begin
          lost++;
        end
        if (bench.dut.g_lane[lane].u_elastic.write_drop) drops++;
      end
    end

    // Read side at every core_clk edge
    always @(posedge bench.dut.core_clk) begin
      int  occupancy;
      bit  reading;
      occupancy = int'(4'(gray_to_binary(bench.dut.g_lane[lane].u_elastic.write_gray_core) -
                          bench.dut.g_lane[lane].u_elastic.read_binary));
      reading = bench.dut.g_lane[lane].u_elastic.read_enable;

      // A LANE_OCCUPANCY read returns the extremes before this edge, and the
      // restart one edge later reloads them from the held value
      if (bench.dut.u_deskew.register_hit && !bench.dut.u_deskew.rbus_write &&
          bench.dut.u_deskew.rbus_addr[2] && bench.dut.u_deskew.register_lane == 2'(lane)) begin
        register_reads++;
        $display("ELASTIC register lane %0d read %0d min %0d max %0d window_ns %0.1f", lane,
                 register_reads, register_minimum, register_maximum,
                 window_open ? $realtime - window_start_ns : 0.0);
        show("window", lane, "write", window_write);
        show("window", lane, "read", window_read);
        show("window", lane, "read_word", window_read_word);
      end
      if (bench.dut.u_deskew.restart_extremes[lane]) begin
        register_seen    = (register_held != 0);
        register_minimum = register_held;
        register_maximum = register_held;
        restart(window_write);
        restart(window_read);
        restart(window_read_word);
        window_open = 1;
        window_start_ns = $realtime;
      end else if (register_held != 0) begin
        if (!register_seen) begin
          register_seen    = 1;
          register_minimum = register_held;
          register_maximum = register_held;
        end else begin
          if (register_held < register_minimum) register_minimum = register_held;
          if (register_held > register_maximum) register_maximum = register_held;
        end
      end

      if (!bench.dut.g_lane[lane].u_elastic.core_clearing) begin
        if (reading) begin
          if (words_written - words_read <= 0) underflow++;
          words_read++;
          register_held = occupancy;
          fold(run_read_word, occupancy);
          if (window_open) fold(window_read_word, occupancy);
        end
        if (started) begin
          fold(run_read, occupancy);
          if (window_open) fold(window_read, occupancy);
          if (occupancy > DEPTH) above_depth++;
        end
      end
      if (bench.dut.g_lane[lane].u_elastic.overflow) overflow_pulses++;
    end

    final begin
      show("run", lane, "write", run_write);
      show("run", lane, "read", run_read);
      show("run", lane, "read_word", run_read_word);
      $display("ELASTIC flags lane %0d drops %0d overflow_pulses %0d", lane, drops, overflow_pulses);
      $display("ELASTIC probe lane %0d lost %0d above_depth %0d underflow %0d clears %0d words %0d",
               lane, lost, above_depth, underflow, clears, words_written);
    end

  end

  final begin
    $display("ELASTIC end depth %0d", DEPTH);
  end

endmodule
