`timescale 1ns / 1ps

// Top-level bench with a mutated copy of mser beside its dut
module mser_twin_tb;

  localparam DIFFERENCES_SHOWN = 8;

  mser_tb bench ();

  wire pix_tready;
  wire [63:0] desc_tdata;
  wire desc_tvalid;
  wire desc_tlast;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  // Mutated copy, on the dut's own input nets
  twin_mser twin (
    .clk(bench.dut.clk),
    .rst_n(bench.dut.rst_n),
    .pclk(bench.dut.pclk),
    .presetn(bench.dut.presetn),
    .pix_tdata(bench.dut.pix_tdata),
    .pix_tvalid(bench.dut.pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tlast(bench.dut.pix_tlast),
    .desc_tdata(desc_tdata),
    .desc_tvalid(desc_tvalid),
    .desc_tready(bench.dut.desc_tready),
    .desc_tlast(desc_tlast),
    .apb_psel(bench.dut.apb_psel),
    .apb_penable(bench.dut.apb_penable),
    .apb_pwrite(bench.dut.apb_pwrite),
    .apb_paddr(bench.dut.apb_paddr),
    .apb_pwdata(bench.dut.apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(bench.dut.scan_en),
    .test_mode(bench.dut.test_mode),
    .scan_in(bench.dut.scan_in),
    .scan_out(scan_out)
  );

  // Signal that the mutation changes, named by the build
  wire probe_differs = bench.dut.`TWIN_PROBE !== twin.`TWIN_PROBE;

  // Counts
  reg started;
  integer compares;
  integer differences;
  integer probe_cycles;
  string changed;

  initial begin
    started = 1'b0;
    compares = 0;
    differences = 0;
    probe_cycles = 0;
  end

  // Output compare
  task compare_outputs;
    begin
      changed = "";
      if (pix_tready !== bench.dut.pix_tready)
        changed = {changed, " pix_tready"};
      if (desc_tdata !== bench.dut.desc_tdata)
        changed = {changed, " desc_tdata"};
      if (desc_tvalid !== bench.dut.desc_tvalid)
        changed = {changed, " desc_tvalid"};
      if (desc_tlast !== bench.dut.desc_tlast)
        changed = {changed, " desc_tlast"};
      if (apb_prdata !== bench.dut.apb_prdata)
        changed = {changed, " apb_prdata"};
      if (apb_pready !== bench.dut.apb_pready)
        changed = {changed, " apb_pready"};
      if (apb_pslverr !== bench.dut.apb_pslverr)
        changed = {changed, " apb_pslverr"};
      if (scan_out !== bench.dut.scan_out)
        changed = {changed, " scan_out"};
      compares = compares + 1;
      if (changed != "") begin
        differences = differences + 1;
        if (differences <= DIFFERENCES_SHOWN)
          $display("TWIN DIFFERENCE at %0.3f ns, bench cycle %0d:%s", $realtime, bench.cycle, changed);
      end
    end
  endtask

  // Compare 1 ps after each edge, from the end of the power-on reset. At the
  // edge itself Verilator may run this block after one copy's apb_prdata has
  // followed a register write and before the other's has. In the bench's runs
  // every edge falls on a multiple of 10 ps, so the wait misses none.
  always @(posedge bench.clk or negedge bench.clk or posedge bench.pclk or negedge bench.pclk) begin
    if (!started && bench.rst_n && bench.presetn)
      started = 1'b1;
    if (started) begin
      #0.001;
      compare_outputs;
    end
  end

  // Cycles with the probe changed
  always @(posedge bench.clk) begin
    #0.001;
    if (started && probe_differs)
      probe_cycles = probe_cycles + 1;
  end

  // Summary for scripts/mutant_twins.py
  final
    $display("TWIN END compares %0d differences %0d probe_cycles %0d", compares, differences, probe_cycles);

endmodule
