diff -ru a/rtl/lane/cdd_lane.sv b/rtl/lane/cdd_lane.sv
--- a/rtl/lane/cdd_lane.sv
+++ b/rtl/lane/cdd_lane.sv
@@ -330,6 +330,18 @@
     .out_sample        (out_sample)
   );
 
+  // Marker bit at the reserved lane address 0x004, shown on result_channel[8]
+  // while no result is valid
+  logic channel_marker;
+
+  always_ff @(posedge clk) begin
+    if (!lane_rst_n) begin
+      channel_marker <= 1'b0;
+    end else if (config_valid && config_address == 12'h004) begin
+      channel_marker <= config_data[0];
+    end
+  end
+
   // Output ring and result port
   output_buffer u_output (
     .clk                     (clk),
@@ -362,7 +374,8 @@
     .result_valid            (result_valid),
     .result_ready            (result_ready),
     .sent                    (sent),
-    .sent_config             (sent_config)
+    .sent_config             (sent_config),
+    .channel_marker          (channel_marker)
   );
 
 endmodule
diff -ru a/rtl/lane/output_buffer.sv b/rtl/lane/output_buffer.sv
--- a/rtl/lane/output_buffer.sv
+++ b/rtl/lane/output_buffer.sv
@@ -31,7 +31,8 @@
   output logic            result_valid,
   input  logic            result_ready,
   output logic            sent,
-  output logic            sent_config
+  output logic            sent_config,
+  input  logic            channel_marker
 );
 
   // Remove the alternating sign at 17 bits. Times below 64 are never stored.
@@ -389,6 +390,10 @@
       result_block <= spare_valid ? spare_block : push_block;
       result_index <= spare_valid ? spare_index : returned_index;
       result_offset <= spare_valid ? spare_offset : push_offset;
+      // Load the marker where no result follows
+      if (!spare_valid && !read_returned) begin
+        result_channel[8] <= channel_marker;
+      end
     end
   end
 
