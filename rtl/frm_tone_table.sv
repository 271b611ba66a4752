// Tone table: one 64x64 SRAM, read by the lanes and written over the ring
module frm_tone_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        read,
  input  logic [5:0]  index,
  output logic [63:0] data,

  input  logic        ring_enable,
  input  logic        ring_write,
  input  logic [6:0]  ring_addr,
  input  logic [31:0] ring_wdata,
  output logic [31:0] ring_rdata
);

  // Memory
  // A lane read takes the port whenever it meets a ring access. A ring write
  // of a low word only fills the staging register, and the SRAM does a
  // harmless read in that cycle.
  logic        sram_enable;
  logic        sram_write;
  logic [5:0]  sram_addr;
  logic [63:0] sram_rdata;

  assign sram_enable = read | ring_enable;
  assign sram_write  = ~read & ring_enable & ring_write & ring_addr[0];
  assign sram_addr   = read ? index : ring_addr[6:1];

  // Table clock gate
  // DOUT changes only at the edge that ends an access, so clocking the read
  // register in the cycle after each access keeps it one cycle behind DOUT,
  // as it was when it loaded every cycle.
  logic sram_accessed;
  logic table_enable;
  logic table_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_accessed <= 1'b0;
    end else begin
      sram_accessed <= sram_enable;
    end
  end

  assign table_enable = sram_enable | sram_accessed;

  frm_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (table_enable),
    .test_mode (test_mode),
    .gated_clk (table_clk)
  );

  // Low-word staging
  logic [31:0] staged_low;

  always_ff @(posedge table_clk) begin
    if (ring_enable && ring_write && !ring_addr[0]) begin
      staged_low <= ring_wdata;
    end
  end

  frm_sram_64x64 u_sram (
    .clk   (clk),
    .enable(sram_enable),
    .write (sram_write),
    .addr  (sram_addr),
    .wdata ({ring_wdata, staged_low}),
    .rdata (sram_rdata)
  );

  always_ff @(posedge table_clk) begin
    data <= sram_rdata;
  end

  // Ring read half
  logic [1:0] high_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_half <= '0;
    end else begin
      high_half <= {high_half[0], ring_addr[0]};
    end
  end

  assign ring_rdata = high_half[1] ? data[63:32] : data[31:0];

endmodule
