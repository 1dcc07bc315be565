--- a/rtl/mser.v
+++ b/rtl/mser.v
@@ -74,6 +74,7 @@
     // Registers and crossings
     wire        cfg_valid;
     wire        cfg_enable;
+    wire        cfg_tie_birth;
     wire [7:0]  cfg_delta;
     wire [10:0] cfg_min_area;
     wire [10:0] cfg_max_area;
@@ -99,6 +100,7 @@
         .apb_reset_seen_n         (apb_reset_seen_n),
         .cfg_valid                (cfg_valid),
         .cfg_enable               (cfg_enable),
+        .cfg_tie_birth            (cfg_tie_birth),
         .cfg_delta                (cfg_delta),
         .cfg_min_area             (cfg_min_area),
         .cfg_max_area             (cfg_max_area),
@@ -302,6 +304,7 @@
         .clk               (clk),
         .rst_n             (core_rst_n),
         .scan_en           (scan_en),
+        .cfg_tie_birth     (cfg_tie_birth),
         .cfg_delta         (cfg_delta),
         .cfg_min_area      (cfg_min_area),
         .cfg_max_area      (cfg_max_area),
--- a/rtl/mser_flood.v
+++ b/rtl/mser_flood.v
@@ -5,13 +5,13 @@
 // in the record memory around one survivor register. The schedule follows the
 // reference model cycle by cycle, including every stall.
 module mser_flood #(
-    parameter TIE_BIRTH  = 0,
     parameter PATH_DEPTH = 9
 ) (
     input  wire         clk,
     input  wire         rst_n,
     input  wire         scan_en,
 
+    input  wire         cfg_tie_birth,
     input  wire [7:0]   cfg_delta,
     input  wire [10:0]  cfg_min_area,
     input  wire [10:0]  cfg_max_area,
@@ -76,6 +76,7 @@
 
     reg  [1:0]   state;
     reg          polarity;
+    reg          tie_birth;
     reg  [7:0]   delta;
     reg  [10:0]  min_area;
     reg  [10:0]  max_area;
@@ -241,6 +242,7 @@
 
     always @(posedge clk) begin
         if (tile_start) begin
+            tie_birth <= cfg_tie_birth;
             delta <= cfg_delta;
             min_area <= cfg_min_area;
             max_area <= cfg_max_area;
@@ -926,10 +928,11 @@
     wire [7:0]  start_next  = first ? start_effective : touch_start;
     wire [7:0]  prev_next   = first ? ((touch_area > 11'd255) ? 8'd255 : touch_area[7:0]) : touch_prev;
 
-    // Union: larger area wins, a tie goes to the lower root pixel
+    // Union: larger area wins. A tie goes to the lower birth level when
+    // tie_birth is set and the levels differ, otherwise to the lower root pixel.
     wire        area_greater = record_area > survivor_area;
     wire        area_equal   = record_area == survivor_area;
-    wire        birth_decides = (TIE_BIRTH != 0) && (record_birth != survivor_birth);
+    wire        birth_decides = tie_birth && (record_birth != survivor_birth);
     wire        tie_win      = birth_decides ? (record_birth < survivor_birth) : (challenger_root < survivor_root);
     wire        wins         = area_greater || (area_equal && tie_win);
     assign      replace      = taking || (merging && wins);
--- a/rtl/mser_regs.v
+++ b/rtl/mser_regs.v
@@ -21,6 +21,7 @@
     input  wire        apb_reset_seen_n,
     output reg         cfg_valid,
     output reg         cfg_enable,
+    output reg         cfg_tie_birth,
     output reg  [7:0]  cfg_delta,
     output reg  [10:0] cfg_min_area,
     output reg  [10:0] cfg_max_area,
@@ -31,7 +32,7 @@
     input  wire [15:0] region_count
 );
 
-    localparam [31:0] VERSION = 32'h4D53_0001;
+    localparam [31:0] VERSION = 32'h4D53_0002;
 
     localparam [7:0]  DEFAULT_DELTA         = 8'd5;
     localparam [10:0] DEFAULT_MIN_AREA      = 11'h010;
@@ -41,6 +42,7 @@
     // APB side
     reg  [1:0]  apb_awake;
     reg         ctrl_enable;
+    reg         ctrl_tie_birth;
     reg  [7:0]  delta;
     reg  [10:0] min_area;
     reg  [10:0] max_area;
@@ -48,6 +50,7 @@
     reg         config_request;
     reg         config_dirty;
     reg         hold_enable;
+    reg         hold_tie_birth;
     reg  [7:0]  hold_delta;
     reg  [10:0] hold_min_area;
     reg  [10:0] hold_max_area;
@@ -153,6 +156,7 @@
     always @(posedge pclk or negedge presetn) begin
         if (!presetn) begin
             ctrl_enable <= 1'b1;
+            ctrl_tie_birth <= 1'b0;
             delta <= DEFAULT_DELTA;
             min_area <= DEFAULT_MIN_AREA;
             max_area <= DEFAULT_MAX_AREA;
@@ -160,6 +164,7 @@
         end else if (config_write) begin
             if (select_ctrl) begin
                 ctrl_enable <= apb_pwdata[0];
+                ctrl_tie_birth <= apb_pwdata[1];
             end
             if (select_delta) begin
                 delta <= apb_pwdata[7:0];
@@ -199,6 +204,7 @@
     always @(posedge pclk) begin
         if (config_send) begin
             hold_enable <= ctrl_enable;
+            hold_tie_birth <= ctrl_tie_birth;
             hold_delta <= delta;
             hold_min_area <= min_area;
             hold_max_area <= max_area;
@@ -256,7 +262,7 @@
     // Read data
     always @* begin
         case (apb_paddr)
-            12'h000: apb_prdata = {31'd0, ctrl_enable};
+            12'h000: apb_prdata = {30'd0, ctrl_tie_birth, ctrl_enable};
             12'h004: apb_prdata = {24'd0, delta};
             12'h008: apb_prdata = {21'd0, min_area};
             12'h00C: apb_prdata = {21'd0, max_area};
@@ -291,12 +297,14 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             cfg_enable <= 1'b1;
+            cfg_tie_birth <= 1'b0;
             cfg_delta <= DEFAULT_DELTA;
             cfg_min_area <= DEFAULT_MIN_AREA;
             cfg_max_area <= DEFAULT_MAX_AREA;
             cfg_max_variation <= DEFAULT_MAX_VARIATION;
         end else if (config_copy) begin
             cfg_enable <= hold_enable;
+            cfg_tie_birth <= hold_tie_birth;
             cfg_delta <= hold_delta;
             cfg_min_area <= hold_min_area;
             cfg_max_area <= hold_max_area;
