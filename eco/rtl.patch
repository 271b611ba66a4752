--- a/rtl/frm_accumulator.sv
+++ b/rtl/frm_accumulator.sv
@@ -22,7 +22,10 @@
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
@@ -221,6 +224,14 @@
   logic [23:0] even_q_sample;
   logic [23:0] odd_i_sample;
   logic [23:0] odd_q_sample;
+  logic [16:0] even_i_lower;
+  logic [16:0] even_q_lower;
+  logic [16:0] odd_i_lower;
+  logic [16:0] odd_q_lower;
+  logic [7:0]  even_i_upper;
+  logic [7:0]  even_q_upper;
+  logic [7:0]  odd_i_upper;
+  logic [7:0]  odd_q_upper;
   logic [23:0] even_i_sum;
   logic [23:0] even_q_sum;
   logic [23:0] odd_i_sum;
@@ -256,10 +267,40 @@
   assign odd_i_sample  = {{8{add_data[47]}}, add_data[47:32]};
   assign odd_q_sample  = {{8{add_data[63]}}, add_data[63:48]};
 
-  assign even_i_sum = even_i_base + even_i_sample;
-  assign even_q_sum = even_q_base + even_q_sample;
-  assign odd_i_sum  = odd_i_base + odd_i_sample;
-  assign odd_q_sum  = odd_q_base + odd_q_sample;
+  // Sums in two parts
+  // The lower part ends at the carry out of bit 15, which the overflow test
+  // takes while the upper part is still adding.
+  assign even_i_lower = {1'b0, even_i_base[15:0]} + {1'b0, even_i_sample[15:0]};
+  assign even_q_lower = {1'b0, even_q_base[15:0]} + {1'b0, even_q_sample[15:0]};
+  assign odd_i_lower  = {1'b0, odd_i_base[15:0]} + {1'b0, odd_i_sample[15:0]};
+  assign odd_q_lower  = {1'b0, odd_q_base[15:0]} + {1'b0, odd_q_sample[15:0]};
+
+  assign even_i_upper = even_i_base[23:16] + even_i_sample[23:16] + 8'(even_i_lower[16]);
+  assign even_q_upper = even_q_base[23:16] + even_q_sample[23:16] + 8'(even_q_lower[16]);
+  assign odd_i_upper  = odd_i_base[23:16] + odd_i_sample[23:16] + 8'(odd_i_lower[16]);
+  assign odd_q_upper  = odd_q_base[23:16] + odd_q_sample[23:16] + 8'(odd_q_lower[16]);
+
+  // Saturation at the 24-bit limits
+  // The sample is sign-extended from 16 bits, so a sum overflows only when the
+  // sample and the base have one sign, bits 22:16 of the base are all ones
+  // (all zeros when negative) and the carry out of bit 15 is 1 (0 when
+  // negative). The test is done eight bits before the sum's sign, and the
+  // limit takes the base's sign.
+  logic [3:0] saturated;
+
+  assign saturated[0] = even_i_base[23] ? (even_i_sample[23] & ~|even_i_base[22:16] & ~even_i_lower[16])
+                                        : (~even_i_sample[23] & &even_i_base[22:16] & even_i_lower[16]);
+  assign saturated[1] = even_q_base[23] ? (even_q_sample[23] & ~|even_q_base[22:16] & ~even_q_lower[16])
+                                        : (~even_q_sample[23] & &even_q_base[22:16] & even_q_lower[16]);
+  assign saturated[2] = odd_i_base[23] ? (odd_i_sample[23] & ~|odd_i_base[22:16] & ~odd_i_lower[16])
+                                       : (~odd_i_sample[23] & &odd_i_base[22:16] & odd_i_lower[16]);
+  assign saturated[3] = odd_q_base[23] ? (odd_q_sample[23] & ~|odd_q_base[22:16] & ~odd_q_lower[16])
+                                       : (~odd_q_sample[23] & &odd_q_base[22:16] & odd_q_lower[16]);
+
+  assign even_i_sum = saturated[0] ? {even_i_base[23], {23{~even_i_base[23]}}} : {even_i_upper, even_i_lower[15:0]};
+  assign even_q_sum = saturated[1] ? {even_q_base[23], {23{~even_q_base[23]}}} : {even_q_upper, even_q_lower[15:0]};
+  assign odd_i_sum  = saturated[2] ? {odd_i_base[23], {23{~odd_i_base[23]}}} : {odd_i_upper, odd_i_lower[15:0]};
+  assign odd_q_sum  = saturated[3] ? {odd_q_base[23], {23{~odd_q_base[23]}}} : {odd_q_upper, odd_q_lower[15:0]};
 
   always_ff @(posedge clk) begin
     if (add_valid) begin
@@ -268,6 +309,31 @@
     end
   end
 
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
@@ -87,6 +87,8 @@
   logic        start_dropped;
   logic        release_write;
   logic        clear_dropped;
+  logic        overflow;
+  logic        overflow_clear;
   logic [9:0]  periods_minus1;
   logic [5:0]  control_tones_minus1;
   logic [15:0] capture_delay;
@@ -123,6 +125,8 @@
     .start_dropped    (start_dropped),
     .release_write    (release_write),
     .clear_dropped    (clear_dropped),
+    .overflow         (overflow),
+    .overflow_clear   (overflow_clear),
     .periods_minus1   (periods_minus1),
     .tones_minus1     (control_tones_minus1),
     .capture_delay    (capture_delay),
@@ -230,8 +234,10 @@
     .capture_done (capture_done),
     .analysis_set (analysis_set),
     .sample_read  (sample_read),
-    .sample_index (sample_index),
-    .sample_data  (sample_data)
+    .sample_index   (sample_index),
+    .sample_data    (sample_data),
+    .overflow_clear (overflow_clear),
+    .overflow       (overflow)
   );
 
   // Analysis
