// Maesteg-FRM multitone frequency-response measurement engine
module maesteg_frm #(
  parameter int LANES = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,

  input  logic        seq_start,
  output logic        seq_done,

  output logic [63:0] tx_data,
  output logic        tx_valid,
  input  logic [63:0] rx_data,
  input  logic        rx_valid,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched by the flow
  assign scan_out = 8'd0;

  // Resets
  logic core_reset_n;
  logic ring_reset_n;

  frm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  frm_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // Ring crossing
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [1:0]  response_status;
  logic [31:0] response_rdata;

  frm_ring_node u_ring_node (
    .clk              (ring_clk),
    .rst_n            (ring_reset_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_in_sop      (ring_in_sop),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_sop     (ring_out_sop),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .acknowledge      (acknowledge),
    .response_status  (response_status),
    .response_rdata   (response_rdata),
    .core_reset_state (core_reset_n)
  );

  // Registers and status
  logic        capturing;
  logic        analysing;
  logic        start_pending;
  logic        results_free;
  logic [1:0]  outstanding;
  logic        capture_set;
  logic [3:0]  capture_set_sum;
  logic        start_dropped;
  logic        release_write;
  logic        clear_dropped;
  logic [9:0]  periods_minus1;
  logic [5:0]  control_tones_minus1;
  logic [15:0] capture_delay;
  logic        stimulus_enable;
  logic        tone_enable;
  logic        result_enable;
  logic        memory_write;
  logic [9:0]  memory_address;
  logic [31:0] memory_wdata;
  logic [31:0] stimulus_rdata;
  logic [31:0] tone_rdata;
  logic [31:0] result_rdata;

  frm_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_mode        (test_mode),
    .ring_request     (request),
    .ring_write       (request_write),
    .ring_address     (request_address),
    .ring_wdata       (request_wdata),
    .ring_reset_state (ring_reset_n),
    .core_acknowledge (acknowledge),
    .response_status  (response_status),
    .response_rdata   (response_rdata),
    .capturing        (capturing),
    .analysing        (analysing),
    .start_pending    (start_pending),
    .results_free     (results_free),
    .outstanding      (outstanding),
    .capture_set      (capture_set),
    .start_dropped    (start_dropped),
    .release_write    (release_write),
    .clear_dropped    (clear_dropped),
    .periods_minus1   (periods_minus1),
    .tones_minus1     (control_tones_minus1),
    .capture_delay    (capture_delay),
    .stimulus_enable  (stimulus_enable),
    .tone_enable      (tone_enable),
    .result_enable    (result_enable),
    .memory_write     (memory_write),
    .memory_address   (memory_address),
    .memory_wdata     (memory_wdata),
    .stimulus_rdata   (stimulus_rdata),
    .tone_rdata       (tone_rdata),
    .result_rdata     (result_rdata)
  );

  // Measurement sequence
  logic       capture_begin;
  logic       capture_done;
  logic       analysis_start;
  logic [5:0] tones_minus1;
  logic       analysis_set;
  logic       analysis_done;

  frm_sequencer u_sequencer (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_mode            (test_mode),
    .seq_start            (seq_start),
    .seq_done             (seq_done),
    .release_write        (release_write),
    .clear_dropped        (clear_dropped),
    .control_tones_minus1 (control_tones_minus1),
    .capture_begin        (capture_begin),
    .capture_set          (capture_set),
    .capture_set_sum      (capture_set_sum),
    .capture_done         (capture_done),
    .analysis_start       (analysis_start),
    .tones_minus1         (tones_minus1),
    .analysis_set         (analysis_set),
    .analysis_done        (analysis_done),
    .capturing            (capturing),
    .analysing            (analysing),
    .start_pending        (start_pending),
    .results_free         (results_free),
    .outstanding          (outstanding),
    .start_dropped        (start_dropped)
  );

  // Stimulus and capture
  logic        play_first;
  logic        play_stop;
  logic        word_valid;
  logic [63:0] word_data;
  logic [8:0]  word_index;
  logic        word_first;
  logic        word_last;

  frm_stimulus u_stimulus (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .capture_begin (capture_begin),
    .play_stop     (play_stop),
    .play_first    (play_first),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .ring_enable   (stimulus_enable),
    .ring_write    (memory_write),
    .ring_address  (memory_address),
    .ring_wdata    (memory_wdata),
    .ring_rdata    (stimulus_rdata)
  );

  frm_capture u_capture (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .capture_begin  (capture_begin),
    .periods_minus1 (periods_minus1),
    .capture_delay  (capture_delay),
    .play_first     (play_first),
    .play_stop      (play_stop),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_index     (word_index),
    .word_first     (word_first),
    .word_last      (word_last)
  );

  // Accumulator
  logic        sample_read;
  logic [9:0]  sample_index;
  logic [47:0] sample_data;

  frm_accumulator u_accumulator (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_index      (word_index),
    .word_first      (word_first),
    .word_last       (word_last),
    .capture_set     (capture_set),
    .capture_set_sum (capture_set_sum),
    .capture_done    (capture_done),
    .analysis_set    (analysis_set),
    .sample_read     (sample_read),
    .sample_index    (sample_index),
    .sample_data     (sample_data)
  );

  // Analysis
  logic        tone_read;
  logic [5:0]  tone_index;
  logic [63:0] tone_data;
  logic        result_write;
  logic [7:0]  result_addr;
  logic [31:0] result_data;

  frm_goertzel_bank #(
    .LANES (LANES)
  ) u_goertzel_bank (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .analysis_start (analysis_start),
    .tones_minus1   (tones_minus1),
    .analysis_done  (analysis_done),
    .sample_read    (sample_read),
    .sample_index   (sample_index),
    .sample_data    (sample_data),
    .tone_read      (tone_read),
    .tone_index     (tone_index),
    .tone_data      (tone_data),
    .result_write   (result_write),
    .result_addr    (result_addr),
    .result_data    (result_data)
  );

  frm_tone_table u_tone_table (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .read        (tone_read),
    .index       (tone_index),
    .data        (tone_data),
    .ring_enable (tone_enable),
    .ring_write  (memory_write),
    .ring_addr   (memory_address[6:0]),
    .ring_wdata  (memory_wdata),
    .ring_rdata  (tone_rdata)
  );

  frm_result_store u_result_store (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .write       (result_write),
    .addr        (result_addr),
    .data        (result_data),
    .ring_enable (result_enable),
    .ring_addr   (memory_address[7:0]),
    .ring_rdata  (result_rdata)
  );

endmodule
