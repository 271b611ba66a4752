// Stimulus playback.
// Sample n of the period is word n/4 of SRAM n mod 4. The player reads SRAMs
// 0 and 1 in one cycle and 2 and 3 in the next, so tx_data carries two
// samples a cycle and a period takes 512 cycles. While no capture runs, the
// ring reads and writes the memories one word at a time, with read data three
// cycles after ring_enable.
module frm_stimulus (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        capture_begin,
  input  logic        play_stop,
  output logic        play_first,
  output logic [63:0] tx_data,
  output logic        tx_valid,

  input  logic        ring_enable,
  input  logic        ring_write,
  input  logic [9:0]  ring_address,
  input  logic [31:0] ring_wdata,
  output logic [31:0] ring_rdata
);

  // Player
  logic       playing;
  logic       first_pending;
  logic [8:0] play_count;
  logic       issue;

  assign issue = playing & ~play_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      playing       <= 1'b0;
      first_pending <= 1'b0;
      play_count    <= 9'd0;
    end else if (capture_begin) begin
      playing       <= 1'b1;
      first_pending <= 1'b1;
      play_count    <= 9'd0;
    end else begin
      if (play_stop) begin
        playing <= 1'b0;
      end
      if (issue) begin
        first_pending <= 1'b0;
        play_count    <= play_count + 9'd1;
      end
    end
  end

  // Read pipeline
  logic       play_read_valid;
  logic       play_fetch_valid;
  logic       play_out_valid;
  logic       play_read_first;
  logic       play_fetch_first;
  logic       play_out_first;
  logic       play_read_pair;
  logic       play_fetch_pair;
  logic       play_out_pair;
  logic       ring_read_valid;
  logic       ring_fetch_valid;
  logic [1:0] ring_read_select;
  logic [1:0] ring_fetch_select;
  logic [1:0] ring_out_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      play_read_valid  <= 1'b0;
      play_fetch_valid <= 1'b0;
      play_out_valid   <= 1'b0;
      ring_read_valid  <= 1'b0;
      ring_fetch_valid <= 1'b0;
    end else begin
      play_read_valid  <= issue;
      play_fetch_valid <= play_read_valid;
      play_out_valid   <= play_fetch_valid;
      ring_read_valid  <= ring_enable & ~ring_write & ~issue;
      ring_fetch_valid <= ring_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    play_read_first   <= first_pending;
    play_fetch_first  <= play_read_first;
    play_out_first    <= play_fetch_first;
    play_read_pair    <= play_count[0];
    play_fetch_pair   <= play_read_pair;
    play_out_pair     <= play_fetch_pair;
    ring_read_select  <= ring_address[1:0];
    ring_fetch_select <= ring_read_select;
    ring_out_select   <= ring_fetch_select;
  end

  // Player clock gate
  logic player_enable;
  logic player_clock;

  assign player_enable = issue | ring_enable | play_fetch_valid | ring_fetch_valid
                       | play_out_valid | tx_valid;

  frm_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (player_enable),
    .test_mode (test_mode),
    .gated_clk (player_clock)
  );

  // Memories, the player ahead of the ring
  logic [3:0]  sram_enable;
  logic [3:0]  sram_write;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata [4];
  logic [31:0] sram_dout [4];
  logic [3:0]  play_hit;
  logic [3:0]  ring_hit;

  for (genvar j = 0; j < 4; j++) begin : g_select
    localparam logic       PAIR = 1'(j / 2);
    localparam logic [1:0] SRAM = 2'(j);

    assign play_hit[j] = issue & (play_count[0] == PAIR);
    assign ring_hit[j] = ~issue & ring_enable & (ring_address[1:0] == SRAM);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write  <= '0;
    end else begin
      sram_enable <= play_hit | ring_hit;
      sram_write  <= ring_hit & {4{ring_write}};
    end
  end

  always_ff @(posedge player_clock) begin
    if (ring_enable & ring_write) begin
      sram_wdata <= ring_wdata;
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_sram
    logic [7:0]  address;
    logic [31:0] dout;

    always_ff @(posedge player_clock) begin
      if (play_hit[j]) begin
        address <= play_count[8:1];
      end else if (ring_hit[j]) begin
        address <= ring_address[9:2];
      end
    end

    // DOUT holds between reads, so the register can load on every gated edge
    always_ff @(posedge player_clock) begin
      dout <= sram_rdata[j];
    end

    assign sram_dout[j] = dout;

    frm_sram_256x32 u_sram (
      .clk    (clk),
      .enable (sram_enable[j]),
      .write  (sram_write[j]),
      .addr   (address),
      .wdata  (sram_wdata),
      .rdata  (sram_rdata[j])
    );
  end

  assign ring_rdata = sram_dout[ring_out_select];

  // Transmit port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid   <= 1'b0;
      play_first <= 1'b0;
    end else begin
      tx_valid   <= play_out_valid;
      play_first <= play_out_valid & play_out_first;
    end
  end

  always_ff @(posedge player_clock or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= 64'd0;
    end else if (play_out_valid) begin
      tx_data <= play_out_pair ? {sram_dout[3], sram_dout[2]} : {sram_dout[1], sram_dout[0]};
    end else begin
      tx_data <= 64'd0;
    end
  end

endmodule
