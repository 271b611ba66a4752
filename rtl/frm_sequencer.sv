// Measurement sequencer.
// It counts the outstanding measurements, at most two, and holds one start
// pending while the capture side is busy. Captures alternate between sets A
// and B, and each captured set waits for results_free before its analysis
// begins, in the order of the starts.
module frm_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic       seq_start,
  output logic       seq_done,

  input  logic       release_write,
  input  logic       clear_dropped,
  input  logic [5:0] control_tones_minus1,

  output logic       capture_begin,
  output logic       capture_set,
  output logic [3:0] capture_set_sum,
  input  logic       capture_done,

  output logic       analysis_start,
  output logic [5:0] tones_minus1,
  output logic       analysis_set,
  input  logic       analysis_done,

  output logic       capturing,
  output logic       analysing,
  output logic       start_pending,
  output logic       results_free,
  output logic [1:0] outstanding,
  output logic       start_dropped
);

  // Start port
  logic start_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_request <= 1'b0;
    end else begin
      start_request <= seq_start;
    end
  end

  // Outstanding count
  // A start is taken when fewer than two measurements are outstanding or when
  // one of the two ends in the same cycle (analysis_done, seq_done at the next
  // edge). With both ports registered, a seq_start up to two port cycles
  // before a seq_done is therefore counted after that done.
  logic accept;
  logic drop;

  assign accept = start_request & ((outstanding != 2'd2) | analysis_done);
  assign drop   = start_request & (outstanding == 2'd2) & ~analysis_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding   <= 2'd0;
      start_dropped <= 1'b0;
      seq_done      <= 1'b0;
    end else begin
      outstanding   <= outstanding + {1'b0, accept} - {1'b0, analysis_done};
      start_dropped <= drop | (start_dropped & ~clear_dropped);
      seq_done      <= analysis_done;
    end
  end

  // Capture side
  logic begin_capture;
  logic next_capture_set;

  assign begin_capture = ~capturing & (start_pending | accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing     <= 1'b0;
      start_pending <= 1'b0;
      capture_begin <= 1'b0;
    end else begin
      capture_begin <= begin_capture;
      if (begin_capture) begin
        capturing     <= 1'b1;
        start_pending <= 1'b0;
      end else begin
        if (capture_done) begin
          capturing <= 1'b0;
        end
        if (accept) begin
          start_pending <= 1'b1;
        end
      end
    end
  end

  // Analysis side
  logic [1:0] captured;
  logic       begin_analysis;
  logic       next_analysis_set;

  assign begin_analysis = (captured != 2'd0) & results_free & ~analysing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured       <= 2'd0;
      analysing      <= 1'b0;
      analysis_start <= 1'b0;
      results_free   <= 1'b1;
    end else begin
      captured       <= captured + {1'b0, capture_done} - {1'b0, begin_analysis};
      analysis_start <= begin_analysis;
      if (begin_analysis) begin
        analysing <= 1'b1;
      end else if (analysis_done) begin
        analysing <= 1'b0;
      end
      // A release in the cycle an analysis begins is absorbed by that analysis
      if (begin_analysis) begin
        results_free <= 1'b0;
      end else if (release_write) begin
        results_free <= 1'b1;
      end
    end
  end

  // Set selects and tone count
  logic select_enable;
  logic select_clk;

  assign select_enable = begin_capture | begin_analysis;

  frm_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (select_enable),
    .test_mode (test_mode),
    .gated_clk (select_clk)
  );

  // Keep holds capture_set apart from its copies below
  (* keep *)
  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_set       <= 1'b0;
      next_capture_set  <= 1'b0;
      analysis_set      <= 1'b0;
      next_analysis_set <= 1'b0;
    end else begin
      if (begin_capture) begin
        capture_set      <= next_capture_set;
        next_capture_set <= ~next_capture_set;
      end
      if (begin_analysis) begin
        analysis_set      <= next_analysis_set;
        next_analysis_set <= ~next_analysis_set;
      end
    end
  end

  // Set copies for the accumulator sums
  // Each sum's DOUT mux (even I, even Q, odd I, odd Q) gets its own copy in a
  // kept block, so capture_set no longer drives 96 mux bits on the add path.
  for (genvar s = 0; s < 4; s++) begin : g_set_copy
    (* keep *)
    always_ff @(posedge select_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_set_sum[s] <= 1'b0;
      end else if (begin_capture) begin
        capture_set_sum[s] <= next_capture_set;
      end
    end
  end

  always_ff @(posedge select_clk) begin
    if (begin_analysis) begin
      tones_minus1 <= control_tones_minus1;
    end
  end

endmodule
