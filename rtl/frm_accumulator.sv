// Coherent accumulator.
// Two sets of four 256x48 banks hold the averaged period, sample n at word n/4
// of bank n mod 4. One set takes captured words through two read-modify-write
// lanes while the Goertzel bank reads the other. A word for banks 0/1 issues
// only when phase is 0 and one for banks 2/3 only when phase is 1, so every
// bank reads on one cycle parity and writes back three cycles later on the
// other, and a word that turns up on the wrong parity waits one cycle in the
// skid register.
module frm_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [8:0]  word_index,
  input  logic        word_first,
  input  logic        word_last,
  input  logic        capture_set,
  input  logic [3:0]  capture_set_sum,
  output logic        capture_done,

  input  logic        analysis_set,
  input  logic        sample_read,
  input  logic [9:0]  sample_index,
  output logic [47:0] sample_data
);

  // Bank schedule phase
  logic phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Skid register
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [8:0]  skid_index;
  logic        skid_first;
  logic        skid_last;
  logic        skid_load;

  assign skid_load = word_valid & (skid_valid | (word_index[0] != phase));

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_load;
    end
  end

  // Skid copies for the issue side
  // The data mux keeps skid_valid, and the index muxes and the bank selects
  // take a copy of their own, because one register drove all 75 muxes. The
  // skid's issue is decoded on the load, since the phase turns with it. Keep
  // on this block and on skid_valid's stops synthesis from merging the copy.
  logic skid_select;
  logic skid_issue;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_select <= 1'b0;
      skid_issue  <= 1'b0;
    end else begin
      skid_select <= skid_load;
      skid_issue  <= skid_load & (word_index[0] != phase);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data  <= word_data;
      skid_index <= word_index;
      skid_first <= word_first;
      skid_last  <= word_last;
    end
  end

  // Issue, the skid first
  logic        issue;
  logic [63:0] issue_data;
  logic [8:0]  issue_index;
  logic        issue_first;
  logic        issue_last;

  assign issue_data  = skid_valid ? skid_data : word_data;
  assign issue_index = skid_select ? skid_index : word_index;
  assign issue_first = skid_select ? skid_first : word_first;
  assign issue_last  = skid_select ? skid_last : word_last;
  assign issue       = skid_issue | (~skid_select & word_valid & (word_index[0] == phase));

  // Read, fetch and add stages
  logic        read_valid;
  logic [63:0] read_data;
  logic [8:0]  read_index;
  logic        read_first;
  logic        read_last;
  logic        fetch_valid;
  logic [63:0] fetch_data;
  logic [8:0]  fetch_index;
  logic        fetch_first;
  logic        fetch_last;
  logic        add_valid;
  logic [63:0] add_data;
  logic [8:0]  add_index;
  logic        add_first;
  logic        add_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      fetch_valid  <= 1'b0;
      add_valid    <= 1'b0;
      capture_done <= 1'b0;
    end else begin
      read_valid   <= issue;
      fetch_valid  <= read_valid;
      add_valid    <= fetch_valid;
      capture_done <= add_valid & add_last;
    end
  end

  // Keep holds add_index[0] apart from its pair select copies
  (* keep *)
  always_ff @(posedge clk) begin
    read_data   <= issue_data;
    read_index  <= issue_index;
    read_first  <= issue_first;
    read_last   <= issue_last;
    fetch_data  <= read_data;
    fetch_index <= read_index;
    fetch_first <= read_first;
    fetch_last  <= read_last;
    add_data    <= fetch_data;
    add_index   <= fetch_index;
    add_first   <= fetch_first;
    add_last    <= fetch_last;
  end

  // Analysis reads
  logic       sample_valid_read;
  logic       sample_valid_fetch;
  logic [2:0] sample_select_read;
  logic [2:0] sample_select_fetch;
  logic [7:0] sample_select_low;
  logic [7:0] sample_select_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_read  <= 1'b0;
      sample_valid_fetch <= 1'b0;
    end else begin
      sample_valid_read  <= sample_read;
      sample_valid_fetch <= sample_valid_read;
    end
  end

  always_ff @(posedge clk) begin
    sample_select_read  <= {analysis_set, sample_index[1:0]};
    sample_select_fetch <= sample_select_read;
  end

  // Output select, one-hot
  // It is decoded a stage early and kept in one copy for each half of the
  // word, so that no select bit drives more than 24 AND gates.
  (* keep *)
  always_ff @(posedge clk) begin
    sample_select_low <= 8'b1 << sample_select_fetch;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    sample_select_high <= 8'b1 << sample_select_fetch;
  end

  // Bank selects, bank k = 4 * set + 2 * pair + lane
  // A read issues only when its index parity equals the phase, so the read
  // select takes the phase and leaves the index mux off its path.
  logic [7:0]  read_hit;
  logic [7:0]  write_hit;
  logic [7:0]  sample_hit;
  logic [7:0]  bank_enable;
  logic [7:0]  bank_write;
  logic [47:0] bank_dout [8];

  for (genvar k = 0; k < 8; k++) begin : g_select
    localparam logic       SET  = 1'(k / 4);
    localparam logic       PAIR = 1'((k / 2) % 2);
    localparam logic [1:0] BANK = 2'(k % 4);

    assign read_hit[k]   = issue & (capture_set == SET) & (phase == PAIR);
    assign write_hit[k]  = add_valid & (capture_set == SET) & (add_index[0] == PAIR);
    assign sample_hit[k] = sample_read & (analysis_set == SET) & (sample_index[1:0] == BANK);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write  <= '0;
    end else begin
      bank_enable <= read_hit | write_hit | sample_hit;
      bank_write  <= write_hit;
    end
  end

  // Adders and write data
  logic [47:0] even_dout;
  logic [47:0] odd_dout;
  logic [23:0] even_i_base;
  logic [23:0] even_q_base;
  logic [23:0] odd_i_base;
  logic [23:0] odd_q_base;
  logic [23:0] even_i_sample;
  logic [23:0] even_q_sample;
  logic [23:0] odd_i_sample;
  logic [23:0] odd_q_sample;
  logic [23:0] even_i_sum;
  logic [23:0] even_q_sum;
  logic [23:0] odd_i_sum;
  logic [23:0] odd_q_sum;
  logic [47:0] even_write_data;
  logic [47:0] odd_write_data;

  // DOUT mux selects, one copy for each sum
  // Each sum's 24 mux bits take their own kept copy of the pair select and of
  // capture_set, because a single register fanned out through a buffer tree
  // on the add path.
  logic [3:0] add_pair;

  for (genvar s = 0; s < 4; s++) begin : g_pair_copy
    (* keep *)
    always_ff @(posedge clk) begin
      add_pair[s] <= fetch_index[0];
    end
  end

  assign even_dout[23:0]  = bank_dout[{capture_set_sum[0], add_pair[0], 1'b0}][23:0];
  assign even_dout[47:24] = bank_dout[{capture_set_sum[1], add_pair[1], 1'b0}][47:24];
  assign odd_dout[23:0]   = bank_dout[{capture_set_sum[2], add_pair[2], 1'b1}][23:0];
  assign odd_dout[47:24]  = bank_dout[{capture_set_sum[3], add_pair[3], 1'b1}][47:24];

  // The first period overwrites, so a set never needs clearing
  assign even_i_base = add_first ? 24'd0 : even_dout[23:0];
  assign even_q_base = add_first ? 24'd0 : even_dout[47:24];
  assign odd_i_base  = add_first ? 24'd0 : odd_dout[23:0];
  assign odd_q_base  = add_first ? 24'd0 : odd_dout[47:24];

  assign even_i_sample = {{8{add_data[15]}}, add_data[15:0]};
  assign even_q_sample = {{8{add_data[31]}}, add_data[31:16]};
  assign odd_i_sample  = {{8{add_data[47]}}, add_data[47:32]};
  assign odd_q_sample  = {{8{add_data[63]}}, add_data[63:48]};

  assign even_i_sum = even_i_base + even_i_sample;
  assign even_q_sum = even_q_base + even_q_sample;
  assign odd_i_sum  = odd_i_base + odd_i_sample;
  assign odd_q_sum  = odd_q_base + odd_q_sample;

  always_ff @(posedge clk) begin
    if (add_valid) begin
      even_write_data <= {even_q_sum, even_i_sum};
      odd_write_data  <= {odd_q_sum, odd_i_sum};
    end
  end

  // Set clock gates
  logic [1:0] set_enable;
  logic [1:0] set_clock;

  for (genvar s = 0; s < 2; s++) begin : g_set_gate
    localparam logic SET = 1'(s);

    assign set_enable[s] = ((capture_set == SET) & (issue | fetch_valid | add_valid))
                         | ((analysis_set == SET) & (sample_read | sample_valid_fetch));

    frm_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (set_enable[s]),
      .test_mode (test_mode),
      .gated_clk (set_clock[s])
    );
  end

  // Banks
  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic [7:0]  address;
    logic [7:0]  next_address;
    logic [47:0] dout;
    logic [47:0] rdata;

    assign next_address = sample_hit[k] ? sample_index[9:2]
                        : write_hit[k]  ? add_index[8:1]
                        : issue_index[8:1];

    always_ff @(posedge set_clock[k / 4]) begin
      if (read_hit[k] | write_hit[k] | sample_hit[k]) begin
        address <= next_address;
      end
    end

    // DOUT holds between reads, so the register can load on every gated edge
    always_ff @(posedge set_clock[k / 4]) begin
      dout <= rdata;
    end

    assign bank_dout[k] = dout;

    frm_sram_256x48 u_sram (
      .clk    (clk),
      .enable (bank_enable[k]),
      .write  (bank_write[k]),
      .addr   (address),
      .wdata  ((k % 2 == 1) ? odd_write_data : even_write_data),
      .rdata  (rdata)
    );
  end

  always_comb begin
    sample_data = '0;
    for (int k = 0; k < 8; k++) begin
      sample_data[23:0]  = sample_data[23:0] | (bank_dout[k][23:0] & {24{sample_select_low[k]}});
      sample_data[47:24] = sample_data[47:24] | (bank_dout[k][47:24] & {24{sample_select_high[k]}});
    end
  end

endmodule
