diff -ru a/rtl/lane/cdd_lane.sv b/rtl/lane/cdd_lane.sv
--- a/rtl/lane/cdd_lane.sv
+++ b/rtl/lane/cdd_lane.sv
@@ -50,6 +50,7 @@
   logic [11:0]      config_address;
   logic [31:0]      config_data;
   logic             start;
+  logic             status_clear;
   logic [3:0]       start_span;
   logic             active_config;
   logic             apply_waiting;
@@ -116,6 +117,7 @@
     .config_address          (config_address),
     .config_data             (config_data),
     .start                   (start),
+    .status_clear            (status_clear),
     .start_span              (start_span),
     .active_config           (active_config),
     .apply_waiting           (apply_waiting),
@@ -196,6 +198,7 @@
     .ingest_valid            (ingest_valid),
     .ingest_ready            (ingest_ready),
     .start                   (start),
+    .status_clear            (status_clear),
     .start_span              (start_span),
     .active_config           (active_config),
     .apply_waiting           (apply_waiting),
diff -ru a/rtl/lane/lane_control.sv b/rtl/lane/lane_control.sv
--- a/rtl/lane/lane_control.sv
+++ b/rtl/lane/lane_control.sv
@@ -11,6 +11,7 @@
   output logic [11:0]      config_address,
   output logic [31:0]      config_data,
   output logic             start,
+  output logic             status_clear,
   output logic [3:0]       start_span,
   output logic             active_config,
   output logic             apply_waiting,
@@ -88,6 +89,7 @@
   assign span_write = config_valid && config_address == 12'h003;
   assign apply = command && config_data[0];
   assign start = command && config_data[1];
+  assign status_clear = command && config_data[2];
 
   always_ff @(posedge clk) begin
     if (span_write) begin
diff -ru a/rtl/lane/lane_ingest.sv b/rtl/lane/lane_ingest.sv
--- a/rtl/lane/lane_ingest.sv
+++ b/rtl/lane/lane_ingest.sv
@@ -13,6 +13,7 @@
   input  logic             ingest_valid,
   output logic             ingest_ready,
   input  logic             start,
+  input  logic             status_clear,
   input  logic [3:0]       start_span,
   input  logic             active_config,
   input  logic             apply_waiting,
@@ -369,11 +370,16 @@
       status_running <= 1'b0;
       status_discard <= 1'b0;
     end else begin
+      // An event in the clearing cycle keeps its bit
       if (format_mismatch) begin
         status_format_error <= 1'b1;
+      end else if (status_clear) begin
+        status_format_error <= 1'b0;
       end
       if (begin_segment && new_span && word_span != next_span) begin
         status_span_error <= 1'b1;
+      end else if (status_clear) begin
+        status_span_error <= 1'b0;
       end
       if (start) begin
         status_running <= 1'b0;
diff -ru a/rtl/top/ahb_slave.sv b/rtl/top/ahb_slave.sv
--- a/rtl/top/ahb_slave.sv
+++ b/rtl/top/ahb_slave.sv
@@ -28,6 +28,7 @@
   output logic        seed_clear,
   output logic        request_launch,
   output logic [1:0]  request_kind,
+  output logic        request_clear,
   input  logic        request_idle,
   input  logic        response_valid,
   input  logic        response_error,
@@ -85,19 +86,22 @@
   // Check a core-side access once its write data is on the bus. The check
   // waits for an idle handshake, so that after a fabric reset the core reset
   // flag has passed its synchronizer.
-  assign command_legal = (hwdata[1:0] == 2'b01) | (hwdata[1:0] == 2'b10);
+  assign command_legal = (hwdata[2:0] == 3'b001) | (hwdata[2:0] == 3'b010) | (hwdata[2:0] == 3'b100);
   assign launch_refused = core_in_reset
                         | (data_crossing & (data_kind == KIND_COMMAND) & ~command_legal)
                         | (data_crossing & (data_kind == KIND_SEED) & ~seed_complete);
 
   always_comb begin
     case (data_kind)
-      KIND_COMMAND: request_kind = hwdata[0] ? REQUEST_APPLY : REQUEST_START;
+      KIND_COMMAND: request_kind = hwdata[2] ? REQUEST_STATUS : hwdata[0] ? REQUEST_APPLY : REQUEST_START;
       KIND_SEED:    request_kind = REQUEST_SEED;
       default:      request_kind = REQUEST_STATUS;
     endcase
   end
 
+  // CLEAR crosses as a status request that also clears the sticky bits
+  assign request_clear = (data_kind == KIND_COMMAND) & hwdata[2];
+
   assign request_launch = (phase == PHASE_CORE) & request_idle & ~launch_refused & data_crossing;
   assign seed_clear = (phase == PHASE_PENDING) & response_valid & ~response_error & (data_kind == KIND_SEED);
 
diff -ru a/rtl/top/cdd_top.sv b/rtl/top/cdd_top.sv
--- a/rtl/top/cdd_top.sv
+++ b/rtl/top/cdd_top.sv
@@ -105,6 +105,9 @@
   logic [3:0]          profile_valid;
   logic [3:0]          profile_ready;
   logic [3:0]          saturated;
+  logic                status_clear;
+  logic                request_clear;
+  logic                held_clear;
 
   // Lane configuration and status
   logic [3:0]          cfg_valid;
@@ -297,7 +300,8 @@
     .profile_last            (profile_last[0]),
     .profile_valid           (profile_valid[0]),
     .profile_ready           (profile_ready[0]),
-    .saturated               (saturated[0])
+    .saturated               (saturated[0]),
+    .status_clear            (status_clear)
   );
 
   // Beam 1
@@ -402,7 +406,8 @@
     .profile_last            (profile_last[1]),
     .profile_valid           (profile_valid[1]),
     .profile_ready           (profile_ready[1]),
-    .saturated               (saturated[1])
+    .saturated               (saturated[1]),
+    .status_clear            (status_clear)
   );
 
   // Beam 2
@@ -507,7 +512,8 @@
     .profile_last            (profile_last[2]),
     .profile_valid           (profile_valid[2]),
     .profile_ready           (profile_ready[2]),
-    .saturated               (saturated[2])
+    .saturated               (saturated[2]),
+    .status_clear            (status_clear)
   );
 
   // Beam 3
@@ -612,7 +618,8 @@
     .profile_last            (profile_last[3]),
     .profile_valid           (profile_valid[3]),
     .profile_ready           (profile_ready[3]),
-    .saturated               (saturated[3])
+    .saturated               (saturated[3]),
+    .status_clear            (status_clear)
   );
 
   // verilator lint_on PINCONNECTEMPTY
@@ -657,6 +664,7 @@
     .seed_clear         (seed_clear),
     .request_launch     (request_launch),
     .request_kind       (request_kind),
+    .request_clear      (request_clear),
     .request_idle       (request_idle),
     .response_valid     (response_valid),
     .response_error     (response_error),
@@ -699,6 +707,7 @@
     .scan_en                (scan_en),
     .request_launch         (request_launch),
     .request_kind           (request_kind),
+    .request_clear          (request_clear),
     .lane_enable            (lane_enable),
     .start_span             (register_start_span),
     .channels               (channels),
@@ -718,6 +727,7 @@
     .core_in_reset          (core_in_reset),
     .action_start           (action_start),
     .held_kind              (held_kind),
+    .held_clear             (held_clear),
     .held_enable            (held_enable),
     .held_start_span        (held_start_span),
     .held_channels          (held_channels),
@@ -741,6 +751,7 @@
     .scan_en                (scan_en),
     .action_start           (action_start),
     .action_kind            (held_kind),
+    .held_clear             (held_clear),
     .held_enable            (held_enable),
     .held_start_span        (held_start_span),
     .held_channels          (held_channels),
@@ -771,7 +782,8 @@
     .set_step               (set_step),
     .start                  (fold_start),
     .start_span             (start_span),
-    .saturated              (saturated)
+    .saturated              (saturated),
+    .status_clear           (status_clear)
   );
 
 endmodule
diff -ru a/rtl/top/config_cdc.sv b/rtl/top/config_cdc.sv
--- a/rtl/top/config_cdc.sv
+++ b/rtl/top/config_cdc.sv
@@ -9,6 +9,7 @@
 
   input  logic              request_launch,
   input  logic [1:0]        request_kind,
+  input  logic              request_clear,
   input  logic [3:0]        lane_enable,
   input  logic [31:0]       start_span,
   input  logic [9:0]        channels,
@@ -29,6 +30,7 @@
 
   output logic              action_start,
   output logic [1:0]        held_kind,
+  output logic              held_clear,
   output logic [3:0]        held_enable,
   output logic [31:0]       held_start_span,
   output logic [9:0]        held_channels,
@@ -144,6 +146,14 @@
     end
   end
 
+  // Keep the clear flag out of the fabric reset, as the rest of the held
+  // request, so that a reset cannot change it while the core takes it
+  always_ff @(posedge hclk) begin
+    if (request_launch) begin
+      held_clear <= request_clear;
+    end
+  end
+
   // Core side: the request synchronizer resets to 1, so a request that was
   // already high when the core reset ended must fall before it is taken.
   cdd_sync #(.RESET_VALUE(1'b1)) u_request_sync (
diff -ru a/rtl/top/config_core.sv b/rtl/top/config_core.sv
--- a/rtl/top/config_core.sv
+++ b/rtl/top/config_core.sv
@@ -7,6 +7,7 @@
 
   input  logic              action_start,
   input  logic [1:0]        action_kind,
+  input  logic              held_clear,
   input  logic [3:0]        held_enable,
   input  logic [31:0]       held_start_span,
   input  logic [9:0]        held_channels,
@@ -39,7 +40,8 @@
   output logic [47:0]       set_step,
   output logic [3:0]        start,
   output logic [31:0]       start_span,
-  input  logic [3:0]        saturated
+  input  logic [3:0]        saturated,
+  output logic              status_clear
 );
 
   // Request kinds
@@ -63,6 +65,7 @@
   logic        data_clock;
 
   logic        request_refused;
+  logic        clear;
   logic        step_cfg;
   logic        step_fold;
   logic        step_start;
@@ -75,6 +78,9 @@
   assign request_refused = ((action_kind == REQUEST_APPLY) & ((lanes_enabled & status_apply_pending) != 4'h0))
                          | ((action_kind == REQUEST_START) & ((status_running | status_discard) != 4'h0));
 
+  // Take a CLEAR with the status request that carries it
+  assign clear = action_start & (action_kind == REQUEST_STATUS) & held_clear;
+
   // Decode the step
   always_comb begin
     step_cfg = 1'b0;
@@ -135,12 +141,20 @@
       start <= 4'h0;
       lanes_enabled <= 4'h0;
       saturated_seen <= 4'h0;
+      status_clear <= 1'b0;
     end else begin
       action_done <= 1'b0;
       cfg_valid <= 4'h0;
       set_write <= 4'h0;
       start <= 4'h0;
-      saturated_seen <= saturated_seen | saturated;
+      // Register the clear, so that it has a whole cycle to cross the die
+      status_clear <= clear;
+      saturated_seen <= status_clear ? 4'h0 : saturated_seen | saturated;
+
+      // Send CLEAR to every lane, enabled or not
+      if (status_clear) begin
+        cfg_valid <= 4'hF;
+      end
 
       if (action_start) begin
         step <= 3'd0;
@@ -168,7 +182,7 @@
   // Data registers run only while a request is in progress
   cdd_clock_gate u_data_gate (
     .clk         (clk),
-    .enable      (action_start | busy),
+    .enable      (action_start | busy | status_clear),
     .test_enable (scan_en),
     .gated_clk   (data_clock)
   );
@@ -188,8 +202,8 @@
         default:       target <= held_seed_mask;
       endcase
     end else begin
-      cfg_address <= step_address;
-      cfg_data <= step_data;
+      cfg_address <= status_clear ? LANE_COMMAND : step_address;
+      cfg_data <= status_clear ? {step_data[31:3], 3'b100} : step_data;
       set_index <= ~config_in_use;
       set_phase <= held_fold_phase[step[1:0]];
       set_step <= held_fold_frequency[step[1:0]];
diff -ru a/rtl/top/fold_engine.sv b/rtl/top/fold_engine.sv
--- a/rtl/top/fold_engine.sv
+++ b/rtl/top/fold_engine.sv
@@ -25,7 +25,8 @@
   output logic        profile_last,
   output logic        profile_valid,
   input  logic        profile_ready,
-  output logic        saturated
+  output logic        saturated,
+  input  logic        status_clear
 );
 
   localparam logic [1:0] BEAM_ID = 2'(BEAM);
@@ -393,6 +394,8 @@
       end
       if (s5_valid & (|sum_saturated)) begin
         saturated <= 1'b1;
+      end else if (status_clear) begin
+        saturated <= 1'b0;
       end
     end
   end
