diff -ru a/rtl/top/config_regs.sv b/rtl/top/config_regs.sv
--- a/rtl/top/config_regs.sv
+++ b/rtl/top/config_regs.sv
@@ -197,6 +197,20 @@
 
   assign seed_complete = &seed_written;
 
+  // Scratch bit in the reserved bit 31 of CORE_STATE, written and read there
+  logic scratch;
+  logic scratch_next;
+
+  assign scratch_next = write_hit[ADDRESS_CORE_STATE] ? write_data[31] : scratch;
+
+  always_ff @(posedge hclk) begin
+    if (!rst_n) begin
+      scratch <= 1'b0;
+    end else begin
+      scratch <= scratch_next;
+    end
+  end
+
   // Decode and read
   always_comb begin
     read_used = 1'b1;
@@ -219,7 +233,7 @@
       ADDRESS_SEED_DATA + 6'd3:  read_data = seed_next[3];
       ADDRESS_SEED_WRITE:        read_kind = KIND_SEED;
       ADDRESS_STATUS:            read_kind = KIND_STATUS;
-      ADDRESS_CORE_STATE:        read_data = {31'h0, core_in_reset};
+      ADDRESS_CORE_STATE:        read_data = {scratch_next, 30'h0, core_in_reset};
       default: begin
         if (read_address[7:6] == 2'b01) begin
           read_data = fold_next[read_address[5:2]];
