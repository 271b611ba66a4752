// Result store: one 256x32 SRAM, written by the bank and read over the ring
module frm_result_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] data,

  input  logic        ring_enable,
  input  logic [7:0]  ring_addr,
  output logic [31:0] ring_rdata
);

  logic        sram_enable;
  logic [7:0]  sram_addr;
  logic [31:0] sram_rdata;

  // A bank write takes the port whenever it meets a ring read
  assign sram_enable = write | ring_enable;
  assign sram_addr   = write ? addr : ring_addr;

  frm_sram_256x32 u_sram (
    .clk   (clk),
    .enable(sram_enable),
    .write (write),
    .addr  (sram_addr),
    .wdata (data),
    .rdata (sram_rdata)
  );

  // Read clock gate
  // DOUT changes only at the edge that ends an access, so clocking the read
  // register in the cycle after each access keeps it one cycle behind DOUT,
  // as it was when it loaded every cycle.
  logic sram_accessed;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_accessed <= 1'b0;
    end else begin
      sram_accessed <= sram_enable;
    end
  end

  frm_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (sram_accessed),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ring_rdata <= sram_rdata;
  end

endmodule
