ECO 1: the status word holds through a core reset, its first send after the release repeats it, and both resets together reload it.

--- a/rtl/mser.v
+++ b/rtl/mser.v
@@ -44,6 +44,7 @@
     // Resets
     wire core_rst_n;
     wire apb_rst_n;
+    wire apb_reset_seen_n;
 
     mser_reset_sync u_core_reset (
         .clk       (clk),
@@ -59,6 +60,14 @@
         .rst_n_out (apb_rst_n)
     );
 
+    // The APB reset as the core's clock sees it, for the status word
+    mser_reset_sync u_apb_reset_seen (
+        .clk       (clk),
+        .rst_n     (presetn),
+        .test_mode (test_mode),
+        .rst_n_out (apb_reset_seen_n)
+    );
+
     // Scan chains are stitched in the layout
     assign scan_out = 8'b0;
 
@@ -87,6 +96,7 @@
         .apb_pslverr              (apb_pslverr),
         .clk                      (clk),
         .rst_n                    (core_rst_n),
+        .apb_reset_seen_n         (apb_reset_seen_n),
         .cfg_valid                (cfg_valid),
         .cfg_enable               (cfg_enable),
         .cfg_delta                (cfg_delta),
--- a/rtl/mser_regs.v
+++ b/rtl/mser_regs.v
@@ -17,6 +17,7 @@
     output wire        apb_pslverr,
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        apb_reset_seen_n,
     output reg         cfg_valid,
     output reg         cfg_enable,
     output reg  [7:0]  cfg_delta,
@@ -67,6 +68,7 @@
     reg         config_acknowledge;
     reg         config_settle;
     reg         status_request;
+    reg         status_repeat;
     reg         overflow_pending;
     reg         framing_pending;
     reg         message_overflow;
@@ -301,16 +303,36 @@
     end
 
     // Status send, whenever the previous word is acknowledged. Events are
-    // gathered until the next send, so none is lost while a word is in flight.
+    // gathered until the next load, so none is lost while a word is in flight.
     wire status_send = ~(status_request ^ status_acknowledge_seen);
 
+    // The first send after a core reset repeats the held word, because the
+    // reset may have turned back its request before the APB side took it.
+    // While the APB side is in reset as well, every send loads, so the word
+    // is defined after power-on.
+    wire status_load = status_send & ~(status_repeat & apb_reset_seen_n);
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            status_repeat <= 1'b1;
+        end else begin
+            status_repeat <= 1'b0;
+        end
+    end
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             status_request <= 1'b0;
-            overflow_pending <= 1'b0;
-            framing_pending <= 1'b0;
         end else if (status_send) begin
             status_request <= ~status_request;
+        end
+    end
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            overflow_pending <= 1'b0;
+            framing_pending <= 1'b0;
+        end else if (status_load) begin
             overflow_pending <= 1'b0;
             framing_pending <= 1'b0;
         end else begin
@@ -322,7 +344,7 @@
     // Like the held configuration word, the status word keeps its value
     // through a core reset.
     always @(posedge clk) begin
-        if (status_send) begin
+        if (status_load) begin
             message_overflow <= overflow_pending | component_overflow_event;
             message_framing <= framing_pending | framing_error_event;
             message_fetch <= ~cfg_valid;
