// Capture front end.
// The receive port is registered under its pins in the south-east and passed
// through one more stage on its way to the accumulator. After the first
// transmit cycle the capture-delay counter runs down from D, and from then on
// every valid word is taken and counted until periods x 512 words are in.
module frm_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [63:0] rx_data,
  input  logic        rx_valid,

  input  logic        capture_begin,
  input  logic [9:0]  periods_minus1,
  input  logic [15:0] capture_delay,
  input  logic        play_first,
  output logic        play_stop,

  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [8:0]  word_index,
  output logic        word_first,
  output logic        word_last
);

  // Capture state
  logic       active;
  logic       armed;
  logic       delay_done;
  logic       take;

  // Capture clock gate
  // The settings and counters load only at capture_begin, while active or
  // while the delay counts, and the data path is used only while active.
  logic capture_enable;
  logic capture_clk;

  assign capture_enable = capture_begin | active | (armed & ~delay_done);

  frm_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_enable),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  // Receive port
  logic [63:0] rx_data_port;
  logic        rx_valid_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid_port <= 1'b0;
    end else begin
      rx_valid_port <= rx_valid;
    end
  end

  // A word is taken in cycle c only if active was high in cycle c - 1, so
  // the port data is not needed while the capture clock is stopped.
  always_ff @(posedge capture_clk) begin
    rx_data_port <= rx_data;
  end

  // Latched settings
  logic [9:0]  last_period;
  logic [15:0] delay_setting;
  logic        delay_zero;

  always_ff @(posedge capture_clk) begin
    if (capture_begin) begin
      last_period   <= periods_minus1;
      delay_setting <= capture_delay;
      delay_zero    <= capture_delay == 16'd0;
    end
  end

  // Capture delay
  // rx_data_port holds port cycle c - 1 in cycle c, and the counter is loaded
  // with D at the end of port cycle 0, so it reaches 0 exactly when the word
  // of port cycle D is in the register.
  logic [15:0] delay_count;

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      delay_count <= 16'd0;
      delay_done  <= 1'b0;
    end else if (capture_begin) begin
      armed      <= 1'b0;
      delay_done <= 1'b0;
    end else if (active & play_first) begin
      armed       <= 1'b1;
      delay_count <= delay_setting;
      delay_done  <= delay_zero;
    end else if (armed & ~delay_done) begin
      delay_count <= delay_count - 16'd1;
      delay_done  <= delay_count == 16'd1;
    end
  end

  // Word count
  logic       take_last;
  logic [8:0] word_count;
  logic [9:0] period;

  assign take      = active & armed & delay_done & rx_valid_port;
  assign take_last = (period == last_period) & (word_count == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      play_stop <= 1'b0;
    end else begin
      play_stop <= take & take_last;
    end
  end

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      word_count <= 9'd0;
      period     <= 10'd0;
    end else begin
      if (capture_begin) begin
        active     <= 1'b1;
        word_count <= 9'd0;
        period     <= 10'd0;
      end else if (take) begin
        word_count <= word_count + 9'd1;
        if (word_count == 9'd511) begin
          period <= period + 10'd1;
        end
        if (take_last) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Stage toward the accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= take;
    end
  end

  // The accumulator uses these only with word_valid, and take needs active,
  // so every word that is used was loaded.
  always_ff @(posedge capture_clk) begin
    word_data  <= rx_data_port;
    word_index <= word_count;
    word_first <= period == 10'd0;
    word_last  <= take_last;
  end

endmodule
