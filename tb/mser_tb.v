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
  integer config_waits;
  integer multi_writes;
  integer hold_until;
  reg [31:0] ready_state;
  reg [31:0] gap_state;
  reg [31:0] event_state;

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
        if (expect_index >= expect_count) begin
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
  integer written;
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
      if (configuration)
        config_waits = config_waits + waits;
      else if (waits != 0 && apb_age > APB_RESET_WAIT_CYCLES)
        report($sformatf("write to %h took %0d wait states", address, waits));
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
    config_waits = 0;
    multi_writes = 0;
    forever begin
      @(negedge pclk);
      if (apb_job != JOB_NONE && presetn) begin
        case (apb_job)
          JOB_CONFIG: begin
            written = 0;
            write_mask = step_write_mask(apb_job_step);
            for (register = 0; register < 5; register = register + 1)
              if (write_mask[register]) begin
                apb_write(12'h004 * register[11:0], register_value(apb_job_step, register), 1'b1);
                written = written + 1;
              end
            if (written > 1)
              multi_writes = multi_writes + 1;
          end
          JOB_CTRL: begin
            apb_write(ADDR_CTRL, apb_job_value, 1'b1);
          end
          JOB_DISABLE: begin
            // the second write returns only once the core has taken the first
            apb_write(ADDR_CTRL, 32'd0, 1'b1);
            apb_write(ADDR_CTRL, 32'd0, 1'b1);
            multi_writes = multi_writes + 1;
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
            multi_writes = multi_writes + 1;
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
    begin
      wait_apb_idle;
      length = step_length(index);
      if (length < MIN_CORE_RESET_CYCLES || length == SHORT_PULSE)
        length = MIN_CORE_RESET_CYCLES;
      next = index + 1;
      while (next < step_count && !step_segment_start(next))
        next = next + 1;
      event_state = next_random(event_state);
      #((event_state % 1000) * period_ns / 1000.0);
      rst_n = 1'b0;
      if (both)
        presetn = 1'b0;
      pix_tvalid = 1'b0;
      skip_requests = skip_requests + 1;
      if (next < step_count && step_write_in_reset(next) && !both) begin
        post_job(JOB_CONFIG, next, 0);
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
    if (multi_writes > 0 && config_waits == 0)
      report("back-to-back configuration writes never saw pready held low");
    $display("configuration writes waited %0d pclk cycles in all", config_waits);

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
    while (cycle < 400000 + 120000 * step_count)
      @(posedge clk);
    $display("ERROR: run longer than %0d cycles, at step %0d, beat %0d of %0d",
             cycle, trailer_index, expect_index, expect_count);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
