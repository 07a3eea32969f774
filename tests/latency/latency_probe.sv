// ============================================================================
// latency_probe.sv
// Pointer word issue to event port latency
// ============================================================================

module latency_probe;

  import ptr_pkg::*;

  ptr_analyzer_tb bench ();

  int limit;
  longint cycle;
  longint issued [int][longint];
  int measured;
  int worst;
  int seen_valid;

  initial begin
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = EVENT_LATENCY;
    end
    cycle = 0;
    measured = 0;
    worst = 0;
    seen_valid = 0;
  end

  // Issue cycle of every word, by lane and stamp
  always @(posedge bench.dut.core_clk) begin
    cycle <= cycle + 1;
    if (bench.dut.u_deskew.issue.valid) begin
      issued[bench.dut.u_deskew.issue.lane][bench.dut.u_deskew.issue.stamp] = cycle;
    end
  end

  // First cycle a pointer record is shown at the port, after an idle port
  logic        previous_valid;
  logic [63:0] previous_record;

  always @(posedge bench.dut.core_clk) begin
    event_record_t record;
    logic          pointer_code;
    record = bench.dut.event_record;
    pointer_code = (record.code == EV_AU4_INCREMENT) || (record.code == EV_AU4_DECREMENT) ||
                   (record.code == EV_AU4_NEW_DATA) || (record.code == EV_TU12_INCREMENT) ||
                   (record.code == EV_TU12_DECREMENT) || (record.code == EV_TU12_NEW_DATA);
    if (bench.dut.event_valid && !previous_valid && pointer_code && bench.dut.event_ready) begin
      if (issued.exists(record.lane) && issued[record.lane].exists(longint'(record.stamp))) begin
        int latency;
        latency = int'(cycle - issued[record.lane][longint'(record.stamp)]);
        measured++;
        if (latency > worst) begin
          worst = latency;
          $display("LATENCY code %h lane %0d AU-4 %0d TU-12 %0d: %0d cycles", record.code,
                   record.lane, record.au4, record.tu12, latency);
        end
      end
    end
    previous_valid  <= bench.dut.event_valid;
    previous_record <= bench.dut.event_record;
  end

  final begin
    if (measured == 0) begin
      $display("FAIL pointer_event_latency: no pointer record was measured");
    end else if (worst > limit) begin
      $display("FAIL pointer_event_latency: %0d cycles over %0d records, limit %0d", worst, measured, limit);
    end else begin
      $display("PASS pointer_event_latency: %0d cycles over %0d records, limit %0d", worst, measured, limit);
    end
  end

endmodule
