// One Goertzel lane. It holds two tones and runs their four recurrences
// (tone 0 I, tone 0 Q, tone 1 I, tone 1 Q) round-robin through one 30x18
// multiplier, in a loop of four registers: state, operand, product and the
// shifted product that meets the add. The bank drives every control input from
// a register of this lane's own, on the cycle it is used. The lane registers
// only the selects that depend on its tones, a stage ahead of their use.
module frm_goertzel_lane (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        run_enable,
  input  logic        real_enable,
  input  logic        imag_enable,
  input  logic        coef_enable,
  input  logic        sine_enable,
  input  logic        swap_enable,

  input  logic [49:0] tone_entry,
  input  logic [23:0] sample_rail,
  input  logic        x_tone,
  input  logic        mult_tone,
  input  logic        mult_sine,
  input  logic        product_tone,
  input  logic        product_sine,
  input  logic        shift_tone,
  input  logic        add_final_s1,
  input  logic        add_final_s2,
  input  logic        add_clear_s1,
  input  logic        add_clear_s2,

  input  logic        word_tone,
  input  logic        word_odd_real,
  input  logic        word_odd_imag,
  output logic [29:0] word_real,
  output logic [30:0] word_imag
);

  // Clock gates
  logic run_clk;
  logic real_clk;
  logic imag_clk;
  logic coef_clk;
  logic sine_clk;
  logic swap_clk;

  frm_clock_gate u_run_gate (
    .clk       (clk),
    .enable    (run_enable),
    .test_mode (test_mode),
    .gated_clk (run_clk)
  );

  frm_clock_gate u_real_gate (
    .clk       (clk),
    .enable    (real_enable),
    .test_mode (test_mode),
    .gated_clk (real_clk)
  );

  frm_clock_gate u_imag_gate (
    .clk       (clk),
    .enable    (imag_enable),
    .test_mode (test_mode),
    .gated_clk (imag_clk)
  );

  frm_clock_gate u_coef_gate (
    .clk       (clk),
    .enable    (coef_enable),
    .test_mode (test_mode),
    .gated_clk (coef_clk)
  );

  frm_clock_gate u_sine_gate (
    .clk       (clk),
    .enable    (sine_enable),
    .test_mode (test_mode),
    .gated_clk (sine_clk)
  );

  frm_clock_gate u_swap_gate (
    .clk       (clk),
    .enable    (swap_enable),
    .test_mode (test_mode),
    .gated_clk (swap_clk)
  );

  // Tone parameters
  // Each load enable stays high for two cycles, tone 0's entry first, so both
  // parameter sets are two-entry shift registers and need no load muxes.
  logic [27:0] shadow [2];
  logic [27:0] active [2];
  logic [21:0] sine_set [2];

  always_ff @(posedge coef_clk) begin
    shadow[1] <= {tone_entry[49:44], tone_entry[39:36], tone_entry[17:0]};
    shadow[0] <= shadow[1];
  end

  always_ff @(posedge swap_clk) begin
    active[0] <= shadow[0];
    active[1] <= shadow[1];
  end

  always_ff @(posedge sine_clk) begin
    sine_set[1] <= {tone_entry[43:40], tone_entry[35:18]};
    sine_set[0] <= sine_set[1];
  end

  logic signed [17:0] coef [2];
  logic        [3:0]  coef_shift [2];
  logic        [3:0]  in_shift [2];
  logic        [1:0]  form [2];
  logic signed [17:0] sine [2];
  logic        [3:0]  sine_shift [2];

  for (genvar t = 0; t < 2; t++) begin : g_fields
    assign coef[t]       = active[t][17:0];
    assign coef_shift[t] = active[t][21:18];
    assign in_shift[t]   = active[t][25:22];
    assign form[t]       = active[t][27:26];
    assign sine[t]       = sine_set[t][17:0];
    assign sine_shift[t] = sine_set[t][21:18];
  end

  // Input scaling
  // The rail arrives a cycle before the product is shifted, so that the input
  // and the older state can be combined ahead of the add.
  logic        [3:0]  input_shift;
  logic signed [23:0] x_q;

  always_ff @(posedge run_clk) begin
    input_shift <= in_shift[x_tone];
    x_q         <= $signed(sample_rail) >>> input_shift;
  end

  // Loop registers
  // The product stage adds the low LOW_BITS bits of the carry-save pair, so
  // that the shift stage is left with a shorter carry chain.
  localparam int LOW_BITS = 20;

  logic signed [29:0] state_s1;
  logic signed [29:0] state_s2;
  logic signed [29:0] operand_s1;
  logic signed [29:0] operand_upper;
  logic signed [29:0] operand_s2;
  logic        [8:0]  digit_one;
  logic        [8:0]  digit_two;
  logic        [8:0]  digit_high;
  logic        [47:LOW_BITS] product_sum;
  logic        [47:LOW_BITS] product_carry;
  logic        [LOW_BITS-1:16] product_low;
  logic               product_low_carry;
  logic signed [29:0] product_s1;
  logic signed [29:0] product_s2;
  logic signed [30:0] shifted_p;
  logic signed [29:0] shifted_s1;
  logic signed [30:0] input_term;

  // Operand select and Booth radix-4 digits
  // The digits are decoded before the operand register, so that the product
  // stage starts from its row selects.
  logic signed [17:0] mult_select;
  logic        [8:0]  next_one;
  logic        [8:0]  next_two;
  logic        [8:0]  next_high;

  assign mult_select = mult_sine ? sine[mult_tone] : coef[mult_tone];

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      logic high;
      logic middle;
      logic low;

      high         = mult_select[2*i+1];
      middle       = mult_select[2*i];
      low          = (i == 0) ? 1'b0 : mult_select[2*i-1];
      next_one[i]  = middle ^ low;
      next_two[i]  = (high & ~middle & ~low) | (~high & middle & low);
      next_high[i] = high;
    end
  end

  always_ff @(posedge run_clk) begin
    operand_s2 <= state_s2;
    digit_one  <= next_one;
    digit_two  <= next_two;
    digit_high <= next_high;
  end

  // Multiplicand copies
  // Rows 0 to 3 and the product stage's state take operand_s1, rows 4 to 8
  // operand_upper, because one register drove 19 loads a bit. Each copy has
  // a block of its own with keep, so that synthesis does not merge them.
  (* keep *)
  always_ff @(posedge run_clk) begin
    operand_s1 <= state_s1;
  end

  (* keep *)
  always_ff @(posedge run_clk) begin
    operand_upper <= state_s1;
  end

  // Booth radix-4 partial products
  // Each row is sign-extended by the usual inverted sign bit, and the constant
  // row below takes back the ones that this adds above bit 31.
  localparam logic [47:0] SIGN_CORRECTION = 48'h5555_8000_0000;

  logic [47:0] booth_row [9];
  logic [47:0] booth_negate;

  always_comb begin
    booth_negate = '0;
    for (int i = 0; i < 9; i++) begin
      logic [29:0] multiplicand;
      logic [31:0] magnitude;
      logic [31:0] row;

      multiplicand = (i < 4) ? operand_s1 : operand_upper;

      if (digit_two[i]) begin
        magnitude = {multiplicand[29], multiplicand, 1'b0};
      end else if (digit_one[i]) begin
        magnitude = {{2{multiplicand[29]}}, multiplicand};
      end else begin
        magnitude = '0;
      end

      row               = magnitude ^ {32{digit_high[i]}};
      booth_row[i]      = {16'd0, ~row[31], row[30:0]} << (2 * i);
      booth_negate[2*i] = digit_high[i];
    end
  end

  // Carry-save tree, eleven rows to two
  function automatic logic [47:0] csa_sum(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [47:0] csa_carry(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    return {(a[46:0] & b[46:0]) | (a[46:0] & c[46:0]) | (b[46:0] & c[46:0]), 1'b0};
  endfunction

  logic [47:0] level1 [6];
  logic [47:0] level2 [6];
  logic [47:0] level3 [4];
  logic [47:0] level4 [3];
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level1[2*i]   = csa_sum(booth_row[3*i], booth_row[3*i+1], booth_row[3*i+2]);
      level1[2*i+1] = csa_carry(booth_row[3*i], booth_row[3*i+1], booth_row[3*i+2]);
    end

    level2[0] = csa_sum(level1[0], level1[1], level1[2]);
    level2[1] = csa_carry(level1[0], level1[1], level1[2]);
    level2[2] = csa_sum(level1[3], level1[4], level1[5]);
    level2[3] = csa_carry(level1[3], level1[4], level1[5]);
    level2[4] = booth_negate;
    level2[5] = SIGN_CORRECTION;

    level3[0] = csa_sum(level2[0], level2[1], level2[2]);
    level3[1] = csa_carry(level2[0], level2[1], level2[2]);
    level3[2] = csa_sum(level2[3], level2[4], level2[5]);
    level3[3] = csa_carry(level2[3], level2[4], level2[5]);

    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    tree_sum   = csa_sum(level4[0], level4[1], level4[2]);
    tree_carry = csa_carry(level4[0], level4[1], level4[2]);
  end

  // Low part add
  logic [LOW_BITS-1:0] low_sum;
  logic                low_carry;

  frm_prefix_adder #(
    .WIDTH (LOW_BITS)
  ) u_low_adder (
    .a         (tree_sum[LOW_BITS-1:0]),
    .b         (tree_carry[LOW_BITS-1:0]),
    .carry_in  (1'b0),
    .sum       (low_sum),
    .carry_out (low_carry)
  );

  always_ff @(posedge run_clk) begin
    product_sum       <= tree_sum[47:LOW_BITS];
    product_carry     <= tree_carry[47:LOW_BITS];
    product_low       <= low_sum[LOW_BITS-1:16];
    product_low_carry <= low_carry;
    product_s1        <= operand_s1;
    product_s2        <= operand_s2;
  end

  // Shift amount
  // It is registered in the product stage, in one copy for each half of the
  // shifter. Each copy has a block of its own with keep, because synthesis
  // merges equal registers otherwise.
  logic [4:0] product_shift;
  logic [4:0] shift_low;
  logic [4:0] shift_high;

  always_comb begin
    if (product_sine) begin
      product_shift = {1'b0, sine_shift[product_tone]} + 5'd1;
    end else begin
      product_shift = {1'b0, coef_shift[product_tone]};
    end
  end

  (* keep *)
  always_ff @(posedge run_clk) begin
    shift_low <= product_shift;
  end

  (* keep *)
  always_ff @(posedge run_clk) begin
    shift_high <= product_shift;
  end

  // Product sum
  logic [47:LOW_BITS] product_upper;

  frm_prefix_adder #(
    .WIDTH (48 - LOW_BITS)
  ) u_product_adder (
    .a         (product_sum),
    .b         (product_carry),
    .carry_in  (product_low_carry),
    .sum       (product_upper),
    .carry_out ()
  );

  // Shift
  logic signed [31:0] product_high;
  logic signed [31:0] shifted_low;
  logic signed [31:0] shifted_high;

  always_comb begin
    product_high = {product_upper, product_low};
    shifted_low  = product_high >>> shift_low;
    shifted_high = product_high >>> shift_high;
  end

  // The offset form is decoded and its term formed one stage early, because
  // the tone select and the term's muxes would otherwise fan out across the
  // loop's add.
  logic        next_offset;
  logic        next_negate;
  logic        offset_negate;
  logic [29:0] offset_term;

  assign next_offset = form[shift_tone] == 2'd1 || form[shift_tone] == 2'd2;
  assign next_negate = form[shift_tone] == 2'd2;

  // Input term, plus the inverted product and one
  logic [30:0] input_difference;

  frm_prefix_adder #(
    .WIDTH (31)
  ) u_input_adder (
    .a         (31'(x_q)),
    .b         (~31'(product_s2)),
    .carry_in  (1'b1),
    .sum       (input_difference),
    .carry_out ()
  );

  always_ff @(posedge run_clk) begin
    shifted_p     <= {shifted_high[30:16], shifted_low[15:0]};
    shifted_s1    <= product_s1;
    input_term    <= input_difference;
    offset_negate <= next_negate;
    if (next_offset) begin
      offset_term <= {product_s1[28:0], 1'b0} ^ {30{next_negate}};
    end else begin
      offset_term <= '0;
    end
  end

  // Recurrence add
  // The three terms are compressed to two, and the offset's negate bit
  // goes in as the carry.
  logic [29:0] state_sum;
  logic [29:0] state_carry;
  logic [29:0] next_state;

  assign state_sum   = input_term[29:0] ^ offset_term ^ shifted_p[29:0];
  assign state_carry = {(input_term[28:0] & offset_term[28:0]) | (input_term[28:0] & shifted_p[28:0]) | (offset_term[28:0] & shifted_p[28:0]), 1'b0};

  frm_prefix_adder #(
    .WIDTH (30)
  ) u_state_adder (
    .a         (state_sum),
    .b         (state_carry),
    .carry_in  (offset_negate),
    .sum       (next_state),
    .carry_out ()
  );

  // The last turn parks s[1023] in state_s1 for the sine product and s[1024]
  // in state_s2 for the cosine term. Each state register has its own copy of
  // the clear and final selects.
  always_ff @(posedge run_clk) begin
    if (add_clear_s1) begin
      state_s1 <= '0;
    end else if (add_final_s1) begin
      state_s1 <= shifted_s1;
    end else begin
      state_s1 <= next_state;
    end

    if (add_clear_s2) begin
      state_s2 <= '0;
    end else if (add_final_s2) begin
      state_s2 <= next_state;
    end else begin
      state_s2 <= shifted_s1;
    end
  end

  // Final step capture
  // The input of the extra turn is zero, so its input term is exactly
  // -s[1022], and the cosine difference is s[1024] plus that term. The sum is
  // split over two edges, low half first, to keep its carry chain short.
  logic signed [30:0] oldest_term;
  logic        [16:0] cosine_low;
  logic        [14:0] cosine_state_high;
  logic        [14:0] cosine_oldest_high;
  logic        [14:0] cosine_high;
  logic signed [29:0] real_part [4];
  logic signed [30:0] imag_part [4];

  assign cosine_high = cosine_state_high + cosine_oldest_high + 15'(cosine_low[16]);

  always_ff @(posedge real_clk) begin
    oldest_term        <= input_term;
    cosine_low         <= {1'b0, state_s2[15:0]} + {1'b0, oldest_term[15:0]};
    cosine_state_high  <= {state_s2[29], state_s2[29:16]};
    cosine_oldest_high <= oldest_term[30:16];
    real_part[3]       <= {cosine_high, cosine_low[15:1]};
    real_part[2]       <= real_part[3];
    real_part[1]       <= real_part[2];
    real_part[0]       <= real_part[1];
  end

  always_ff @(posedge imag_clk) begin
    imag_part[3] <= shifted_p;
    imag_part[2] <= imag_part[3];
    imag_part[1] <= imag_part[2];
    imag_part[0] <= imag_part[1];
  end

  // Result operands, one word at a time
  assign word_real = real_part[{word_tone, word_odd_real}];
  assign word_imag = imag_part[{word_tone, ~word_odd_imag}];

endmodule
