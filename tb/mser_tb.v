`timescale 1ns / 1ps

// Top-level testbench of mser, replaying the runs in tests/cases
module mser_tb;

  localparam MAX_TILES = 64;
  localparam MAX_EXPECT = 4096;
  localparam PCLK_HALF_NS = 20.0;
  localparam MIN_CORE_RESET_CYCLES = 20;
  localparam MIN_APB_RESET_CYCLES = 1;
  localparam SHORT_PULSE = 255;
  localparam APB_RESET_WAIT_CYCLES = 6;
  localparam WATCHDOG_CYCLES = 200000;
  localparam ERRORS_SHOWN = 12;
  localparam GOAL_TILE_CYCLES = 8192;
  localparam HOLD_UNIT_CYCLES = 1024;
  localparam STATUS_DELAY_NS = 600.0;
  localparam CONFIG_SETTLE_NS = 500.0;
  localparam RESET_WRITE_PCLK_CYCLES = 3;

  // Eight descriptors of two beats each
  localparam QUEUE_BEATS = 16;

  // Register map
  localparam [11:0] ADDR_CTRL = 12'h000;
  localparam [11:0] ADDR_DELTA = 12'h004;
  localparam [11:0] ADDR_MIN_AREA = 12'h008;
  localparam [11:0] ADDR_MAX_AREA = 12'h00C;
  localparam [11:0] ADDR_MAX_VARIATION = 12'h010;
  localparam [11:0] ADDR_STATUS = 12'h014;
  localparam [11:0] ADDR_TILE_COUNT = 12'h018;
  localparam [11:0] ADDR_REGION_COUNT = 12'h01C;
  localparam [11:0] ADDR_VERSION = 12'h020;
  localparam [31:0] VERSION = 32'h4D53_0001;

  // Step events and write modes, as the generator numbers them
  localparam EVENT_NONE = 0;
  localparam EVENT_CORE_RESET = 1;
  localparam EVENT_APB_RESET = 2;
  localparam EVENT_BOTH_RESETS = 3;
  localparam EVENT_ENABLE_HOLD = 4;
  localparam EVENT_ENABLE_IDLE = 5;
  localparam WRITE_BEFORE = 1;
  localparam WRITE_DURING_LOAD = 2;
  localparam WRITE_DURING_PREVIOUS = 3;

  // APB jobs
  localparam JOB_NONE = 0;
  localparam JOB_CONFIG = 1;
  localparam JOB_CTRL = 2;
  localparam JOB_STATUS = 3;
  localparam JOB_COUNTS = 4;
  localparam JOB_RESET_VALUES = 5;
  localparam JOB_RESERVED_BITS = 6;
  localparam JOB_PEEK = 7;
  localparam JOB_APB_RESET = 8;
  localparam JOB_DISABLE = 9;

  reg clk;
  reg pclk;
  reg rst_n;
  reg presetn;
  reg [31:0] pix_tdata;
  reg pix_tvalid;
  wire pix_tready;
  reg pix_tlast;
  wire [63:0] desc_tdata;
  wire desc_tvalid;
  reg desc_tready;
  wire desc_tlast;
  reg apb_psel;
  reg apb_penable;
  reg apb_pwrite;
  reg [11:0] apb_paddr;
  reg [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  mser dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tlast(pix_tlast),
    .desc_tdata(desc_tdata),
    .desc_tvalid(desc_tvalid),
    .desc_tready(desc_tready),
    .desc_tlast(desc_tlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Vectors
  reg [31:0] tile_mem [0:MAX_TILES*256-1];
  reg [143:0] step_mem [0:MAX_TILES-1];
  reg [67:0] expect_mem [0:MAX_EXPECT-1];
  integer first_beat [0:MAX_TILES];
  integer trailer_cycle [0:MAX_TILES-1];
  realtime trailer_time [0:MAX_TILES-1];
  integer step_count;
  integer expect_count;

  // Run settings
  string test_name;
  real period_ns;
  integer pclk_phase_ps;
  integer seed;

  // Shared state of the processes
  integer errors;
  integer cycle;
  integer idle_cycles;
  integer expect_index;
  integer trailer_index;
  integer skip_requests;
  integer skips_done;
  integer pix_taken;
  integer reset_edges;
  integer pix_target;
  integer gap_level;
  integer stall_level;
  integer apb_job;
  integer apb_job_step;
  integer apb_job_value;
  integer hold_until;
  integer drain_beats;
  reg [31:0] ready_state;
  reg [31:0] gap_state;
  reg [31:0] event_state;

  // Reset sweep state
  reg sweep;
  reg then_sweep;
  string then_name;
  reg region_second;
  integer sweep_tiles;
  integer sweep_regions;
  integer tile_regions;
  integer expected_regions;
  realtime beat_time;
  realtime ready_deadline;
  string case_error;

  function [31:0] next_random(input [31:0] state);
    reg [31:0] value;
    begin
      value = state ^ (state << 13);
      value = value ^ (value >> 17);
      next_random = value ^ (value << 5);
    end
  endfunction

  task report(input string text);
    begin
      errors = errors + 1;
      if (case_error == "")
        case_error = text;
      if (errors <= ERRORS_SHOWN)
        $display("ERROR at %0t ns, cycle %0d: %s", $time, cycle, text);
    end
  endtask

  // Step fields
  function [7:0] step_delta(input integer step);
    step_delta = step_mem[step][7:0];
  endfunction

  function [10:0] step_min_area(input integer step);
    step_min_area = step_mem[step][18:8];
  endfunction

  function [10:0] step_max_area(input integer step);
    step_max_area = step_mem[step][29:19];
  endfunction

  function [7:0] step_max_variation(input integer step);
    step_max_variation = step_mem[step][37:30];
  endfunction

  function step_enable(input integer step);
    step_enable = step_mem[step][38];
  endfunction

  function step_serial(input integer step);
    step_serial = step_mem[step][39];
  endfunction

  function [1:0] step_write(input integer step);
    step_write = step_mem[step][41:40];
  endfunction

  function [4:0] step_write_mask(input integer step);
    step_write_mask = step_mem[step][46:42];
  endfunction

  function step_framing(input integer step);
    step_framing = step_mem[step][47];
  endfunction

  function step_status_check(input integer step);
    step_status_check = step_mem[step][48];
  endfunction

  function [1:0] step_status(input integer step);
    step_status = step_mem[step][50:49];
  endfunction

  function step_counts_check(input integer step);
    step_counts_check = step_mem[step][51];
  endfunction

  function [3:0] step_event(input integer step);
    step_event = step_mem[step][55:52];
  endfunction

  function integer step_gaps(input integer step);
    step_gaps = {24'd0, step_mem[step][63:56]};
  endfunction

  function integer step_stalls(input integer step);
    step_stalls = {24'd0, step_mem[step][71:64]};
  endfunction

  function step_segment_start(input integer step);
    step_segment_start = step_mem[step][72];
  endfunction

  function step_after_output(input integer step);
    step_after_output = step_mem[step][73];
  endfunction

  function integer step_write_beat(input integer step);
    step_write_beat = {24'd0, step_mem[step][87:80]};
  endfunction

  function integer step_event_beat(input integer step);
    step_event_beat = {24'd0, step_mem[step][95:88]};
  endfunction

  function integer step_framing_beat(input integer step);
    step_framing_beat = {24'd0, step_mem[step][103:96]};
  endfunction

  function [15:0] step_tile_count(input integer step);
    step_tile_count = step_mem[step][119:104];
  endfunction

  function [15:0] step_region_count(input integer step);
    step_region_count = step_mem[step][135:120];
  endfunction

  function step_write_in_reset(input integer step);
    step_write_in_reset = step_mem[step][74];
  endfunction

  // desc_tready hold in units of HOLD_UNIT_CYCLES, from the start of the step
  function integer step_hold(input integer step);
    step_hold = {27'd0, step_mem[step][79:75]};
  endfunction

  // Reset length in cycles of its clock, or the enable hold in units of 16 cycles
  function integer step_length(input integer step);
    step_length = {24'd0, step_mem[step][143:136]};
  endfunction

  function integer apb_reset_length(input integer step);
    apb_reset_length = step_length(step) < MIN_APB_RESET_CYCLES ? MIN_APB_RESET_CYCLES : step_length(step);
  endfunction

  function [31:0] register_value(input integer step, input integer register);
    case (register)
      0: register_value = {31'd0, step_enable(step)};
      1: register_value = {24'd0, step_delta(step)};
      2: register_value = {21'd0, step_min_area(step)};
      3: register_value = {21'd0, step_max_area(step)};
      default: register_value = {24'd0, step_max_variation(step)};
    endcase
  endfunction

  // Clocks
  initial begin
    period_ns = 12.82;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.82;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The phase offset keeps pclk edges off clk edges, and each run sets its own
  initial begin
    pclk_phase_ps = 7130;
    if (!$value$plusargs("pclk_phase_ps=%d", pclk_phase_ps))
      pclk_phase_ps = 7130;
    pclk = 1'b0;
    #(pclk_phase_ps / 1000.0);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // Descriptor monitor
  reg desc_held;
  reg [63:0] held_data;
  reg held_last;
  reg [63:0] compare_mask;
  reg [67:0] expected;
  integer scan;

  initial begin
    cycle = 0;
    idle_cycles = 0;
    expect_index = 0;
    trailer_index = 0;
    skips_done = 0;
    pix_taken = 0;
    reset_edges = 0;
    desc_held = 1'b0;
    desc_tready = 1'b1;
    hold_until = 0;
    drain_beats = -1;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (pix_tvalid && pix_tready && rst_n)
      pix_taken = pix_taken + 1;
    idle_cycles = idle_cycles + 1;

    // beats of tiles lost to a core reset
    if (skips_done != skip_requests) begin
      scan = expect_index + 1;
      while (scan < expect_count && !expect_mem[scan][66])
        scan = scan + 1;
      while (expect_index < scan) begin
        if (expect_mem[expect_index][64])
          trailer_index = trailer_index + 1;
        expect_index = expect_index + 1;
      end
      skips_done = skips_done + 1;
    end

    // A random start state may hold until the first edge in the power-on reset
    if (!rst_n) begin
      if (desc_tvalid && reset_edges > 0)
        report("desc_tvalid is high during the core reset");
      if (pix_tready && reset_edges > 0)
        report("pix_tready is high during the core reset");
      reset_edges = reset_edges + 1;
      desc_held = 1'b0;
    end else begin
      reset_edges = 1;
      if (desc_held && (!desc_tvalid || desc_tdata != held_data || desc_tlast != held_last))
        report($sformatf("descriptor beat changed before it was taken: %h to %h", held_data, desc_tdata));
      if (desc_tvalid && desc_tready) begin
        idle_cycles = 0;
        if (sweep) begin
          sweep_descriptor;
        end else if (expect_index >= expect_count) begin
          report($sformatf("extra beat %h last %0d after all %0d expected beats", desc_tdata, desc_tlast,
                           expect_count));
        end else begin
          expected = expect_mem[expect_index];
          compare_mask = (expected[65] && expected[64]) ? 64'hFFFF_FFFF_FFFF_0000 : {64{1'b1}};
          if (desc_tlast != expected[64] || (desc_tdata & compare_mask) != (expected[63:0] & compare_mask))
            report($sformatf("beat %0d (tile step %0d): expected %h last %0d, got %h last %0d",
                             expect_index, trailer_index, expected[63:0], expected[64], desc_tdata,
                             desc_tlast));
          if (expected[64]) begin
            trailer_cycle[trailer_index] = cycle;
            trailer_time[trailer_index] = $realtime;
            trailer_index = trailer_index + 1;
          end
          expect_index = expect_index + 1;
        end
      end
      desc_held = desc_tvalid && !desc_tready;
      held_data = desc_tdata;
      held_last = desc_tlast;
    end

    if (pix_tvalid && pix_tready && rst_n)
      idle_cycles = 0;
    if (idle_cycles > WATCHDOG_CYCLES) begin
      $display("ERROR: no pixel or descriptor beat for %0d cycles, at step %0d, beat %0d of %0d",
               WATCHDOG_CYCLES, trailer_index, expect_index, expect_count);
      $display("BENCH FAIL watchdog");
      $finish;
    end

    // Full queue after a hold
    if (!rst_n) begin
      drain_beats = -1;
    end else if (drain_beats >= 0) begin
      if (desc_tvalid && desc_tready) begin
        drain_beats = drain_beats + 1;
      end else begin
        if (drain_beats < QUEUE_BEATS)
          report($sformatf("%0d beats on consecutive cycles after desc_tready rose at cycle %0d, expected at least %0d",
                           drain_beats, hold_until, QUEUE_BEATS));
        else
          $display("%0d beats on consecutive cycles after desc_tready rose at cycle %0d", drain_beats, hold_until);
        drain_beats = -1;
      end
    end
    if (rst_n && cycle == hold_until && stall_level == 0)
      drain_beats = 0;

    ready_state = next_random(ready_state);
    if (rst_n && cycle < hold_until)
      desc_tready <= 1'b0;
    else if (!rst_n || stall_level == 0)
      desc_tready <= 1'b1;
    else
      desc_tready <= ({24'd0, ready_state[15:8]} >= stall_level);
  end

  // APB master
  reg [31:0] read_data;
  reg read_error;
  integer waits;
  integer register;
  reg [4:0] write_mask;

  // Sample what the slave drove at each pclk edge
  reg seen_pready;
  reg [31:0] seen_prdata;
  reg seen_pslverr;
  integer apb_age;

  // pready may stay low for a few cycles after any APB reset, however short
  always @(posedge pclk or negedge presetn) begin
    if (!presetn)
      apb_age = 0;
    else
      apb_age = apb_age + 1;
  end

  always @(posedge pclk) begin
    seen_pready = apb_pready;
    seen_prdata = apb_prdata;
    seen_pslverr = apb_pslverr;
  end

  // Inputs change on the falling edge, so the slave samples them half a cycle later
  task apb_transfer(input write, input [11:0] address, input [31:0] data);
    begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(negedge pclk);
      apb_penable = 1'b1;
      @(negedge pclk);
      waits = 0;
      while (!seen_pready && waits < 5000) begin
        waits = waits + 1;
        @(negedge pclk);
      end
      if (!seen_pready)
        report($sformatf("APB transfer to %h never completed", address));
      read_data = seen_prdata;
      read_error = seen_pslverr;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task apb_write(input [11:0] address, input [31:0] data, input configuration);
    begin
      apb_transfer(1'b1, address, data);
      if (read_error)
        report($sformatf("pslverr on a write to %h", address));
      if (waits != 0 && apb_age > APB_RESET_WAIT_CYCLES)
        report($sformatf("%0swrite to %h took %0d wait states", configuration ? "configuration " : "", address,
                         waits));
    end
  endtask

  task apb_check(input [11:0] address, input [31:0] value);
    begin
      apb_transfer(1'b0, address, 32'd0);
      if (read_error)
        report($sformatf("pslverr on a read of %h", address));
      if (waits != 0 && apb_age > APB_RESET_WAIT_CYCLES)
        report($sformatf("read of %h took %0d wait states", address, waits));
      if (read_data !== value)
        report($sformatf("register %h reads %h, expected %h", address, read_data, value));
    end
  endtask

  task apb_unmapped(input [11:0] address);
    begin
      apb_transfer(1'b0, address, 32'd0);
      if (!read_error || read_data !== 32'd0)
        report($sformatf("unmapped read of %h gives pslverr %0d data %h", address, read_error, read_data));
      apb_transfer(1'b1, address, 32'hFFFF_FFFF);
      if (!read_error)
        report($sformatf("unmapped write to %h gives no pslverr", address));
    end
  endtask

  task check_defaults;
    begin
      apb_check(ADDR_CTRL, 32'h1);
      apb_check(ADDR_DELTA, 32'h5);
      apb_check(ADDR_MIN_AREA, 32'h10);
      apb_check(ADDR_MAX_AREA, 32'h200);
      apb_check(ADDR_MAX_VARIATION, 32'h40);
      apb_check(ADDR_VERSION, VERSION);
    end
  endtask

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    apb_job = JOB_NONE;
    apb_age = 0;
    forever begin
      @(negedge pclk);
      if (apb_job != JOB_NONE && presetn) begin
        case (apb_job)
          JOB_CONFIG: begin
            repeat (apb_job_value) @(negedge pclk);
            write_mask = step_write_mask(apb_job_step);
            for (register = 0; register < 5; register = register + 1)
              if (write_mask[register])
                apb_write(12'h004 * register[11:0], register_value(apb_job_step, register), 1'b1);
          end
          JOB_CTRL: begin
            apb_write(ADDR_CTRL, apb_job_value, 1'b1);
          end
          JOB_DISABLE: begin
            // The write completes before the change reaches the loader, up to
            // 0.3 us later (Configuration crossing, in the clocking
            // description), so we wait before a pixel beat is offered.
            apb_write(ADDR_CTRL, 32'd0, 1'b1);
            #(CONFIG_SETTLE_NS);
          end
          JOB_STATUS: begin
            // a set bit is polled from the trailer on, so its delay is checked too
            if (step_status(apb_job_step) != 2'd0) begin
              apb_transfer(1'b0, ADDR_STATUS, 32'd0);
              while (read_data[1:0] != step_status(apb_job_step) &&
                     $realtime - trailer_time[apb_job_step] < STATUS_DELAY_NS)
                apb_transfer(1'b0, ADDR_STATUS, 32'd0);
              if (read_data[1:0] != step_status(apb_job_step))
                report($sformatf("STATUS reads %h %0.0f ns after the trailer of step %0d, expected %h", read_data,
                                 $realtime - trailer_time[apb_job_step], apb_job_step,
                                 step_status(apb_job_step)));
              apb_check(ADDR_STATUS, {30'd0, step_status(apb_job_step)});
            end else begin
              apb_check(ADDR_STATUS, 32'd0);
            end
            if (step_status(apb_job_step) != 2'd0) begin
              apb_write(ADDR_STATUS, {30'd0, step_status(apb_job_step)}, 1'b0);
              apb_check(ADDR_STATUS, 32'd0);
            end
          end
          JOB_COUNTS: begin
            apb_check(ADDR_TILE_COUNT, {16'd0, step_tile_count(apb_job_step)});
            apb_check(ADDR_REGION_COUNT, {16'd0, step_region_count(apb_job_step)});
          end
          JOB_RESET_VALUES: begin
            check_defaults;
            apb_check(ADDR_STATUS, 32'd0);
            apb_check(ADDR_TILE_COUNT, 32'd0);
            apb_check(ADDR_REGION_COUNT, 32'd0);
            apb_unmapped(12'h024);
            apb_unmapped(12'h800);
            apb_unmapped(12'hFFC);
          end
          JOB_RESERVED_BITS: begin
            for (register = 0; register < 5; register = register + 1)
              apb_write(12'h004 * register[11:0], 32'hFFFF_FFFF, 1'b1);
            apb_check(ADDR_CTRL, 32'h1);
            apb_check(ADDR_DELTA, 32'hFF);
            apb_check(ADDR_MIN_AREA, 32'h7FF);
            apb_check(ADDR_MAX_AREA, 32'h7FF);
            apb_check(ADDR_MAX_VARIATION, 32'hFF);
            apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b0);
            apb_check(ADDR_STATUS, 32'd0);
            apb_write(ADDR_CTRL, 32'h1, 1'b1);
            apb_write(ADDR_DELTA, 32'h5, 1'b1);
            apb_write(ADDR_MIN_AREA, 32'h10, 1'b1);
            apb_write(ADDR_MAX_AREA, 32'h200, 1'b1);
            apb_write(ADDR_MAX_VARIATION, 32'h40, 1'b1);
            check_defaults;
          end
          JOB_PEEK: begin
            apb_transfer(1'b0, ADDR_TILE_COUNT, 32'd0);
          end
          JOB_APB_RESET: begin
            event_state = next_random(event_state);
            #((event_state % 1000) * PCLK_HALF_NS / 1000.0);
            presetn = 1'b0;
            if (apb_job_value == SHORT_PULSE) begin
              #5 presetn = 1'b1;
            end else begin
              repeat (apb_job_value) @(posedge pclk);
              #1 presetn = 1'b1;
            end
            // the first access is sampled at the first pclk edge after the reset
            @(negedge pclk);
            check_defaults;
          end
          default: begin
            report($sformatf("unknown APB job %0d", apb_job));
          end
        endcase
        apb_job = JOB_NONE;
      end
    end
  end

  // Sequencer state
  integer step;
  integer next;
  integer beat;
  integer hold;
  integer count;
  integer total;
  integer largest;
  integer figure;
  reg presented;
  integer start_beat;
  reg write_posted;
  reg [3:0] kind;

  // Sequencer tasks
  task wait_cycles(input integer amount);
    begin
      repeat (amount) @(negedge clk);
    end
  endtask

  task wait_apb_idle;
    begin
      while (apb_job != JOB_NONE)
        @(negedge clk);
    end
  endtask

  task post_job(input integer job, input integer index, input integer value);
    begin
      wait_apb_idle;
      apb_job_step = index;
      apb_job_value = value;
      apb_job = job;
    end
  endtask

  task wait_trailers(input integer amount);
    begin
      while (trailer_index < amount)
        @(negedge clk);
    end
  endtask

  task wait_first_output(input integer index);
    begin
      while (expect_index <= first_beat[index] && trailer_index <= index)
        @(negedge clk);
    end
  endtask

  // Pixel inputs change on the falling edge of clk
  task present_beat(input integer index, input integer position);
    begin
      pix_tdata = tile_mem[index * 256 + position];
      if (step_framing(index))
        pix_tlast = (position == step_framing_beat(index));
      else
        pix_tlast = (position == 255);
      pix_tvalid = 1'b1;
      pix_target = pix_taken + 1;
    end
  endtask

  task finish_beat;
    begin
      while (pix_taken < pix_target)
        @(negedge clk);
      pix_tvalid = 1'b0;
    end
  endtask

  task hold_enable_low(input integer index);
    begin
      hold = 0;
      while (hold < 16 * step_length(index)) begin
        @(negedge clk);
        hold = hold + 1;
        // a beat taken anyway ends the hold, so the tile stays in index
        if (pix_taken >= pix_target) begin
          report($sformatf("pixel beat taken with CTRL.enable at 0, step %0d, hold cycle %0d", index, hold));
          pix_tvalid = 1'b0;
          presented = 1'b0;
          start_beat = 1;
          hold = 1 << 30;
        end
      end
      post_job(JOB_CTRL, index, 1);
      wait_apb_idle;
    end
  endtask

  task after_step_checks(input integer index);
    begin
      if (step_status_check(index) || step_counts_check(index)) begin
        wait_trailers(index + 1);
        if (step_status_check(index) && step_status(index) != 2'd0) begin
          post_job(JOB_STATUS, index, 0);
          wait_apb_idle;
        end
        // counts and a clear STATUS follow the core by a few cycles of each clock
        wait_cycles(100);
        if (step_status_check(index) && step_status(index) == 2'd0) begin
          post_job(JOB_STATUS, index, 0);
          wait_apb_idle;
        end
        if (step_counts_check(index)) begin
          post_job(JOB_COUNTS, index, 0);
          wait_apb_idle;
        end
      end
    end
  endtask

  // Core reset, or both resets together; the tiles in flight are lost
  task reset_core(input integer index, input both);
    integer length;
    reg writes;
    begin
      wait_apb_idle;
      next = index + 1;
      while (next < step_count && !step_segment_start(next))
        next = next + 1;
      writes = next < step_count && step_write_in_reset(next) && !both;

      // A reset with writes in it is long, so its length counts in units of 16 cycles
      length = writes ? 16 * step_length(index) : step_length(index);
      if (length < MIN_CORE_RESET_CYCLES || length == SHORT_PULSE)
        length = MIN_CORE_RESET_CYCLES;
      event_state = next_random(event_state);
      #((event_state % 1000) * period_ns / 1000.0);
      rst_n = 1'b0;
      if (both)
        presetn = 1'b0;
      pix_tvalid = 1'b0;
      skip_requests = skip_requests + 1;
      // writes a few pclk cycles into the reset
      if (writes) begin
        post_job(JOB_CONFIG, next, RESET_WRITE_PCLK_CYCLES);
        write_posted = 1'b1;
      end
      fork
        begin
          repeat (length) @(posedge clk);
          while (skips_done != skip_requests)
            @(posedge clk);
          #1 rst_n = 1'b1;
        end
        begin
          if (both && step_length(index) == SHORT_PULSE) begin
            #5 presetn = 1'b1;
          end else if (both) begin
            repeat (apb_reset_length(index)) @(posedge pclk);
            #1 presetn = 1'b1;
          end
        end
      join
    end
  endtask

  // Reset sweep
  // The bench may not look inside the design, so resets are placed from the
  // ports. A configuration request toggles one pclk cycle after its write.
  // The status handshake never rests, and the pclk edge at which a new
  // TILE_COUNT arrives dates its copies until the next reset.
  localparam SWEEP_CORE = 0;
  localparam SWEEP_APB = 1;
  localparam SWEEP_BOTH = 2;
  localparam CORE_RESET_NS = 240.0;
  localparam EDGE_MARGIN_NS = 1.5;
  localparam SWEEP_POLL_NS = 1500.0;
  localparam SWEEP_CYCLES = 900000;
  localparam [31:0] STATUS_OVERFLOW = 32'h1;
  localparam [31:0] STATUS_FRAMING = 32'h2;
  localparam STATUS_CYCLES = 12;
  localparam CONFIG_CYCLES = 10;
  localparam ROUND_TRIP_NS = 160.0;
  localparam MODEL_MARGIN_NS = 1.0;

  // Counts reach the APB side within about 0.5 us, also after a core reset
  localparam COUNT_DELAY_NS = 600.0;

  // Histogram clear (256 cycles) and the configuration fetch, from the release
  localparam FIRST_BEAT_NS = 6000.0;

  // A framing word is loaded by the end of the round trip in flight when the
  // event is detected: at most five pclk periods to the copy (Minimum reset
  // lengths, in the clocking description), four clk cycles back to the core,
  // and a few clk cycles to detect the beat.
  localparam SEND_BOUND_NS = 300.0;

  reg [31:0] shadow [0:4];
  integer sweep_failures [0:5];
  integer sweep_cases [0:5];
  realtime reset_time;
  realtime core_release;
  realtime apb_release;
  realtime anchor_time;
  realtime copy_edge;
  integer ready_edge;

  // Descriptor beats, counted the way the core counts them
  task sweep_descriptor;
    begin
      if (region_second) begin
        region_second = 1'b0;
      end else if (desc_tlast) begin
        if (desc_tdata[63:60] != 4'hF || desc_tdata[59:44] != sweep_tiles[15:0] ||
            desc_tdata[43:32] != tile_regions[11:0] || desc_tdata[31])
          report($sformatf("trailer %h, expected tile %0d, %0d regions, no overflow", desc_tdata, sweep_tiles,
                           tile_regions));
        if (tile_regions != expected_regions)
          report($sformatf("tile %0d has %0d regions, expected %0d with DELTA %0d, MIN_AREA %0d, MAX_AREA %0d, MAX_VARIATION %0d",
                           sweep_tiles, tile_regions, expected_regions, shadow[1], shadow[2], shadow[3], shadow[4]));
        sweep_tiles = sweep_tiles + 1;
        tile_regions = 0;
        trailer_index = trailer_index + 1;
      end else if (desc_tdata[63:60] == 4'h1) begin
        tile_regions = tile_regions + 1;
        sweep_regions = sweep_regions + 1;
        region_second = 1'b1;
      end else begin
        report($sformatf("beat %h is neither a region nor a trailer", desc_tdata));
      end
    end
  endtask

  // Probe tile: four dark features on a background of 200, each reported or
  // not according to one or two configuration fields
  function [7:0] probe_pixel(input integer index);
    integer row;
    integer column;
    begin
      row = index / 32;
      column = index % 32;
      probe_pixel = 8'd200;
      if (row >= 1 && row <= 4 && column >= 1 && column <= 5)
        probe_pixel = 8'd40;
      if (row <= 6 && column >= 7 && column <= 14)
        probe_pixel = (row >= 1 && row <= 5 && column >= 8 && column <= 13) ? 8'd80 : 8'd86;
      if (row >= 1 && row <= 7 && column >= 17 && column <= 24)
        probe_pixel = row == 7 ? 8'd109 : row == 6 ? 8'd107 : 8'd100;
      if (row >= 10 && row <= 27 && column >= 2 && column <= 17)
        probe_pixel = 8'd60;
    end
  endfunction

  // Stability rule of doc/plan.rst for one plateau; a first plateau has no previous level (-1)
  function integer plateau_region(input integer level, input integer next_level, input integer area,
                                  input integer previous_level, input integer previous_area);
    integer delta;
    integer length;
    integer growth;
    reg known;
    begin
      delta = shadow[1];
      length = next_level - level;
      growth = 0;
      known = 1'b1;
      if (length < delta) begin
        growth = area - previous_area;
        known = previous_level >= 0 &&
                length + (level - previous_level > 7 ? 7 : level - previous_level) > delta;
      end
      plateau_region = (known && shadow[2] <= area && area <= shadow[3] &&
                        256 * growth <= shadow[4] * area) ? 1 : 0;
    end
  endfunction

  // Plateaus of each feature end at 200, where the background joins
  function integer probe_regions(input integer unused);
    begin
      probe_regions = plateau_region(40, 200, 20, -1, 0) +
                      plateau_region(80, 86, 30, -1, 0) + plateau_region(86, 200, 56, 80, 30) +
                      plateau_region(100, 107, 40, -1, 0) + plateau_region(107, 109, 48, 100, 40) +
                      plateau_region(109, 200, 56, 107, 48) +
                      plateau_region(60, 200, 288, -1, 0);
    end
  endfunction

  task probe_beat(input integer position, input last);
    integer lane;
    begin
      for (lane = 0; lane < 4; lane = lane + 1)
        pix_tdata[8 * lane +: 8] = probe_pixel(4 * position + lane);
      pix_tlast = last;
      pix_tvalid = 1'b1;
      pix_target = pix_taken + 1;
      finish_beat;
      beat_time = $realtime - period_ns / 2.0;
    end
  endtask

  // Beats from first to 255, then the trailer and the counts
  task probe_tile(input integer first);
    integer position;
    integer target;
    realtime trailer_time;
    begin
      expected_regions = probe_regions(0);
      target = trailer_index + 1;
      for (position = first; position < 256; position = position + 1) begin
        gap_state = next_random(gap_state);
        if (gap_state[7:0] < 8'd24)
          wait_cycles(1 + {30'd0, gap_state[9:8]});
        probe_beat(position, position == 255);
        if (position == first && beat_time > ready_deadline)
          report($sformatf("first beat taken %0.0f ns after the core reset, expected within %0.0f ns",
                           beat_time - core_release, FIRST_BEAT_NS));
      end
      ready_deadline = 1.0e12;
      wait_trailers(target);
      trailer_time = $realtime;

      // The read data is a multiplexer on apb_paddr (Registers and transfers,
      // in the clocking description), so with the address held each pclk edge
      // shows the count, and the edge before the first new value copied it.
      apb_paddr = ADDR_TILE_COUNT;
      @(negedge pclk);
      @(negedge pclk);
      while (seen_prdata != sweep_tiles && $realtime < trailer_time + COUNT_DELAY_NS)
        @(negedge pclk);
      copy_edge = $realtime - 3.0 * PCLK_HALF_NS;

      if ($realtime < trailer_time + COUNT_DELAY_NS)
        #(trailer_time + COUNT_DELAY_NS - $realtime);
      @(negedge pclk);
      apb_check(ADDR_TILE_COUNT, sweep_tiles);
      apb_check(ADDR_REGION_COUNT, sweep_regions);
    end
  endtask

  // Values on both sides of the probe tile's thresholds
  function [31:0] random_value(input integer register, input [31:0] draw);
    case (register)
      1: random_value = draw[2:0] == 0 ? 3 : draw[2:0] < 3 ? 5 : draw[2:0] == 3 ? 6 : draw[2:0] == 4 ? 7 : 8;
      2: random_value = draw[2:0] < 3 ? 16 : draw[2:0] == 3 ? 20 : draw[2:0] == 4 ? 21 : draw[2:0] == 5 ? 24 : 57;
      3: random_value = draw[2:0] < 3 ? 512 : draw[2:0] == 3 ? 56 : draw[2:0] == 4 ? 255 : draw[2:0] == 5 ? 287 : 288;
      default: random_value = draw[2:0] < 3 ? 64 : draw[2:0] == 3 ? 32 : draw[2:0] == 4 ? 42 : draw[2:0] == 5 ? 43 : 255;
    endcase
  endfunction

  task shadow_defaults;
    begin
      shadow[0] = 32'h1;
      shadow[1] = 32'h5;
      shadow[2] = 32'h10;
      shadow[3] = 32'h200;
      shadow[4] = 32'h40;
    end
  endtask

  // Reset edges keep 1.5 ns from every edge of both clocks
  function clear_of_edges(input realtime moment);
    realtime clk_offset;
    realtime pclk_offset;
    begin
      clk_offset = moment - $floor(moment / (period_ns / 2.0)) * (period_ns / 2.0);
      pclk_offset = moment - pclk_phase_ps / 1000.0;
      pclk_offset = pclk_offset - $floor(pclk_offset / PCLK_HALF_NS) * PCLK_HALF_NS;
      clear_of_edges = clk_offset >= EDGE_MARGIN_NS && clk_offset <= period_ns / 2.0 - EDGE_MARGIN_NS &&
                       pclk_offset >= EDGE_MARGIN_NS && pclk_offset <= PCLK_HALF_NS - EDGE_MARGIN_NS;
    end
  endfunction

  function realtime clear_time(input realtime moment);
    begin
      clear_time = moment;
      while (!clear_of_edges(clear_time))
        clear_time = clear_time + 0.5;
    end
  endfunction

  // The nth clk rising edge after a moment off the clk edges
  function realtime clk_rise_after(input realtime moment, input integer edge_index);
    begin
      clk_rise_after = ($floor((moment - period_ns / 2.0) / period_ns) + edge_index) * period_ns + period_ns / 2.0;
    end
  endfunction

  function realtime pclk_rise_after(input realtime moment);
    realtime first_rise;
    begin
      first_rise = pclk_phase_ps / 1000.0 + PCLK_HALF_NS;
      pclk_rise_after = first_rise + ($floor((moment - first_rise) / (2.0 * PCLK_HALF_NS)) + 1.0) * 2.0 * PCLK_HALF_NS;
    end
  endfunction

  function realtime clk_distance(input realtime moment);
    realtime offset;
    begin
      offset = moment - period_ns / 2.0 - $floor((moment - period_ns / 2.0) / period_ns) * period_ns;
      clk_distance = offset < period_ns - offset ? offset : period_ns - offset;
    end
  endfunction

  // A random moment in the clk cycle from start, clear of clock edges
  function realtime reset_in_cycle(input realtime start, input [31:0] draw);
    begin
      reset_in_cycle = clear_time(start + EDGE_MARGIN_NS + (draw % 1000) * (period_ns - 2.0 * EDGE_MARGIN_NS) / 1000.0);
      if (reset_in_cycle > start + period_ns - EDGE_MARGIN_NS)
        reset_in_cycle = clear_time(start + EDGE_MARGIN_NS);
    end
  endfunction

  // Status crossing, in the clocking description: the APB side copies a word
  // every fourth pclk cycle, and the core sends the next one on the third clk
  // edge after the copy. Cycle 0 follows that edge, and the transfer is busy
  // until the cycle before the following send. Transfers next to a copy that
  // is close to a clk edge are passed over.
  function realtime status_cycle_start(input realtime copy, input realtime earliest, input integer cycle,
                                       input integer skip);
    realtime send;
    realtime next_send;
    integer passed;
    reg found;
    begin
      passed = 0;
      found = 1'b0;
      while (!found) begin
        send = clk_rise_after(copy, 3);
        next_send = clk_rise_after(copy + ROUND_TRIP_NS, 3);
        if (send + (cycle + 1) * period_ns > earliest && cycle <= $rtoi((next_send - send) / period_ns + 0.5) - 2 &&
            clk_distance(copy) > MODEL_MARGIN_NS && clk_distance(copy + ROUND_TRIP_NS) > MODEL_MARGIN_NS) begin
          found = passed == skip;
          passed = passed + 1;
        end
        copy = copy + ROUND_TRIP_NS;
      end
      status_cycle_start = send + (cycle + 1) * period_ns;
    end
  endfunction

  // Configuration crossing: the core copies on the fourth clk edge after the
  // request toggle, and the APB side sees the acknowledge on the second pclk
  // edge after that. The last cycle that a clk edge sees busy, or -1 next to
  // a close pair of edges.
  function integer config_last_cycle(input realtime toggle);
    realtime first_edge;
    realtime copy;
    realtime seen;
    begin
      first_edge = clk_rise_after(toggle, 1);
      copy = first_edge + 3.0 * period_ns;
      seen = pclk_rise_after(copy) + 2.0 * PCLK_HALF_NS;
      if (first_edge - toggle < MODEL_MARGIN_NS || pclk_rise_after(copy) - copy < MODEL_MARGIN_NS ||
          clk_distance(seen) < MODEL_MARGIN_NS)
        config_last_cycle = -1;
      else
        config_last_cycle = $rtoi($floor((seen - first_edge) / period_ns));
    end
  endfunction

  // pready low in reset; after it, the first pclk edge that samples it high.
  // Waiting on an edge of presetn in the step that drives it hid that edge
  // from the design in Verilator, so the release is found by its time.
  task watch_pready;
    reg ready;
    begin
      ready_edge = 0;
      ready = 1'b0;
      while (!ready && ready_edge < 12) begin
        @(posedge pclk);
        if ($realtime > apb_release)
          ready_edge = ready_edge + 1;
        #(PCLK_HALF_NS - 1.0);
        if ($realtime < apb_release && apb_pready !== 1'b0)
          report("apb_pready is high during the APB reset");
        ready = $realtime > apb_release && apb_pready === 1'b1;
      end
      ready_edge = ready_edge + 1;
    end
  endtask

  task apb_read(input [11:0] address);
    begin
      apb_transfer(1'b0, address, 32'd0);
      if (read_error)
        report($sformatf("pslverr on a read of %h", address));
      if (waits != 0 && apb_age > APB_RESET_WAIT_CYCLES)
        report($sformatf("read of %h took %0d wait states", address, waits));
    end
  endtask

  // Counts after the reset, read back to back
  task poll_after_reset(input integer kind, input status_case, input integer tiles, input integer regions);
    reg tiles_cleared;
    reg regions_cleared;
    reg tiles_arrived;
    reg regions_arrived;
    reg framing_seen;
    realtime release_time;
    begin
      release_time = kind == SWEEP_APB ? apb_release : core_release;
      tiles_cleared = tiles == 0;
      regions_cleared = regions == 0;
      tiles_arrived = 1'b0;
      regions_arrived = 1'b0;
      framing_seen = 1'b0;
      @(negedge pclk);
      while ($realtime < release_time + SWEEP_POLL_NS) begin
        apb_read(ADDR_STATUS);
        if (read_data & ~STATUS_FRAMING)
          report($sformatf("STATUS reads %h, and no tile overflowed", read_data));
        if (read_data & STATUS_FRAMING) begin
          if (!status_case)
            report($sformatf("STATUS reads %h with no framing error", read_data));
          else if (kind == SWEEP_BOTH)
            report($sformatf("STATUS reads %h after both resets", read_data));
          framing_seen = 1'b1;
        end else if (framing_seen) begin
          report($sformatf("STATUS framing bit cleared without a write, reads %h", read_data));
        end

        apb_read(ADDR_TILE_COUNT);
        if (kind == SWEEP_CORE) begin
          if (read_data == 0)
            tiles_cleared = 1'b1;
          else if (tiles_cleared || read_data != tiles)
            report($sformatf("TILE_COUNT reads %0d, expected %0s%0d until the first word after the core reset",
                             read_data, tiles_cleared ? "0 after " : "", tiles));
          if (!tiles_cleared && $realtime > core_release + COUNT_DELAY_NS)
            report($sformatf("TILE_COUNT reads %0d %0.0f ns after the core reset", read_data,
                             $realtime - core_release));
        end else if (kind == SWEEP_APB) begin
          if (read_data == tiles)
            tiles_arrived = 1'b1;
          else if (read_data != 0 || tiles_arrived)
            report($sformatf("TILE_COUNT reads %0d, expected %0s%0d", read_data, tiles_arrived ? "" : "0 or ", tiles));
          if (read_data != tiles && $realtime > apb_release + COUNT_DELAY_NS)
            report($sformatf("TILE_COUNT reads %0d %0.0f ns after the APB reset, expected %0d", read_data,
                             $realtime - apb_release, tiles));
        end else if (read_data != 0) begin
          report($sformatf("TILE_COUNT reads %0d after both resets", read_data));
        end

        apb_read(ADDR_REGION_COUNT);
        if (kind == SWEEP_CORE) begin
          if (read_data == 0)
            regions_cleared = 1'b1;
          else if (regions_cleared || read_data != regions)
            report($sformatf("REGION_COUNT reads %0d, expected %0s%0d until the first word after the core reset",
                             read_data, regions_cleared ? "0 after " : "", regions));
          if (!regions_cleared && $realtime > core_release + COUNT_DELAY_NS)
            report($sformatf("REGION_COUNT reads %0d %0.0f ns after the core reset", read_data,
                             $realtime - core_release));
        end else if (kind == SWEEP_APB) begin
          if (read_data == regions)
            regions_arrived = 1'b1;
          else if (read_data != 0 || regions_arrived)
            report($sformatf("REGION_COUNT reads %0d, expected %0s%0d", read_data, regions_arrived ? "" : "0 or ",
                             regions));
          if (read_data != regions && $realtime > apb_release + COUNT_DELAY_NS)
            report($sformatf("REGION_COUNT reads %0d %0.0f ns after the APB reset, expected %0d", read_data,
                             $realtime - apb_release, regions));
        end else if (read_data != 0) begin
          report($sformatf("REGION_COUNT reads %0d after both resets", read_data));
        end
      end

      // Words that must have reached STATUS
      if (status_case && !framing_seen && kind == SWEEP_CORE && reset_time - anchor_time >= SEND_BOUND_NS)
        report($sformatf("STATUS framing bit clear, core reset %0.2f ns after the framing beat", reset_time - anchor_time));
    end
  endtask

  task sweep_case(input integer kind, input status_case, input integer index);
    integer register;
    integer tiles;
    integer regions;
    integer first_errors;
    integer family;
    integer cycle;
    integer slot;
    reg [31:0] value;
    realtime cycle_start;
    begin
      first_errors = errors;
      case_error = "";
      family = 2 * kind + (status_case ? 0 : 1);

      // Random earlier traffic
      for (register = 1; register < 5; register = register + 1) begin
        event_state = next_random(event_state);
        if (event_state[1:0] == 2'd0) begin
          shadow[register] = random_value(register, event_state[10:8]);
          apb_write(12'h004 * register[11:0], shadow[register], 1'b1);
        end
      end
      apb_write(ADDR_STATUS, STATUS_FRAMING | STATUS_OVERFLOW, 1'b0);
      apb_check(ADDR_STATUS, 32'd0);
      event_state = next_random(event_state);
      wait_cycles(1 + event_state[4:0]);
      tiles = sweep_tiles;
      regions = sweep_regions;

      // Anchor, and the start of the clk cycle to reset in
      if (status_case) begin
        cycle = index % STATUS_CYCLES;
        @(negedge clk);
        probe_beat(0, 1'b1);
        anchor_time = beat_time;
        event_state = next_random(event_state);
        cycle_start = status_cycle_start(copy_edge, $realtime + period_ns, cycle, event_state[0]);
      end else begin
        cycle = index % CONFIG_CYCLES;
        event_state = next_random(event_state);
        register = 1 + event_state[1:0];
        value = random_value(register, event_state[10:8]);
        value = value == shadow[register] ? random_value(register, event_state[10:8] + 3'd3) : value;
        shadow[register] = value;

        // A write from this negedge toggles the request two and a half pclk cycles later
        @(negedge pclk);
        for (slot = 0; slot < 16 && config_last_cycle($realtime + 5.0 * PCLK_HALF_NS) < cycle; slot = slot + 1)
          @(negedge pclk);
        apb_write(12'h004 * register[11:0], value, 1'b1);
        anchor_time = $realtime - PCLK_HALF_NS;

        // Cycle 0 starts at the first clk edge after the toggle
        cycle_start = clk_rise_after(anchor_time + 2.0 * PCLK_HALF_NS, 1) + cycle * period_ns;
      end

      // Reset, assertion and release both clear of clock edges
      event_state = next_random(event_state);
      reset_time = reset_in_cycle(cycle_start, event_state);
      #(reset_time - $realtime);
      if (kind != SWEEP_APB) begin
        rst_n = 1'b0;
        pix_tvalid = 1'b0;
        sweep_tiles = 0;
        sweep_regions = 0;
        tile_regions = 0;
        region_second = 1'b0;
      end
      if (kind != SWEEP_CORE) begin
        presetn = 1'b0;
        shadow_defaults;
      end
      core_release = clear_time(reset_time + CORE_RESET_NS);
      event_state = next_random(event_state);
      apb_release = clear_time(reset_time + (1 + event_state % (kind == SWEEP_BOTH ? 8 : 6)) * 2.0 * PCLK_HALF_NS);
      fork
        if (kind != SWEEP_APB) begin
          #(core_release - $realtime);
          rst_n = 1'b1;
          ready_deadline = core_release + FIRST_BEAT_NS;
        end
        if (kind != SWEEP_CORE) begin
          watch_pready;
        end
        if (kind != SWEEP_CORE) begin
          #(apb_release - $realtime);
          presetn = 1'b1;
        end
        begin
          // Access in the first pclk cycle after the reset of its side
          #((kind == SWEEP_CORE ? core_release : apb_release) - $realtime);
          @(negedge pclk);
          if (kind == SWEEP_CORE) begin
            apb_read(ADDR_TILE_COUNT);
            if (read_data != tiles)
              report($sformatf("TILE_COUNT reads %0d in the first pclk cycle after the core reset, expected %0d",
                               read_data, tiles));
          end else begin
            apb_read(ADDR_CTRL);
            if (read_data !== 32'h1)
              report($sformatf("CTRL reads %h after the APB reset", read_data));
          end
        end
      join
      // Release on the second edge, two cycles low after it: the fifth edge is the first to see pready
      if (kind != SWEEP_CORE && ready_edge != 5)
        report($sformatf("apb_pready first sampled high at pclk edge %0d after presetn rose, expected 5", ready_edge));

      // Counts, STATUS and configuration after the reset
      poll_after_reset(kind, status_case, tiles, regions);
      for (register = 0; register < 5; register = register + 1)
        apb_check(12'h004 * register[11:0], shadow[register]);

      // The staged configuration shows in the next tile's regions
      probe_tile(kind == SWEEP_APB && status_case ? 1 : 0);

      sweep_cases[family] = sweep_cases[family] + 1;
      if (errors != first_errors) begin
        sweep_failures[family] = sweep_failures[family] + 1;
        $display("FAIL case %0s %0s, cycle %0d: reset at %0.2f ns, %0.2f ns after the %0s; %0s",
                 kind == SWEEP_CORE ? "core" : kind == SWEEP_APB ? "APB" : "both", status_case ? "status" : "config",
                 cycle, reset_time, reset_time - anchor_time, status_case ? "framing beat" : "write", case_error);
      end
    end
  endtask

  task reset_sweep;
    integer register;
    integer kind;
    integer transfer;
    integer index;
    integer family;
    begin
      for (family = 0; family < 6; family = family + 1) begin
        sweep_cases[family] = 0;
        sweep_failures[family] = 0;
      end
      sweep_tiles = 0;
      sweep_regions = 0;
      tile_regions = 0;
      region_second = 1'b0;
      expected_regions = 0;
      ready_deadline = 1.0e12;
      shadow_defaults;
      $display("run reset_sweep: clk %0.3f ns, pclk phase %0d ps, seed %0d", period_ns, pclk_phase_ps, seed);

      // Power-on reset and a first tile
      repeat (6) @(posedge pclk);
      #(clear_time($realtime + 1.0) - $realtime) presetn = 1'b1;
      @(posedge clk);
      core_release = clear_time($realtime + 1.0);
      #(core_release - $realtime) rst_n = 1'b1;
      ready_deadline = core_release + FIRST_BEAT_NS;
      @(negedge pclk);
      for (register = 0; register < 5; register = register + 1)
        apb_check(12'h004 * register[11:0], shadow[register]);
      apb_check(ADDR_STATUS, 32'd0);
      probe_tile(0);

      for (kind = SWEEP_CORE; kind <= SWEEP_BOTH; kind = kind + 1)
        for (transfer = 0; transfer < 2; transfer = transfer + 1)
          for (index = 0; index < (transfer ? 12 : kind == SWEEP_APB ? 24 : 28); index = index + 1)
            sweep_case(kind, transfer == 0, index);

      for (family = 0; family < 6; family = family + 1)
        $display("reset sweep, %0s in a %0s transfer: %0d cases, %0d failing",
                 family / 2 == SWEEP_CORE ? "core reset" : family / 2 == SWEEP_APB ? "APB reset" : "both resets",
                 family % 2 ? "configuration" : "status", sweep_cases[family], sweep_failures[family]);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    end
  endtask

  // Watchdog of the reset sweep
  initial begin
    #1;
    if (sweep) begin
      while (cycle < SWEEP_CYCLES)
        @(posedge clk);
      $display("ERROR: reset sweep longer than %0d cycles", SWEEP_CYCLES);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // Sequencer
  initial begin
    errors = 0;
    skip_requests = 0;
    gap_level = 0;
    stall_level = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    pix_tdata = 32'd0;
    pix_tvalid = 1'b0;
    pix_tlast = 1'b0;
    seed = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    ready_state = 32'h1234_5678 ^ seed;
    gap_state = 32'h9E37_79B9 ^ (seed << 8);
    event_state = 32'h85EB_CA6B ^ (seed << 16);

    // The reset sweep makes its own tiles and reads no vectors. A vector run
    // with +then=reset_sweep goes on into it.
    sweep = $value$plusargs("test=%s", test_name) && test_name == "reset_sweep";
    then_sweep = $value$plusargs("then=%s", then_name) && then_name == "reset_sweep";
    if (sweep) begin
      // No steps, so the watchdog of the vector runs stays idle
      step_count = 0;
      reset_sweep;
      // $finish stops the run at the end of this time step
      @(posedge clk);
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // Vectors
    for (count = 0; count < MAX_TILES; count = count + 1)
      step_mem[count] = {144{1'b1}};
    for (count = 0; count < MAX_EXPECT; count = count + 1)
      expect_mem[count] = {68{1'b1}};
    $readmemh($sformatf("tests/cases/%s_tiles.hex", test_name), tile_mem);
    $readmemh($sformatf("tests/cases/%s_cfg.hex", test_name), step_mem);
    $readmemh($sformatf("tests/cases/%s_expect.hex", test_name), expect_mem);
    step_count = 0;
    while (step_count < MAX_TILES && step_mem[step_count] != {144{1'b1}})
      step_count = step_count + 1;
    expect_count = 0;
    while (expect_count < MAX_EXPECT && !expect_mem[expect_count][67])
      expect_count = expect_count + 1;
    step = 0;
    first_beat[0] = 0;
    for (count = 0; count < expect_count; count = count + 1)
      if (expect_mem[count][64]) begin
        step = step + 1;
        first_beat[step] = count + 1;
      end
    if (step_count == 0 || step != step_count) begin
      $display("ERROR: run %s has %0d steps and %0d trailers", test_name, step_count, step);
      $display("BENCH FAIL vectors");
      $finish;
    end
    $display("run %s: %0d tiles, %0d expected beats, clk %0.3f ns, pclk phase %0d ps, seed %0d",
             test_name, step_count, expect_count, period_ns, pclk_phase_ps, seed);

    // Power-on reset
    repeat (6) @(posedge pclk);
    #1 presetn = 1'b1;
    @(posedge clk);
    #1 rst_n = 1'b1;
    @(negedge clk);
    post_job(JOB_RESET_VALUES, 0, 0);
    if (test_name == "config")
      post_job(JOB_RESERVED_BITS, 0, 0);
    wait_apb_idle;

    step = 0;
    presented = 1'b0;
    start_beat = 0;
    write_posted = 1'b0;
    while (step < step_count) begin
      if (step > 0)
        after_step_checks(step - 1);
      if (step_serial(step))
        wait_trailers(step);
      gap_level = step_gaps(step);
      stall_level = step_stalls(step);
      kind = step_event(step);
      if (step_hold(step) != 0)
        hold_until = cycle + HOLD_UNIT_CYCLES * step_hold(step);

      // Configuration before the tile
      if (step_write(step) == WRITE_DURING_PREVIOUS && step > 0 && !write_posted) begin
        wait_first_output(step - 1);
        post_job(JOB_CONFIG, step, 0);
        wait_apb_idle;
        wait_trailers(step);
      end
      if (step_write(step) == WRITE_BEFORE && !write_posted)
        post_job(JOB_CONFIG, step, 0);
      wait_apb_idle;
      write_posted = 1'b0;

      // Events at the tile boundary
      if (kind != EVENT_NONE && step_after_output(step)) begin
        wait_first_output(step - 1);
        if (kind == EVENT_APB_RESET) begin
          post_job(JOB_APB_RESET, step, apb_reset_length(step));
          wait_apb_idle;
        end
      end

      // An idle loader must not take a tile while CTRL.enable is 0
      if (kind == EVENT_ENABLE_IDLE) begin
        post_job(JOB_DISABLE, step, 0);
        wait_apb_idle;
        present_beat(step, 0);
        presented = 1'b1;
        hold_enable_low(step);
      end

      // Pixel beats
      beat = start_beat;
      start_beat = 0;
      while (beat < 256) begin
        if ((kind == EVENT_CORE_RESET || kind == EVENT_BOTH_RESETS) &&
            (step_after_output(step) || beat == step_event_beat(step))) begin
          if (!presented)
            present_beat(step, beat);
          reset_core(step, kind == EVENT_BOTH_RESETS);
          beat = 512;
        end else begin
          if (kind == EVENT_APB_RESET && !step_after_output(step) && beat == step_event_beat(step))
            post_job(JOB_APB_RESET, step, apb_reset_length(step));
          if (step_write(step) == WRITE_DURING_LOAD && beat == step_write_beat(step))
            post_job(JOB_CONFIG, step, 0);
          if (kind == EVENT_ENABLE_HOLD && beat == step_event_beat(step))
            post_job(JOB_DISABLE, step, 0);
          if (!presented) begin
            gap_state = next_random(gap_state);
            if ({24'd0, gap_state[7:0]} < gap_level) begin
              pix_tvalid = 1'b0;
              wait_cycles(1 + {30'd0, gap_state[9:8]});
            end
            present_beat(step, beat);
          end
          finish_beat;
          presented = 1'b0;
          beat = beat + 1;
        end
      end

      if (beat == 512) begin
        // Restart with the next segment; every port sees an access in the first cycle
        next = step + 1;
        while (next < step_count && !step_segment_start(next))
          next = next + 1;
        step = next;
        if (step < step_count) begin
          gap_level = step_gaps(step);
          stall_level = step_stalls(step);
          present_beat(step, 0);
          presented = 1'b1;
          if (step_write(step) == WRITE_BEFORE && !write_posted) begin
            post_job(JOB_CONFIG, step, 0);
            write_posted = 1'b1;
          end else begin
            post_job(JOB_PEEK, step, 0);
          end
        end
      end else begin
        // With CTRL.enable at 0 the loader takes no new tile
        if (kind == EVENT_ENABLE_HOLD && step + 1 < step_count) begin
          wait_apb_idle;
          present_beat(step + 1, 0);
          presented = 1'b1;
          hold_enable_low(step);
        end
        step = step + 1;
      end
    end

    // Drain and close
    after_step_checks(step_count - 1);
    wait_trailers(step_count);
    wait_cycles(3000);
    wait_apb_idle;
    if (expect_index != expect_count)
      report($sformatf("%0d of %0d expected beats arrived", expect_index, expect_count));

    if (test_name == "workload") begin
      total = trailer_cycle[step_count - 1] - trailer_cycle[1];
      figure = (total + step_count - 3) / (step_count - 2);
      largest = 0;
      for (count = 2; count < step_count; count = count + 1)
        if (trailer_cycle[count] - trailer_cycle[count - 1] > largest)
          largest = trailer_cycle[count] - trailer_cycle[count - 1];
      $display("trailer interval from tile 2: mean %0d, largest %0d cycles", figure, largest);
      $display("FIGURE tile_cycles %0d", figure);
      if (figure > GOAL_TILE_CYCLES)
        report($sformatf("tile interval %0d is over the goal of %0d cycles", figure, GOAL_TILE_CYCLES));
    end

    // Both resets from the state that the run left, then the sweep
    if (then_sweep) begin
      $display("vector run %s: %0d errors", test_name, errors);
      rst_n = 1'b0;
      presetn = 1'b0;
      pix_tvalid = 1'b0;
      sweep = 1'b1;
      reset_sweep;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog on the whole run
  initial begin
    #1;
    wait (step_count > 0);
    while (cycle < 400000 + 120000 * step_count + (then_sweep ? SWEEP_CYCLES : 0))
      @(posedge clk);
    $display("ERROR: run longer than %0d cycles, at step %0d, beat %0d of %0d",
             cycle, trailer_index, expect_index, expect_count);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
