Revision B testbench: CTRL bit 1 from step bit 144, VERSION 0x4D530002, read-back in the revb_ runs.

--- a/tb/mser_tb.v
+++ b/tb/mser_tb.v
@@ -5,6 +5,7 @@
 
   localparam MAX_TILES = 64;
   localparam MAX_EXPECT = 4096;
+  localparam STEP_BITS = 145;
   localparam PCLK_HALF_NS = 20.0;
   localparam MIN_CORE_RESET_CYCLES = 20;
   localparam MIN_APB_RESET_CYCLES = 1;
@@ -31,7 +32,7 @@
   localparam [11:0] ADDR_TILE_COUNT = 12'h018;
   localparam [11:0] ADDR_REGION_COUNT = 12'h01C;
   localparam [11:0] ADDR_VERSION = 12'h020;
-  localparam [31:0] VERSION = 32'h4D53_0001;
+  localparam [31:0] VERSION_BASE = 32'h4D53_0000;
 
   // Step events and write modes, as the generator numbers them
   localparam EVENT_NONE = 0;
@@ -107,7 +108,7 @@
 
   // Vectors
   reg [31:0] tile_mem [0:MAX_TILES*256-1];
-  reg [143:0] step_mem [0:MAX_TILES-1];
+  reg [STEP_BITS-1:0] step_mem [0:MAX_TILES-1];
   reg [67:0] expect_mem [0:MAX_EXPECT-1];
   integer first_beat [0:MAX_TILES];
   integer trailer_cycle [0:MAX_TILES-1];
@@ -117,6 +118,10 @@
 
   // Run settings
   string test_name;
+  integer revision;
+  reg [31:0] version;
+  reg [31:0] ctrl_bits;
+  reg readback;
   real period_ns;
   integer pclk_phase_ps;
   integer seed;
@@ -278,13 +283,17 @@
     step_length = {24'd0, step_mem[step][143:136]};
   endfunction
 
+  function step_tie_birth(input integer step);
+    step_tie_birth = step_mem[step][144];
+  endfunction
+
   function integer apb_reset_length(input integer step);
     apb_reset_length = step_length(step) < MIN_APB_RESET_CYCLES ? MIN_APB_RESET_CYCLES : step_length(step);
   endfunction
 
   function [31:0] register_value(input integer step, input integer register);
     case (register)
-      0: register_value = {31'd0, step_enable(step)};
+      0: register_value = {30'd0, step_tie_birth(step), step_enable(step)};
       1: register_value = {24'd0, step_delta(step)};
       2: register_value = {21'd0, step_min_area(step)};
       3: register_value = {21'd0, step_max_area(step)};
@@ -520,7 +529,7 @@
       apb_check(ADDR_MIN_AREA, 32'h10);
       apb_check(ADDR_MAX_AREA, 32'h200);
       apb_check(ADDR_MAX_VARIATION, 32'h40);
-      apb_check(ADDR_VERSION, VERSION);
+      apb_check(ADDR_VERSION, version);
     end
   endtask
 
@@ -542,6 +551,11 @@
             for (register = 0; register < 5; register = register + 1)
               if (write_mask[register])
                 apb_write(12'h004 * register[11:0], register_value(apb_job_step, register), 1'b1);
+            // revision B runs read back what they wrote
+            if (readback)
+              for (register = 0; register < 5; register = register + 1)
+                if (write_mask[register])
+                  apb_check(12'h004 * register[11:0], register_value(apb_job_step, register));
           end
           JOB_CTRL: begin
             apb_write(ADDR_CTRL, apb_job_value, 1'b1);
@@ -550,7 +564,7 @@
             // The write completes before the change reaches the loader, up to
             // 0.3 us later (Configuration crossing, in the clocking
             // description), so we wait before a pixel beat is offered.
-            apb_write(ADDR_CTRL, 32'd0, 1'b1);
+            apb_write(ADDR_CTRL, {30'd0, step_tie_birth(apb_job_step), 1'b0}, 1'b1);
             #(CONFIG_SETTLE_NS);
           end
           JOB_STATUS: begin
@@ -589,7 +603,7 @@
           JOB_RESERVED_BITS: begin
             for (register = 0; register < 5; register = register + 1)
               apb_write(12'h004 * register[11:0], 32'hFFFF_FFFF, 1'b1);
-            apb_check(ADDR_CTRL, 32'h1);
+            apb_check(ADDR_CTRL, ctrl_bits);
             apb_check(ADDR_DELTA, 32'hFF);
             apb_check(ADDR_MIN_AREA, 32'h7FF);
             apb_check(ADDR_MAX_AREA, 32'h7FF);
@@ -716,7 +730,7 @@
           hold = 1 << 30;
         end
       end
-      post_job(JOB_CTRL, index, 1);
+      post_job(JOB_CTRL, index, {30'd0, step_tie_birth(index), 1'b1});
       wait_apb_idle;
     end
   endtask
@@ -1418,16 +1432,24 @@
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
 
+    // Register map: revision 1 is the base, 2 adds CTRL bit 1 (tie to the older birth level)
+    revision = 2;
+    if (!$value$plusargs("revision=%d", revision))
+      revision = 2;
+    version = VERSION_BASE | revision;
+    ctrl_bits = revision >= 2 ? 32'h3 : 32'h1;
+    readback = test_name.len() > 5 && test_name.substr(0, 4) == "revb_";
+
     // Vectors
     for (count = 0; count < MAX_TILES; count = count + 1)
-      step_mem[count] = {144{1'b1}};
+      step_mem[count] = {STEP_BITS{1'b1}};
     for (count = 0; count < MAX_EXPECT; count = count + 1)
       expect_mem[count] = {68{1'b1}};
     $readmemh($sformatf("tests/cases/%s_tiles.hex", test_name), tile_mem);
     $readmemh($sformatf("tests/cases/%s_cfg.hex", test_name), step_mem);
     $readmemh($sformatf("tests/cases/%s_expect.hex", test_name), expect_mem);
     step_count = 0;
-    while (step_count < MAX_TILES && step_mem[step_count] != {144{1'b1}})
+    while (step_count < MAX_TILES && step_mem[step_count] != {STEP_BITS{1'b1}})
       step_count = step_count + 1;
     expect_count = 0;
     while (expect_count < MAX_EXPECT && !expect_mem[expect_count][67])
@@ -1444,8 +1466,8 @@
       $display("BENCH FAIL vectors");
       $finish;
     end
-    $display("run %s: %0d tiles, %0d expected beats, clk %0.3f ns, pclk phase %0d ps, seed %0d",
-             test_name, step_count, expect_count, period_ns, pclk_phase_ps, seed);
+    $display("run %s: %0d tiles, %0d expected beats, clk %0.3f ns, pclk phase %0d ps, seed %0d, revision %0d",
+             test_name, step_count, expect_count, period_ns, pclk_phase_ps, seed, revision);
 
     // Power-on reset
     repeat (6) @(posedge pclk);
