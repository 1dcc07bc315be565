`timescale 1ns / 1ps

// Scan shift of the mser netlist, every chain at once, against the traced
// chain list. The included file is written by scripts/scan_shift.py and holds
// the chain lengths and the check of every flop.
module scan_shift_tb;

  localparam HALF_PERIOD_NS = 25.0;
  localparam PCLK_OFFSET_NS = 17.0;
  localparam ERRORS_SHOWN = 5;

  `include "scan_shift_chains.vh"

  localparam PATTERN_BITS = LONGEST + 16;
  localparam TOTAL_EDGES = PATTERN_BITS + LONGEST;

  reg        clk;
  reg        pclk;
  reg  [7:0] scan_in;
  wire [7:0] scan_out;

  mser dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .pix_tdata   (32'd0),
    .pix_tvalid  (1'b0),
    .pix_tready  (),
    .pix_tlast   (1'b0),
    .desc_tdata  (),
    .desc_tvalid (),
    .desc_tready (1'b0),
    .desc_tlast  (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  // Both run at 20 MHz, pclk a fraction of a period behind clk.
  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD_NS) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET_NS);
    forever #(HALF_PERIOD_NS) pclk = ~pclk;
  end

  // Pattern and counters
  reg [PATTERN_BITS-1:0] pattern [0:7];
  integer length [0:7];
  integer edges [0:7];
  integer compared [0:7];
  integer errors [0:7];
  integer checked [0:7];
  integer misplaced [0:7];
  integer seed;
  integer chain;
  integer index;

  initial begin
    seed = 32'h5ca7_0001;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    for (chain = 0; chain < 8; chain = chain + 1) begin
      length[chain] = LENGTHS[32*chain +: 32];
      for (index = 0; index < PATTERN_BITS; index = index + 1) begin
        pattern[chain][index] = $random(seed);
      end
      edges[chain] = 0;
      compared[chain] = 0;
      errors[chain] = 0;
      checked[chain] = 0;
      misplaced[chain] = 0;
      scan_in[chain] = pattern[chain][0];
    end
  end

  // Flop check
  // After PATTERN_BITS edges the flop at position p holds pattern bit
  // PATTERN_BITS - p.
  task check_flop(input integer chain, input integer position, input value, input [8*160-1:0] name);
    reg expected;
    begin
      expected = pattern[chain][PATTERN_BITS - position];
      checked[chain] = checked[chain] + 1;
      if (value !== expected) begin
        misplaced[chain] = misplaced[chain] + 1;
        if (misplaced[chain] <= ERRORS_SHOWN) begin
          $display("chain %0d position %0d %0s holds %b, expected %b", chain, position, name, value, expected);
        end
      end
    end
  endtask

  // One shift step, at the falling edge after each rising edge
  // After e edges scan_out shows pattern bit e - length, and scan_in takes
  // bit e for the next edge.
  task step(input integer chain);
    integer bit_index;
    begin
      edges[chain] = edges[chain] + 1;
      bit_index = edges[chain] - length[chain];
      if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
        compared[chain] = compared[chain] + 1;
        if (scan_out[chain] !== pattern[chain][bit_index]) begin
          errors[chain] = errors[chain] + 1;
          if (errors[chain] <= ERRORS_SHOWN) begin
            $display("chain %0d edge %0d: scan_out %b, expected %b (bit %0d)", chain, edges[chain],
                     scan_out[chain], pattern[chain][bit_index], bit_index);
          end
        end
      end
      if (edges[chain] == PATTERN_BITS) begin
        check_chain(chain);
      end
      if (edges[chain] < PATTERN_BITS) begin
        scan_in[chain] = pattern[chain][edges[chain]];
      end else begin
        scan_in[chain] = $random(seed);
      end
    end
  endtask

  integer core_chain;

  always @(negedge clk) begin
    for (core_chain = 0; core_chain < 7; core_chain = core_chain + 1) begin
      step(core_chain);
    end
  end

  always @(negedge pclk) begin
    step(7);
  end

  // Summary
  integer failures;

  initial begin
    failures = 0;
    repeat (TOTAL_EDGES) @(negedge clk);
    @(negedge pclk);
    #1;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      if (compared[chain] != PATTERN_BITS || checked[chain] != length[chain] || edges[chain] != TOTAL_EDGES) begin
        failures = failures + 1;
      end
      failures = failures + errors[chain] + misplaced[chain];
      $display("chain %0d %s length %4d  bits compared %4d  errors %0d  flops checked %4d  misplaced %0d",
               chain, chain < 7 ? " clk" : "pclk", length[chain], compared[chain], errors[chain],
               checked[chain], misplaced[chain]);
    end
    if (failures > 0) begin
      $fatal(1, "scan shift FAILED, %0d mismatches", failures);
    end
    $display("scan shift passed, %0d bits into each chain", PATTERN_BITS);
    $finish;
  end

endmodule
