// Sklansky adder with carry in and carry out. Position i of the tree holds
// the generate of bit i-1 and position 0 the carry in, so the carry into
// every bit is one group generate and the sum takes log2(WIDTH) levels of
// and-or cells between two XOR rows.
// We map the module on its own and keep every level, because the flow's area
// script folds the tree back into a ripple chain otherwise, with the lane or
// on its own. The netlist is flattened after mapping.
(* keep_hierarchy *)
module frm_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  // Bit generate and propagate
  logic [WIDTH-1:0] half_sum;

  (* keep *) logic [LEVELS:0][WIDTH-1:0]   group_generate;
  (* keep *) logic [LEVELS-1:0][WIDTH-1:0] group_propagate;

  assign half_sum           = a ^ b;
  assign group_generate[0]  = {a[WIDTH-2:0] & b[WIDTH-2:0], carry_in};
  assign group_propagate[0] = {half_sum[WIDTH-2:0], 1'b0};

  // Prefix levels
  // On each level, every position in the upper half of a block takes the
  // group of the lower half's top position. The last level's propagate has no
  // reader, so it is not built.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      localparam int LOWER = (i & ~(2 * SPAN - 1)) + SPAN - 1;

      if ((i & SPAN) != 0) begin : g_merge
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][LOWER]);

        if (level < LEVELS - 1) begin : g_propagate
          assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][LOWER];
        end
      end else begin : g_pass
        assign group_generate[level+1][i] = group_generate[level][i];

        if (level < LEVELS - 1) begin : g_propagate
          assign group_propagate[level+1][i] = group_propagate[level][i];
        end
      end
    end
  end

  // Sum and carry out
  // The carry out is one and-or past the tree and is not kept, so that it
  // costs nothing where it is left open.
  assign sum       = half_sum ^ group_generate[LEVELS];
  assign carry_out = (a[WIDTH-1] & b[WIDTH-1]) | (half_sum[WIDTH-1] & group_generate[LEVELS][WIDTH-1]);

endmodule
