// Scan shift through every chain of the netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 20.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  maesteg_frm dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (1'b1),
    .ring_rst_n    (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ring_in_data  (16'd0),
    .ring_in_valid (1'b0),
    .ring_in_sop   (1'b0),
    .ring_out_data (),
    .ring_out_valid(),
    .ring_out_sop  (),
    .seq_start     (1'b0),
    .seq_done      (),
    .rx_data       (64'd0),
    .rx_valid      (1'b0),
    .tx_data       (),
    .tx_valid      ()
  );

  // The ring clock lags by a quarter period, so that a chain that passes from
  // core_clk to ring_clk loses a bit
  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(PERIOD_NS / 4.0);
    forever #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  int length [CHAINS];
  int longest;
  int cycles;
  int errors [CHAINS];
  int first_error [CHAINS];
  bit sent [CHAINS][$];
  logic [15:0] lfsr [CHAINS];
  bit failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("chain %0d: no length given", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 16'hace1 + 16'(chain * 997);
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    // Three lengths of pseudo-random bits, so that every flop, the reset
    // synchronisers among them, holds 0 and 1 while a loaded chain is read
    cycles = 3 * longest + 64;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
          if (errors[chain] == 0)
            first_error[chain] = cycle;
          errors[chain]++;
        end
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
        lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hb400 : 16'h0000);
      end
    end

    // Results
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("chain %0d on %s: %0d flops, pattern back after %0d shifts", chain,
                 chain < 7 ? "core_clk" : "ring_clk", length[chain], length[chain]);
      end else begin
        $display("chain %0d on %s: %0d flops, %0d of %0d bits wrong, first at shift %0d", chain,
                 chain < 7 ? "core_clk" : "ring_clk", length[chain], errors[chain],
                 cycles - length[chain], first_error[chain]);
        failed = 1;
      end
    end
    if (failed)
      $display("SCAN SHIFT FAIL");
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
