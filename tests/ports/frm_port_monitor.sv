// Output port trace of maesteg_frm, bound into the design
`timescale 1ns/1ps
module frm_port_monitor (
  input logic        core_clk,
  input logic        ring_clk,
  input logic [15:0] ring_out_data,
  input logic        ring_out_valid,
  input logic        ring_out_sop,
  input logic        seq_done,
  input logic [63:0] tx_data,
  input logic        tx_valid,
  input logic [7:0]  scan_out
);

  string  path;
  int     core_trace = 0;
  int     ring_trace = 0;
  longint core_cycle = 0;
  longint ring_cycle = 0;

  initial begin
    if ($value$plusargs("port_trace=%s", path)) begin
      core_trace = $fopen({path, ".core"}, "w");
      ring_trace = $fopen({path, ".ring"}, "w");
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Ports are read at the falling edge, where the bench reads them, so that
  // the record does not depend on the order of events at the rising edge.
  // Each clock has its own file because their edges can meet.
  always @(negedge core_clk) begin
    if (core_trace != 0)
      $fdisplay(core_trace, "core %0d %0.3f tx_data %h tx_valid %b seq_done %b scan_out %h",
                core_cycle, $realtime, tx_data, tx_valid, seq_done, scan_out);
  end

  always @(negedge ring_clk) begin
    if (ring_trace != 0)
      $fdisplay(ring_trace, "ring %0d %0.3f ring_out_data %h ring_out_valid %b ring_out_sop %b",
                ring_cycle, $realtime, ring_out_data, ring_out_valid, ring_out_sop);
  end

  final begin
    if (core_trace != 0) $fclose(core_trace);
    if (ring_trace != 0) $fclose(ring_trace);
  end

endmodule

bind maesteg_frm frm_port_monitor u_port_monitor (
  .core_clk       (core_clk),
  .ring_clk       (ring_clk),
  .ring_out_data  (ring_out_data),
  .ring_out_valid (ring_out_valid),
  .ring_out_sop   (ring_out_sop),
  .seq_done       (seq_done),
  .tx_data        (tx_data),
  .tx_valid       (tx_valid),
  .scan_out       (scan_out)
);
