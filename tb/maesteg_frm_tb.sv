// Self-checking top-level testbench of maesteg_frm
`timescale 1ns/1ps

module maesteg_frm_tb;

  // We drive and sample every synchronous port on the falling edge of its
  // clock, so that the design takes our inputs half a period later whatever
  // its clock tree does. A value driven at the falling edge of cycle c is at
  // the port in cycle c, and an output read there belongs to cycle c.

  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 1.7;
  localparam real RESET_MIN_NS = 8.0 * RING_PERIOD_NS;
  localparam real WATCHDOG_NS = 12.0e6;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_DELAY = 16'h0002;
  localparam logic [15:0] ADDR_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_RELEASE = 16'h0004;
  localparam logic [15:0] ADDR_OVERFLOW = 16'h0005;
  localparam logic [15:0] ADDR_STIMULUS = 16'h1000;
  localparam logic [15:0] ADDR_TONES = 16'h2000;
  localparam logic [15:0] ADDR_RESULTS = 16'h3000;

  localparam logic [3:0] OPCODE_READ = 4'd1;
  localparam logic [3:0] OPCODE_WRITE = 4'd2;
  localparam logic [3:0] OPCODE_READ_REPLY = 4'd8;
  localparam logic [3:0] OPCODE_REPLY = 4'd9;

  localparam logic [3:0] OK = 4'd0;
  localparam logic [3:0] NOT_READY = 4'd1;
  localparam logic [3:0] BUSY = 4'd2;
  localparam logic [3:0] BAD_ADDRESS = 4'd3;
  localparam logic [3:0] BAD_OPCODE = 4'd4;

  localparam int CAPTURING = 0;
  localparam int ANALYSING = 1;
  localparam int START_PENDING = 2;
  localparam int RESULTS_FREE = 3;
  localparam int CAPTURE_SET = 6;
  localparam int START_DROPPED = 8;

  // Case files written by model/gen_cases.py
  localparam int CASE_TONES = 'h010;
  localparam int CASE_RESULTS = 'h050;
  localparam int CASE_RX = 'h150;
  localparam logic [63:0] CASE_MAGIC = 64'h4D46_CA5E;

  localparam int GAPS_NONE = 0;
  localparam int GAPS_SPARSE = 1;
  localparam int GAPS_DENSE = 2;

  // Ports
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sop = 1'b0;
  wire  [15:0] ring_out_data;
  wire         ring_out_valid;
  wire         ring_out_sop;
  logic        seq_start = 1'b0;
  wire         seq_done;
  wire  [63:0] tx_data;
  wire         tx_valid;
  logic [63:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'h5A;
  wire  [7:0]  scan_out;

  maesteg_frm dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .seq_start      (seq_start),
    .seq_done       (seq_done),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  real core_period_ns = 7.042;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 7.042;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  longint core_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Verdict
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns, core cycle %0d, ring cycle %0d: %s",
             $realtime, core_cycle, ring_cycle, message);
    if (errors >= 25) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    finish_bench();
  end

  // Random numbers, one generator for each clock domain
  int unsigned ring_random_state = 32'h2545_F491;
  int unsigned core_random_state = 32'h9E37_79B9;

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int ring_random(int low, int high);
    return low + int'(next_random(ring_random_state) % (high - low + 1));
  endfunction

  function automatic int core_random(int low, int high);
    return low + int'(next_random(core_random_state) % (high - low + 1));
  endfunction

  // Stimulus and case data
  logic [63:0] stimulus_file [0:1024];
  logic [31:0] stimulus_shadow [0:1023];
  bit          stimulus_known [0:1023];
  logic [63:0] case_a [0:4095];
  logic [63:0] case_b [0:4095];
  string       case_name [0:1];

  function automatic logic [63:0] case_word(int slot, int index);
    return slot == 0 ? case_a[index] : case_b[index];
  endfunction

  function automatic int case_periods(int slot);
    return int'(case_word(slot, 0));
  endfunction

  function automatic int case_tones(int slot);
    return int'(case_word(slot, 1));
  endfunction

  function automatic int case_rx_words(int slot);
    return int'(case_word(slot, 2));
  endfunction

  function automatic int case_delay(int slot);
    return int'(case_word(slot, 3));
  endfunction

  function automatic logic [63:0] case_rx(int slot, int word);
    return case_word(slot, CASE_RX + word % case_rx_words(slot));
  endfunction

  function automatic logic [31:0] case_result(int slot, int index);
    return case_word(slot, CASE_RESULTS + index)[31:0];
  endfunction

  function automatic logic [31:0] control_word(int periods, int tones);
    return {10'd0, 6'(tones - 1), 6'd0, 10'(periods - 1)};
  endfunction

  task automatic load_case(int slot, string name);
    string path = {"tests/cases/", name, ".hex"};
    if (slot == 0) $readmemh(path, case_a);
    else $readmemh(path, case_b);
    case_name[slot] = name;
    if (case_word(slot, 4) != CASE_MAGIC) fail({"case file not read: ", path});
  endtask

  initial begin
    $readmemh("tests/cases/stimulus.hex", stimulus_file);
    if (stimulus_file[0] != CASE_MAGIC) fail("stimulus file not read");
    foreach (stimulus_known[n]) stimulus_known[n] = 1'b0;
  end

  function automatic logic [63:0] marker_word();
    return {stimulus_file[2][31:0], stimulus_file[1][31:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Resets

  int     core_resets = 0;
  int     ring_resets = 0;
  longint core_rise_cycle = -100;
  realtime core_rise_time = -1.0e6;
  realtime ring_rise_time = -1.0e6;
  longint ring_rise_cycle = -100;
  longint ring_reset_ps = 0;
  int     core_reset_edges = 0;
  int     ring_reset_edges = 0;
  bit     bench_ready = 1'b0;

  always @(posedge core_clk) core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
  always @(posedge ring_clk) ring_reset_edges <= ring_rst_n ? 0 : ring_reset_edges + 1;

  task automatic assert_resets(bit core, bit ring);
    if (core) begin
      core_rst_n = 1'b0;
      core_resets++;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
      ring_resets++;
      ring_reset_ps = longint'($realtime * 1000.0);
    end
  endtask

  task automatic release_resets(bit core, bit ring);
    if (core && !core_rst_n) begin
      core_rst_n = 1'b1;
      core_rise_cycle = core_cycle;
      core_rise_time = $realtime;
    end
    if (ring && !ring_rst_n) begin
      ring_rst_n = 1'b1;
      ring_rise_cycle = ring_cycle;
      ring_rise_time = $realtime;
    end
  endtask

  task automatic reset_pulse(bit core, bit ring, real length_ns);
    assert_resets(core, ring);
    #(length_ns);
    release_resets(core, ring);
  endtask

  // ---------------------------------------------------------------------------
  // Ring controller

  typedef struct packed {
    logic [63:0] beats;
    logic [2:0]  length;
    logic        spaced;
    longint      first_cycle;
    longint      last_cycle;
    longint      first_ps;
  } packet_t;

  packet_t ring_received [$];
  logic [7:0] next_tag = 8'h3C;
  int ring_gap_max = 2;
  realtime last_beat_time;
  longint last_beat_cycle;
  event last_beat_sent;

  function automatic int packet_length(logic [15:0] first);
    return (first[11:8] == OPCODE_WRITE || first[11:8] == OPCODE_READ_REPLY) ? 4 : 2;
  endfunction

  // Received packets
  logic [63:0] out_beats;
  int          out_count = 0;
  int          out_length = 0;
  bit          out_spaced;
  longint      out_first;
  longint      out_first_ps;

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      out_count = 0;
      if (ring_reset_edges >= 1 && (ring_out_valid || ring_out_sop || ring_out_data != 16'd0))
        fail("ring outputs not 0 during ring reset");
    end else if (bench_ready) begin
      if (ring_out_valid && ring_out_sop) begin
        if (out_count != 0) fail($sformatf("ring_out packet cut after %0d beats", out_count));
        out_beats = {48'd0, ring_out_data};
        out_count = 1;
        out_length = packet_length(ring_out_data);
        out_spaced = 1'b0;
        out_first = ring_cycle;
        out_first_ps = longint'($realtime * 1000.0);
      end else if (ring_out_valid) begin
        if (out_count == 0) fail("ring_out beat outside a packet");
        else begin
          out_beats[16 * out_count +: 16] = ring_out_data;
          out_count++;
        end
      end else if (out_count != 0) begin
        out_spaced = 1'b1;
      end
      if (out_count != 0 && out_count == out_length) begin
        packet_t packet;
        packet.beats = out_beats;
        packet.length = 3'(out_length);
        packet.spaced = out_spaced;
        packet.first_cycle = out_first;
        packet.last_cycle = ring_cycle;
        packet.first_ps = out_first_ps;
        ring_received.push_back(packet);
        out_count = 0;
      end
    end
  end

  // Every packet is sent by one process, so that the sending code exists
  // once in the compiled bench and call sites only hand over a request.
  logic [63:0] send_beats;
  int          send_length;
  int          send_gap_max;
  bit          send_reply;
  logic [3:0]  send_status;
  logic [31:0] send_expected;
  logic [31:0] send_mask;
  string       send_label;
  bit          send_go = 1'b0;

  task automatic ring_send(logic [63:0] beats, int length, int gap_max);
    send_beats = beats;
    send_length = length;
    send_gap_max = gap_max;
    send_reply = 1'b0;
    send_go = 1'b1;
    wait (!send_go);
  endtask

  task automatic wait_ring_ready();
    while (!ring_rst_n || ring_cycle < ring_rise_cycle + 5) @(posedge ring_clk);
  endtask

  // Wait until a packet arrives, or until `cycles` ring cycles pass with the
  // ring out of reset
  task automatic wait_packet(int cycles, output bit got);
    longint deadline = ring_cycle + cycles;
    while (ring_received.size() == 0 && ring_cycle < deadline) begin
      @(posedge ring_clk);
      if (!ring_rst_n) deadline = ring_cycle + cycles;
    end
    got = ring_received.size() != 0;
  endtask

  // Outcome of the last local request
  bit          reply_seen;
  logic [3:0]  reply_status;
  logic [31:0] reply_data;
  bit          reply_cut_core;
  bit          reply_cut_ring;
  longint      reply_first_ps;
  bit          reply_core_unready;

  // A status of 4'hF is not checked, and only the bits of mask are compared
  task automatic checked_request(logic [3:0] opcode, logic [15:0] address, logic [31:0] data,
                                 logic [3:0] status, logic [31:0] expected, logic [31:0] mask,
                                 string label);
    send_beats = {data[31:16], data[15:0], address, 4'd0, opcode, next_tag};
    send_length = opcode == OPCODE_WRITE ? 4 : 2;
    send_gap_max = ring_gap_max;
    send_reply = 1'b1;
    send_status = status;
    send_expected = expected;
    send_mask = mask;
    send_label = label;
    next_tag = next_tag + 8'd1;
    send_go = 1'b1;
    wait (!send_go);
  endtask

  task automatic ring_request(logic [3:0] opcode, logic [15:0] address, logic [31:0] data);
    checked_request(opcode, address, data, 4'hF, '0, '0, "");
  endtask

  initial begin
    forever begin
      logic [7:0]  tag;
      logic [3:0]  opcode;
      int          core_before;
      int          ring_before;
      bit          got;
      packet_t     reply;
      logic [15:0] first;
      wait (send_go);
      tag = send_beats[7:0];
      opcode = send_beats[11:8];
      core_before = core_resets;
      ring_before = ring_resets;

      // NOT_READY is due while the core is in reset and for 4 ring cycles after
      reply_core_unready = !core_rst_n || $realtime - core_rise_time < 5.0 * RING_PERIOD_NS;
      if (send_reply) begin
        wait_ring_ready();
        if (ring_received.size() != 0) begin
          fail($sformatf("unexpected ring packet %h", ring_received[0].beats));
          ring_received.delete();
        end
      end

      // Beats, with random gaps inside the packet
      for (int beat = 0; beat < send_length; beat++) begin
        int gap = beat == 0 ? 0 : ring_random(0, send_gap_max);
        repeat (gap) begin
          @(negedge ring_clk);
          ring_in_valid = 1'b0;
          ring_in_sop = 1'b0;
          ring_in_data = 16'(ring_random(0, 65535));
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_sop = beat == 0;
        ring_in_data = send_beats[16 * beat +: 16];
      end
      last_beat_time = $realtime;
      last_beat_cycle = ring_cycle;
      -> last_beat_sent;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_sop = 1'b0;
      ring_in_data = 16'(ring_random(0, 65535));

      // Reply
      if (send_reply) begin
        wait_packet(40, got);
        reply_cut_core = core_resets != core_before;
        reply_core_unready |= reply_cut_core;
        reply_cut_ring = ring_resets != ring_before;
        reply_seen = got;
        reply_status = 4'hF;
        reply_data = '0;
        if (got) begin
          reply = ring_received.pop_front();
          reply_first_ps = reply.first_ps;
          first = reply.beats[15:0];
          reply_status = reply.beats[19:16];
          reply_data = reply.beats[63:32];
          if (first[15:12] != 4'd0 || first[7:0] != tag)
            fail($sformatf("reply beat 0 %h to request tag %h", first, tag));
          if (opcode == OPCODE_READ && (first[11:8] != OPCODE_READ_REPLY || reply.length != 3'd4))
            fail($sformatf("read of %h answered with opcode %0d", send_beats[31:16], first[11:8]));
          if (opcode != OPCODE_READ && (first[11:8] != OPCODE_REPLY || reply.length != 3'd2))
            fail($sformatf("request of opcode %0d answered with opcode %0d", opcode, first[11:8]));
          if (reply.beats[31:20] != 12'd0) fail($sformatf("reply status beat %h", reply.beats[31:16]));
          if (opcode == OPCODE_READ && reply_status != OK && reply_data != 32'd0)
            fail($sformatf("read reply with status %0d carries data %h", reply_status, reply_data));
          if (reply.first_cycle - last_beat_cycle > 16)
            fail($sformatf("reply %0d ring cycles after the request", reply.first_cycle - last_beat_cycle));
        end
        if (send_status != 4'hF) begin
          if (!got)
            fail($sformatf("no reply to opcode %0d at %h %s", opcode, send_beats[31:16], send_label));
          else if (reply_status != send_status)
            fail($sformatf("opcode %0d at %h %s: status %0d, expected %0d", opcode,
                           send_beats[31:16], send_label, reply_status, send_status));
          else if ((reply_data & send_mask) != (send_expected & send_mask))
            fail($sformatf("%s at %h reads %h, expected %h (mask %h)", send_label,
                           send_beats[31:16], reply_data, send_expected, send_mask));
        end
      end
      send_go = 1'b0;
    end
  end

  task automatic write_word(logic [15:0] address, logic [31:0] data, logic [3:0] expected);
    checked_request(OPCODE_WRITE, address, data, expected, '0, '0, "write");
  endtask

  task automatic read_word(logic [15:0] address, logic [3:0] expected, output logic [31:0] data);
    checked_request(OPCODE_READ, address, 32'd0, expected, '0, '0, "read");
    data = reply_data;
  endtask

  task automatic write_ok(logic [15:0] address, logic [31:0] data);
    write_word(address, data, OK);
  endtask

  task automatic check_word(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    checked_request(OPCODE_READ, address, 32'd0, OK, expected, mask, what);
  endtask

  task automatic read_status(output logic [31:0] data);
    read_word(ADDR_STATUS, OK, data);
  endtask

  // Compare STATUS with the fields given; a field of -1 is not checked, and
  // the unused bits must read 0
  task automatic check_status(int capturing, int analysing, int pending, int free,
                              int outstanding, int dropped, string when);
    logic [31:0] expected = '0;
    logic [31:0] mask = 32'hFFFF_FE80;
    if (capturing >= 0) {mask[CAPTURING], expected[CAPTURING]} = {1'b1, capturing[0]};
    if (analysing >= 0) {mask[ANALYSING], expected[ANALYSING]} = {1'b1, analysing[0]};
    if (pending >= 0) {mask[START_PENDING], expected[START_PENDING]} = {1'b1, pending[0]};
    if (free >= 0) {mask[RESULTS_FREE], expected[RESULTS_FREE]} = {1'b1, free[0]};
    if (outstanding >= 0) {mask[5:4], expected[5:4]} = {2'b11, outstanding[1:0]};
    if (dropped >= 0) {mask[START_DROPPED], expected[START_DROPPED]} = {1'b1, dropped[0]};
    check_word(ADDR_STATUS, expected, mask, {"STATUS ", when});
  endtask

  int lanes = 6;

  task automatic check_id();
    logic [31:0] data;
    read_word(ADDR_ID, OK, data);
    if (data[31:8] != 24'h4D4601 || data[7:0] < 4 || data[7:0] > 8)
      fail($sformatf("ID reads %h", data));
    else lanes = int'(data[7:0]);
  endtask

  task automatic check_core_reset_values(string when);
    check_word(ADDR_STATUS, 32'd1 << RESULTS_FREE, ~(32'd1 << CAPTURE_SET), {"STATUS after a core reset ", when});
    check_word(ADDR_CONTROL, 32'd0, '1, {"CONTROL after a core reset ", when});
    check_word(ADDR_DELAY, 32'd0, '1, {"CAPTURE_DELAY after a core reset ", when});
    check_word(ADDR_OVERFLOW, 32'd0, '1, "OVERFLOW");
    check_id();
  endtask

  // Memory access
  task automatic load_stimulus(int first, int count);
    for (int n = first; n < first + count; n++) begin
      write_ok(ADDR_STIMULUS + 16'(n), stimulus_file[1 + n][31:0]);
      stimulus_shadow[n] = stimulus_file[1 + n][31:0];
      stimulus_known[n] = 1'b1;
    end
  endtask

  task automatic load_tones(int slot, int count);
    for (int tone = 0; tone < count; tone++) begin
      logic [63:0] entry = case_word(slot, CASE_TONES + tone);
      write_ok(ADDR_TONES + 16'(2 * tone), entry[31:0]);
      write_ok(ADDR_TONES + 16'(2 * tone + 1), entry[63:32]);
    end
  endtask

  task automatic verify_tones(int slot, int count, int step);
    for (int tone = 0; tone < count; tone += step) begin
      logic [63:0] entry = case_word(slot, CASE_TONES + tone);
      check_word(ADDR_TONES + 16'(2 * tone), entry[31:0], '1, "tone entry low word");
      check_word(ADDR_TONES + 16'(2 * tone + 1), entry[63:32], '1, "tone entry high word");
    end
  endtask

  // Read back 4 x tones result words; pace adds up to that many idle ring
  // cycles between reads.
  task automatic check_results(int slot, int tones, int pace, string label);
    int wrong = 0;
    for (int index = 0; index < 4 * tones; index++) begin
      logic [31:0] data;
      logic [31:0] expected = case_result(slot, index);
      if (pace > 0) repeat (ring_random(0, pace)) @(posedge ring_clk);
      read_word(ADDR_RESULTS + 16'(index), OK, data);
      if (reply_seen && reply_status == OK && data != expected) begin
        wrong++;
        if (wrong <= 6)
          fail($sformatf("%s (%s): tone %0d word %0d reads %h, model %h",
                         label, case_name[slot], index / 4, index % 4, data, expected));
      end
    end
    if (wrong != 0) fail($sformatf("%s: %0d of %0d result words wrong", label, wrong, 4 * tones));
    else $display("%s: %0d result words match the model (%s)", label, 4 * tones, case_name[slot]);
  endtask

  // ---------------------------------------------------------------------------
  // Streams and sequencer

  typedef struct packed {
    int slot;
    int periods;
    int delay;
    int gaps;
    bit loopback;
  } plan_t;

  plan_t  capture_plans [$];
  longint start_schedule [$];
  bit     hold_start = 1'b0;
  bit     rx_junk = 1'b1;
  int     loopback_latency = 0;

  // Model of the sequencer's bookkeeping, from the ports
  int     outstanding = 0;
  int     captures_waiting = 0;
  bit     dropped = 1'b0;
  int     accepted_starts = 0;
  int     dropped_starts = 0;
  int     ignored_starts = 0;
  int     done_count = 0;
  longint done_cycle = -1;
  longint start_cycle = -1;
  bit     done_before = 1'b0;

  // Starts that came with two outstanding. Each is counted after a seq_done
  // up to two cycles later, and is dropped if none comes.
  longint late_starts [$];

  // Playback followed on tx
  bit     tx_running = 1'b0;
  longint tx_cycle0 = -1;
  longint tx_index = 0;
  longint playback_due = -1;
  longint playback_count = 0;
  longint capture_last = -1;
  longint capture_lasts [$];
  int     captures_done = 0;

  // Capture fed on rx
  bit     rx_active = 1'b0;
  plan_t  rx_plan;
  longint rx_cycle0;
  int     rx_sent = 0;
  int     rx_gap = 0;
  longint rx_first_word_cycle = -1;

  logic [63:0] tx_history [0:1023];
  bit          tx_valid_history [0:1023];

  // Gap coverage: length bucket, word parity, cycle parity
  bit gap_cover [0:4][0:1][0:1];
  bit gap_period_cover [0:1];
  int gaps_seen = 0;

  initial begin
    foreach (gap_cover[bucket, word, parity]) gap_cover[bucket][word][parity] = 1'b0;
    foreach (gap_period_cover[edge_index]) gap_period_cover[edge_index] = 1'b0;
  end

  function automatic int draw_gap(int mode, int next_word, int total);
    int roll;
    if (mode == GAPS_NONE) return 0;
    if (mode == GAPS_SPARSE) return core_random(0, 11) == 0 ? core_random(1, 3) : 0;
    if (next_word % 512 == 0 || next_word % 512 == 511 || next_word == total - 1)
      return 1 + (next_word / 512 + next_word % 3) % 4;
    if (core_random(0, 99) >= 45) return 0;
    roll = core_random(0, 99);
    if (roll < 35) return 1;
    if (roll < 55) return 2;
    if (roll < 70) return 3;
    if (roll < 80) return 4;
    if (roll < 92) return core_random(5, 8);
    return core_random(9, 40);
  endfunction

  function automatic void clear_core_model();
    outstanding = 0;
    captures_waiting = 0;
    dropped = 1'b0;
    tx_running = 1'b0;
    rx_active = 1'b0;
    capture_plans.delete();
    late_starts.delete();
    playback_due = -1;
    capture_last = -1;
  endfunction

  function automatic void new_playback();
    if (captures_waiting == 0) fail("tx_valid playback without an accepted start");
    else captures_waiting--;
    if (playback_due >= 0 && core_cycle > playback_due)
      fail($sformatf("playback began %0d cycles late", core_cycle - playback_due));
    playback_due = -1;
    $display("playback %0d begins in core cycle %0d", playback_count + 1, core_cycle);
    tx_running = 1'b1;
    tx_cycle0 = core_cycle;
    tx_index = 0;
    capture_last = -1;
    playback_count++;
  endfunction

  function automatic void finish_capture();
    rx_active = 1'b0;
    capture_last = core_cycle;
    capture_lasts.push_back(core_cycle);
    $display("capture %0d: first word in core cycle %0d, last in %0d", captures_done + 1,
             rx_first_word_cycle, core_cycle);
    captures_done++;
    // A pending start is taken when the capture has written its last word,
    // a few cycles after that word was at the port, and plays within 8 more.
    if (captures_waiting > 0) playback_due = core_cycle + 16;
  endfunction

  function automatic void take_start();
    if (!core_rst_n || core_cycle <= core_rise_cycle + 1) begin
      ignored_starts++;
      return;
    end
    if (outstanding >= 2) begin
      late_starts.push_back(core_cycle);
      return;
    end
    accept_start(core_cycle);
  endfunction

  function automatic void accept_start(longint start_at);
    outstanding++;
    accepted_starts++;
    if (!rx_active && captures_waiting == 0 && !(tx_running && capture_last < 0))
      playback_due = start_at + 8;
    captures_waiting++;
  endfunction

  logic [63:0] junk;
  longint      relative;
  int          stimulus_index;

  always @(negedge core_clk) begin
    junk = {next_random(core_random_state), next_random(core_random_state)};

    // Sequencer: a done is counted before a start of the same cycle
    if (bench_ready && core_rst_n && core_reset_edges == 0) begin
      if (seq_done) begin
        if (done_before) fail("seq_done high for more than one cycle");
        if (outstanding == 0) fail("seq_done with no measurement outstanding");
        else outstanding--;
        done_count++;
        done_cycle = core_cycle;
        if (late_starts.size() != 0) accept_start(late_starts.pop_front());
      end
      done_before = seq_done;
      while (late_starts.size() != 0 && core_cycle - late_starts[0] >= 2) begin
        void'(late_starts.pop_front());
        dropped = 1'b1;
        dropped_starts++;
      end
    end else begin
      if (bench_ready && core_reset_edges >= 1 && seq_done) fail("seq_done during core reset");
      done_before = 1'b0;
    end
    seq_start = hold_start;
    if (start_schedule.size() != 0 && start_schedule[0] <= core_cycle) begin
      if (start_schedule[0] < core_cycle) fail("a scheduled start was missed");
      void'(start_schedule.pop_front());
      seq_start = 1'b1;
    end
    if (seq_start) begin
      start_cycle = core_cycle;
      take_start();
    end

    // Transmit stream
    tx_history[core_cycle % 1024] = tx_data;
    tx_valid_history[core_cycle % 1024] = tx_valid;
    if (!core_rst_n) begin
      if (bench_ready && core_reset_edges >= 1 && (tx_valid || tx_data != 64'd0))
        fail("tx not 0 during core reset");
      clear_core_model();
    end else if (bench_ready) begin
      if (tx_valid) begin
        if (!tx_running) new_playback();
        else if (capture_last >= 0 && core_cycle > capture_last && captures_waiting > 0
                 && tx_data == marker_word()) new_playback();
        else begin
          tx_index++;
          if (capture_last >= 0 && core_cycle >= capture_last + 8)
            fail("tx_valid still high 8 cycles after the last captured word");
        end
        stimulus_index = int'((2 * tx_index) % 1024);
        if (stimulus_known[stimulus_index] && stimulus_known[stimulus_index + 1]
            && tx_data != {stimulus_shadow[stimulus_index + 1], stimulus_shadow[stimulus_index]})
          fail($sformatf("tx_data %h in playback word %0d, stimulus %h", tx_data, tx_index,
                         {stimulus_shadow[stimulus_index + 1], stimulus_shadow[stimulus_index]}));
      end else begin
        if (tx_data != 64'd0) fail($sformatf("tx_data %h while tx_valid is low", tx_data));
        if (tx_running) begin
          if (capture_last < 0 || core_cycle <= capture_last)
            fail("tx_valid fell before the last captured word");
          tx_running = 1'b0;
        end
      end
      if (playback_due >= 0 && core_cycle > playback_due && captures_waiting > 0)
        fail("no playback within 8 cycles of its start");
      if (playback_due >= 0 && core_cycle > playback_due) playback_due = -1;
    end

    // Receive stream
    rx_valid = 1'b0;
    rx_data = junk;
    if (!core_rst_n) begin
      rx_data = junk;
    end else begin
      if (!rx_active && tx_running && capture_last < 0 && capture_plans.size() != 0
          && core_cycle - tx_cycle0 < 2) begin
        rx_plan = capture_plans.pop_front();
        rx_active = 1'b1;
        rx_cycle0 = tx_cycle0;
        rx_sent = 0;
        rx_gap = draw_gap(rx_plan.gaps, 0, 512 * rx_plan.periods);
        rx_first_word_cycle = -1;
      end
      if (loopback_latency > 0) begin
        rx_valid = tx_valid_history[(core_cycle - loopback_latency) % 1024];
        rx_data = rx_valid ? tx_history[(core_cycle - loopback_latency) % 1024] : 64'd0;
        if (core_cycle < loopback_latency) rx_valid = 1'b0;
      end
      if (rx_active) begin
        relative = core_cycle - rx_cycle0;
        if (rx_plan.loopback) begin
          if (rx_valid && relative >= rx_plan.delay) begin
            if (rx_sent == 0) rx_first_word_cycle = core_cycle;
            rx_sent++;
            if (rx_sent == 512 * rx_plan.periods) finish_capture();
          end
        end else if (relative < rx_plan.delay) begin
          rx_valid = rx_junk && junk[7];
        end else if (rx_gap > 0) begin
          rx_gap--;
        end else begin
          rx_valid = 1'b1;
          rx_data = case_rx(rx_plan.slot, rx_sent);
          if (rx_sent == 0) rx_first_word_cycle = core_cycle;
          rx_sent++;
          if (rx_sent == 512 * rx_plan.periods) finish_capture();
          else begin
            rx_gap = draw_gap(rx_plan.gaps, rx_sent, 512 * rx_plan.periods);
            if (rx_gap != 0) begin
              gap_cover[rx_gap > 5 ? 4 : rx_gap - 1][rx_sent % 2][(core_cycle + rx_gap + 1) % 2] = 1'b1;
              if (rx_sent % 512 == 0) gap_period_cover[0] = 1'b1;
              if (rx_sent % 512 == 511) gap_period_cover[1] = 1'b1;
              gaps_seen++;
            end
          end
        end
      end else if (loopback_latency == 0) begin
        rx_valid = rx_junk && junk[9] && junk[10];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Measurement steps

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic plan_capture(int slot, int periods, int delay, int gaps);
    plan_t plan;
    plan.slot = slot;
    plan.periods = periods;
    plan.delay = delay;
    plan.gaps = gaps;
    plan.loopback = case_rx_words(slot) == 0;
    capture_plans.push_back(plan);
  endtask

  task automatic start_measurement();
    start_schedule.push_back(core_cycle + 2);
    wait_core(3);
  endtask

  task automatic wait_playback(longint count);
    longint deadline = core_cycle + 4000;
    while (playback_count < count && core_cycle < deadline) @(posedge core_clk);
    if (playback_count < count) fail("no playback after a start");
  endtask

  // Wait until the next capture has taken `words` words
  task automatic wait_words(int words);
    longint deadline = core_cycle + 4000 + 2 * words;
    int captures_before = captures_done;
    while (!(rx_active && rx_sent >= words) && captures_done == captures_before && core_cycle < deadline)
      @(posedge core_clk);
    if (!rx_active || rx_sent < words) fail($sformatf("capture did not reach word %0d", words));
  endtask

  task automatic wait_capture(int count, longint limit);
    longint deadline = core_cycle + limit;
    while (captures_done < count && core_cycle < deadline) @(posedge core_clk);
    if (captures_done < count) fail($sformatf("capture %0d did not end", count));
  endtask

  task automatic wait_done(int count, longint limit, string what);
    longint deadline = core_cycle + limit;
    while (done_count < count && core_cycle < deadline) @(posedge core_clk);
    if (done_count < count) fail({"no seq_done for ", what});
  endtask

  task automatic configure(int periods, int tones, int delay);
    write_ok(ADDR_CONTROL, control_word(periods, tones));
    write_ok(ADDR_DELAY, 32'(delay));
  endtask

  function automatic longint analysis_limit(int tones);
    return 64'(((tones + 2 * lanes - 1) / (2 * lanes)) * 4200 + 600);
  endfunction

  // One measurement of a case, from its table to its checked results
  task automatic measure(int slot, int gaps, bit load_table, string label, output longint analysis);
    int periods = case_periods(slot);
    int tones = case_tones(slot);
    int done_target = done_count + 1;
    int capture_target = captures_done + 1;
    if (load_table) load_tones(slot, tones);
    configure(periods, tones, case_delay(slot));
    plan_capture(slot, periods, case_delay(slot), gaps);
    start_measurement();
    wait_capture(capture_target, 1024 * periods + case_delay(slot) + 4000);
    wait_done(done_target, analysis_limit(tones), label);
    analysis = done_cycle - capture_last;
    $display("%s: analysis took %0d cycles from the last captured word", label, analysis);
    check_results(slot, tones, 0, label);
  endtask

  task automatic initial_reset();
    bench_ready = 1'b0;
    assert_resets(1'b1, 1'b1);
    #(400.0);
    @(negedge ring_clk);
    release_resets(1'b1, 1'b1);
    bench_ready = 1'b1;
    wait_ring(6);
    check_id();
  endtask

  // ---------------------------------------------------------------------------
  // Workload: one 48-tone measurement as firmware runs it

  task automatic test_workload();
    longint analysis;
    load_case(0, "workload");
    load_stimulus(0, 1024);
    for (int probe = 0; probe < 16; probe++) begin
      int n = ring_random(0, 1023);
      check_word(ADDR_STIMULUS + 16'(n), stimulus_shadow[n], '1, "stimulus word");
    end
    load_tones(0, 48);
    verify_tones(0, 48, 5);
    check_status(0, 0, 0, 1, 0, 0, "before the workload");
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    measure(0, GAPS_SPARSE, 1'b0, "workload", analysis);
    $display("FIGURE analysis_cycles %0d", analysis);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    if (analysis > 16600) fail($sformatf("48-tone analysis took %0d cycles, over 16,600", analysis));
    check_status(0, 0, 0, 0, 0, 0, "after the workload");
  endtask

  // ---------------------------------------------------------------------------
  // Back-to-back pair, slow result reads, a dropped third start

  task automatic test_back_to_back();
    int first_set;
    logic [31:0] data;
    load_case(0, "pair_first");
    load_case(1, "pair_second");
    load_stimulus(0, 2);
    load_tones(0, 12);
    configure(2, 12, 10);
    plan_capture(0, 2, 10, GAPS_SPARSE);
    start_measurement();
    wait_playback(1);

    // Second capture gets one period and a delay of 6; the first analysis keeps 12 tones
    write_ok(ADDR_CONTROL, control_word(1, 12));
    write_ok(ADDR_DELAY, 32'd6);
    plan_capture(1, 1, 6, GAPS_SPARSE);
    start_schedule.push_back(core_cycle + 2);
    start_schedule.push_back(core_cycle + 3);
    wait_core(6);
    if (accepted_starts != 2 || dropped_starts != 1) fail("bench: starts not placed as planned");
    read_status(data);
    if (data[CAPTURING] != 1'b1 || data[START_PENDING] != 1'b1 || data[5:4] != 2'd2
        || data[START_DROPPED] != 1'b1)
      fail($sformatf("STATUS %h with one capture, one pending start and one dropped", data));
    first_set = int'(data[CAPTURE_SET]);
    if (first_set != 0) fail("the first capture after reset did not take set A");
    wait_capture(1, 3000);

    // Second capture runs during the first analysis
    wait_playback(2);
    read_status(data);
    if (data[CAPTURING] != 1'b1 || data[ANALYSING] != 1'b1 || data[START_PENDING] != 1'b0
        || data[RESULTS_FREE] != 1'b0 || data[5:4] != 2'd2 || int'(data[CAPTURE_SET]) == first_set)
      fail($sformatf("STATUS %h with the second capture over the first analysis", data));
    read_word(ADDR_TONES, BUSY, data);
    write_word(ADDR_TONES + 16'd1, 32'h1234, BUSY);
    read_word(ADDR_RESULTS, BUSY, data);
    write_ok(ADDR_CONTROL, control_word(1, 8));

    // A STATUS clear while starts are dropped in every cycle leaves the flag set
    hold_start = 1'b1;
    write_ok(ADDR_STATUS, 32'd1 << START_DROPPED);
    wait_core(4);
    hold_start = 1'b0;
    wait_core(4);
    check_status(-1, 1, 0, 0, 2, 1, "after clearing start_dropped during drops");
    write_ok(ADDR_STATUS, 32'd1 << START_DROPPED);
    check_status(-1, 1, 0, 0, 2, 0, "after clearing start_dropped");
    wait_capture(2, 3000);
    wait_done(1, analysis_limit(12), "the first of the pair");
    $display("first of the pair: seq_done %0d cycles after its last captured word",
             done_cycle - capture_lasts[0]);

    // The second analysis waits for RELEASE while the first results are read slowly
    check_status(0, 0, 0, 0, 1, 0, "with the second measurement waiting for release");
    check_results(0, 12, 60, "first of the pair");
    if (done_count != 1) fail("the second analysis began without RELEASE");
    load_tones(1, 8);
    verify_tones(1, 8, 1);
    check_status(0, 0, 0, 0, 1, 0, "before release");
    write_ok(ADDR_RELEASE, 32'd1);
    wait_done(2, analysis_limit(8) + 200, "the second of the pair");
    check_results(1, 8, 0, "second of the pair");
    check_status(0, 0, 0, 0, 0, 0, "after the pair");
    if (done_count != 2 || accepted_starts != 2) fail("seq_done count differs from accepted starts");
  endtask

  // ---------------------------------------------------------------------------
  // rx_valid gaps at every phase of the bank schedule

  task automatic test_gaps();
    longint analysis;
    int missing = 0;
    load_case(0, "gaps");
    load_stimulus(0, 2);
    measure(0, GAPS_DENSE, 1'b1, "gaps", analysis);
    foreach (gap_cover[bucket, word, parity])
      if (!gap_cover[bucket][word][parity]) begin
        missing++;
        $display("gap case not reached: length bucket %0d, word parity %0d, cycle parity %0d",
                 bucket + 1, word, parity);
      end
    if (missing != 0 || !gap_period_cover[0] || !gap_period_cover[1])
      fail("the gap pattern missed a phase of the bank schedule");
    $display("gaps: %0d gaps before %0d words", gaps_seen, 512 * case_periods(0));
  endtask

  // ---------------------------------------------------------------------------
  // Full-scale tones at the edge bins

  task automatic test_edge_bins();
    longint analysis;
    string names [9] = '{"edge_1", "edge_2", "edge_8", "edge_256", "edge_504", "edge_511",
                         "edge_1_full", "edge_511_full", "wrap"};
    load_stimulus(0, 2);
    foreach (names[index]) begin
      load_case(0, names[index]);
      measure(0, GAPS_SPARSE, index == 0, names[index], analysis);
      write_ok(ADDR_RELEASE, 32'd1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // 64 tones over several passes, each pass with its own coefficients

  task automatic test_passes();
    longint analysis;
    load_case(0, "passes");
    load_stimulus(0, 2);
    load_tones(0, 64);
    verify_tones(0, 64, 1);
    measure(0, GAPS_SPARSE, 1'b0, "passes", analysis);
  endtask

  // ---------------------------------------------------------------------------
  // Capture delay against a loopback of the transmit stream

  task automatic test_loopback();
    longint analysis;
    load_case(0, "loopback");
    load_case(1, "loopback_settle");
    load_stimulus(0, 1024);
    loopback_latency = 37;
    measure(0, GAPS_NONE, 1'b1, "loopback", analysis);
    if (rx_first_word_cycle != tx_cycle0 + 37)
      fail($sformatf("first captured word in cycle %0d of the playback", rx_first_word_cycle - tx_cycle0));
    write_ok(ADDR_RELEASE, 32'd1);
    measure(1, GAPS_NONE, 1'b0, "loopback after a settling period", analysis);
    if (playback_count != 2) fail("bench: playbacks not seen");
    loopback_latency = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Transfers cut by a reset

  // Send one request, assert the resets `offset` after the design samples
  // its last beat, and judge the outcome by the interface's table of transfers
  // cut by a reset. The stored word must end as the old or the new value.
  bit          cut_seen;
  logic [3:0]  cut_status;
  logic [31:0] cut_stored;

  task automatic cut_transfer(bit write, bit core, bit ring, real offset, logic [15:0] address,
                              logic [31:0] old_value, logic [31:0] new_value);
    fork
      begin
        if (write) ring_request(OPCODE_WRITE, address, new_value);
        else ring_request(OPCODE_READ, address, 32'd0);
      end
      begin
        @(last_beat_sent);
        #(RING_PERIOD_NS / 2.0 + offset);
        reset_pulse(core, ring, RESET_MIN_NS);
      end
    join
    cut_seen = reply_seen;
    cut_status = reply_status;
    if (cut_seen && !write && cut_status == OK && reply_data != old_value)
      fail($sformatf("read cut %0.2f ns after its last beat returned OK with %h, stored %h",
                     offset, reply_data, old_value));
    if (cut_seen && cut_status != OK && cut_status != NOT_READY)
      fail($sformatf("transfer cut %0.2f ns after its last beat answered with status %0d", offset, cut_status));
    if (cut_seen && ring && reply_first_ps > ring_reset_ps)
      fail($sformatf("reply to a request cut %0.2f ns after its last beat by a ring reset", offset));
    if (!cut_seen && core && !ring)
      fail($sformatf("no reply to a request cut %0.2f ns after its last beat by a core reset", offset));
    wait_ring(2);
    while (!core_rst_n || !ring_rst_n) @(posedge ring_clk);
    wait_ring(6);
    if (ring_received.size() != 0) begin
      fail($sformatf("packet %h after a cut transfer", ring_received[0].beats));
      ring_received.delete();
    end
    read_word(address, OK, cut_stored);
    if (write && cut_seen && cut_status == OK && cut_stored != new_value)
      fail($sformatf("write cut %0.2f ns after its last beat answered OK, but %h holds %h, not %h",
                     offset, address, cut_stored, new_value));
    if (cut_stored != old_value && !(write && cut_stored == new_value))
      fail($sformatf("after a transfer cut %0.2f ns after its last beat %h holds %h, stored %h",
                     offset, address, cut_stored, old_value));
  endtask

  task automatic sweep_cut_transfers(bit core, bit ring, string label);
    int steps = int'((14.0 * RING_PERIOD_NS) / core_period_ns);
    int outcomes [4] = '{0, 0, 0, 0};
    logic [15:0] address = ADDR_STIMULUS + 16'h0123;
    logic [31:0] value = 32'h5A5A_0000;
    write_ok(address, value);
    for (int write = 0; write < 2; write++) begin
      for (int step = 0; step <= steps; step++) begin
        logic [31:0] next_value = write != 0 ? value + 32'h0001_0001 : value;
        real offset = step * core_period_ns + 0.37 - RING_PERIOD_NS / 2.0;
        cut_transfer(write != 0, core, ring, offset, address, value, next_value);
        if (!cut_seen) outcomes[0]++;
        else if (cut_status == OK) outcomes[1]++;
        else outcomes[2]++;
        if (write != 0 && cut_stored == next_value) outcomes[3]++;
        value = cut_stored;
        if (core) check_word(ADDR_STATUS, 32'd1 << RESULTS_FREE, ~(32'd1 << CAPTURE_SET),
                             "STATUS after a cut transfer");
      end
    end
    $display("%s: %0d cut transfers, %0d without reply, %0d OK, %0d NOT_READY, %0d of %0d writes done",
             label, 2 * (steps + 1), outcomes[0], outcomes[1], outcomes[2], outcomes[3], steps + 1);
    if (outcomes[1] == 0) fail("bench: the sweep never let a transfer complete");
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone

  task automatic abort_check(string when);
    int done_before_reset = done_count;
    wait_core(20);
    if (outstanding != 0 || captures_waiting != 0) fail("bench: model not cleared by the reset");
    wait_ring(6);
    check_core_reset_values(when);
    if (done_count != done_before_reset) fail("seq_done for an aborted measurement");
  endtask

  task automatic test_reset_core();
    longint analysis;
    logic [31:0] data;
    load_case(0, "short_other");
    load_case(1, "reset_values");
    load_stimulus(0, 2);
    load_tones(1, 2);

    // During a capture, at the minimum length
    load_tones(0, 4);
    configure(2, 4, 3);
    plan_capture(0, 2, 3, GAPS_SPARSE);
    start_measurement();
    wait_words(300);
    #(1.3);
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    abort_check("during a capture");

    // During an analysis
    configure(2, 4, 3);
    plan_capture(0, 2, 3, GAPS_SPARSE);
    start_measurement();
    wait_capture(captures_done + 1, 3000);
    wait_core(1500);
    #(2.9);
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    abort_check("during an analysis");
    verify_tones(0, 4, 1);
    check_word(ADDR_STIMULUS, stimulus_shadow[0], '1, "stimulus after core resets");

    // A long reset: the node answers NOT_READY, keeps forwarding, and starts are ignored
    assert_resets(1'b1, 1'b0);
    wait_ring(3);
    read_word(ADDR_ID, NOT_READY, data);
    write_word(ADDR_CONTROL, 32'h1, NOT_READY);
    begin
      bit got;
      ring_send({16'hBEEF, 16'hCAFE, 16'h0002, 4'd2, OPCODE_WRITE, 8'h77}, 4, 1);
      wait_packet(12, got);
      if (!got) fail("no forwarding during core reset");
      else begin
        packet_t packet = ring_received.pop_front();
        if (packet.beats != {16'hBEEF, 16'hCAFE, 16'h0002, 4'd1, OPCODE_WRITE, 8'h77})
          fail($sformatf("forwarded %h during core reset", packet.beats));
      end
    end
    start_schedule.push_back(core_cycle + 2);
    wait_core(8);
    @(negedge core_clk);
    #(1.0);
    release_resets(1'b1, 1'b0);

    // Starts in the first cycles after the reset ends are ignored
    start_schedule.push_back(core_rise_cycle + 1);
    wait_core(40);
    if (playback_count != 2 || ignored_starts < 2) fail("a start in or right after core reset was taken");
    check_core_reset_values("after a long reset");

    // A ring read in the first ring cycle after the reset ends
    @(negedge ring_clk);
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    ring_request(OPCODE_READ, ADDR_ID, 32'd0);
    if (!reply_seen) fail("no reply to a read right after core reset");
    else if (reply_status == OK && reply_data[31:8] != 24'h4D4601) fail("wrong ID right after core reset");
    else if (reply_status != OK && reply_status != NOT_READY)
      fail($sformatf("status %0d right after core reset", reply_status));
    $display("read in the first ring cycle after core reset: status %0d", reply_status);
    check_id();

    // A start in the third cycle after the reset measures with the reset values
    @(negedge core_clk);
    #(1.0);
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    start_schedule.push_back(core_rise_cycle + 3);
    plan_capture(1, 1, 0, GAPS_SPARSE);
    wait_playback(playback_count + 1);
    check_word(ADDR_STATUS, 32'h19, 32'h7F, "STATUS in the first capture after a core reset");
    wait_capture(captures_done + 1, 4000);
    wait_done(done_count + 1, analysis_limit(1), "a start after reset");
    check_results(1, 1, 0, "reset values");
    write_ok(ADDR_RELEASE, 32'd1);

    measure(0, GAPS_SPARSE, 1'b0, "after core resets", analysis);
  endtask

  // ---------------------------------------------------------------------------
  // Ring reset alone, and both together

  task automatic test_reset_ring();
    longint analysis;
    logic [31:0] data;
    load_case(0, "short_other");
    load_case(1, "short");
    load_stimulus(0, 2);
    load_tones(0, 4);

    // A measurement carries on through ring resets in its capture and analysis
    configure(2, 4, 3);
    plan_capture(0, 2, 3, GAPS_SPARSE);
    start_measurement();
    wait_words(400);
    reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
    wait_capture(captures_done + 1, 3000);
    wait_core(800);
    reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
    wait_done(done_count + 1, analysis_limit(4), "a measurement through ring resets");
    check_results(0, 4, 0, "through ring resets");
    check_word(ADDR_CONTROL, control_word(2, 4), '1, "CONTROL after ring resets");
    check_word(ADDR_DELAY, 32'd3, '1, "CAPTURE_DELAY after ring resets");
    write_ok(ADDR_RELEASE, 32'd1);

    // A packet held in the node is lost
    fork
      ring_send({16'h0, 16'h0, 16'h0001, 4'd1, OPCODE_READ, 8'h51}, 2, 0);
      begin
        @(last_beat_sent);
        #(RING_PERIOD_NS / 2.0 + 1.0);
        reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
      end
    join
    wait_ring(30);
    if (ring_received.size() != 0) begin
      fail("a packet held at a ring reset was forwarded");
      ring_received.delete();
    end

    // Beats in the first ring cycle after the reset ends are dropped
    @(negedge ring_clk);
    assert_resets(1'b0, 1'b1);
    #(RESET_MIN_NS);
    release_resets(1'b0, 1'b1);
    begin
      bit got;
      ring_send({16'h0, 16'h0, ADDR_ID, 4'd0, OPCODE_READ, 8'h52}, 2, 0);
      wait_packet(30, got);
      if (got) begin
        fail("a request in the first ring cycle after ring reset was taken");
        ring_received.delete();
      end
    end
    @(negedge ring_clk);
    assert_resets(1'b0, 1'b1);
    #(RESET_MIN_NS);
    release_resets(1'b0, 1'b1);
    wait_ring(4);
    begin
      bit got;
      ring_send({16'h0, 16'h0, ADDR_ID, 4'd0, OPCODE_READ, 8'h53}, 2, 0);
      wait_packet(30, got);
      if (!got) fail("no reply to a request 4 ring cycles after ring reset");
      else void'(ring_received.pop_front());
    end

    // The core side works through a ring reset: a start in the first core cycle after it
    load_tones(1, 2);
    configure(1, 2, 7);
    plan_capture(1, 1, 7, GAPS_SPARSE);
    reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
    start_schedule.push_back(core_cycle + 1);
    wait_capture(captures_done + 1, 3000);
    wait_done(done_count + 1, analysis_limit(2), "a start right after ring reset");
    check_results(1, 2, 0, "after ring reset");
    write_ok(ADDR_RELEASE, 32'd1);

    // Both resets together in a capture, at the minimum length
    configure(2, 4, 3);
    plan_capture(0, 2, 3, GAPS_SPARSE);
    start_measurement();
    wait_words(200);
    #(3.3);
    reset_pulse(1'b1, 1'b1, RESET_MIN_NS);
    abort_check("together with a ring reset");

    load_tones(0, 4);
    measure(0, GAPS_SPARSE, 1'b0, "after ring resets", analysis);
  endtask

  // ---------------------------------------------------------------------------
  // Each reset asserted in every core cycle of a read and of a write

  task automatic test_reset_crossing();
    longint analysis;
    load_case(0, "short");
    load_stimulus(0, 2);
    sweep_cut_transfers(1'b1, 1'b0, "core reset");
    sweep_cut_transfers(1'b0, 1'b1, "ring reset");
    sweep_cut_transfers(1'b1, 1'b1, "both resets");
    measure(0, GAPS_SPARSE, 1'b1, "after cut transfers", analysis);
  endtask

  // ---------------------------------------------------------------------------
  // Resets at random moments of activity

  bit traffic_on = 1'b0;

  task automatic random_traffic();
    while (traffic_on) begin
      int choice = ring_random(0, 3);
      logic [15:0] address;
      case (choice)
        0: address = ADDR_STATUS;
        1: address = ADDR_ID;
        2: address = ADDR_STIMULUS + 16'(ring_random(0, 1));
        default: address = ADDR_CONTROL;
      endcase
      ring_request(OPCODE_READ, address, 32'd0);

      // Read data with status OK is right even when a reset cut the transfer
      if (reply_seen && reply_status == OK) begin
        if (address == ADDR_ID && reply_data[31:8] != 24'h4D4601)
          fail($sformatf("ID reads %h under traffic", reply_data));
        if (address >= ADDR_STIMULUS && reply_data != stimulus_shadow[address - ADDR_STIMULUS])
          fail($sformatf("stimulus read %h under traffic", reply_data));
      end
      if (!reply_seen && !reply_cut_ring) fail("no reply without a ring reset");
      if (reply_seen && reply_status == NOT_READY && !reply_core_unready)
        fail($sformatf("NOT_READY without a core reset: core reset rose at %0.1f ns, ring reset at %0.1f ns, request at %0.1f ns",
                       core_rise_time, ring_rise_time, last_beat_time));
      if (reply_seen && reply_status != OK && reply_status != NOT_READY && reply_status != BUSY)
        fail($sformatf("status %0d under traffic", reply_status));
      wait_ring(ring_random(0, 6));
    end
  endtask

  task automatic test_reset_random();
    longint analysis;
    load_case(0, "short_other");
    load_case(1, "short");
    load_stimulus(0, 2);
    for (int round = 0; round < 6; round++) begin
      int kind = 1 + int'(next_random(core_random_state) % 3);
      bit core = kind[0];
      bit ring = kind[1];
      int wait_cycles = core_random(100, 6000);
      real length = RESET_MIN_NS * (1.0 + (core_random(0, 100) / 100.0));
      int done_target = done_count + 1;
      load_tones(0, 4);
      configure(2, 4, 3);
      plan_capture(0, 2, 3, GAPS_SPARSE);
      start_measurement();
      traffic_on = 1'b1;
      fork
        random_traffic();
        begin
          wait_core(wait_cycles);
          #(core_random(0, 7000) / 1000.0);
          reset_pulse(core, ring, length);
          traffic_on = 1'b0;
        end
      join
      $display("round %0d: %s%s reset of %0.0f ns after %0d cycles", round, core ? "core" : "",
               ring ? (core ? " and ring" : "ring") : "", length, wait_cycles);
      wait_ring(6);
      if (core) abort_check("at a random moment");
      else begin
        wait_done(done_target, 30000, "a measurement through a random ring reset");
        check_results(0, 4, 0, "through a random ring reset");
      end
      write_ok(ADDR_RELEASE, 32'd1);
      check_word(ADDR_STIMULUS, stimulus_shadow[0], '1, "stimulus after a random reset");
    end
    measure(1, GAPS_SPARSE, 1'b1, "after random resets", analysis);
  endtask

  // ---------------------------------------------------------------------------
  // Ring protocol: map, forwarding, errors and malformed packets

  task automatic expect_forward(logic [63:0] beats, int length, logic [63:0] expected, string what);
    bit got;
    ring_send(beats, length, 2);
    wait_packet(12, got);
    if (!got) begin
      fail({"nothing forwarded for ", what});
      return;
    end
    begin
      packet_t packet = ring_received.pop_front();
      logic [63:0] mask = length == 4 ? '1 : 64'hFFFF_FFFF;
      if ((packet.beats & mask) != (expected & mask) || packet.length != 3'(length))
        fail($sformatf("%s forwarded as %h (%0d beats), expected %h", what, packet.beats,
                       packet.length, expected & mask));
      if (packet.spaced) fail({what, " forwarded with gaps"});
      if (packet.first_cycle - last_beat_cycle > 4)
        fail($sformatf("%s forwarded %0d ring cycles after its last beat", what,
                       packet.first_cycle - last_beat_cycle));
    end
  endtask

  task automatic expect_silence(int cycles, string what);
    bit got;
    wait_packet(cycles, got);
    if (got) begin
      fail($sformatf("%s gave packet %h", what, ring_received[0].beats));
      ring_received.delete();
    end
  endtask

  // Send a packet whose first beat comes `offset` ring cycles after the last
  // beat of a local request, while the node executes it. Nothing is sent once
  // a beat of the reply has appeared, because the outcome there is not settled.
  bit overlap_sent;

  task automatic overlap_packet(logic [63:0] beats, int length, int offset);
    overlap_sent = 1'b0;
    @(last_beat_sent);
    repeat (offset) @(negedge ring_clk);

    // The sender clears ring_in on the first of these edges, so drive just after it
    #(1.0);
    if (!send_go || out_count != 0 || ring_received.size() != 0) return;
    overlap_sent = 1'b1;
    for (int beat = 0; beat < length; beat++) begin
      ring_in_valid = 1'b1;
      ring_in_sop = beat == 0;
      ring_in_data = beats[16 * beat +: 16];
      @(negedge ring_clk);
      #(1.0);
    end
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
  endtask

  task automatic test_ring();
    logic [31:0] data;
    logic [15:0] unmapped [10] = '{16'h0006, 16'h00FF, 16'h0FFF, 16'h1400, 16'h1FFF,
                                   16'h2080, 16'h2FFF, 16'h3100, 16'h8000, 16'hFFFF};

    // Registers
    write_ok(ADDR_CONTROL, 32'hFFFF_FFFF);
    check_word(ADDR_CONTROL, 32'h003F_03FF, '1, "CONTROL");
    write_ok(ADDR_CONTROL, 32'h0012_0345);
    check_word(ADDR_CONTROL, 32'h0012_0345, '1, "CONTROL");
    write_ok(ADDR_DELAY, 32'hFFFF_FFFF);
    check_word(ADDR_DELAY, 32'h0000_FFFF, '1, "CAPTURE_DELAY");
    write_ok(ADDR_DELAY, 32'h0000_0025);
    check_word(ADDR_DELAY, 32'h0000_0025, '1, "CAPTURE_DELAY");
    write_ok(ADDR_STATUS, 32'hFFFF_FEFF);
    check_status(0, 0, 0, 1, 0, 0, "after a write of 0 to bit 8");
    check_word(ADDR_RELEASE, 32'd0, '1, "RELEASE");
    write_ok(ADDR_RELEASE, 32'd0);
    check_word(ADDR_OVERFLOW, 32'd0, '1, "OVERFLOW");
    write_ok(ADDR_OVERFLOW, 32'hFFFF_FFFF);
    check_word(ADDR_OVERFLOW, 32'd0, '1, "OVERFLOW after a write");
    write_word(ADDR_ID, 32'h0, BAD_ADDRESS);
    check_id();
    write_word(ADDR_RESULTS, 32'h0, BAD_ADDRESS);
    write_word(ADDR_RESULTS + 16'h00FF, 32'h0, BAD_ADDRESS);
    read_word(ADDR_RESULTS + 16'h00FF, OK, data);
    foreach (unmapped[index]) begin
      read_word(unmapped[index], BAD_ADDRESS, data);
      write_word(unmapped[index], 32'h1, BAD_ADDRESS);
    end
    check_word(ADDR_CONTROL, 32'h0012_0345, '1, "CONTROL after bad accesses");

    // Memory windows
    write_ok(ADDR_STIMULUS, 32'h8001_7FFE);
    write_ok(ADDR_STIMULUS + 16'h03FF, 32'h0F0F_F0F0);
    check_word(ADDR_STIMULUS, 32'h8001_7FFE, '1, "stimulus word 0");
    check_word(ADDR_STIMULUS + 16'h03FF, 32'h0F0F_F0F0, '1, "stimulus word 1023");

    // Tone entries are written by their high word with the staged low word
    write_ok(ADDR_TONES + 16'd12, 32'h1111_1111);
    write_ok(ADDR_TONES + 16'd13, 32'h2222_2222);
    write_ok(ADDR_TONES + 16'd14, 32'h3333_3333);
    write_ok(ADDR_TONES + 16'd15, 32'h4444_4444);
    write_ok(ADDR_TONES + 16'd126, 32'hAAAA_5555);
    write_ok(ADDR_TONES + 16'd12, 32'h5555_5555);
    write_ok(ADDR_TONES + 16'd127, 32'hFFFF_0001);
    check_word(ADDR_TONES + 16'd12, 32'h1111_1111, '1, "tone entry 6 low");
    check_word(ADDR_TONES + 16'd13, 32'h2222_2222, '1, "tone entry 6 high");
    check_word(ADDR_TONES + 16'd14, 32'h3333_3333, '1, "tone entry 7 low");
    check_word(ADDR_TONES + 16'd126, 32'h5555_5555, '1, "tone entry 63 low (staged last)");
    check_word(ADDR_TONES + 16'd127, 32'hFFFF_0001, '1, "tone entry 63 high");

    // Opcodes other than read and write
    for (int opcode = 0; opcode < 8; opcode++) begin
      if (opcode == 1 || opcode == 2) continue;
      ring_request(4'(opcode), ADDR_CONTROL, 32'd0);
      if (!reply_seen || reply_status != BAD_OPCODE)
        fail($sformatf("opcode %0d: status %0d", opcode, reply_status));
    end

    // Requests for later nodes, and replies
    for (int hops = 1; hops < 16; hops++) begin
      logic [7:0] tag = 8'(ring_random(0, 255));
      logic [15:0] address = 16'(ring_random(0, 65535));
      logic [31:0] value = {16'(ring_random(0, 65535)), 16'(ring_random(0, 65535))};
      expect_forward({32'd0, address, 4'(hops), OPCODE_READ, tag}, 2,
                     {32'd0, address, 4'(hops - 1), OPCODE_READ, tag}, $sformatf("read at hop %0d", hops));
      expect_forward({value, ADDR_CONTROL, 4'(hops), OPCODE_WRITE, tag}, 4,
                     {value, ADDR_CONTROL, 4'(hops - 1), OPCODE_WRITE, tag}, $sformatf("write at hop %0d", hops));
    end
    for (int opcode = 0; opcode < 8; opcode++) begin
      logic [15:0] address = 16'(ring_random(0, 65535));
      int hops = ring_random(1, 15);
      if (opcode == 1 || opcode == 2) continue;
      expect_forward({32'd0, address, 4'(hops), 4'(opcode), 8'(opcode)}, 2,
                     {32'd0, address, 4'(hops - 1), 4'(opcode), 8'(opcode)},
                     $sformatf("opcode %0d at hop %0d", opcode, hops));
    end
    check_word(ADDR_CONTROL, 32'h0012_0345, '1, "CONTROL after forwarded writes");
    for (int opcode = 8; opcode < 16; opcode++) begin
      logic [63:0] reply = {16'(ring_random(0, 65535)), 16'(ring_random(0, 65535)),
                            16'(ring_random(0, 65535)), 4'(ring_random(0, 15)), 4'(opcode),
                            8'(ring_random(0, 255))};
      expect_forward(reply, opcode == 8 ? 4 : 2, reply, $sformatf("reply of opcode %0d", opcode));
    end

    // A packet cut by sop is dropped, and the new one is taken
    begin
      bit got;
      packet_t reply;
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_sop = 1'b1;
      ring_in_data = {4'd0, OPCODE_WRITE, 8'h61};
      @(negedge ring_clk);
      ring_in_sop = 1'b0;
      ring_in_data = ADDR_CONTROL;
      @(negedge ring_clk);
      ring_in_data = 16'h0001;
      @(negedge ring_clk);
      ring_in_sop = 1'b1;
      ring_in_data = {4'd0, OPCODE_READ, 8'h62};
      @(negedge ring_clk);
      ring_in_sop = 1'b0;
      ring_in_data = ADDR_CONTROL;
      last_beat_cycle = ring_cycle;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      wait_packet(20, got);
      if (!got) fail("no reply to a packet that cut another");
      else begin
        reply = ring_received.pop_front();
        if (reply.beats[15:0] != {4'd0, OPCODE_READ_REPLY, 8'h62} || reply.beats[63:32] != 32'h0012_0345)
          fail($sformatf("reply %h to a packet that cut a write", reply.beats));
      end
      expect_silence(20, "the cut packet");
    end

    // Stray beats without sop are dropped
    for (int beat = 0; beat < 5; beat++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_sop = 1'b0;
      ring_in_data = beat == 0 ? {4'd0, OPCODE_WRITE, 8'h63} : ADDR_CONTROL;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    expect_silence(24, "stray beats");
    check_word(ADDR_CONTROL, 32'h0012_0345, '1, "CONTROL after stray beats");

    // Packets behind a local request
    begin
      int judged = 0;
      for (int offset = 1; offset <= 8; offset++) begin
        logic [7:0]  tag = 8'h70 + 8'(offset);
        logic [63:0] extra;
        case (offset % 3)
          0: extra = {16'h0000, 16'h0007, ADDR_CONTROL, 4'd0, OPCODE_WRITE, tag};
          1: extra = {32'd0, ADDR_ID, 4'd0, OPCODE_READ, tag};
          default: extra = {32'd0, ADDR_CONTROL, 4'd3, OPCODE_READ, tag};
        endcase
        fork
          if (offset % 2 == 0) write_ok(ADDR_DELAY, 32'(offset));
          else check_word(ADDR_CONTROL, 32'h0012_0345, '1, "CONTROL with a packet behind the request");
          overlap_packet(extra, packet_length(extra[15:0]), offset);
        join
        if (overlap_sent) begin
          judged++;
          expect_silence(24, $sformatf("a packet %0d cycles behind a local request", offset));
        end
      end
      check_word(ADDR_CONTROL, 32'h0012_0345, '1, "CONTROL after packets behind requests");
      check_word(ADDR_DELAY, 32'd8, '1, "CAPTURE_DELAY after packets behind requests");
      $display("ring: %0d packets sent while the node was executing", judged);
      if (judged < 4) fail("bench: too few packets reached the node while it was executing");
    end

    // Slow beats
    ring_gap_max = 9;
    check_id();
    write_ok(ADDR_DELAY, 32'h0000_0AB1);
    check_word(ADDR_DELAY, 32'h0000_0AB1, '1, "CAPTURE_DELAY with slow beats");
    ring_gap_max = 2;
  endtask

  // ---------------------------------------------------------------------------
  // Requests that meet on one resource

  task automatic test_collisions();
    longint analysis;
    longint short_analysis;
    longint first_start;
    longint predicted;
    logic [31:0] data;
    load_case(0, "short");
    load_case(1, "short_other");
    load_stimulus(0, 8);
    load_tones(1, 4);

    // Stimulus during a capture, tone table and results during an analysis.
    // This measurement also times a two-tone analysis, so it has no rx gaps.
    configure(1, 2, 7);
    plan_capture(0, 1, 7, GAPS_NONE);
    start_measurement();
    first_start = start_cycle;
    wait_playback(1);
    read_word(ADDR_STIMULUS + 16'd2, BUSY, data);
    write_word(ADDR_STIMULUS + 16'd2, 32'h0BAD_0BAD, BUSY);
    write_ok(ADDR_TONES + 16'd20, 32'hA0A0_0A0A);
    wait_capture(1, 3000);
    wait_core(20);
    check_status(0, 1, 0, 0, 1, 0, "during an analysis");
    write_word(ADDR_TONES + 16'd20, 32'hB0B0_0B0B, BUSY);
    write_word(ADDR_TONES + 16'd21, 32'hB0B0_0B0B, BUSY);
    read_word(ADDR_TONES + 16'd2, BUSY, data);
    read_word(ADDR_RESULTS + 16'd1, BUSY, data);
    write_word(ADDR_RESULTS + 16'd1, 32'h0, BAD_ADDRESS);
    write_word(ADDR_ID, 32'h0, BAD_ADDRESS);
    write_word(ADDR_OVERFLOW, 32'h1, OK);
    wait_done(1, analysis_limit(2), "the first collision measurement");
    short_analysis = done_cycle - capture_last;
    check_word(ADDR_STIMULUS + 16'd2, stimulus_shadow[2], '1, "stimulus after a BUSY write");
    write_ok(ADDR_TONES + 16'd21, 32'hC0C0_0C0C);
    check_word(ADDR_TONES + 16'd20, 32'hA0A0_0A0A, '1, "staged low word after a BUSY write");
    check_word(ADDR_TONES + 16'd21, 32'hC0C0_0C0C, '1, "tone entry high word");
    check_results(0, 2, 0, "short measurement");

    // CONTROL and CAPTURE_DELAY written during a capture: periods and delay stay,
    // and the tone count is taken when the analysis begins
    write_ok(ADDR_RELEASE, 32'd1);
    configure(2, 64, 3);
    plan_capture(1, 2, 3, GAPS_SPARSE);
    start_measurement();
    wait_playback(2);
    configure(1, 2, 7);
    wait_capture(2, 3000);
    wait_done(2, analysis_limit(64), "a measurement with CONTROL changed");
    analysis = done_cycle - capture_last;
    if (analysis > short_analysis + 8)
      fail($sformatf("analysis took %0d cycles with 2 tones, %0d before", analysis, short_analysis));
    check_results(1, 2, 0, "CONTROL changed during capture");

    // RELEASE during an analysis, and a start in the cycle of a seq_done. The
    // analysis time depends on the phase of the capture, so this measurement
    // starts in the same cycle modulo 8 as the one that timed it.
    write_ok(ADDR_RELEASE, 32'd1);
    plan_capture(0, 1, 7, GAPS_NONE);
    start_schedule.push_back(core_cycle + 16 - (core_cycle + 16 - first_start) % 8);
    wait_core(20);
    wait_playback(3);
    write_ok(ADDR_CONTROL, control_word(2, 2));
    write_ok(ADDR_DELAY, 32'd3);
    plan_capture(1, 2, 3, GAPS_SPARSE);
    start_measurement();
    wait_capture(3, 3000);
    predicted = capture_last + short_analysis;
    start_schedule.push_back(predicted);
    plan_capture(0, 1, 7, GAPS_SPARSE);
    write_ok(ADDR_CONTROL, control_word(1, 4));
    write_ok(ADDR_DELAY, 32'd7);
    write_ok(ADDR_RELEASE, 32'd1);
    check_status(-1, 1, 0, 1, 2, 0, "after RELEASE during an analysis");
    wait_done(3, analysis_limit(2), "the measurement released early");
    if (done_cycle != predicted)
      fail($sformatf("seq_done in cycle %0d, predicted %0d: the start did not meet it", done_cycle, predicted));
    if (dropped_starts != 0 || accepted_starts != 5) fail("bench: the start at seq_done was not accepted");
    wait_done(4, analysis_limit(4), "the measurement after an early release");
    if (done_cycle - predicted > short_analysis + 200)
      fail($sformatf("analysis after RELEASE during an analysis waited %0d cycles", done_cycle - predicted));
    check_status(0, 0, 0, 0, 1, 0, "after the start at seq_done");
    check_results(1, 4, 0, "after RELEASE during an analysis");
    write_ok(ADDR_CONTROL, control_word(1, 2));
    write_ok(ADDR_RELEASE, 32'd1);
    wait_done(5, analysis_limit(2) + 400, "the start taken in the cycle of seq_done");
    check_results(0, 2, 0, "start in the cycle of seq_done");
    check_status(0, 0, 0, 0, 0, 0, "after the start at seq_done");

    // A start three cycles before a seq_done still sees two outstanding; the
    // registered ports let one up to two cycles before it see the done
    write_ok(ADDR_RELEASE, 32'd1);
    plan_capture(0, 1, 7, GAPS_NONE);
    start_schedule.push_back(core_cycle + 16 - (core_cycle + 16 - first_start) % 8);
    wait_core(20);
    wait_playback(6);
    plan_capture(0, 1, 7, GAPS_SPARSE);
    start_measurement();
    wait_capture(6, 3000);
    predicted = capture_last + short_analysis;
    start_schedule.push_back(predicted - 3);
    wait_done(6, analysis_limit(2), "the measurement before the late start");
    $display("start in core cycle %0d, seq_done in %0d", predicted - 3, done_cycle);
    if (done_cycle != predicted)
      fail($sformatf("seq_done in cycle %0d, predicted %0d: the start did not come three cycles before it",
                     done_cycle, predicted));
    check_status(0, 0, 0, 0, 1, 1, "after a start three cycles before seq_done");
    write_ok(ADDR_RELEASE, 32'd1);
    wait_done(7, analysis_limit(2) + 400, "the pending measurement");
    check_results(0, 2, 0, "pending measurement");
    if (dropped_starts != 1 || done_count != 7)
      fail("a start three cycles before seq_done, with two outstanding, was not dropped");

    // A start two cycles before a seq_done, with two outstanding, is counted
    // after that done and gets a seq_done of its own
    write_ok(ADDR_STATUS, 32'd1 << START_DROPPED);
    write_ok(ADDR_RELEASE, 32'd1);
    plan_capture(0, 1, 7, GAPS_NONE);
    start_schedule.push_back(core_cycle + 16 - (core_cycle + 16 - first_start) % 8);
    wait_core(20);
    wait_playback(8);
    plan_capture(0, 1, 7, GAPS_SPARSE);
    start_measurement();
    wait_capture(8, 3000);
    predicted = capture_last + short_analysis;
    plan_capture(0, 1, 7, GAPS_SPARSE);
    start_schedule.push_back(predicted - 2);
    wait_done(8, analysis_limit(2), "the measurement before the early start");
    $display("start in core cycle %0d, seq_done in %0d", predicted - 2, done_cycle);
    if (done_cycle != predicted)
      fail($sformatf("seq_done in cycle %0d, predicted %0d: the start did not come two cycles before it",
                     done_cycle, predicted));
    check_status(-1, 0, 0, 0, 2, 0, "after a start two cycles before seq_done");
    write_ok(ADDR_RELEASE, 32'd1);
    wait_done(9, analysis_limit(2) + 400, "the measurement waiting for release");
    check_results(0, 2, 0, "measurement waiting for release");
    write_ok(ADDR_RELEASE, 32'd1);
    wait_done(10, analysis_limit(2) + 400, "the start two cycles before seq_done");
    check_results(0, 2, 0, "start two cycles before seq_done");
    if (dropped_starts != 1 || accepted_starts != 10 || done_count != 10)
      fail("a start two cycles before seq_done, with two outstanding, was not counted after the done");
  endtask

  // ---------------------------------------------------------------------------
  // Run

  // Each test runs in a process of its own, which keeps the compiled bench small
  bit    test_go = 1'b0;
  bit    test_found = 1'b0;
  string test_list [12] = '{"workload", "back_to_back", "gaps", "edge_bins", "passes",
                            "loopback", "reset_core", "reset_ring", "reset_crossing",
                            "reset_random", "ring", "collisions"};
  event  test_end;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    ring_random_state ^= seed * 32'h0101_0101;
    core_random_state ^= seed * 32'h1000_0193;
    if (ring_random_state == 0) ring_random_state = 1;
    if (core_random_state == 0) core_random_state = 1;
    $display("test %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period_ns);
    foreach (test_list[index]) test_found |= test_list[index] == test_name;
    if (!test_found) begin
      fail({"unknown test ", test_name});
      finish_bench();
    end
    initial_reset();
    $display("ID gives %0d lanes", lanes);
    test_go = 1'b1;
    @(test_end);
    wait_core(50);
    if (outstanding != 0) fail($sformatf("%0d measurements still outstanding at the end", outstanding));
    $display("%s: %0d starts accepted, %0d dropped, %0d ignored, %0d seq_done", test_name,
             accepted_starts, dropped_starts, ignored_starts, done_count);
    finish_bench();
  end

  initial begin wait (test_go); if (test_name == "workload") begin test_workload(); -> test_end; end end
  initial begin wait (test_go); if (test_name == "back_to_back") begin test_back_to_back(); -> test_end; end end
  initial begin wait (test_go); if (test_name == "gaps") begin test_gaps(); -> test_end; end end
  initial begin wait (test_go); if (test_name == "edge_bins") begin test_edge_bins(); -> test_end; end end
  initial begin wait (test_go); if (test_name == "passes") begin test_passes(); -> test_end; end end
  initial begin wait (test_go); if (test_name == "loopback") begin test_loopback(); -> test_end; end end
  initial begin wait (test_go); if (test_name == "reset_crossing") begin test_reset_crossing(); -> test_end; end end
  initial begin wait (test_go); if (test_name == "reset_core") begin test_reset_core(); -> test_end; end end
  initial begin wait (test_go); if (test_name == "reset_ring") begin test_reset_ring(); -> test_end; end end
  initial begin wait (test_go); if (test_name == "reset_random") begin test_reset_random(); -> test_end; end end
  initial begin wait (test_go); if (test_name == "ring") begin test_ring(); -> test_end; end end
  initial begin wait (test_go); if (test_name == "collisions") begin test_collisions(); -> test_end; end end

endmodule
