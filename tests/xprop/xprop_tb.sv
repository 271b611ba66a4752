// Four-state reset test: no control output unknown after reset
`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 6.25;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int RESET_RING_CYCLES = 8;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic ring_rst_n = 1'bx;
  logic [15:0] ring_in_data = 'x;
  logic ring_in_valid = 1'bx;
  logic ring_in_sop = 1'bx;
  logic seq_start = 1'bx;
  logic [63:0] rx_data = 'x;
  logic rx_valid = 1'bx;
  logic scan_en = 1'bx;
  logic test_mode = 1'bx;
  logic [7:0] scan_in = 'x;

  wire [15:0] ring_out_data;
  wire ring_out_valid;
  wire ring_out_sop;
  wire seq_done;
  wire [63:0] tx_data;
  wire tx_valid;
  wire [7:0] scan_out;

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

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // Output checks
  bit checking = 0;
  int faults = 0;
  int reply_beats = 0;

  task automatic fault(input string what);
    if (faults < 10)
      $display("%0.3f ns: %s", $realtime, what);
    faults++;
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(tx_valid))
        fault($sformatf("tx_valid is %b", tx_valid));
      if ($isunknown(seq_done))
        fault($sformatf("seq_done is %b", seq_done));
      if ($isunknown(scan_out))
        fault($sformatf("scan_out is %b", scan_out));
      if (tx_valid === 1'b1 && $isunknown(tx_data))
        fault($sformatf("tx_data is %h while tx_valid", tx_data));
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_valid))
        fault($sformatf("ring_out_valid is %b", ring_out_valid));
      if ($isunknown(ring_out_sop))
        fault($sformatf("ring_out_sop is %b", ring_out_sop));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        fault($sformatf("ring_out_data is %h while ring_out_valid", ring_out_data));
      if (ring_out_valid === 1'b1)
        reply_beats++;
    end
  end

  // Ring packets
  // Beats go in at the falling edge, and ring_in_data is unknown between them.
  task automatic send(input int count, input logic [3:0][15:0] beats);
    for (int index = 0; index < count; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_sop = index == 0;
      ring_in_data = beats[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in_data = 'x;
    repeat (30) @(negedge ring_clk);
  endtask

  initial begin
    // Reset at its minimum length
    #(RING_PERIOD_NS / 4.0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_RING_CYCLES * RING_PERIOD_NS);

    // Release in functional mode, data inputs left unknown
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    seq_start = 1'b0;
    rx_valid = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    checking = 1;
    repeat (8) @(negedge ring_clk);

    // Register accesses, a forwarded packet and a bad opcode
    send(2, {16'h0, 16'h0, 16'h0000, 16'h01a1});
    send(4, {16'h0000, 16'h0003, 16'h0001, 16'h02a2});
    send(2, {16'h0, 16'h0, 16'h0001, 16'h01a3});
    send(2, {16'h0, 16'h0, 16'h0003, 16'h01a4});
    send(2, {16'h0, 16'h0, 16'h0000, 16'h11a5});
    send(2, {16'h0, 16'h0, 16'h0000, 16'h05a6});
    repeat (100) @(negedge ring_clk);

    if (reply_beats == 0)
      fault("no beat came out of the ring node");
    $display("%0d ring beats out, %0d unknown outputs", reply_beats, faults);
    if (faults == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
