--- a/rtl/dpd_output_stage.sv
+++ b/rtl/dpd_output_stage.sv
@@ -21,6 +21,7 @@
 
   logic [1:0]  blank_copy;
   logic        blanked;
+  logic        guard;
   logic [15:0] held_i;
   logic [15:0] held_q;
   logic [63:0] next_tap;
@@ -38,7 +39,7 @@
       dac_i <= '0;
     end else begin
       dac_valid <= valid;
-      dac_i <= blank_copy[0] ? 16'd0 : result_i;
+      dac_i <= (blank_copy[0] | blanked) ? 16'd0 : result_i;
     end
   end
 
@@ -47,13 +48,15 @@
       dac_q <= '0;
       tap_data[3:0] <= '0;
     end else begin
-      dac_q <= blank_copy[1] ? 16'd0 : result_q;
+      dac_q <= (blank_copy[1] | blanked) ? 16'd0 : result_q;
       tap_data[3:0] <= next_tap[3:0];
     end
   end
 
+  // Blank history for the release guard and the tap
   always_ff @(posedge clk) begin
     blanked <= blank_copy[0];
+    guard <= blanked;
     held_i <= sample_i;
     held_q <= sample_q;
   end
@@ -64,7 +67,7 @@
     if (reset[0]) begin
       tap_valid <= 1'b0;
     end else begin
-      tap_valid <= dac_valid & ~blanked;
+      tap_valid <= dac_valid & ~blanked & ~guard;
     end
   end
 
