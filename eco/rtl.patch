--- a/rtl/frm_accumulator.sv
+++ b/rtl/frm_accumulator.sv
@@ -23,7 +23,10 @@
   input  logic        analysis_set,
   input  logic        sample_read,
   input  logic [9:0]  sample_index,
-  output logic [47:0] sample_data
+  output logic [47:0] sample_data,
+
+  input  logic        overflow_clear,
+  output logic        overflow
 );
 
   // Bank schedule phase
@@ -270,6 +273,68 @@
     end
   end
 
+  // Saturation at the 24-bit limits
+  // A sum overflows when both operands have one sign and the wrapped sum the
+  // other. The write registers keep the wrapped sum, and a clamp register
+  // beside them records the overflow, so that the clamp sits in the write
+  // cycle, which has time to spare, rather than in the add stage.
+  logic [3:0] saturated;
+
+  assign saturated[0] = (even_i_base[23] == even_i_sample[23]) & (even_i_sum[23] != even_i_base[23]);
+  assign saturated[1] = (even_q_base[23] == even_q_sample[23]) & (even_q_sum[23] != even_q_base[23]);
+  assign saturated[2] = (odd_i_base[23] == odd_i_sample[23]) & (odd_i_sum[23] != odd_i_base[23]);
+  assign saturated[3] = (odd_q_base[23] == odd_q_sample[23]) & (odd_q_sum[23] != odd_q_base[23]);
+
+  logic clamp_even_i;
+  logic clamp_even_q;
+  logic clamp_odd_i;
+  logic clamp_odd_q;
+
+  always_ff @(posedge clk) begin
+    if (add_valid) begin
+      clamp_even_i <= saturated[0];
+      clamp_even_q <= saturated[1];
+      clamp_odd_i  <= saturated[2];
+      clamp_odd_q  <= saturated[3];
+    end
+  end
+
+  // Clamp ahead of the banks
+  // An overflowed sum has wrapped to the sign opposite to its limit's, so the
+  // limit is the inverted wrapped sign followed by 23 copies of it.
+  logic [47:0] even_clamped;
+  logic [47:0] odd_clamped;
+
+  assign even_clamped[23:0]  = clamp_even_i ? {~even_write_data[23], {23{even_write_data[23]}}} : even_write_data[23:0];
+  assign even_clamped[47:24] = clamp_even_q ? {~even_write_data[47], {23{even_write_data[47]}}} : even_write_data[47:24];
+  assign odd_clamped[23:0]   = clamp_odd_i ? {~odd_write_data[23], {23{odd_write_data[23]}}} : odd_write_data[23:0];
+  assign odd_clamped[47:24]  = clamp_odd_q ? {~odd_write_data[47], {23{odd_write_data[47]}}} : odd_write_data[47:24];
+
+  // Sticky overflow flag
+  // One register for each of the four sums, so that each records its own
+  // saturation beside its adder; the flag is their OR, so a clear clears
+  // all four and a saturation in the cycle of a clear leaves the flag set.
+  logic overflow_even_i;
+  logic overflow_even_q;
+  logic overflow_odd_i;
+  logic overflow_odd_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overflow_even_i <= 1'b0;
+      overflow_even_q <= 1'b0;
+      overflow_odd_i  <= 1'b0;
+      overflow_odd_q  <= 1'b0;
+    end else begin
+      overflow_even_i <= (overflow_even_i & ~overflow_clear) | (add_valid & saturated[0]);
+      overflow_even_q <= (overflow_even_q & ~overflow_clear) | (add_valid & saturated[1]);
+      overflow_odd_i  <= (overflow_odd_i & ~overflow_clear) | (add_valid & saturated[2]);
+      overflow_odd_q  <= (overflow_odd_q & ~overflow_clear) | (add_valid & saturated[3]);
+    end
+  end
+
+  assign overflow = overflow_even_i | overflow_even_q | overflow_odd_i | overflow_odd_q;
+
   // Set clock gates
   logic [1:0] set_enable;
   logic [1:0] set_clock;
@@ -317,7 +382,7 @@
       .enable (bank_enable[k]),
       .write  (bank_write[k]),
       .addr   (address),
-      .wdata  ((k % 2 == 1) ? odd_write_data : even_write_data),
+      .wdata  ((k % 2 == 1) ? odd_clamped : even_clamped),
       .rdata  (rdata)
     );
   end
--- a/rtl/frm_regs.sv
+++ b/rtl/frm_regs.sv
@@ -29,6 +29,8 @@
   input  logic        start_dropped,
   output logic        release_write,
   output logic        clear_dropped,
+  input  logic        overflow,
+  output logic        overflow_clear,
   output logic [9:0]  periods_minus1,
   output logic [5:0]  tones_minus1,
   output logic [15:0] capture_delay,
@@ -143,11 +145,12 @@
 
   always_comb begin
     case (access_address[2:0])
-      3'd0:    register_rdata = {16'h4D46, 8'h01, 8'(LANES)};
+      3'd0:    register_rdata = {16'h4D46, 8'h02, 8'(LANES)};
       3'd1:    register_rdata = {10'd0, tones_minus1, 6'd0, periods_minus1};
       3'd2:    register_rdata = {16'd0, capture_delay};
       3'd3:    register_rdata = {23'd0, start_dropped, 1'b0, capture_set, outstanding,
                                  results_free, start_pending, analysing, capturing};
+      3'd5:    register_rdata = {31'd0, overflow};
       default: register_rdata = 32'd0;
     endcase
   end
@@ -254,6 +257,9 @@
 
   assign register_write = decode_ok & register_hit & access_write;
 
+  // The accumulator holds the flag, so its clear is the decoded write itself
+  assign overflow_clear = register_write & (access_address[2:0] == 3'd5) & access_wdata[0];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       periods_minus1 <= 10'd0;
--- a/rtl/maesteg_frm.sv
+++ b/rtl/maesteg_frm.sv
@@ -88,6 +88,8 @@
   logic        start_dropped;
   logic        release_write;
   logic        clear_dropped;
+  logic        overflow;
+  logic        overflow_clear;
   logic [9:0]  periods_minus1;
   logic [5:0]  control_tones_minus1;
   logic [15:0] capture_delay;
@@ -124,6 +126,8 @@
     .start_dropped    (start_dropped),
     .release_write    (release_write),
     .clear_dropped    (clear_dropped),
+    .overflow         (overflow),
+    .overflow_clear   (overflow_clear),
     .periods_minus1   (periods_minus1),
     .tones_minus1     (control_tones_minus1),
     .capture_delay    (capture_delay),
@@ -234,7 +238,9 @@
     .analysis_set    (analysis_set),
     .sample_read     (sample_read),
     .sample_index    (sample_index),
-    .sample_data     (sample_data)
+    .sample_data     (sample_data),
+    .overflow_clear  (overflow_clear),
+    .overflow        (overflow)
   );
 
   // Analysis
