--- a/tb/maesteg_frm_tb.sv
+++ b/tb/maesteg_frm_tb.sv
@@ -11,7 +11,7 @@
   localparam real RING_PERIOD_NS = 40.0;
   localparam real RING_PHASE_NS = 1.7;
   localparam real RESET_MIN_NS = 8.0 * RING_PERIOD_NS;
-  localparam real WATCHDOG_NS = 12.0e6;
+  localparam real WATCHDOG_NS = 30.0e6;
 
   // Register map
   localparam logic [15:0] ADDR_ID = 16'h0000;
@@ -190,8 +190,20 @@
     return int'(case_word(slot, 3));
   endfunction
 
+  function automatic logic case_overflow(int slot);
+    return case_word(slot, 6)[0];
+  endfunction
+
+  // With a split, the first half of the rx words serves the first `split`
+  // periods and the second half the rest
+  function automatic int case_split(int slot);
+    return int'(case_word(slot, 7));
+  endfunction
+
   function automatic logic [63:0] case_rx(int slot, int word);
-    return case_word(slot, CASE_RX + word % case_rx_words(slot));
+    int half = case_rx_words(slot) / 2;
+    if (case_split(slot) == 0) return case_word(slot, CASE_RX + word % case_rx_words(slot));
+    return case_word(slot, CASE_RX + (word < 512 * case_split(slot) ? 0 : half) + word % half);
   endfunction
 
   function automatic logic [31:0] case_result(int slot, int index);
@@ -203,15 +215,21 @@
   endfunction
 
   task automatic load_case(int slot, string name);
-    string path = {"tests/cases/", name, ".hex"};
+    string path = {case_dir, "/", name, ".hex"};
     if (slot == 0) $readmemh(path, case_a);
     else $readmemh(path, case_b);
     case_name[slot] = name;
     if (case_word(slot, 4) != CASE_MAGIC) fail({"case file not read: ", path});
   endtask
 
+  // The saturating revision's cases are generated into its own copy of the
+  // tree, read from the project root. The runs keep the base's names, which
+  // the power measurement names.
+  string case_dir = "build/eco/src/tests/cases";
+
   initial begin
-    $readmemh("tests/cases/stimulus.hex", stimulus_file);
+    void'($value$plusargs("cases=%s", case_dir));
+    $readmemh({case_dir, "/stimulus.hex"}, stimulus_file);
     if (stimulus_file[0] != CASE_MAGIC) fail("stimulus file not read");
     foreach (stimulus_known[n]) stimulus_known[n] = 1'b0;
   end
@@ -532,7 +550,7 @@
   task automatic check_id();
     logic [31:0] data;
     read_word(ADDR_ID, OK, data);
-    if (data[31:8] != 24'h4D4601 || data[7:0] < 4 || data[7:0] > 8)
+    if (data[31:8] != 24'h4D4602 || data[7:0] < 4 || data[7:0] > 8)
       fail($sformatf("ID reads %h", data));
     else lanes = int'(data[7:0]);
   endtask
@@ -607,6 +625,10 @@
   bit     rx_junk = 1'b1;
   int     loopback_latency = 0;
 
+  // The capture stops before word rx_hold_word until core cycle rx_release_cycle
+  int     rx_hold_word = -1;
+  longint rx_release_cycle = 0;
+
   // Model of the sequencer's bookkeeping, from the ports
   int     outstanding = 0;
   int     captures_waiting = 0;
@@ -817,6 +839,8 @@
           end
         end else if (relative < rx_plan.delay) begin
           rx_valid = rx_junk && junk[7];
+        end else if (rx_sent == rx_hold_word && core_cycle < rx_release_cycle) begin
+          rx_valid = 1'b0;
         end else if (rx_gap > 0) begin
           rx_gap--;
         end else begin
@@ -1238,7 +1262,7 @@
     reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
     ring_request(OPCODE_READ, ADDR_ID, 32'd0);
     if (!reply_seen) fail("no reply to a read right after core reset");
-    else if (reply_status == OK && reply_data[31:8] != 24'h4D4601) fail("wrong ID right after core reset");
+    else if (reply_status == OK && reply_data[31:8] != 24'h4D4602) fail("wrong ID right after core reset");
     else if (reply_status != OK && reply_status != NOT_READY)
       fail($sformatf("status %0d right after core reset", reply_status));
     $display("read in the first ring cycle after core reset: status %0d", reply_status);
@@ -1384,7 +1408,7 @@
 
       // Read data with status OK is right even when a reset cut the transfer
       if (reply_seen && reply_status == OK) begin
-        if (address == ADDR_ID && reply_data[31:8] != 24'h4D4601)
+        if (address == ADDR_ID && reply_data[31:8] != 24'h4D4602)
           fail($sformatf("ID reads %h under traffic", reply_data));
         if (address >= ADDR_STIMULUS && reply_data != stimulus_shadow[address - ADDR_STIMULUS])
           fail($sformatf("stimulus read %h under traffic", reply_data));
@@ -1440,6 +1464,352 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Saturation at the 24-bit limits
+
+  task automatic check_overflow(logic expected, string when);
+    check_word(ADDR_OVERFLOW, 32'(expected), '1, {"OVERFLOW ", when});
+  endtask
+
+  // Each limit case brings every rail exactly to both limits, and the past
+  // cases take one rail one step beyond them.
+  task automatic test_saturation();
+    longint analysis;
+    string names [6] = '{"limit_inside", "limit_past_even_i", "limit_past_even_q",
+                         "limit_past_odd_i", "limit_past_odd_q", "full_scale"};
+    if (test_name == "edge_bins") check_overflow(1'b1, "after the tone over 260 periods");
+    write_ok(ADDR_OVERFLOW, 32'd1);
+    check_overflow(1'b0, "after a clear");
+    load_stimulus(0, 2);
+    foreach (names[index]) begin
+      load_case(0, names[index]);
+      measure(0, GAPS_SPARSE, 1'b1, names[index], analysis);
+      check_overflow(case_overflow(0), {"after ", names[index]});
+      write_ok(ADDR_OVERFLOW, 32'd1);
+      check_overflow(1'b0, {"cleared after ", names[index]});
+      write_ok(ADDR_RELEASE, 32'd1);
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Sticky overflow flag: set, held, cleared and reset
+
+  task automatic test_overflow();
+    longint analysis;
+    int periods;
+    load_case(0, "limit_past_odd_q");
+    load_case(1, "short");
+    load_stimulus(0, 2);
+    write_ok(ADDR_RELEASE, 32'd1);
+    write_ok(ADDR_OVERFLOW, 32'd1);
+    check_overflow(1'b0, "at the start");
+    if (!case_overflow(0) || case_overflow(1)) fail("bench: the cases do not saturate as planned");
+
+    // Set by the capture, so it reads 1 while the analysis runs
+    load_tones(0, case_tones(0));
+    configure(case_periods(0), case_tones(0), case_delay(0));
+    plan_capture(0, case_periods(0), case_delay(0), GAPS_SPARSE);
+    start_measurement();
+    wait_capture(captures_done + 1, 1024 * case_periods(0) + 4000);
+    check_status(0, 1, 0, 0, 1, -1, "during a saturating analysis");
+    check_overflow(1'b1, "during the analysis of a saturating capture");
+    wait_done(done_count + 1, analysis_limit(case_tones(0)), "a saturating measurement");
+    check_results(0, case_tones(0), 0, "saturating measurement");
+
+    // Held through a clean measurement and through writes that leave bit 0 at 0
+    write_ok(ADDR_RELEASE, 32'd1);
+    measure(1, GAPS_SPARSE, 1'b1, "clean measurement after a saturation", analysis);
+    check_overflow(1'b1, "after a clean measurement");
+    write_ok(ADDR_OVERFLOW, 32'd0);
+    write_ok(ADDR_OVERFLOW, 32'hFFFF_FFFE);
+    write_ok(ADDR_STATUS, 32'h0000_0001);
+    write_ok(ADDR_TONES + 16'h0015, 32'h0000_0001);
+    check_overflow(1'b1, "after writes that do not clear it");
+
+    // Cleared by writing 1, and left clear by a clean measurement
+    write_ok(ADDR_OVERFLOW, 32'h8000_0001);
+    check_overflow(1'b0, "after a clear");
+    write_ok(ADDR_RELEASE, 32'd1);
+    measure(1, GAPS_SPARSE, 1'b1, "clean measurement after a clear", analysis);
+    check_overflow(1'b0, "after a clean measurement");
+
+    // A ring reset alone keeps it, a core reset clears it
+    write_ok(ADDR_RELEASE, 32'd1);
+    measure(0, GAPS_SPARSE, 1'b1, "saturating measurement before the resets", analysis);
+    check_overflow(1'b1, "before a ring reset");
+    @(negedge ring_clk);
+    reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
+    check_overflow(1'b1, "after a ring reset alone");
+    #(2.1);
+    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
+    abort_check("with the overflow flag set");
+
+    // Both resets together
+    measure(0, GAPS_SPARSE, 1'b1, "saturating measurement before both resets", analysis);
+    check_overflow(1'b1, "before both resets");
+    reset_pulse(1'b1, 1'b1, RESET_MIN_NS);
+    abort_check("together with a ring reset, with the overflow flag set");
+
+    // From period 257 of the pinned case every add saturates. A core reset
+    // there clears the flag.
+    load_case(1, "pinned");
+    periods = case_periods(1);
+    load_tones(1, case_tones(1));
+    configure(periods, case_tones(1), case_delay(1));
+    plan_capture(1, periods, case_delay(1), GAPS_SPARSE);
+    start_measurement();
+    wait_words(257 * 512 + 64);
+    check_overflow(1'b1, "while every sum is pinned");
+    #(1.3);
+    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
+    abort_check("in a saturating capture");
+
+    // Without rx gaps every cycle of that stretch saturates, so a clear
+    // there meets a saturation in its own cycle
+    configure(periods, case_tones(1), case_delay(1));
+    plan_capture(1, periods, case_delay(1), GAPS_NONE);
+    start_measurement();
+    wait_words(257 * 512 + 64);
+    write_ok(ADDR_OVERFLOW, 32'd1);
+    if (!rx_active || rx_sent >= 512 * periods - 8) fail("bench: the clear came after the pinned stretch");
+    wait_capture(captures_done + 1, 1024 * periods + 4000);
+    wait_done(done_count + 1, analysis_limit(case_tones(1)), "the pinned measurement");
+    check_results(1, case_tones(1), 0, "pinned measurement");
+    check_overflow(1'b1, "after a clear while every add saturates");
+    write_ok(ADDR_OVERFLOW, 32'd1);
+    check_overflow(1'b0, "after the pinned measurement and a clear");
+    write_ok(ADDR_RELEASE, 32'd1);
+    aimed_clears();
+  endtask
+
+  // A clear aimed at the cycle of a saturation
+  //
+  // In the aimed case word 20 saturates once a period from period 257 on. We
+  // hold that word, send a request, and release the word d core cycles after
+  // the core cycle in which the node takes the request's last beat. That beat
+  // comes mid-cycle and in a core cycle of a chosen parity, so a read and a
+  // write at one d reach the register stage in the same cycle. The read sees
+  // the flag when the saturation came first, and the clear leaves it set when
+  // the saturation came in its own cycle or later. The two outcomes are
+  // therefore opposite at every d, unless a clear wins over a saturation in
+  // its cycle, which leaves both at 0.
+  localparam int AIMED_WORD = 20;
+  localparam int AIMED_SPAN = 16;
+
+  function automatic longint core_cycle_at(real time_ns);
+    return longint'($floor((time_ns - core_period_ns / 2.0) / core_period_ns)) + 1;
+  endfunction
+
+  function automatic real core_phase_at(real time_ns);
+    real position = (time_ns - core_period_ns / 2.0) / core_period_ns;
+    return position - $floor(position);
+  endfunction
+
+  task automatic aimed_clears();
+    bit   read_seen [2][AIMED_SPAN];
+    bit   write_kept [2][AIMED_SPAN];
+    int   periods;
+    int   opposite = 0;
+    int   seen_ones [2] = '{0, 0};
+    logic [31:0] data;
+    load_case(1, "aimed");
+    periods = case_periods(1);
+    load_tones(1, case_tones(1));
+    configure(periods, case_tones(1), case_delay(1));
+    plan_capture(1, periods, case_delay(1), GAPS_NONE);
+    ring_gap_max = 0;
+    start_measurement();
+    wait_words(1);
+    for (int trial = 0; trial < 4 * AIMED_SPAN; trial++) begin
+      int  offset = trial / 4;
+      int  parity = trial % 2;
+      bit  write = (trial / 2) % 2;
+      int  beats = write ? 4 : 2;
+      real last_beat_ns;
+      rx_hold_word = 512 * (258 + trial) + AIMED_WORD;
+      rx_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
+      while (rx_sent != rx_hold_word && rx_active) @(posedge core_clk);
+      if (!rx_active) begin
+        fail("bench: the aimed capture ended before its trials");
+        break;
+      end
+      if (!write) write_ok(ADDR_OVERFLOW, 32'd1);
+
+      // The sender drives beat 0 at the next falling ring edge. At 6.25 ns the
+      // ring period is 6.4 core cycles, so the last beat only ever falls at five
+      // phases 0.2 of a cycle apart, each in cycles of one parity; the window
+      // therefore spans 0.3 of a cycle to take a phase of each parity.
+      do begin
+        @(posedge ring_clk);
+        last_beat_ns = $realtime + RING_PERIOD_NS * beats;
+      end while (core_phase_at(last_beat_ns) < 0.35 || core_phase_at(last_beat_ns) > 0.65
+                 || core_cycle_at(last_beat_ns) % 2 != parity);
+      rx_release_cycle = core_cycle_at(last_beat_ns) + offset;
+      if (write) begin
+        write_ok(ADDR_OVERFLOW, 32'd1);
+        read_word(ADDR_OVERFLOW, OK, data);
+        write_kept[parity][offset] = data[0];
+      end else begin
+        read_word(ADDR_OVERFLOW, OK, data);
+        read_seen[parity][offset] = data[0];
+      end
+    end
+    rx_hold_word = -1;
+    ring_gap_max = 2;
+    for (int parity = 0; parity < 2; parity++) begin
+      string line = "";
+      for (int offset = 0; offset < AIMED_SPAN; offset++) begin
+        line = {line, $sformatf("%0d%0d ", read_seen[parity][offset], write_kept[parity][offset])};
+        if (read_seen[parity][offset] != write_kept[parity][offset]) opposite++;
+        seen_ones[parity] += int'(read_seen[parity][offset]);
+      end
+      $display("aimed clears, parity %0d, read and clear outcome by offset: %s", parity, line);
+      if (seen_ones[parity] == 0 || seen_ones[parity] == AIMED_SPAN)
+        fail($sformatf("bench: the aimed offsets of parity %0d never pass the saturation", parity));
+    end
+    if (opposite != 2 * AIMED_SPAN)
+      fail($sformatf("a read and a clear at one offset agree at %0d of %0d offsets", 2 * AIMED_SPAN - opposite,
+                     2 * AIMED_SPAN));
+    wait_capture(captures_done + 1, 1024 * periods + 4000);
+    wait_done(done_count + 1, analysis_limit(case_tones(1)), "the aimed measurement");
+    check_results(1, case_tones(1), 0, "aimed measurement");
+    write_ok(ADDR_OVERFLOW, 32'd1);
+    write_ok(ADDR_RELEASE, 32'd1);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Flag over an overlapped pair, where only the second capture saturates
+
+  // The second capture starts during the first analysis and saturates in its
+  // period 257, so the flag reads 0 at the first seq_done and 1 from there on.
+  task automatic test_overlap();
+    write_ok(ADDR_RELEASE, 32'd1);
+    write_ok(ADDR_OVERFLOW, 32'd1);
+    check_overflow(1'b0, "before the overlapped pair");
+    load_case(0, "short");
+    load_case(1, "square_257");
+    if (case_overflow(0) || !case_overflow(1)) fail("bench: the pair does not saturate as planned");
+    load_stimulus(0, 2);
+    load_tones(0, case_tones(0));
+    configure(case_periods(0), case_tones(0), case_delay(0));
+    plan_capture(0, case_periods(0), case_delay(0), GAPS_SPARSE);
+    start_measurement();
+    wait_capture(captures_done + 1, 1024 * case_periods(0) + case_delay(0) + 4000);
+
+    // Second start while the first analysis runs
+    configure(case_periods(1), case_tones(1), case_delay(1));
+    plan_capture(1, case_periods(1), case_delay(1), GAPS_SPARSE);
+    start_measurement();
+    wait_words(1);
+    check_status(1, 1, 0, 0, 2, -1, "with the second capture over the first analysis");
+    wait_done(done_count + 1, analysis_limit(case_tones(0)), "the first of the overlapped pair");
+    check_overflow(1'b0, "at the first seq_done, before the second capture saturates");
+    check_results(0, case_tones(0), 0, "first of the overlapped pair");
+    check_overflow(1'b0, "after the first results, before the second capture saturates");
+    if (!rx_active || rx_sent >= 256 * 512) fail("bench: the second capture saturated before the reads");
+
+    // Read while the second capture is still running
+    load_tones(1, case_tones(1));
+    wait_words(256 * 512 + 64);
+    check_status(1, 0, 0, 0, 1, -1, "in the second capture after its saturation");
+    check_overflow(1'b1, "in the second capture after its saturation");
+    write_ok(ADDR_RELEASE, 32'd1);
+    wait_capture(captures_done + 1, 1024 * case_periods(1) + 4000);
+    wait_done(done_count + 1, analysis_limit(case_tones(1)), "the second of the overlapped pair");
+    check_results(1, case_tones(1), 0, "second of the overlapped pair");
+    check_overflow(1'b1, "after the second seq_done");
+    write_ok(ADDR_OVERFLOW, 32'd1);
+    write_ok(ADDR_RELEASE, 32'd1);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Long averages at the limits, each set saturated while the other is idle
+
+  task automatic measure_in_set(int slot, string label, output int set);
+    logic [31:0] data;
+    int periods = case_periods(slot);
+    int tones = case_tones(slot);
+    load_tones(slot, tones);
+    configure(periods, tones, case_delay(slot));
+    plan_capture(slot, periods, case_delay(slot), GAPS_SPARSE);
+    start_measurement();
+    wait_words(1);
+    read_status(data);
+    set = int'(data[CAPTURE_SET]);
+    if (!data[CAPTURING] || data[ANALYSING] || data[5:4] != 2'd1)
+      fail($sformatf("STATUS %h in the capture of %s, which must run alone", data, label));
+    wait_capture(captures_done + 1, 1024 * periods + case_delay(slot) + 4000);
+    wait_done(done_count + 1, analysis_limit(tones), label);
+    check_results(slot, tones, 0, label);
+  endtask
+
+  task automatic test_limits();
+    int set [5];
+    write_ok(ADDR_RELEASE, 32'd1);
+    write_ok(ADDR_OVERFLOW, 32'd1);
+    check_overflow(1'b0, "before the long averages");
+    load_stimulus(0, 2);
+
+    // 256 periods end exactly on -8,388,608
+    load_case(0, "square_256");
+    measure_in_set(0, "square_256", set[0]);
+    check_overflow(1'b0, "after 256 periods at full scale");
+    write_ok(ADDR_RELEASE, 32'd1);
+
+    // Saturated in one set with the other idle, then cleared with both idle
+    load_case(0, "square_257");
+    measure_in_set(0, "square_257", set[1]);
+    check_overflow(1'b1, "after 257 periods at full scale");
+    check_status(0, 0, 0, 0, 0, -1, "before a clear with both sets idle");
+    write_ok(ADDR_OVERFLOW, 32'd1);
+    check_overflow(1'b0, "after a clear with both sets idle");
+    write_ok(ADDR_RELEASE, 32'd1);
+
+    // The set still holds 8,388,352 and -8,388,608 from square_256, and the
+    // first period must overwrite them without a saturation
+    load_case(0, "reused_set");
+    measure_in_set(0, "reused_set", set[2]);
+    check_overflow(1'b0, "after two periods into the set of square_256");
+    write_ok(ADDR_RELEASE, 32'd1);
+
+    // Level of a 1,024-period average
+    load_case(0, "level_8191");
+    measure_in_set(0, "level_8191", set[3]);
+    check_overflow(1'b0, "after 1,024 periods at 8,191");
+    write_ok(ADDR_RELEASE, 32'd1);
+    load_case(0, "level_8192");
+    measure_in_set(0, "level_8192", set[4]);
+    check_overflow(1'b1, "after 1,024 periods at 8,192");
+    check_status(0, 0, 0, 0, 0, -1, "before a clear with both sets idle");
+    write_ok(ADDR_OVERFLOW, 32'd1);
+    check_overflow(1'b0, "after a second clear with both sets idle");
+    write_ok(ADDR_RELEASE, 32'd1);
+
+    if (set[1] == set[0] || set[2] != set[0] || set[4] == set[1])
+      fail($sformatf("bench: the limit captures took sets %0d %0d %0d %0d %0d",
+                     set[0], set[1], set[2], set[3], set[4]));
+    $display("limits: saturated in set %0d and in set %0d, each with the other idle", set[1], set[4]);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Clamp at every write-back
+
+  // per_step inverts its full-scale square waves after 300 of its 600 periods.
+  // A clamp at each write-back ends at -1,441,793 and 1,441,492, and a clamp
+  // of the final sum would give -300.
+  task automatic test_per_step();
+    longint analysis;
+    write_ok(ADDR_RELEASE, 32'd1);
+    write_ok(ADDR_OVERFLOW, 32'd1);
+    load_case(0, "per_step");
+    if (case_split(0) != 300) fail("bench: per_step does not switch after 300 periods");
+    load_stimulus(0, 2);
+    measure(0, GAPS_SPARSE, 1'b1, "per_step", analysis);
+    check_overflow(1'b1, "after per_step");
+    write_ok(ADDR_OVERFLOW, 32'd1);
+    write_ok(ADDR_RELEASE, 32'd1);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Ring protocol: map, forwarding, errors and malformed packets
 
   task automatic expect_forward(logic [63:0] beats, int length, logic [63:0] expected, string what);
@@ -1790,6 +2160,11 @@
                             "reset_random", "ring", "collisions"};
   event  test_end;
 
+  // A run of the saturating revision may name a second test, run after the first
+  string then_name = "";
+  string then_list [5] = '{"saturation", "overflow", "overlap", "limits", "per_step"};
+  bit    then_go = 1'b0;
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -1803,10 +2178,23 @@
       fail({"unknown test ", test_name});
       finish_bench();
     end
+    if ($value$plusargs("then=%s", then_name)) begin
+      test_found = 1'b0;
+      foreach (then_list[index]) test_found |= then_list[index] == then_name;
+      if (!test_found) begin
+        fail({"unknown test ", then_name});
+        finish_bench();
+      end
+      $display("then test %s", then_name);
+    end
     initial_reset();
     $display("ID gives %0d lanes", lanes);
     test_go = 1'b1;
     @(test_end);
+    if (then_name != "") begin
+      then_go = 1'b1;
+      @(test_end);
+    end
     wait_core(50);
     if (outstanding != 0) fail($sformatf("%0d measurements still outstanding at the end", outstanding));
     $display("%s: %0d starts accepted, %0d dropped, %0d ignored, %0d seq_done", test_name,
@@ -1826,5 +2214,10 @@
   initial begin wait (test_go); if (test_name == "reset_random") begin test_reset_random(); -> test_end; end end
   initial begin wait (test_go); if (test_name == "ring") begin test_ring(); -> test_end; end end
   initial begin wait (test_go); if (test_name == "collisions") begin test_collisions(); -> test_end; end end
+  initial begin wait (then_go); if (then_name == "saturation") begin test_saturation(); -> test_end; end end
+  initial begin wait (then_go); if (then_name == "overflow") begin test_overflow(); -> test_end; end end
+  initial begin wait (then_go); if (then_name == "overlap") begin test_overlap(); -> test_end; end end
+  initial begin wait (then_go); if (then_name == "limits") begin test_limits(); -> test_end; end end
+  initial begin wait (then_go); if (then_name == "per_step") begin test_per_step(); -> test_end; end end
 
 endmodule
