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
@@ -27,7 +27,9 @@
   input  logic        seed_complete,
   output logic        seed_clear,
   output logic        request_launch,
+  output logic        request_load,
   output logic [1:0]  request_kind,
+  output logic        request_clear,
   input  logic        request_idle,
   input  logic        response_valid,
   input  logic        response_error,
@@ -90,15 +92,34 @@
                         | (data_crossing & (data_kind == KIND_COMMAND) & ~command_legal)
                         | (data_crossing & (data_kind == KIND_SEED) & ~seed_complete);
 
+  // Launch a CLEAR alone as a status request that also clears the sticky
+  // bits, and refuse bit 2 beside another command. Both nets are kept, so
+  // that each register differs from release 1.2 by these two terms alone.
+  (* keep *) logic clear_launch;
+  (* keep *) logic clear_refused;
+  logic            command_decided;
+
+  assign command_decided = rst_n & (phase == PHASE_CORE) & request_idle & ~core_in_reset & data_crossing
+                         & (data_kind == KIND_COMMAND);
+  assign clear_launch = command_decided & (hwdata[2:0] == 3'b100);
+  assign clear_refused = command_decided & hwdata[2] & command_legal;
+
   always_comb begin
     case (data_kind)
-      KIND_COMMAND: request_kind = hwdata[0] ? REQUEST_APPLY : REQUEST_START;
+      KIND_COMMAND: request_kind = clear_launch ? REQUEST_STATUS : hwdata[0] ? REQUEST_APPLY : REQUEST_START;
       KIND_SEED:    request_kind = REQUEST_SEED;
       default:      request_kind = REQUEST_STATUS;
     endcase
   end
 
-  assign request_launch = (phase == PHASE_CORE) & request_idle & ~launch_refused & data_crossing;
+  assign request_clear = (data_kind == KIND_COMMAND) & hwdata[2];
+
+  assign request_launch = ((phase == PHASE_CORE) & request_idle & ~launch_refused & data_crossing & ~clear_refused)
+                        | clear_launch;
+
+  // Load the holding registers at a refused command with bit 2 as well, where
+  // release 1.2 loaded them; no request is outstanding then, so nothing reads them.
+  assign request_load = request_launch | clear_refused;
   assign seed_clear = (phase == PHASE_PENDING) & response_valid & ~response_error & (data_kind == KIND_SEED);
 
   // The reset input asserts asynchronously, so the response is ready and
@@ -116,7 +137,7 @@
       case (phase)
         PHASE_CORE: begin
           if (request_idle) begin
-            if (launch_refused) begin
+            if ((launch_refused || clear_refused) && !clear_launch) begin
               phase <= PHASE_ERROR;
               error_held <= 1'b1;
             end else if (data_crossing) begin
diff -ru a/rtl/top/cdd_top.sv b/rtl/top/cdd_top.sv
--- a/rtl/top/cdd_top.sv
+++ b/rtl/top/cdd_top.sv
@@ -105,6 +105,10 @@
   logic [3:0]          profile_valid;
   logic [3:0]          profile_ready;
   logic [3:0]          saturated;
+  logic                status_clear;
+  logic                request_clear;
+  logic                request_load;
+  logic                held_clear;
 
   // Lane configuration and status
   logic [3:0]          cfg_valid;
@@ -297,7 +301,8 @@
     .profile_last            (profile_last[0]),
     .profile_valid           (profile_valid[0]),
     .profile_ready           (profile_ready[0]),
-    .saturated               (saturated[0])
+    .saturated               (saturated[0]),
+    .status_clear            (status_clear)
   );
 
   // Beam 1
@@ -402,7 +407,8 @@
     .profile_last            (profile_last[1]),
     .profile_valid           (profile_valid[1]),
     .profile_ready           (profile_ready[1]),
-    .saturated               (saturated[1])
+    .saturated               (saturated[1]),
+    .status_clear            (status_clear)
   );
 
   // Beam 2
@@ -507,7 +513,8 @@
     .profile_last            (profile_last[2]),
     .profile_valid           (profile_valid[2]),
     .profile_ready           (profile_ready[2]),
-    .saturated               (saturated[2])
+    .saturated               (saturated[2]),
+    .status_clear            (status_clear)
   );
 
   // Beam 3
@@ -612,7 +619,8 @@
     .profile_last            (profile_last[3]),
     .profile_valid           (profile_valid[3]),
     .profile_ready           (profile_ready[3]),
-    .saturated               (saturated[3])
+    .saturated               (saturated[3]),
+    .status_clear            (status_clear)
   );
 
   // verilator lint_on PINCONNECTEMPTY
@@ -656,7 +664,9 @@
     .seed_complete      (seed_complete),
     .seed_clear         (seed_clear),
     .request_launch     (request_launch),
+    .request_load       (request_load),
     .request_kind       (request_kind),
+    .request_clear      (request_clear),
     .request_idle       (request_idle),
     .response_valid     (response_valid),
     .response_error     (response_error),
@@ -698,7 +708,9 @@
     .core_rst_n             (core_rst_n),
     .scan_en                (scan_en),
     .request_launch         (request_launch),
+    .request_load           (request_load),
     .request_kind           (request_kind),
+    .request_clear          (request_clear),
     .lane_enable            (lane_enable),
     .start_span             (register_start_span),
     .channels               (channels),
@@ -718,6 +730,7 @@
     .core_in_reset          (core_in_reset),
     .action_start           (action_start),
     .held_kind              (held_kind),
+    .held_clear             (held_clear),
     .held_enable            (held_enable),
     .held_start_span        (held_start_span),
     .held_channels          (held_channels),
@@ -741,6 +754,7 @@
     .scan_en                (scan_en),
     .action_start           (action_start),
     .action_kind            (held_kind),
+    .held_clear             (held_clear),
     .held_enable            (held_enable),
     .held_start_span        (held_start_span),
     .held_channels          (held_channels),
@@ -771,7 +785,8 @@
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
@@ -8,7 +8,9 @@
   input  logic              scan_en,
 
   input  logic              request_launch,
+  input  logic              request_load,
   input  logic [1:0]        request_kind,
+  input  logic              request_clear,
   input  logic [3:0]        lane_enable,
   input  logic [31:0]       start_span,
   input  logic [9:0]        channels,
@@ -29,6 +31,7 @@
 
   output logic              action_start,
   output logic [1:0]        held_kind,
+  output logic              held_clear,
   output logic [3:0]        held_enable,
   output logic [31:0]       held_start_span,
   output logic [9:0]        held_channels,
@@ -108,7 +111,7 @@
   // Holding registers, loaded only while the handshake is idle
   cdd_clock_gate u_command_gate (
     .clk         (hclk),
-    .enable      (request_launch & ((request_kind == REQUEST_APPLY) | (request_kind == REQUEST_START))),
+    .enable      (request_load & ((request_kind == REQUEST_APPLY) | (request_kind == REQUEST_START))),
     .test_enable (scan_en),
     .gated_clk   (command_clock)
   );
@@ -127,7 +130,7 @@
 
   cdd_clock_gate u_seed_gate (
     .clk         (hclk),
-    .enable      (request_launch & (request_kind == REQUEST_SEED)),
+    .enable      (request_load & (request_kind == REQUEST_SEED)),
     .test_enable (scan_en),
     .gated_clk   (seed_clock)
   );
@@ -139,11 +142,19 @@
   end
 
   always_ff @(posedge hclk) begin
-    if (request_launch) begin
+    if (request_load) begin
       held_kind <= request_kind;
     end
   end
 
+  // Keep the clear flag out of the fabric reset, as the rest of the held
+  // request, so that a reset cannot change it while the core takes it
+  always_ff @(posedge hclk) begin
+    if (request_load) begin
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
@@ -135,12 +141,15 @@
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
 
       if (action_start) begin
         step <= 3'd0;
@@ -162,13 +171,19 @@
           action_done <= 1'b1;
         end
       end
+
+      // Send CLEAR to every lane, enabled or not. No request is in progress
+      // in the cycle after a CLEAR is taken, so this overrides nothing.
+      if (status_clear) begin
+        cfg_valid <= 4'hF;
+      end
     end
   end
 
   // Data registers run only while a request is in progress
   cdd_clock_gate u_data_gate (
     .clk         (clk),
-    .enable      (action_start | busy),
+    .enable      (action_start | busy | status_clear),
     .test_enable (scan_en),
     .gated_clk   (data_clock)
   );
@@ -195,6 +210,10 @@
       set_step <= held_fold_frequency[step[1:0]];
       start_span <= held_start_span;
     end
+    if (status_clear) begin
+      cfg_address <= LANE_COMMAND;
+      cfg_data[2:0] <= 3'b100;
+    end
   end
 
 endmodule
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
