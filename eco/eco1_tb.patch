ECO 1 testbench: the reset sweep, resets of each domain and both in each cycle of a status and a configuration transfer, checked at the ports, and a monitor of the transfer cycles that it hits.

--- a/tb/mser_tb.v
+++ b/tb/mser_tb.v
@@ -139,6 +139,19 @@
   reg [31:0] gap_state;
   reg [31:0] event_state;
 
+  // Reset sweep state
+  reg sweep;
+  reg then_sweep;
+  string then_name;
+  reg region_second;
+  integer sweep_tiles;
+  integer sweep_regions;
+  integer tile_regions;
+  integer expected_regions;
+  realtime beat_time;
+  realtime ready_deadline;
+  string case_error;
+
   function [31:0] next_random(input [31:0] state);
     reg [31:0] value;
     begin
@@ -151,6 +164,8 @@
   task report(input string text);
     begin
       errors = errors + 1;
+      if (case_error == "")
+        case_error = text;
       if (errors <= ERRORS_SHOWN)
         $display("ERROR at %0t ns, cycle %0d: %s", $time, cycle, text);
     end
@@ -346,7 +361,9 @@
         report($sformatf("descriptor beat changed before it was taken: %h to %h", held_data, desc_tdata));
       if (desc_tvalid && desc_tready) begin
         idle_cycles = 0;
-        if (expect_index >= expect_count) begin
+        if (sweep) begin
+          sweep_descriptor;
+        end else if (expect_index >= expect_count) begin
           report($sformatf("extra beat %h last %0d after all %0d expected beats", desc_tdata, desc_tlast,
                            expect_count));
         end else begin
@@ -752,6 +769,603 @@
     end
   endtask
 
+  // Reset sweep
+  // The bench may not look inside the design, so resets are placed from the
+  // ports. A configuration request toggles one pclk cycle after its write.
+  // The status handshake never rests, and the pclk edge at which a new
+  // TILE_COUNT arrives dates its copies until the next reset.
+  localparam SWEEP_CORE = 0;
+  localparam SWEEP_APB = 1;
+  localparam SWEEP_BOTH = 2;
+  localparam CORE_RESET_NS = 240.0;
+  localparam EDGE_MARGIN_NS = 1.5;
+  localparam SWEEP_POLL_NS = 1500.0;
+  localparam SWEEP_CYCLES = 900000;
+  localparam [31:0] STATUS_OVERFLOW = 32'h1;
+  localparam [31:0] STATUS_FRAMING = 32'h2;
+  localparam STATUS_CYCLES = 12;
+  localparam CONFIG_CYCLES = 10;
+  localparam ROUND_TRIP_NS = 160.0;
+  localparam MODEL_MARGIN_NS = 1.0;
+
+  // Counts reach the APB side within about 0.5 us, also after a core reset
+  localparam COUNT_DELAY_NS = 600.0;
+
+  // Histogram clear (256 cycles) and the configuration fetch, from the release
+  localparam FIRST_BEAT_NS = 6000.0;
+
+  // A framing word is loaded by the end of the round trip in flight when the
+  // event is detected: at most five pclk periods to the copy (Minimum reset
+  // lengths, in the clocking description), four clk cycles back to the core,
+  // and a few clk cycles to detect the beat.
+  localparam SEND_BOUND_NS = 300.0;
+
+  reg [31:0] shadow [0:4];
+  integer sweep_failures [0:5];
+  integer sweep_cases [0:5];
+  realtime reset_time;
+  realtime core_release;
+  realtime apb_release;
+  realtime anchor_time;
+  realtime copy_edge;
+  integer ready_edge;
+
+  // Descriptor beats, counted the way the core counts them
+  task sweep_descriptor;
+    begin
+      if (region_second) begin
+        region_second = 1'b0;
+      end else if (desc_tlast) begin
+        if (desc_tdata[63:60] != 4'hF || desc_tdata[59:44] != sweep_tiles[15:0] ||
+            desc_tdata[43:32] != tile_regions[11:0] || desc_tdata[31])
+          report($sformatf("trailer %h, expected tile %0d, %0d regions, no overflow", desc_tdata, sweep_tiles,
+                           tile_regions));
+        if (tile_regions != expected_regions)
+          report($sformatf("tile %0d has %0d regions, expected %0d with DELTA %0d, MIN_AREA %0d, MAX_AREA %0d, MAX_VARIATION %0d",
+                           sweep_tiles, tile_regions, expected_regions, shadow[1], shadow[2], shadow[3], shadow[4]));
+        sweep_tiles = sweep_tiles + 1;
+        tile_regions = 0;
+        trailer_index = trailer_index + 1;
+      end else if (desc_tdata[63:60] == 4'h1) begin
+        tile_regions = tile_regions + 1;
+        sweep_regions = sweep_regions + 1;
+        region_second = 1'b1;
+      end else begin
+        report($sformatf("beat %h is neither a region nor a trailer", desc_tdata));
+      end
+    end
+  endtask
+
+  // Probe tile: four dark features on a background of 200, each reported or
+  // not according to one or two configuration fields
+  function [7:0] probe_pixel(input integer index);
+    integer row;
+    integer column;
+    begin
+      row = index / 32;
+      column = index % 32;
+      probe_pixel = 8'd200;
+      if (row >= 1 && row <= 4 && column >= 1 && column <= 5)
+        probe_pixel = 8'd40;
+      if (row <= 6 && column >= 7 && column <= 14)
+        probe_pixel = (row >= 1 && row <= 5 && column >= 8 && column <= 13) ? 8'd80 : 8'd86;
+      if (row >= 1 && row <= 7 && column >= 17 && column <= 24)
+        probe_pixel = row == 7 ? 8'd109 : row == 6 ? 8'd107 : 8'd100;
+      if (row >= 10 && row <= 27 && column >= 2 && column <= 17)
+        probe_pixel = 8'd60;
+    end
+  endfunction
+
+  // Stability rule of doc/plan.rst for one plateau; a first plateau has no previous level (-1)
+  function integer plateau_region(input integer level, input integer next_level, input integer area,
+                                  input integer previous_level, input integer previous_area);
+    integer delta;
+    integer length;
+    integer growth;
+    reg known;
+    begin
+      delta = shadow[1];
+      length = next_level - level;
+      growth = 0;
+      known = 1'b1;
+      if (length < delta) begin
+        growth = area - previous_area;
+        known = previous_level >= 0 &&
+                length + (level - previous_level > 7 ? 7 : level - previous_level) > delta;
+      end
+      plateau_region = (known && shadow[2] <= area && area <= shadow[3] &&
+                        256 * growth <= shadow[4] * area) ? 1 : 0;
+    end
+  endfunction
+
+  // Plateaus of each feature end at 200, where the background joins
+  function integer probe_regions(input integer unused);
+    begin
+      probe_regions = plateau_region(40, 200, 20, -1, 0) +
+                      plateau_region(80, 86, 30, -1, 0) + plateau_region(86, 200, 56, 80, 30) +
+                      plateau_region(100, 107, 40, -1, 0) + plateau_region(107, 109, 48, 100, 40) +
+                      plateau_region(109, 200, 56, 107, 48) +
+                      plateau_region(60, 200, 288, -1, 0);
+    end
+  endfunction
+
+  task probe_beat(input integer position, input last);
+    integer lane;
+    begin
+      for (lane = 0; lane < 4; lane = lane + 1)
+        pix_tdata[8 * lane +: 8] = probe_pixel(4 * position + lane);
+      pix_tlast = last;
+      pix_tvalid = 1'b1;
+      pix_target = pix_taken + 1;
+      finish_beat;
+      beat_time = $realtime - period_ns / 2.0;
+    end
+  endtask
+
+  // Beats from first to 255, then the trailer and the counts
+  task probe_tile(input integer first);
+    integer position;
+    integer target;
+    realtime trailer_time;
+    begin
+      expected_regions = probe_regions(0);
+      target = trailer_index + 1;
+      for (position = first; position < 256; position = position + 1) begin
+        gap_state = next_random(gap_state);
+        if (gap_state[7:0] < 8'd24)
+          wait_cycles(1 + {30'd0, gap_state[9:8]});
+        probe_beat(position, position == 255);
+        if (position == first && beat_time > ready_deadline)
+          report($sformatf("first beat taken %0.0f ns after the core reset, expected within %0.0f ns",
+                           beat_time - core_release, FIRST_BEAT_NS));
+      end
+      ready_deadline = 1.0e12;
+      wait_trailers(target);
+      trailer_time = $realtime;
+
+      // The read data is a multiplexer on apb_paddr (Registers and transfers,
+      // in the clocking description), so with the address held each pclk edge
+      // shows the count, and the edge before the first new value copied it.
+      apb_paddr = ADDR_TILE_COUNT;
+      @(negedge pclk);
+      @(negedge pclk);
+      while (seen_prdata != sweep_tiles && $realtime < trailer_time + COUNT_DELAY_NS)
+        @(negedge pclk);
+      copy_edge = $realtime - 3.0 * PCLK_HALF_NS;
+
+      if ($realtime < trailer_time + COUNT_DELAY_NS)
+        #(trailer_time + COUNT_DELAY_NS - $realtime);
+      @(negedge pclk);
+      apb_check(ADDR_TILE_COUNT, sweep_tiles);
+      apb_check(ADDR_REGION_COUNT, sweep_regions);
+    end
+  endtask
+
+  // Values on both sides of the probe tile's thresholds
+  function [31:0] random_value(input integer register, input [31:0] draw);
+    case (register)
+      1: random_value = draw[2:0] == 0 ? 3 : draw[2:0] < 3 ? 5 : draw[2:0] == 3 ? 6 : draw[2:0] == 4 ? 7 : 8;
+      2: random_value = draw[2:0] < 3 ? 16 : draw[2:0] == 3 ? 20 : draw[2:0] == 4 ? 21 : draw[2:0] == 5 ? 24 : 57;
+      3: random_value = draw[2:0] < 3 ? 512 : draw[2:0] == 3 ? 56 : draw[2:0] == 4 ? 255 : draw[2:0] == 5 ? 287 : 288;
+      default: random_value = draw[2:0] < 3 ? 64 : draw[2:0] == 3 ? 32 : draw[2:0] == 4 ? 42 : draw[2:0] == 5 ? 43 : 255;
+    endcase
+  endfunction
+
+  task shadow_defaults;
+    begin
+      shadow[0] = 32'h1;
+      shadow[1] = 32'h5;
+      shadow[2] = 32'h10;
+      shadow[3] = 32'h200;
+      shadow[4] = 32'h40;
+    end
+  endtask
+
+  // Reset edges keep 1.5 ns from every edge of both clocks
+  function clear_of_edges(input realtime moment);
+    realtime clk_offset;
+    realtime pclk_offset;
+    begin
+      clk_offset = moment - $floor(moment / (period_ns / 2.0)) * (period_ns / 2.0);
+      pclk_offset = moment - pclk_phase_ps / 1000.0;
+      pclk_offset = pclk_offset - $floor(pclk_offset / PCLK_HALF_NS) * PCLK_HALF_NS;
+      clear_of_edges = clk_offset >= EDGE_MARGIN_NS && clk_offset <= period_ns / 2.0 - EDGE_MARGIN_NS &&
+                       pclk_offset >= EDGE_MARGIN_NS && pclk_offset <= PCLK_HALF_NS - EDGE_MARGIN_NS;
+    end
+  endfunction
+
+  function realtime clear_time(input realtime moment);
+    begin
+      clear_time = moment;
+      while (!clear_of_edges(clear_time))
+        clear_time = clear_time + 0.5;
+    end
+  endfunction
+
+  // The nth clk rising edge after a moment off the clk edges
+  function realtime clk_rise_after(input realtime moment, input integer edge_index);
+    begin
+      clk_rise_after = ($floor((moment - period_ns / 2.0) / period_ns) + edge_index) * period_ns + period_ns / 2.0;
+    end
+  endfunction
+
+  function realtime pclk_rise_after(input realtime moment);
+    realtime first_rise;
+    begin
+      first_rise = pclk_phase_ps / 1000.0 + PCLK_HALF_NS;
+      pclk_rise_after = first_rise + ($floor((moment - first_rise) / (2.0 * PCLK_HALF_NS)) + 1.0) * 2.0 * PCLK_HALF_NS;
+    end
+  endfunction
+
+  function realtime clk_distance(input realtime moment);
+    realtime offset;
+    begin
+      offset = moment - period_ns / 2.0 - $floor((moment - period_ns / 2.0) / period_ns) * period_ns;
+      clk_distance = offset < period_ns - offset ? offset : period_ns - offset;
+    end
+  endfunction
+
+  // A random moment in the clk cycle from start, clear of clock edges
+  function realtime reset_in_cycle(input realtime start, input [31:0] draw);
+    begin
+      reset_in_cycle = clear_time(start + EDGE_MARGIN_NS + (draw % 1000) * (period_ns - 2.0 * EDGE_MARGIN_NS) / 1000.0);
+      if (reset_in_cycle > start + period_ns - EDGE_MARGIN_NS)
+        reset_in_cycle = clear_time(start + EDGE_MARGIN_NS);
+    end
+  endfunction
+
+  // Status crossing, in the clocking description: the APB side copies a word
+  // every fourth pclk cycle, and the core sends the next one on the third clk
+  // edge after the copy. Cycle 0 follows that edge, and the transfer is busy
+  // until the cycle before the following send. Transfers next to a copy that
+  // is close to a clk edge are passed over.
+  function realtime status_cycle_start(input realtime copy, input realtime earliest, input integer cycle,
+                                       input integer skip);
+    realtime send;
+    realtime next_send;
+    integer passed;
+    reg found;
+    begin
+      passed = 0;
+      found = 1'b0;
+      while (!found) begin
+        send = clk_rise_after(copy, 3);
+        next_send = clk_rise_after(copy + ROUND_TRIP_NS, 3);
+        if (send + (cycle + 1) * period_ns > earliest && cycle <= $rtoi((next_send - send) / period_ns + 0.5) - 2 &&
+            clk_distance(copy) > MODEL_MARGIN_NS && clk_distance(copy + ROUND_TRIP_NS) > MODEL_MARGIN_NS) begin
+          found = passed == skip;
+          passed = passed + 1;
+        end
+        copy = copy + ROUND_TRIP_NS;
+      end
+      status_cycle_start = send + (cycle + 1) * period_ns;
+    end
+  endfunction
+
+  // Configuration crossing: the core copies on the fourth clk edge after the
+  // request toggle, and the APB side sees the acknowledge on the second pclk
+  // edge after that. The last cycle that a clk edge sees busy, or -1 next to
+  // a close pair of edges.
+  function integer config_last_cycle(input realtime toggle);
+    realtime first_edge;
+    realtime copy;
+    realtime seen;
+    begin
+      first_edge = clk_rise_after(toggle, 1);
+      copy = first_edge + 3.0 * period_ns;
+      seen = pclk_rise_after(copy) + 2.0 * PCLK_HALF_NS;
+      if (first_edge - toggle < MODEL_MARGIN_NS || pclk_rise_after(copy) - copy < MODEL_MARGIN_NS ||
+          clk_distance(seen) < MODEL_MARGIN_NS)
+        config_last_cycle = -1;
+      else
+        config_last_cycle = $rtoi($floor((seen - first_edge) / period_ns));
+    end
+  endfunction
+
+  // pready low in reset; after it, the first pclk edge that samples it high.
+  // Waiting on an edge of presetn in the step that drives it hid that edge
+  // from the design in Verilator, so the release is found by its time.
+  task watch_pready;
+    reg ready;
+    begin
+      ready_edge = 0;
+      ready = 1'b0;
+      while (!ready && ready_edge < 12) begin
+        @(posedge pclk);
+        if ($realtime > apb_release)
+          ready_edge = ready_edge + 1;
+        #(PCLK_HALF_NS - 1.0);
+        if ($realtime < apb_release && apb_pready !== 1'b0)
+          report("apb_pready is high during the APB reset");
+        ready = $realtime > apb_release && apb_pready === 1'b1;
+      end
+      ready_edge = ready_edge + 1;
+    end
+  endtask
+
+  task apb_read(input [11:0] address);
+    begin
+      apb_transfer(1'b0, address, 32'd0);
+      if (read_error)
+        report($sformatf("pslverr on a read of %h", address));
+      if (waits != 0 && apb_age > APB_RESET_WAIT_CYCLES)
+        report($sformatf("read of %h took %0d wait states", address, waits));
+    end
+  endtask
+
+  // Counts after the reset, read back to back
+  task poll_after_reset(input integer kind, input status_case, input integer tiles, input integer regions);
+    reg tiles_cleared;
+    reg regions_cleared;
+    reg tiles_arrived;
+    reg regions_arrived;
+    reg framing_seen;
+    realtime release_time;
+    begin
+      release_time = kind == SWEEP_APB ? apb_release : core_release;
+      tiles_cleared = tiles == 0;
+      regions_cleared = regions == 0;
+      tiles_arrived = 1'b0;
+      regions_arrived = 1'b0;
+      framing_seen = 1'b0;
+      @(negedge pclk);
+      while ($realtime < release_time + SWEEP_POLL_NS) begin
+        apb_read(ADDR_STATUS);
+        if (read_data & ~STATUS_FRAMING)
+          report($sformatf("STATUS reads %h, and no tile overflowed", read_data));
+        if (read_data & STATUS_FRAMING) begin
+          if (!status_case)
+            report($sformatf("STATUS reads %h with no framing error", read_data));
+          else if (kind == SWEEP_BOTH)
+            report($sformatf("STATUS reads %h after both resets", read_data));
+          framing_seen = 1'b1;
+        end else if (framing_seen) begin
+          report($sformatf("STATUS framing bit cleared without a write, reads %h", read_data));
+        end
+
+        apb_read(ADDR_TILE_COUNT);
+        if (kind == SWEEP_CORE) begin
+          if (read_data == 0)
+            tiles_cleared = 1'b1;
+          else if (tiles_cleared || read_data != tiles)
+            report($sformatf("TILE_COUNT reads %0d, expected %0s%0d until the first word after the core reset",
+                             read_data, tiles_cleared ? "0 after " : "", tiles));
+          if (!tiles_cleared && $realtime > core_release + COUNT_DELAY_NS)
+            report($sformatf("TILE_COUNT reads %0d %0.0f ns after the core reset", read_data,
+                             $realtime - core_release));
+        end else if (kind == SWEEP_APB) begin
+          if (read_data == tiles)
+            tiles_arrived = 1'b1;
+          else if (read_data != 0 || tiles_arrived)
+            report($sformatf("TILE_COUNT reads %0d, expected %0s%0d", read_data, tiles_arrived ? "" : "0 or ", tiles));
+          if (read_data != tiles && $realtime > apb_release + COUNT_DELAY_NS)
+            report($sformatf("TILE_COUNT reads %0d %0.0f ns after the APB reset, expected %0d", read_data,
+                             $realtime - apb_release, tiles));
+        end else if (read_data != 0) begin
+          report($sformatf("TILE_COUNT reads %0d after both resets", read_data));
+        end
+
+        apb_read(ADDR_REGION_COUNT);
+        if (kind == SWEEP_CORE) begin
+          if (read_data == 0)
+            regions_cleared = 1'b1;
+          else if (regions_cleared || read_data != regions)
+            report($sformatf("REGION_COUNT reads %0d, expected %0s%0d until the first word after the core reset",
+                             read_data, regions_cleared ? "0 after " : "", regions));
+          if (!regions_cleared && $realtime > core_release + COUNT_DELAY_NS)
+            report($sformatf("REGION_COUNT reads %0d %0.0f ns after the core reset", read_data,
+                             $realtime - core_release));
+        end else if (kind == SWEEP_APB) begin
+          if (read_data == regions)
+            regions_arrived = 1'b1;
+          else if (read_data != 0 || regions_arrived)
+            report($sformatf("REGION_COUNT reads %0d, expected %0s%0d", read_data, regions_arrived ? "" : "0 or ",
+                             regions));
+          if (read_data != regions && $realtime > apb_release + COUNT_DELAY_NS)
+            report($sformatf("REGION_COUNT reads %0d %0.0f ns after the APB reset, expected %0d", read_data,
+                             $realtime - apb_release, regions));
+        end else if (read_data != 0) begin
+          report($sformatf("REGION_COUNT reads %0d after both resets", read_data));
+        end
+      end
+
+      // Words that must have reached STATUS
+      if (status_case && !framing_seen && kind == SWEEP_CORE && reset_time - anchor_time >= SEND_BOUND_NS)
+        report($sformatf("STATUS framing bit clear, core reset %0.2f ns after the framing beat", reset_time - anchor_time));
+    end
+  endtask
+
+  task sweep_case(input integer kind, input status_case, input integer index);
+    integer register;
+    integer tiles;
+    integer regions;
+    integer first_errors;
+    integer family;
+    integer cycle;
+    integer slot;
+    reg [31:0] value;
+    realtime cycle_start;
+    begin
+      first_errors = errors;
+      case_error = "";
+      family = 2 * kind + (status_case ? 0 : 1);
+
+      // Random earlier traffic
+      for (register = 1; register < 5; register = register + 1) begin
+        event_state = next_random(event_state);
+        if (event_state[1:0] == 2'd0) begin
+          shadow[register] = random_value(register, event_state[10:8]);
+          apb_write(12'h004 * register[11:0], shadow[register], 1'b1);
+        end
+      end
+      apb_write(ADDR_STATUS, STATUS_FRAMING | STATUS_OVERFLOW, 1'b0);
+      apb_check(ADDR_STATUS, 32'd0);
+      event_state = next_random(event_state);
+      wait_cycles(1 + event_state[4:0]);
+      tiles = sweep_tiles;
+      regions = sweep_regions;
+
+      // Anchor, and the start of the clk cycle to reset in
+      if (status_case) begin
+        cycle = index % STATUS_CYCLES;
+        @(negedge clk);
+        probe_beat(0, 1'b1);
+        anchor_time = beat_time;
+        event_state = next_random(event_state);
+        cycle_start = status_cycle_start(copy_edge, $realtime + period_ns, cycle, event_state[0]);
+      end else begin
+        cycle = index % CONFIG_CYCLES;
+        event_state = next_random(event_state);
+        register = 1 + event_state[1:0];
+        value = random_value(register, event_state[10:8]);
+        value = value == shadow[register] ? random_value(register, event_state[10:8] + 3'd3) : value;
+        shadow[register] = value;
+
+        // A write from this negedge toggles the request two and a half pclk cycles later
+        @(negedge pclk);
+        for (slot = 0; slot < 16 && config_last_cycle($realtime + 5.0 * PCLK_HALF_NS) < cycle; slot = slot + 1)
+          @(negedge pclk);
+        apb_write(12'h004 * register[11:0], value, 1'b1);
+        anchor_time = $realtime - PCLK_HALF_NS;
+
+        // Cycle 0 starts at the first clk edge after the toggle
+        cycle_start = clk_rise_after(anchor_time + 2.0 * PCLK_HALF_NS, 1) + cycle * period_ns;
+      end
+
+      // Reset, assertion and release both clear of clock edges
+      event_state = next_random(event_state);
+      reset_time = reset_in_cycle(cycle_start, event_state);
+      #(reset_time - $realtime);
+      if (kind != SWEEP_APB) begin
+        rst_n = 1'b0;
+        pix_tvalid = 1'b0;
+        sweep_tiles = 0;
+        sweep_regions = 0;
+        tile_regions = 0;
+        region_second = 1'b0;
+      end
+      if (kind != SWEEP_CORE) begin
+        presetn = 1'b0;
+        shadow_defaults;
+      end
+      core_release = clear_time(reset_time + CORE_RESET_NS);
+      event_state = next_random(event_state);
+      apb_release = clear_time(reset_time + (1 + event_state % (kind == SWEEP_BOTH ? 8 : 6)) * 2.0 * PCLK_HALF_NS);
+      fork
+        if (kind != SWEEP_APB) begin
+          #(core_release - $realtime);
+          rst_n = 1'b1;
+          ready_deadline = core_release + FIRST_BEAT_NS;
+        end
+        if (kind != SWEEP_CORE) begin
+          watch_pready;
+        end
+        if (kind != SWEEP_CORE) begin
+          #(apb_release - $realtime);
+          presetn = 1'b1;
+        end
+        begin
+          // Access in the first pclk cycle after the reset of its side
+          #((kind == SWEEP_CORE ? core_release : apb_release) - $realtime);
+          @(negedge pclk);
+          if (kind == SWEEP_CORE) begin
+            apb_read(ADDR_TILE_COUNT);
+            if (read_data != tiles)
+              report($sformatf("TILE_COUNT reads %0d in the first pclk cycle after the core reset, expected %0d",
+                               read_data, tiles));
+          end else begin
+            apb_read(ADDR_CTRL);
+            if (read_data !== 32'h1)
+              report($sformatf("CTRL reads %h after the APB reset", read_data));
+          end
+        end
+      join
+      // Release on the second edge, two cycles low after it: the fifth edge is the first to see pready
+      if (kind != SWEEP_CORE && ready_edge != 5)
+        report($sformatf("apb_pready first sampled high at pclk edge %0d after presetn rose, expected 5", ready_edge));
+
+      // Counts, STATUS and configuration after the reset
+      poll_after_reset(kind, status_case, tiles, regions);
+      for (register = 0; register < 5; register = register + 1)
+        apb_check(12'h004 * register[11:0], shadow[register]);
+
+      // The staged configuration shows in the next tile's regions
+      probe_tile(kind == SWEEP_APB && status_case ? 1 : 0);
+
+      sweep_cases[family] = sweep_cases[family] + 1;
+      if (errors != first_errors) begin
+        sweep_failures[family] = sweep_failures[family] + 1;
+        $display("FAIL case %0s %0s, cycle %0d: reset at %0.2f ns, %0.2f ns after the %0s; %0s",
+                 kind == SWEEP_CORE ? "core" : kind == SWEEP_APB ? "APB" : "both", status_case ? "status" : "config",
+                 cycle, reset_time, reset_time - anchor_time, status_case ? "framing beat" : "write", case_error);
+      end
+    end
+  endtask
+
+  task reset_sweep;
+    integer register;
+    integer kind;
+    integer transfer;
+    integer index;
+    integer family;
+    begin
+      for (family = 0; family < 6; family = family + 1) begin
+        sweep_cases[family] = 0;
+        sweep_failures[family] = 0;
+      end
+      sweep_tiles = 0;
+      sweep_regions = 0;
+      tile_regions = 0;
+      region_second = 1'b0;
+      expected_regions = 0;
+      ready_deadline = 1.0e12;
+      shadow_defaults;
+      $display("run reset_sweep: clk %0.3f ns, pclk phase %0d ps, seed %0d", period_ns, pclk_phase_ps, seed);
+
+      // Power-on reset and a first tile
+      repeat (6) @(posedge pclk);
+      #(clear_time($realtime + 1.0) - $realtime) presetn = 1'b1;
+      @(posedge clk);
+      core_release = clear_time($realtime + 1.0);
+      #(core_release - $realtime) rst_n = 1'b1;
+      ready_deadline = core_release + FIRST_BEAT_NS;
+      @(negedge pclk);
+      for (register = 0; register < 5; register = register + 1)
+        apb_check(12'h004 * register[11:0], shadow[register]);
+      apb_check(ADDR_STATUS, 32'd0);
+      probe_tile(0);
+
+      for (kind = SWEEP_CORE; kind <= SWEEP_BOTH; kind = kind + 1)
+        for (transfer = 0; transfer < 2; transfer = transfer + 1)
+          for (index = 0; index < (transfer ? 12 : kind == SWEEP_APB ? 24 : 28); index = index + 1)
+            sweep_case(kind, transfer == 0, index);
+
+      for (family = 0; family < 6; family = family + 1)
+        $display("reset sweep, %0s in a %0s transfer: %0d cases, %0d failing",
+                 family / 2 == SWEEP_CORE ? "core reset" : family / 2 == SWEEP_APB ? "APB reset" : "both resets",
+                 family % 2 ? "configuration" : "status", sweep_cases[family], sweep_failures[family]);
+      if (errors == 0) begin
+        $display("BENCH PASS");
+      end else begin
+        $display("%0d errors", errors);
+        $display("BENCH FAIL");
+      end
+      $finish;
+    end
+  endtask
+
+  // Watchdog of the reset sweep
+  initial begin
+    #1;
+    if (sweep) begin
+      while (cycle < SWEEP_CYCLES)
+        @(posedge clk);
+      $display("ERROR: reset sweep longer than %0d cycles", SWEEP_CYCLES);
+      $display("BENCH FAIL watchdog");
+      $finish;
+    end
+  end
+
   // Sequencer
   initial begin
     errors = 0;
@@ -769,6 +1383,18 @@
     ready_state = 32'h1234_5678 ^ seed;
     gap_state = 32'h9E37_79B9 ^ (seed << 8);
     event_state = 32'h85EB_CA6B ^ (seed << 16);
+
+    // The reset sweep makes its own tiles and reads no vectors. A vector run
+    // with +then=reset_sweep goes on into it.
+    sweep = $value$plusargs("test=%s", test_name) && test_name == "reset_sweep";
+    then_sweep = $value$plusargs("then=%s", then_name) && then_name == "reset_sweep";
+    if (sweep) begin
+      // No steps, so the watchdog of the vector runs stays idle
+      step_count = 0;
+      reset_sweep;
+      // $finish stops the run at the end of this time step
+      @(posedge clk);
+    end
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
 
@@ -942,6 +1568,16 @@
         report($sformatf("tile interval %0d is over the goal of %0d cycles", figure, GOAL_TILE_CYCLES));
     end
 
+    // Both resets from the state that the run left, then the sweep
+    if (then_sweep) begin
+      $display("vector run %s: %0d errors", test_name, errors);
+      rst_n = 1'b0;
+      presetn = 1'b0;
+      pix_tvalid = 1'b0;
+      sweep = 1'b1;
+      reset_sweep;
+    end
+
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -955,7 +1591,7 @@
   initial begin
     #1;
     wait (step_count > 0);
-    while (cycle < 400000 + 120000 * step_count)
+    while (cycle < 400000 + 120000 * step_count + (then_sweep ? SWEEP_CYCLES : 0))
       @(posedge clk);
     $display("ERROR: run longer than %0d cycles, at step %0d, beat %0d of %0d",
              cycle, trailer_index, expect_index, expect_count);
--- a/tb/reset_sweep_cover_tb.v
+++ b/tb/reset_sweep_cover_tb.v
@@ -0,0 +1,10 @@
+`timescale 1ns / 1ps
+
+// The top-level testbench with the reset sweep's monitor beside it
+module reset_sweep_cover_tb;
+
+  mser_tb mser_tb ();
+
+  reset_sweep_monitor monitor ();
+
+endmodule
--- a/tb/reset_sweep_monitor.v
+++ b/tb/reset_sweep_monitor.v
@@ -0,0 +1,149 @@
+`timescale 1ns / 1ps
+
+// Transfer cycles that the reset sweep's resets fall in, seen inside the
+// design, which the bench itself may not look into
+module reset_sweep_monitor;
+
+  localparam AGES = 32;
+
+  integer status_age;
+  integer config_age;
+  reg status_last;
+  reg config_last;
+  reg status_clean;
+  reg config_clean;
+  reg status_busy_edge;
+  reg config_busy_edge;
+  integer status_longest;
+  integer config_longest;
+  integer status_age_edge;
+  integer config_age_edge;
+  reg [AGES-1:0] status_hit [0:2];
+  reg [AGES-1:0] config_hit [0:2];
+  integer status_reach [0:AGES-1];
+  integer config_reach [0:AGES-1];
+  integer status_transfers;
+  integer config_transfers;
+  reg [AGES-1:0] status_needed;
+  reg [AGES-1:0] config_needed;
+  integer resets;
+  integer kind;
+  integer age;
+  integer missing;
+
+  wire status_busy = mser_tb.dut.u_regs.status_request !== mser_tb.dut.u_regs.u_status_acknowledge_sync.q;
+  wire config_busy = mser_tb.dut.u_regs.config_request !== mser_tb.dut.u_regs.u_config_acknowledge_sync.q;
+  wire running = mser_tb.rst_n === 1'b1 && mser_tb.presetn === 1'b1;
+
+  initial begin
+    status_age = 0;
+    config_age = 0;
+    status_last = 1'b0;
+    config_last = 1'b0;
+    status_clean = 1'b0;
+    config_clean = 1'b0;
+    status_busy_edge = 1'b0;
+    config_busy_edge = 1'b0;
+    status_longest = -1;
+    config_longest = -1;
+    status_age_edge = 0;
+    config_age_edge = 0;
+    status_transfers = 0;
+    config_transfers = 0;
+    resets = 0;
+    for (age = 0; age < AGES; age = age + 1) begin
+      status_reach[age] = 0;
+      config_reach[age] = 0;
+    end
+    for (kind = 0; kind < 3; kind = kind + 1) begin
+      status_hit[kind] = 0;
+      config_hit[kind] = 0;
+    end
+  end
+
+  // Age of each transfer in clk cycles, kept at every edge so that a reset
+  // between two edges finds the state before it. A transfer that a reset
+  // disturbs no longer counts as clean. Each clean transfer adds the cycles
+  // it was busy in to the reach counts when the next one starts.
+  always @(posedge mser_tb.clk) begin
+    if (mser_tb.dut.u_regs.status_request !== status_last) begin
+      if (mser_tb.sweep && status_clean && status_longest >= 0) begin
+        status_transfers = status_transfers + 1;
+        for (age = 0; age <= status_longest && age < AGES; age = age + 1)
+          status_reach[age] = status_reach[age] + 1;
+      end
+      status_age = 0;
+      status_longest = -1;
+      status_clean = running;
+    end else begin
+      status_age = status_age + 1;
+    end
+    status_last = mser_tb.dut.u_regs.status_request;
+    if (mser_tb.dut.u_regs.config_request !== config_last) begin
+      if (mser_tb.sweep && config_clean && config_longest >= 0) begin
+        config_transfers = config_transfers + 1;
+        for (age = 0; age <= config_longest && age < AGES; age = age + 1)
+          config_reach[age] = config_reach[age] + 1;
+      end
+      config_age = 0;
+      config_longest = -1;
+      config_clean = running;
+    end else begin
+      config_age = config_age + 1;
+    end
+    config_last = mser_tb.dut.u_regs.config_request;
+    if (!running) begin
+      status_clean = 1'b0;
+      config_clean = 1'b0;
+    end
+    status_busy_edge = status_busy && status_clean;
+    config_busy_edge = config_busy && config_clean;
+    status_age_edge = status_age;
+    config_age_edge = config_age;
+    if (status_busy_edge)
+      status_longest = status_age;
+    if (config_busy_edge)
+      config_longest = config_age;
+  end
+
+  // Resets of the sweep, core, APB or both in one time step
+  task note_reset;
+    begin
+      #0.001;
+      if (mser_tb.sweep && mser_tb.sweep_tiles + mser_tb.trailer_index > 0) begin
+        kind = mser_tb.rst_n === 1'b0 && mser_tb.presetn === 1'b0 ? 2 : mser_tb.rst_n === 1'b0 ? 0 : 1;
+        resets = resets + 1;
+        if (status_busy_edge && status_age_edge < AGES)
+          status_hit[kind][status_age_edge] = 1'b1;
+        if (config_busy_edge && config_age_edge < AGES)
+          config_hit[kind][config_age_edge] = 1'b1;
+      end
+    end
+  endtask
+
+  always @(negedge mser_tb.rst_n)
+    note_reset;
+
+  always @(negedge mser_tb.presetn)
+    if (mser_tb.rst_n === 1'b1)
+      note_reset;
+
+  // A cycle that at least 1 % of clean transfers reach needs a reset of
+  // each kind. Longer transfers follow a disturbance of the handshake.
+  final begin
+    missing = 0;
+    for (age = 0; age < AGES; age = age + 1) begin
+      status_needed[age] = 100 * status_reach[age] >= status_transfers && status_reach[age] > 0;
+      config_needed[age] = 100 * config_reach[age] >= config_transfers && config_reach[age] > 0;
+    end
+    for (kind = 0; kind < 3; kind = kind + 1) begin
+      missing = missing + $countones(status_needed & ~status_hit[kind]) + $countones(config_needed & ~config_hit[kind]);
+      $display("COVER %s: status cycles %b, configuration cycles %b",
+               kind == 0 ? "core" : kind == 1 ? "apb " : "both", status_hit[kind], config_hit[kind]);
+    end
+    $display("COVER needed: status cycles %b, configuration cycles %b (%0d and %0d clean transfers)",
+             status_needed, config_needed, status_transfers, config_transfers);
+    $display("COVER %0d resets, %0d needed cycles without a reset of some kind", resets, missing);
+  end
+
+endmodule
