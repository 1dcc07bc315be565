`timescale 1ns / 1ps

// Four-state check of the mser outputs from power-on reset through traffic
module four_state_tb;

  localparam CLK_HALF_NS = 6.41;
  localparam PCLK_HALF_NS = 20.0;
  localparam PCLK_PHASE_NS = 7.13;
  localparam CORE_RESET_NS = 240.0;
  localparam APB_RESET_NS = 40.0;
  localparam SYNC_EDGES = 2;
  localparam CONTROL_OUTPUTS = 6;
  localparam WATCHDOG_CYCLES = 60000;
  localparam ERRORS_SHOWN = 12;

  localparam [11:0] ADDR_CTRL = 12'h000;
  localparam [11:0] ADDR_DELTA = 12'h004;
  localparam [11:0] ADDR_MIN_AREA = 12'h008;
  localparam [11:0] ADDR_MAX_AREA = 12'h00C;
  localparam [11:0] ADDR_MAX_VARIATION = 12'h010;
  localparam [11:0] ADDR_STATUS = 12'h014;
  localparam [11:0] ADDR_TILE_COUNT = 12'h018;
  localparam [11:0] ADDR_REGION_COUNT = 12'h01C;
  localparam [11:0] ADDR_VERSION = 12'h020;
  localparam [11:0] ADDR_UNMAPPED = 12'h024;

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

  // Counters
  integer x_found;
  integer x_while_invalid;
  integer data_x_found;
  integer clk_cycles;
  integer pclk_cycles;
  integer clk_checked;
  integer pclk_checked;
  integer beats_checked;
  integer reads_checked;
  integer trailers;
  integer regions;
  integer errors_shown;
  integer output_x [0:CONTROL_OUTPUTS-1];
  integer core_release_edges;
  integer apb_release_edges;
  reg core_armed;
  reg apb_armed;
  integer index;

  task report_x(input integer output_index, input string name, input [7:0] value, input string domain);
    begin
      x_found = x_found + 1;
      output_x[output_index] = output_x[output_index] + 1;
      if (errors_shown < ERRORS_SHOWN) begin
        errors_shown = errors_shown + 1;
        $display("X: %s = %b at %0.2f ns (%s edge), desc_tvalid %b", name, value, $realtime, domain, desc_tvalid);
      end
    end
  endtask

  task report_data_x(input string name, input [63:0] value);
    begin
      data_x_found = data_x_found + 1;
      if (errors_shown < ERRORS_SHOWN) begin
        errors_shown = errors_shown + 1;
        $display("X in data: %s = %h at %0.2f ns", name, value, $realtime);
      end
    end
  endtask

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

  // Core-side outputs. Once armed, a check stays on through later resets
  // because both resets are asserted asynchronously.
  always @(posedge clk) begin
    clk_cycles = clk_cycles + 1;
    if (core_armed) begin
      clk_checked = clk_checked + 1;
      if ($isunknown(pix_tready))
        report_x(0, "pix_tready", {7'd0, pix_tready}, "clk");
      if ($isunknown(desc_tvalid))
        report_x(1, "desc_tvalid", {7'd0, desc_tvalid}, "clk");
      if ($isunknown(desc_tlast)) begin
        report_x(2, "desc_tlast", {7'd0, desc_tlast}, "clk");
        if (desc_tvalid !== 1'b1)
          x_while_invalid = x_while_invalid + 1;
      end
      if ($isunknown(scan_out))
        report_x(5, "scan_out", scan_out, "clk");
      if (desc_tvalid === 1'b1) begin
        beats_checked = beats_checked + 1;
        if ($isunknown(desc_tdata))
          report_data_x("desc_tdata", desc_tdata);
      end
    end

    if (desc_tvalid === 1'b1 && desc_tready) begin
      if (desc_tlast === 1'b1)
        trailers = trailers + 1;
      else
        regions = regions + 1;
    end

    // Each reset synchronizer releases its domain on the second edge after
    // the raw reset rises, so checks start on the edge after that one, which
    // samples the first cycle out of reset.
    if (rst_n && core_release_edges < SYNC_EDGES)
      core_release_edges = core_release_edges + 1;
    core_armed = core_release_edges == SYNC_EDGES;

    if (clk_cycles > WATCHDOG_CYCLES) begin
      $display("ERROR: watchdog, %0d clk cycles without reaching the end", WATCHDOG_CYCLES);
      $finish;
    end
  end

  // APB-side outputs
  always @(posedge pclk) begin
    pclk_cycles = pclk_cycles + 1;
    if (apb_armed) begin
      pclk_checked = pclk_checked + 1;
      if ($isunknown(apb_pready))
        report_x(3, "apb_pready", {7'd0, apb_pready}, "pclk");
      if ($isunknown(apb_pslverr))
        report_x(4, "apb_pslverr", {7'd0, apb_pslverr}, "pclk");
      if ($isunknown(scan_out))
        report_x(5, "scan_out", scan_out, "pclk");
    end

    if (presetn && apb_release_edges < SYNC_EDGES)
      apb_release_edges = apb_release_edges + 1;
    apb_armed = apb_release_edges == SYNC_EDGES;
  end

  // Pixel source
  // A ramp in tile 0 and two squares in the others, which move with the tile
  // number so that every tile gives a few regions.
  function [7:0] pixel_value(input integer tile, input integer pixel);
    integer x;
    integer y;
    begin
      x = pixel % 32;
      y = pixel / 32;
      if (tile == 0)
        pixel_value = pixel / 4;
      else if (x >= 4 + tile && x < 12 + tile && y >= 6 && y < 13)
        pixel_value = 8'd40;
      else if (x >= 20 && x < 26 && y >= 18 + tile && y < 25 + tile)
        pixel_value = 8'd240;
      else
        pixel_value = 8'd120;
    end
  endfunction

  function [31:0] beat_value(input integer tile, input integer beat);
    begin
      beat_value = {pixel_value(tile, 4 * beat + 3), pixel_value(tile, 4 * beat + 2),
                    pixel_value(tile, 4 * beat + 1), pixel_value(tile, 4 * beat)};
    end
  endfunction

  // A core reset drops the tile in flight, and the source starts the next
  // tile from beat 0 as the interface requires.
  integer tiles_wanted;
  integer tiles_sent;
  integer tiles_dropped;
  integer beat;
  reg tile_active;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (tile_active)
        tiles_dropped = tiles_dropped + 1;
      tile_active = 1'b0;
      beat = 0;
    end else if (pix_tvalid && pix_tready) begin
      if (beat == 255) begin
        tile_active = 1'b0;
        tiles_sent = tiles_sent + 1;
        beat = 0;
      end else begin
        beat = beat + 1;
      end
    end
    if (!tile_active && rst_n && tiles_sent + tiles_dropped < tiles_wanted)
      tile_active = 1'b1;
    pix_tvalid <= tile_active;
    pix_tdata <= tile_active ? beat_value(tiles_sent + tiles_dropped, beat) : 32'd0;
    pix_tlast <= tile_active && beat == 255;
  end

  // APB master, inputs change on the falling edge
  reg [31:0] read_data;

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
      if (!write) begin
        reads_checked = reads_checked + 1;
        read_data = apb_prdata;
        if ($isunknown(apb_prdata))
          report_data_x("apb_prdata", {52'd0, address});
      end
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task apb_read(input [11:0] address);
    apb_transfer(1'b0, address, 32'd0);
  endtask

  task apb_write(input [11:0] address, input [31:0] data);
    apb_transfer(1'b1, address, data);
  endtask

  task read_all;
    begin
      apb_read(ADDR_CTRL);
      apb_read(ADDR_DELTA);
      apb_read(ADDR_MIN_AREA);
      apb_read(ADDR_MAX_AREA);
      apb_read(ADDR_MAX_VARIATION);
      apb_read(ADDR_STATUS);
      apb_read(ADDR_TILE_COUNT);
      apb_read(ADDR_REGION_COUNT);
      apb_read(ADDR_VERSION);
      apb_read(ADDR_UNMAPPED);
    end
  endtask

  // Sequence
  integer trailers_before;
  integer regions_before;

  initial begin
    x_found = 0;
    x_while_invalid = 0;
    data_x_found = 0;
    clk_cycles = 0;
    pclk_cycles = 0;
    clk_checked = 0;
    pclk_checked = 0;
    beats_checked = 0;
    reads_checked = 0;
    trailers = 0;
    regions = 0;
    errors_shown = 0;
    core_release_edges = 0;
    apb_release_edges = 0;
    core_armed = 1'b0;
    apb_armed = 1'b0;
    for (index = 0; index < CONTROL_OUTPUTS; index = index + 1)
      output_x[index] = 0;
    tiles_wanted = 0;
    tiles_sent = 0;
    tiles_dropped = 0;
    beat = 0;
    tile_active = 1'b0;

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

    // Registers after reset
    read_all;
    apb_write(ADDR_DELTA, 32'd4);
    apb_write(ADDR_MIN_AREA, 32'd12);
    apb_write(ADDR_STATUS, 32'h3);
    apb_write(ADDR_TILE_COUNT, 32'hFFFF);
    apb_write(ADDR_UNMAPPED, 32'hFFFF_FFFF);
    read_all;

    // Two tiles, with an APB reset while the second one streams
    tiles_wanted = 2;
    fork
      begin
        wait (tiles_sent == 1 && beat >= 100);
        @(negedge pclk);
        #3.0 presetn = 1'b0;
        #(APB_RESET_NS) presetn = 1'b1;
      end
      begin
        while (trailers < 2) begin
          read_all;
          apb_write(ADDR_MAX_VARIATION, 32'h50);
        end
      end
    join
    $display("two tiles done at %0.0f ns, %0d region beats", $realtime, regions);

    // Core reset just after the first region beat of tile 2, while its
    // second beat is on its way and tile 3 streams in
    regions_before = regions;
    tiles_wanted = 4;
    wait (regions > regions_before);
    fork
      begin
        #5.0 rst_n = 1'b0;
        #(CORE_RESET_NS) rst_n = 1'b1;
      end
      begin
        apb_write(ADDR_DELTA, 32'd6);
        read_all;
      end
    join
    $display("core reset released at %0.0f ns, %0d tiles sent, %0d dropped, %0d trailers, %0d region beats",
             $realtime, tiles_sent, tiles_dropped, trailers, regions);

    // One more tile after the core reset
    trailers_before = trailers;
    tiles_wanted = tiles_sent + tiles_dropped + 1;
    apb_write(ADDR_DELTA, 32'd5);
    while (trailers == trailers_before)
      read_all;
    read_all;
    repeat (100) @(posedge clk);

    // Results
    $display("control X by output: pix_tready %0d, desc_tvalid %0d, desc_tlast %0d (%0d with desc_tvalid low),",
             output_x[0], output_x[1], output_x[2], x_while_invalid);
    $display("  apb_pready %0d, apb_pslverr %0d, scan_out %0d", output_x[3], output_x[4], output_x[5]);
    $display("traffic: %0d tiles sent, %0d dropped, %0d trailers, %0d region beats", tiles_sent, tiles_dropped,
             trailers, regions);
    $display("FOUR-STATE CONTROL outputs %0d clk_cycles %0d pclk_cycles %0d x %0d", CONTROL_OUTPUTS, clk_checked,
             pclk_checked, x_found);
    $display("FOUR-STATE DATA desc_beats %0d apb_reads %0d x %0d", beats_checked, reads_checked, data_x_found);
    $display("FOUR-STATE END");
    $finish;
  end

endmodule
