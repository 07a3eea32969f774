# ============================================================================
# context_write_bench.patch
# Bench and model for exact TU-12 context writes
# ============================================================================
--- a/tb/ptr_analyzer_tb.sv
+++ b/tb/ptr_analyzer_tb.sv
@@ -491,7 +491,9 @@
     return $realtime >= loose_after_ns[lane] || $realtime < tolerate_until_ns;
   endfunction
 
-  // One TU-12 whose state a register write may have replaced
+  // One TU-12 whose state a register write may have replaced, from the
+  // first write on. An expected record is compared in line time, so it is
+  // free when it can reach the port after that write.
   int  loose_key = -1;
   real loose_key_after_ns;
 
@@ -499,6 +501,10 @@
     return tolerated(lane) || (key == loose_key && $realtime >= loose_key_after_ns);
   endfunction
 
+  // Every pointer record by key and code, matched or not
+  int record_count [int];
+  int record_info  [int];
+
   function automatic void take_pointer_event(seen_event_t e);
     int key;
     expected_event_t x;
@@ -506,6 +512,8 @@
     key = (e.tu12 == 63) ? KEY_AU4 + e.lane * AU4_PER_LANE + e.au4
                          : (e.lane * AU4_PER_LANE + e.au4) * TU12_PER_AU4 + e.tu12;
     pointer_events_seen++;
+    record_count[key * 64 + e.code]++;
+    record_info[key] = e.info;
     found = 1'b0;
     while (expected_events[key].size() > 0) begin
       x = expected_events[key].pop_front();
@@ -620,7 +628,7 @@
         expected_event_t x;
         x = expected_events[key].pop_front();
         if (x.time_ns >= loose_after_ns[x.lane]) continue;
-        if (key == loose_key && x.time_ns >= loose_key_after_ns) continue;
+        if (key == loose_key && x.time_ns + LATENCY_MAX_NS >= loose_key_after_ns) continue;
         if (allow_event_loss) begin
           events_skipped++;
           continue;
@@ -1161,6 +1169,67 @@
     return 16'(16'h2000 + 16'h1000 * (a % 2) + 2 * ((a / 2) * TU12_PER_AU4 + t % TU12_PER_AU4) + half);
   endfunction
 
+  // ==========================================================================
+  // TU-12 context writes
+  // ==========================================================================
+
+  // Non-zero V1 fields unlike the given ones
+  function automatic logic [3:0] other_fields(logic [3:0] fields);
+    return (fields == 4'hF) ? 4'h6 : ~fields;
+  endfunction
+
+  // Both halves of a context entry against the words written
+  task automatic context_expect(input logic [15:0] address, input string step,
+                                input logic [31:0] low, input logic [31:0] high,
+                                output logic [31:0] value_low);
+    logic [31:0] value_high;
+    reg_read_word(address, value_low);
+    reg_read_word(address + 16'd1, value_high);
+    if (value_low !== low || value_high !== (high & 32'h7F)) begin
+      fail($sformatf("context write, %s: 0x%04h reads 0x%02h_%08h, expected 0x%02h_%08h",
+                     step, address, value_high, value_low, high & 32'h7F, low));
+    end
+  endtask
+
+  // A half-1 write whose unused port bits [30:27] are set and unlike the
+  // entry's must leave half 0 as it reads before the write
+  task automatic half_one_case(input logic [15:0] address, input string condition,
+                               input logic [31:0] low, input logic [6:0] high);
+    logic [31:0] port_high;
+    logic [31:0] value;
+    port_high = {1'b1, other_fields(low[30:27]), 20'hA_5A5A, high};
+    reg_write_word(address + 16'd1, port_high);
+    context_expect(address, {condition, ", half 1 write"}, low, port_high, value);
+  endtask
+
+  // A half-0 write that changes the V1 fields and every other bit of the
+  // entry, a half-1 write as above, and the entry restored. The pipeline
+  // must leave the entry alone meanwhile.
+  task automatic exact_context_case(input logic [15:0] address, input string condition);
+    logic [31:0] low;
+    logic [31:0] high;
+    logic [31:0] written_low;
+    logic [31:0] written_high;
+    logic [31:0] value;
+    int          errors_before;
+    errors_before = errors;
+    reg_read_word(address, low);
+    reg_read_word(address + 16'd1, high);
+
+    written_low  = ~low;
+    written_high = {25'd0, ~high[6:0]};
+    reg_write_word(address + 16'd1, written_high);
+    reg_write_word(address, written_low);
+    context_expect(address, {condition, ", half 0 write"}, written_low, written_high, value);
+    half_one_case(address, condition, value, high[6:0]);
+
+    reg_write_word(address + 16'd1, high);
+    reg_write_word(address, low);
+    context_expect(address, {condition, ", restore"}, low, high, value);
+    if (errors == errors_before) note($sformatf("context write, %s: 0x%04h exact in both halves", condition, address));
+    else note($sformatf("context write, %s: 0x%04h not exact", condition, address));
+  endtask
+
   // Reads a counter register and takes its window out of the model unchecked
   task automatic clear_counter(input logic [15:0] addr, input int id);
     logic [31:0] value;
@@ -1215,6 +1284,7 @@
     logic [31:0] status;
     logic [31:0] low;
     logic [15:0] address;
+    int          errors_before;
 
     // The first and last entries of both banks hold the reset word
     foreach (swept[i]) begin
@@ -1261,7 +1331,11 @@
     end
 
     // TU-12 context entries on both sides of the entry mapping's wrap, and
-    // the reserved ones, each with its own word. A write keeps bits [30:27].
+    // the reserved ones, each with its own word, whose bits [30:27] differ
+    // from the reset word's. Lanes 0 and 3 hold the AU-4s of the first four
+    // entries and are disabled.
+    reg_write_word(16'h0001, 32'h0000_0006);
+    errors_before = errors;
     for (int bank = 0; bank < 2; bank++) begin
       foreach (entries[i]) begin
         address = 16'(16'h2000 + 16'h1000 * bank + 2 * entries[i]);
@@ -1273,14 +1347,17 @@
       foreach (entries[i]) begin
         address = 16'(16'h2000 + 16'h1000 * bank + 2 * entries[i]);
         low = {8'(entries[i]), 8'(bank), 16'(entries[i] * 7)} ^ 32'h8765_4321;
-        reg_expect(address, (low & 32'h87FF_FFFF) | (reset_low & 32'h7800_0000), 32'hFFFF_FFFF);
-        reg_expect(address + 16'd1, 32'(entries[i] * 3 + bank) & 32'h7F, 32'hFFFF_FFFF);
+        context_expect(address, "lane disabled, half 0 write", low, 32'(entries[i] * 3 + bank), value);
+        half_one_case(address, "lane disabled", value, 7'(entries[i] * 3 + bank));
         reg_write_word(address, reset_low);
         reg_write_word(address + 16'd1, reset_high);
-        reg_read_word(address, value);
-        if (value !== reset_low) fail($sformatf("TU-12 context 0x%04h not restored: 0x%08h", address, value));
+        context_expect(address, "lane disabled, restore", reset_low, reset_high, value);
       end
     end
+    if (errors == errors_before) note("context write, lane disabled: 12 entries of both banks exact in both halves");
+    else note("context write, lane disabled: 12 entries of both banks not exact");
+    reg_write_word(16'h0001, 32'h0000_000F);
+    reg_expect(16'h0001, 32'h0000_000F, 32'hFFFF_FFFF);
   endtask
 
   task automatic run_resets();
@@ -1427,6 +1504,7 @@
     int          high;
     int          rei_total;
     int          a_held;
+    int          frame;
 
     // Lane 3 AU-4 11 takes invalid pointers in LOP to the end of the run,
     // far more than 15 in a row
@@ -1455,7 +1533,11 @@
     join_none
     settle(4, acquired_ns);
     untouched_state_case(a_held, 27);
+    exact_context_case(tu12_context_address(a_held * TU12_PER_AU4 + 7, 0),
+                       $sformatf("AU-4 %0d in LOP", a_held));
     au4_state_write_case(AU4_PER_LANE * 3 + 12);
+    exact_context_case(tu12_context_address((AU4_PER_LANE * 3 + 12) * TU12_PER_AU4 + 30, 0),
+                       $sformatf("AU-4 %0d in AIS", AU4_PER_LANE * 3 + 12));
 
     // Read of a counter as it increments: REI on every V5 of 63 TU-12s of AU-4 9
     for (int j = 0; j < n_tu12_au4; j++) begin
@@ -1503,17 +1585,23 @@
     reg_write_word(16'h4000, context_low ^ 32'h0000_0F0F);
     count_add(CNT_BIP2 + 0, $realtime, 6, 2);
     note("BIP-2 word 0 written with the bits of four TU-12s inverted");
-    wait_frames(5);
+    frame = tx_frame_number[0] + 5;
+    v2_window_case();
+    while (tx_frame_number[0] < frame) @(frame_tick);
     reg_read_word(16'h0300, value);
     check_counter_field(value, CNT_BIP2 + 0, 16, 16, "AU-4 0 BIP-2 errors after the accumulator write", 1'b1);
 
     // Write to a TU-12 context as its V2 goes by (a new pointer, so the V
     // byte writes too). The order is free: the entry ends as the pipeline
-    // wrote it or as one of the words written here.
+    // wrote it or as one of the words written here. A write that lands
+    // between the V1 and the V2 decides the V2 from its own V1 fields, so
+    // the TU-12's records are free from the first write on.
     t_context = tu12_number(2, 5, 20);
     reg_read_word(tu12_context_address(t_context, 0), context_low);
     tu12_command(t_context, ACT_NEW_DATA, wrap(tu12_plan_pointer[t_context] + 20, TU12_RANGE), 1);
     aim_at_event(t_context, int'(EV_TU12_NEW_DATA), 600.0);
+    loose_key          = t_context;
+    loose_key_after_ns = $realtime;
     repeat (30) begin
       reg_write_word(tu12_context_address(t_context, 0), reset_low);
       reg_write_word(tu12_context_address(t_context, 0), context_low);
@@ -1521,8 +1609,6 @@
     reg_read_word(tu12_context_address(t_context, 0), value);
     note($sformatf("TU-12 %0d context reads 0x%08h after the colliding writes (old 0x%08h, reset 0x%08h)",
                    t_context, value, context_low, reset_low));
-    loose_key          = t_context;
-    loose_key_after_ns = $realtime;
 
     // Reads of a context while the pipeline's write of it waits in the queue:
     // every read returns the old word until the first new one, then the new one
@@ -1832,6 +1918,125 @@
   endtask
 
   // ==========================================================================
+  // Context writes between a V1 and its V2
+  // ==========================================================================
+
+  function automatic int v2_prediction(int t, logic [7:0] v1, output int info);
+    interpreter_t next;
+    int           outcome;
+    outcome = interpret(tu12_rx[t].ptr, next, {v1, tu12_tx[t].word[7:0]}, TU12_RANGE, info);
+    return outcome == OUT_NONE ? 0 : tu12_code(outcome);
+  endfunction
+
+  function automatic string record_text(int code, int info);
+    return code == 0 ? "no record" : $sformatf("code 0x%02h info %0d", code, info);
+  endfunction
+
+  // Lane 1 AU-4s 10 and 11 share their multiframe phase, so a TU-12 of each
+  // bank has its V1 in the same frame. The even one receives a normal NDF
+  // and is written NDF enabled, which gives NEW_DATA at its V2. The odd one
+  // receives an enabled NDF with its own pointer and is written NDF normal,
+  // which gives no record. The writes wait until the V1 has passed the
+  // pipeline, and must end before the model takes the frame of the V2.
+  task automatic v2_window_case();
+    int          lane;
+    int          t [2];
+    logic [3:0]  fields [2];
+    logic [31:0] low [2];
+    logic [31:0] written [2];
+    logic [31:0] value;
+    int          given [2];
+    int          given_info [2];
+    int          info;
+    int          counts [2][6];
+    int          frame;
+    int          waited;
+    real         start_ns;
+    string       label;
+
+    lane      = 1;
+    t[0]      = tu12_number(lane, 10, 40);
+    t[1]      = tu12_number(lane, 11, 41);
+    fields[0] = {V1_NDF_ENABLED, 2'b00};
+    fields[1] = {V1_NDF_NORMAL, 2'b00};
+    tu12_command(t[1], ACT_NEW_DATA, tu12_tx[t[1]].pointer, 1);
+    waited = 0;
+    do begin
+      wait_lane_frame(lane);
+      waited++;
+    end while (waited < 6 && !(tu12_rx[t[1]].v1_seen && v1_fields(tu12_rx[t[1]].v1) == {V1_NDF_ENABLED, 2'b00}));
+    frame = tx_frame_number[lane];
+    foreach (t[i]) begin
+      if (!tu12_rx[t[i]].v1_seen || tu12_rx[t[i]].v1_ns < frame_start_ns[lane][frame - 1]) begin
+        fail($sformatf("context write, V2 window: TU-12 %0d has no V1 in lane %0d frame %0d", t[i], lane, frame - 1));
+        return;
+      end
+    end
+    start_ns = tu12_rx[t[0]].v1_ns > tu12_rx[t[1]].v1_ns ? tu12_rx[t[0]].v1_ns : tu12_rx[t[1]].v1_ns;
+    start_ns += LATENCY_MAX_NS;
+    if (start_ns > $realtime) #(start_ns - $realtime);
+
+    // Fields of the received V1, and the decision they would give
+    foreach (t[i]) begin
+      reg_read_word(tu12_context_address(t[i], 0), low[i]);
+      if (low[i][30:27] !== v1_fields(tu12_rx[t[i]].v1)) begin
+        fail($sformatf("context write, V2 window: TU-12 %0d holds V1 fields %b, its V1 0x%02h gives %b",
+                       t[i], low[i][30:27], tu12_rx[t[i]].v1, v1_fields(tu12_rx[t[i]].v1)));
+      end
+      written[i] = {low[i][31], fields[i], low[i][26:0]};
+      given[i]   = v2_prediction(t[i], tu12_rx[t[i]].v1, given_info[i]);
+      if (v2_prediction(t[i], v1_byte(fields[i]), info) == given[i]) begin
+        fail($sformatf("context write, V2 window: TU-12 %0d V1 fields %b give the same V2 decision", t[i], fields[i]));
+      end
+      for (int c = 0; c < 6; c++) counts[i][c] = record_count[t[i] * 64 + int'(EV_TU12_INCREMENT) + c];
+    end
+    foreach (t[i]) begin
+      reg_write_word(tu12_context_address(t[i], 0), written[i]);
+      tu12_context_write(t[i], written[i]);
+    end
+    foreach (t[i]) begin
+      reg_read_word(tu12_context_address(t[i], 0), value);
+      if (value !== written[i]) begin
+        fail($sformatf("context write, V2 window: TU-12 %0d reads 0x%08h after the write of 0x%08h", t[i], value, written[i]));
+      end
+    end
+    if (tx_frame_number[lane] != frame) fail("context write, V2 window: the writes ended after the V2's frame was taken");
+
+    // Records against the model's V2 decisions
+    wait_lane_frame(lane);
+    start_ns = tu12_rx[t[0]].v2_ns > tu12_rx[t[1]].v2_ns ? tu12_rx[t[0]].v2_ns : tu12_rx[t[1]].v2_ns;
+    start_ns += LATENCY_MAX_NS;
+    if (start_ns > $realtime) #(start_ns - $realtime);
+    foreach (t[i]) begin
+      int    seen;
+      int    code;
+      bit    differs;
+      string seen_text;
+      seen    = 0;
+      code    = 0;
+      differs = 1'b0;
+      for (int c = 0; c < 6; c++) begin
+        int count;
+        count = record_count[t[i] * 64 + int'(EV_TU12_INCREMENT) + c] - counts[i][c];
+        seen += count;
+        if (count > 0) code = int'(EV_TU12_INCREMENT) + c;
+        if (count != (int'(EV_TU12_INCREMENT) + c == tu12_rx[t[i]].v2_code ? 1 : 0)) differs = 1'b1;
+      end
+      if (seen == 1 && tu12_rx[t[i]].v2_code != 0 && record_info[t[i]] != tu12_rx[t[i]].v2_info) differs = 1'b1;
+      seen_text = seen > 1 ? $sformatf("%0d records", seen) : record_text(code, record_info[t[i]]);
+      label = $sformatf("context write, V2 window: TU-12 %0d (bank %0d) written with V1 fields %b over %b",
+                        t[i], (t[i] / TU12_PER_AU4) % 2, fields[i], low[i][30:27]);
+      if (differs) begin
+        fail($sformatf("%s: V2 gave %s, predicted %s", label, seen_text,
+                       record_text(tu12_rx[t[i]].v2_code, tu12_rx[t[i]].v2_info)));
+      end else begin
+        note($sformatf("%s: V2 gave %s as predicted (%s from its own V1)", label, seen_text,
+                       record_text(given[i], given_info[i])));
+      end
+    end
+  endtask
+
+  // ==========================================================================
   // Run: ready patterns, full queues and a lock loss
   // ==========================================================================
 
--- a/tb/ptr_model_pkg.sv
+++ b/tb/ptr_model_pkg.sv
@@ -835,6 +835,10 @@
     interpreter_t ptr;
     logic [7:0]   v1;
     bit           v1_seen;
+    real          v1_ns;
+    int           v2_code;
+    int           v2_info;
+    real          v2_ns;
     int           justify;
     logic [1:0]   bip_acc;
     bit           bip_valid;
@@ -892,6 +896,17 @@
     if (tu12_channel[t] >= 0 && time_ns < loose_after_ns[lane]) demap_byte(int'(t), value, time_ns);
   endfunction
 
+  function automatic int tu12_code(int outcome);
+    case (outcome)
+      OUT_INCREMENT:   return int'(EV_TU12_INCREMENT);
+      OUT_DECREMENT:   return int'(EV_TU12_DECREMENT);
+      OUT_NEW_DATA:    return int'(EV_TU12_NEW_DATA);
+      OUT_NEW_POINTER: return int'(EV_TU12_NEW_POINTER);
+      OUT_AIS:         return int'(EV_TU12_AIS);
+      default:         return int'(EV_TU12_LOP);
+    endcase
+  endfunction
+
   function automatic void tu12_rx_byte(uint_t t, int lane, uint_t phase, uint_t position,
                                        logic [7:0] value, real time_ns);
     int           outcome;
@@ -902,13 +917,20 @@
         0: begin
           tu12_rx[t].v1      = value;
           tu12_rx[t].v1_seen = 1'b1;
+          tu12_rx[t].v1_ns   = time_ns;
         end
         1: begin
           tu12_rx[t].justify = ACT_NONE;
+          tu12_rx[t].v2_code = 0;
+          tu12_rx[t].v2_ns   = time_ns;
           if (!tu12_rx[t].v1_seen) return;
           tu12_rx[t].v1_seen = 1'b0;
           outcome = interpret(tu12_rx[t].ptr, next, {tu12_rx[t].v1, value}, TU12_RANGE, info);
           tu12_rx[t].ptr = next;
+          if (outcome != OUT_NONE) begin
+            tu12_rx[t].v2_code = tu12_code(outcome);
+            tu12_rx[t].v2_info = info;
+          end
           case (outcome)
             OUT_INCREMENT: begin
               tu12_rx[t].justify     = ACT_INCREMENT;
@@ -925,12 +947,8 @@
             end
             OUT_NONE: ;
             default: begin
-              int code;
-              code = (outcome == OUT_NEW_DATA)    ? int'(EV_TU12_NEW_DATA) :
-                     (outcome == OUT_NEW_POINTER) ? int'(EV_TU12_NEW_POINTER) :
-                     (outcome == OUT_AIS)         ? int'(EV_TU12_AIS) : int'(EV_TU12_LOP);
               if (outcome == OUT_NEW_DATA || outcome == OUT_NEW_POINTER) tu12_rx[t].bip_valid = 1'b0;
-              expect_event(code, lane, int'((t / TU12_PER_AU4) % AU4_PER_LANE),
+              expect_event(tu12_code(outcome), lane, int'((t / TU12_PER_AU4) % AU4_PER_LANE),
                            int'(t % TU12_PER_AU4), info, rx_frame[lane], rx_word_index, time_ns);
             end
           endcase
@@ -955,6 +973,45 @@
   endfunction
 
   // ==========================================================================
+  // Receiver: TU-12 context writes
+  // ==========================================================================
+
+  // V1 fields of a context word, bits [30:27]: NDF class, pointer bits 9 and 8
+  localparam logic [1:0] V1_INVALID     = 2'd0;
+  localparam logic [1:0] V1_NDF_NORMAL  = 2'd1;
+  localparam logic [1:0] V1_NDF_ENABLED = 2'd2;
+  localparam logic [1:0] V1_ALL_ONES    = 2'd3;
+
+  function automatic logic [3:0] v1_fields(logic [7:0] v1);
+    logic [1:0] kind;
+    if (v1 == 8'hFF) kind = V1_ALL_ONES;
+    else if (flag_match(v1[7:4], 4'b1001) >= 3) kind = V1_NDF_ENABLED;
+    else if (flag_match(v1[7:4], 4'b0110) >= 3) kind = V1_NDF_NORMAL;
+    else kind = V1_INVALID;
+    return {kind, v1[1:0]};
+  endfunction
+
+  // A V1 byte of the class and value bits given. The value bits of an all-ones
+  // V1 are lost, which the interpreter allows, since such a V1 can only
+  // start an AIS indication.
+  function automatic logic [7:0] v1_byte(logic [3:0] fields);
+    case (fields[3:2])
+      V1_ALL_ONES:    return 8'hFF;
+      V1_NDF_ENABLED: return {4'b1001, 2'b10, fields[1:0]};
+      V1_NDF_NORMAL:  return {4'b0110, 2'b10, fields[1:0]};
+      default:        return {4'b0000, 2'b10, fields[1:0]};
+    endcase
+  endfunction
+
+  // A register write of half 0 that lands between the TU-12's V1 and its V2,
+  // called before the frame of that V2 is taken. The V2 pairs with the
+  // written V1 fields. A write outside that window needs no call, because
+  // the next V1 replaces its fields before a V2 reads them.
+  function automatic void tu12_context_write(int t, logic [31:0] low);
+    tu12_rx[t].v1 = v1_byte(low[30:27]);
+  endfunction
+
+  // ==========================================================================
   // Receiver: AU-4
   // ==========================================================================
 
@@ -1056,6 +1113,9 @@
     au4_rx[a].ptr.candidate_count = 0;
     au4_rx[a].justify             = ACT_NONE;
     if (state != PTR_NORMAL) au4_leave_normal(a);
+
+    // The first V2 after the write is lone
+    for (int j = 0; j < n_tu12_au4; j++) tu12_rx[a * TU12_PER_AU4 + j].v1_seen = 1'b0;
   endfunction
 
   // ==========================================================================
