`timescale 1ns / 1ps

// STATUS events across a core reset
module status_reset_tb;

  localparam CLK_HALF_NS = 6.41;
  localparam PCLK_HALF_NS = 20.0;
  localparam PCLK_PHASE_NS = 7.13;
  localparam CORE_RESET_NS = 240.0;
  localparam APB_RESET_NS = 40.0;
  localparam SETTLE_NS = 2000.0;
  localparam TIMEOUT_NS = 200000.0;
  localparam CASES = 6;

  localparam [11:0] ADDR_STATUS = 12'h014;
  localparam [31:0] STATUS_FRAMING = 32'h2;
  localparam [31:0] STATUS_ALL = 32'h3;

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
  reg scan_en;
  reg test_mode;
  reg [7:0] scan_in;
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks, with pclk edges kept off clk edges
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // Watchdog
  string step;

  initial begin
    #(TIMEOUT_NS);
    $display("FAIL timeout: no progress after %0.0f ns, last step: %s", TIMEOUT_NS, step);
    $fatal(1, "status_reset: timeout");
  end

  // APB master, inputs change on the falling edge
  reg [31:0] read_data;
  reg read_error;

  task apb_transfer(input write, input [11:0] address, input [31:0] data);
    begin
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(negedge pclk);
      apb_penable = 1'b1;
      @(posedge pclk);
      while (apb_pready !== 1'b1)
        @(posedge pclk);
      read_data = apb_prdata;
      read_error = apb_pslverr;
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // Pixel beat, held until the loader takes it
  realtime beat_time;

  task send_beat(input last);
    begin
      @(negedge clk);
      pix_tvalid = 1'b1;
      pix_tlast = last;
      pix_tdata = 32'h7878_7878;
      @(posedge clk);
      while (pix_tready !== 1'b1)
        @(posedge clk);
      beat_time = $realtime;
      @(negedge clk);
      pix_tvalid = 1'b0;
      pix_tlast = 1'b0;
      pix_tdata = 32'd0;
    end
  endtask

  // Status word sends
  // The send is not visible at the ports, so the bench watches the status
  // request toggle and the framing field of the held word, both named in the
  // clocking description. Only a word that was sent before the reset is
  // owed to STATUS, and only the send gives the reset delay a fixed origin.
  realtime send_time;

  task wait_framing_send;
    reg request_before;
    begin
      request_before = dut.u_regs.status_request;
      send_time = 0.0;
      while (send_time == 0.0) begin
        @(negedge clk);
        if (dut.u_regs.status_request !== request_before) begin
          request_before = dut.u_regs.status_request;
          if (dut.u_regs.message_framing === 1'b1)
            send_time = $realtime - CLK_HALF_NS;
        end
      end
    end
  endtask

  // One case
  // A negative delay runs the case without a core reset.
  integer passed;
  integer failed;

  task run_case(input string name, input real reset_delay_ns);
    begin
      step = {name, ": clear STATUS"};
      apb_transfer(1'b1, ADDR_STATUS, STATUS_ALL);
      apb_transfer(1'b0, ADDR_STATUS, 32'd0);
      if (read_data !== 32'd0) begin
        failed = failed + 1;
        $display("FAIL %s: STATUS reads %h before the event", name, read_data);
      end else begin

        // Framing error
        // pix_tlast high on a beat other than beat 255.
        step = {name, ": framing beat"};
        send_beat(1'b1);
        step = {name, ": status word with the framing flag"};
        wait_framing_send;

        // Core reset
        if (reset_delay_ns >= 0.0) begin
          step = {name, ": core reset"};
          #(send_time + reset_delay_ns - $realtime);
          rst_n = 1'b0;
          #(CORE_RESET_NS);
          rst_n = 1'b1;
        end

        // STATUS check
        step = {name, ": STATUS read"};
        #(SETTLE_NS);
        apb_transfer(1'b0, ADDR_STATUS, 32'd0);
        if (read_error !== 1'b0) begin
          failed = failed + 1;
          $display("FAIL %s: apb_pslverr %b on the STATUS read", name, read_error);
        end else if ((read_data & STATUS_FRAMING) !== STATUS_FRAMING) begin
          failed = failed + 1;
          if (reset_delay_ns >= 0.0)
            $display("FAIL %s: STATUS reads %h, framing bit clear, core reset %0.0f ns after the send",
                     name, read_data, reset_delay_ns);
          else
            $display("FAIL %s: STATUS reads %h, framing bit clear", name, read_data);
        end else begin
          passed = passed + 1;
          $display("PASS %s", name);
        end
        $display("  beat taken at %0.2f ns, sent at %0.2f ns, STATUS %h", beat_time, send_time, read_data);
      end
    end
  endtask

  // Sequence
  initial begin
    passed = 0;
    failed = 0;
    step = "power-on reset";
    beat_time = 0.0;
    send_time = 0.0;

    // Idle inputs and both resets
    pix_tdata = 32'd0;
    pix_tvalid = 1'b0;
    pix_tlast = 1'b0;
    desc_tready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      #(APB_RESET_NS) presetn = 1'b1;
      #(CORE_RESET_NS) rst_n = 1'b1;
    join

    // Cases
    // The source sends one beat per case and leaves the tile unfinished.
    // The loader counts on from the last beat, or from 0 after a core reset,
    // so every case's beat is a framing error.
    run_case("no_reset", -1.0);
    run_case("reset_20ns", 20.0);
    run_case("reset_40ns", 40.0);
    run_case("reset_60ns", 60.0);
    run_case("reset_80ns", 80.0);
    run_case("reset_400ns", 400.0);

    // Summary
    $display("status_reset: %0d passed, %0d failed, %0d cases", passed, failed, CASES);
    if (passed + failed != CASES)
      $fatal(1, "status_reset: %0d of %0d cases checked", passed + failed, CASES);
    if (failed != 0)
      $fatal(1, "status_reset: %0d cases failed", failed);
    $finish;
  end

endmodule
