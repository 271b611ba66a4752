// Goertzel bank. A slot counter steps through passes of 4,104 cycles, and
// every lane follows it in lockstep: the bank reads one averaged sample every
// four cycles and broadcasts one rail per cycle, fetches each pass's sine
// terms and the next pass's coefficients from the tone table, and drives the
// lanes' stage controls and clock gates. The result words of a pass are
// formed and written to the result store early in the next pass.
module frm_goertzel_bank #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        analysis_start,
  input  logic [5:0]  tones_minus1,
  output logic        analysis_done,

  output logic        sample_read,
  output logic [9:0]  sample_index,
  input  logic [47:0] sample_data,

  output logic        tone_read,
  output logic [5:0]  tone_index,
  input  logic [63:0] tone_data,

  output logic        result_write,
  output logic [7:0]  result_addr,
  output logic [31:0] result_data
);

  // Pass schedule, in slots of the state-register stage
  localparam int PAIRS         = 2 * LANES;
  localparam int FINAL_SLOT    = 4096;
  localparam int SINE_SLOT     = 4100;
  localparam int LAST_SLOT     = 4103;
  localparam int PROLOGUE_SLOT = 4098 - PAIRS;
  localparam int PROLOGUE_READ = PROLOGUE_SLOT + 2;
  localparam int SINE_READ     = 8;
  localparam int COEF_READ     = SINE_READ + PAIRS + 4;
  localparam int WRITE_SLOT    = 3;

  // Control clock
  logic running;
  logic control_enable;
  logic control_clk;

  assign control_enable = analysis_start | running | result_write;

  frm_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .test_mode (test_mode),
    .gated_clk (control_clk)
  );

  // Slot counter
  logic                prologue;
  logic [12:0]         slot;
  logic [6:0]          base;
  logic signed [7:0]   remaining;
  logic [5:0]          tone_last;
  logic                finish;

  logic                running_next;
  logic                prologue_next;
  logic [12:0]         slot_next;
  logic [6:0]          base_next;
  logic signed [7:0]   remaining_next;

  always_comb begin
    running_next   = running;
    prologue_next  = prologue;
    slot_next      = slot;
    base_next      = base;
    remaining_next = remaining;

    if (analysis_start) begin
      running_next   = 1'b1;
      prologue_next  = 1'b1;
      slot_next      = 13'(PROLOGUE_SLOT);
      base_next      = '0;
      remaining_next = $signed({2'b00, tones_minus1}) + 8'sd1;
    end else if (running) begin
      if (slot == 13'(LAST_SLOT)) begin
        slot_next     = '0;
        prologue_next = 1'b0;
        if (!prologue) begin
          base_next      = base + 7'(PAIRS);
          remaining_next = remaining - 8'(PAIRS);
        end
      end else begin
        slot_next = slot + 13'd1;
      end

      if (finish) begin
        running_next = 1'b0;
      end
    end
  end

  // Keep holds slot[2] apart from sample_index[0], which has the same next
  // state, so that the sample requests start from the counter's own flop.
  (* keep *)
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      prologue  <= 1'b0;
      slot      <= '0;
      base      <= '0;
      remaining <= '0;
      tone_last <= '0;
    end else begin
      running   <= running_next;
      prologue  <= prologue_next;
      slot      <= slot_next;
      base      <= base_next;
      remaining <= remaining_next;
      if (analysis_start) begin
        tone_last <= tones_minus1;
      end
    end
  end

  // Pass state of the next cycle
  logic                computing;
  logic                computing_next;
  logic signed [7:0]   following_next;
  logic [6:0]          following_base;
  logic                following_computes;
  logic [LANES-1:0]    lane_busy;
  logic [LANES-1:0]    lane_busy_next;
  logic [LANES-1:0]    lane_follows;

  assign computing          = running & ~prologue & (remaining > 8'sd0);
  assign computing_next     = running_next & ~prologue_next & (remaining_next > 8'sd0);
  assign following_next     = prologue_next ? remaining_next : remaining_next - 8'(PAIRS);
  assign following_base     = prologue_next ? base_next : base_next + 7'(PAIRS);
  assign following_computes = running_next & (following_next > 8'sd0);

  for (genvar l = 0; l < LANES; l++) begin : g_busy
    assign lane_busy[l]      = remaining > 8'(2 * l);
    assign lane_busy_next[l] = remaining_next > 8'(2 * l);
    assign lane_follows[l]   = following_next > 8'(2 * l);
  end

  // Lanes of the pass that is finishing
  logic [LANES-1:0] tail;
  logic [LANES-1:0] tail_next;
  logic [6:0]       written_base;

  always_comb begin
    tail_next = tail;
    if (analysis_start) begin
      tail_next = '0;
    end else if (running && slot == 13'(LAST_SLOT)) begin
      tail_next = computing ? lane_busy : '0;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
    end else begin
      tail <= tail_next;
    end
  end

  always_ff @(posedge control_clk) begin
    if (running && slot == 13'(LAST_SLOT)) begin
      written_base <= base;
    end
  end

  // Sample requests
  logic              sample_request;
  logic [9:0]        sample_request_index;
  logic [2:0]        sample_delay;
  logic              sample_step;
  logic signed [7:0] following;
  logic              sample_turn;
  logic              sample_first;
  logic              sample_second;

  // Each sample is read five slots ahead of the turn that takes it, so the
  // first two samples of a pass are read at the end of the pass before.
  // The requests are decoded from slot, one count early, instead of from
  // slot_next, to keep the counter's increment and muxes off the path to
  // sample_read. Every request falls where slot_next is slot + 1.
  assign sample_step   = running & ~analysis_start & ~finish;
  assign following     = prologue ? remaining : remaining - 8'(PAIRS);
  assign sample_turn   = sample_step && computing && slot[1:0] == 2'd2 && slot <= 13'(FINAL_SLOT - 10);
  assign sample_first  = sample_step && following > 8'sd0 && slot == 13'(SINE_SLOT - 2);
  assign sample_second = sample_step && following > 8'sd0 && slot == 13'(LAST_SLOT - 1);

  always_comb begin
    sample_request       = sample_turn | sample_first | sample_second;
    sample_request_index = 10'(slot_next[12:2] + 11'd2);
    if (sample_first) begin
      sample_request_index = 10'd0;
    end
    if (sample_second) begin
      sample_request_index = 10'd1;
    end
  end

  (* keep *)
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_read  <= 1'b0;
      sample_index <= '0;
      sample_delay <= '0;
    end else begin
      sample_read  <= sample_request;
      sample_index <= sample_request_index;
      sample_delay <= {sample_delay[1:0], sample_read};
    end
  end

  // Sample fan-out
  // The hold register keeps one sample for four cycles, and the rail register
  // takes I or Q of it, with zeros for the extra turn n = 1024.
  logic        sample_clk;
  logic [47:0] sample_hold;
  logic [23:0] rail;
  logic        rail_zero;

  frm_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (sample_delay[2]),
    .test_mode (test_mode),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_hold <= sample_data;
  end

  assign rail_zero = slot >= 13'(FINAL_SLOT - 1) && slot <= 13'(SINE_SLOT - 2);

  always_ff @(posedge control_clk) begin
    if (rail_zero) begin
      rail <= '0;
    end else if (slot[0]) begin
      rail <= sample_hold[23:0];
    end else begin
      rail <= sample_hold[47:24];
    end
  end

  // Rail and tone entry copies, one for each pair of lanes
  // Keep on the block stops synthesis from merging the equal copies.
  localparam int GROUPS = (LANES + 1) / 2;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [23:0] rail_copy;
    logic [49:0] entry_copy;

    (* keep *)
    always_ff @(posedge control_clk) begin
      rail_copy  <= rail;
      entry_copy <= tone_data[49:0];
    end
  end

  // Tone requests
  logic [12:0] sine_offset;
  logic [12:0] coef_offset;
  logic [12:0] sine_load_offset;
  logic [12:0] coef_load_offset;
  logic        sine_request;
  logic        coef_request;

  assign sine_offset      = slot_next - 13'(SINE_READ);
  assign coef_offset      = slot_next - (prologue_next ? 13'(PROLOGUE_READ) : 13'(COEF_READ));
  assign sine_load_offset = sine_offset - 13'd3;
  assign coef_load_offset = coef_offset - 13'd3;
  assign sine_request     = computing_next && sine_offset < 13'(PAIRS) && $signed({1'b0, sine_offset[6:0]}) < remaining_next;
  assign coef_request     = following_computes && coef_offset < 13'(PAIRS) && $signed({1'b0, coef_offset[6:0]}) < following_next;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_read  <= 1'b0;
      tone_index <= '0;
    end else begin
      tone_read <= sine_request | coef_request;
      if (sine_request) begin
        tone_index <= 6'(base_next + sine_offset[6:0]);
      end else begin
        tone_index <= 6'(following_base + coef_offset[6:0]);
      end
    end
  end

  // Lane clock enables
  logic [LANES-1:0] run_enable;
  logic [LANES-1:0] real_enable;
  logic [LANES-1:0] imag_enable;
  logic [LANES-1:0] coef_enable;
  logic [LANES-1:0] sine_enable;
  logic [LANES-1:0] swap_enable;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_enable  <= '0;
      real_enable <= '0;
      imag_enable <= '0;
      coef_enable <= '0;
      sine_enable <= '0;
      swap_enable <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        run_enable[l]  <= (computing_next && lane_busy_next[l])
                       || (running_next && prologue_next && slot_next == 13'(LAST_SLOT) && lane_busy_next[l])
                       || (running_next && tail_next[l] && slot_next < 13'd2);
        real_enable[l] <= (computing_next && lane_busy_next[l] && slot_next >= 13'(FINAL_SLOT + 3))
                       || (running_next && tail_next[l] && slot_next == 13'd0);
        imag_enable[l] <= (computing_next && lane_busy_next[l] && slot_next == 13'(LAST_SLOT))
                       || (running_next && tail_next[l] && slot_next < 13'd3);
        sine_enable[l] <= computing_next && lane_busy_next[l] && sine_load_offset < 13'(PAIRS)
                       && sine_load_offset[6:1] == 6'(l);
        coef_enable[l] <= following_computes && lane_follows[l] && coef_load_offset < 13'(PAIRS)
                       && coef_load_offset[6:1] == 6'(l);
        swap_enable[l] <= following_computes && lane_follows[l] && slot_next == 13'(LAST_SLOT);
      end
    end
  end

  // Lane stage controls of the next cycle
  logic final_next;
  logic clear_next;

  assign final_next = slot_next >= 13'(FINAL_SLOT + 3) && slot_next <= 13'(SINE_SLOT + 2);
  assign clear_next = slot_next == 13'(LAST_SLOT) || slot_next < 13'd3;

  // Result word sequence
  logic        writing;
  logic [5:0]  word;
  logic [6:0]  word_tone;
  logic        word_last;
  logic        word_final;
  logic        writing_next;
  logic [5:0]  word_next;

  assign word_tone  = written_base + 7'(word[5:2]);
  assign word_final = word[1:0] == 2'd3 && word_tone == {1'b0, tone_last};
  assign word_last  = word_final || (word[1:0] == 2'd3 && word[5:2] == 4'(PAIRS - 1));

  always_comb begin
    writing_next = writing;
    word_next    = word;
    if (analysis_start) begin
      writing_next = 1'b0;
      word_next    = '0;
    end else if (writing) begin
      writing_next = ~word_last;
      word_next    = word + 6'd1;
    end else if (running && slot == 13'(WRITE_SLOT - 1) && tail[0]) begin
      writing_next = 1'b1;
      word_next    = '0;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      word    <= '0;
    end else begin
      writing <= writing_next;
      word    <= word_next;
    end
  end

  // Lanes
  // Every lane has its own copy of each stage control and word select, valid
  // in the cycle its stage uses it, and the selects of a state register or a
  // result half have one copy each. Synthesis merges equal registers of one
  // block even with keep, so each second copy has a block of its own. The
  // lane registers its shift amounts a stage early, so product_tone and
  // product_sine follow the product stage and x_tone the operand stage.
  logic [29:0] lane_real [LANES];
  logic [30:0] lane_imag [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic x_tone;
    logic mult_tone;
    logic mult_sine;
    logic product_tone;
    logic product_sine;
    logic shift_tone;
    logic add_final_s1;
    logic add_final_s2;
    logic add_clear_s1;
    logic add_clear_s2;
    logic word_tone;
    logic word_odd_real;
    logic word_odd_imag;

    (* keep *)
    always_ff @(posedge control_clk) begin
      mult_tone    <= slot_next[1];
      mult_sine    <= slot_next >= 13'(SINE_SLOT);
      product_tone <= slot_next[1] ~^ slot_next[0];
      product_sine <= slot_next >= 13'(SINE_SLOT + 1) || slot_next == 13'd0;
      shift_tone   <= ~slot_next[1];
      add_final_s1 <= final_next;
      add_clear_s1 <= clear_next;
    end

    (* keep *)
    always_ff @(posedge control_clk) begin
      x_tone       <= slot_next[1];
      add_final_s2 <= final_next;
      add_clear_s2 <= clear_next;
    end

    (* keep *)
    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_tone     <= 1'b0;
        word_odd_real <= 1'b0;
      end else begin
        word_tone     <= word_next[2];
        word_odd_real <= word_next[0];
      end
    end

    (* keep *)
    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_odd_imag <= 1'b0;
      end else begin
        word_odd_imag <= word_next[0];
      end
    end

    frm_goertzel_lane u_lane (
      .clk          (clk),
      .test_mode    (test_mode),
      .run_enable   (run_enable[l]),
      .real_enable  (real_enable[l]),
      .imag_enable  (imag_enable[l]),
      .coef_enable  (coef_enable[l]),
      .sine_enable  (sine_enable[l]),
      .swap_enable  (swap_enable[l]),
      .tone_entry   (g_group[l / 2].entry_copy),
      .sample_rail  (g_group[l / 2].rail_copy),
      .x_tone       (x_tone),
      .mult_tone    (mult_tone),
      .mult_sine    (mult_sine),
      .product_tone (product_tone),
      .product_sine (product_sine),
      .shift_tone   (shift_tone),
      .add_final_s1 (add_final_s1),
      .add_final_s2 (add_final_s2),
      .add_clear_s1 (add_clear_s1),
      .add_clear_s2 (add_clear_s2),
      .word_tone    (word_tone),
      .word_odd_real(word_odd_real),
      .word_odd_imag(word_odd_imag),
      .word_real    (lane_real[l]),
      .word_imag    (lane_imag[l])
    );
  end

  // Result words
  // The operands are registered after the lane select, and the add or
  // subtract has a cycle of its own before the result store. A subtraction
  // inverts the imaginary operand here and adds the one as a carry.
  logic signed [29:0] operand_real;
  logic signed [30:0] operand_imag;
  logic               operand_subtract;
  logic               word_subtract;

  assign word_subtract = ~(word[1] ^ word[0]);
  logic [7:0]         operand_addr;
  logic               operand_valid;
  logic               operand_final;

  always_ff @(posedge control_clk) begin
    operand_real     <= lane_real[word[5:3]];
    operand_imag     <= lane_imag[word[5:3]] ^ {31{word_subtract}};
    operand_subtract <= word_subtract;
    operand_addr     <= {word_tone[5:0], word[1:0]};
    result_data      <= 32'(operand_real) + 32'(operand_imag) + {31'd0, operand_subtract};
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_final <= 1'b0;
      result_write  <= 1'b0;
      result_addr   <= '0;
      analysis_done <= 1'b0;
    end else begin
      operand_valid <= writing;
      operand_final <= writing & word_final;
      result_write  <= operand_valid;
      result_addr   <= operand_addr;
      analysis_done <= operand_valid & operand_final;
    end
  end

  assign finish = operand_valid & operand_final;

endmodule
