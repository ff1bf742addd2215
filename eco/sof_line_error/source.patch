diff -ruN main/rtl/chan_input.sv eco_work/rtl/chan_input.sv
--- main/rtl/chan_input.sv	2026-12-26 09:28:11.654768597 +0000
+++ eco_work/rtl/chan_input.sv	2026-12-26 09:30:01.697116820 +0000
@@ -261,6 +261,7 @@
   end
 
   // frame events and line error
+  // An sof taken as an ordinary pixel marks a source frame that ended early.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       frame_start <= 2'd0;
@@ -271,7 +272,7 @@
         frame_start[s] <= ~flush & load_real & frame_begin & (stream == s[0]);
         input_end[s] <= ~flush & ipix_valid & ipix_ready & frame_end & (ipix_stream == s[0]);
       end
-      line_error <= ~flush & load_real & (head_eol != last_column);
+      line_error <= ~flush & load_real & ((head_eol != last_column) | (head_sof & ~frame_begin));
     end
   end
 
