`timescale 1ns / 1ps

// Transfer cycles that the reset sweep's resets fall in, seen inside the
// design, which the bench itself may not look into
module reset_sweep_monitor;

  localparam AGES = 32;

  integer status_age;
  integer config_age;
  reg status_last;
  reg config_last;
  reg status_clean;
  reg config_clean;
  reg status_busy_edge;
  reg config_busy_edge;
  integer status_longest;
  integer config_longest;
  integer status_age_edge;
  integer config_age_edge;
  reg [AGES-1:0] status_hit [0:2];
  reg [AGES-1:0] config_hit [0:2];
  integer status_reach [0:AGES-1];
  integer config_reach [0:AGES-1];
  integer status_transfers;
  integer config_transfers;
  reg [AGES-1:0] status_needed;
  reg [AGES-1:0] config_needed;
  integer resets;
  integer kind;
  integer age;
  integer missing;

  wire status_busy = mser_tb.dut.u_regs.status_request !== mser_tb.dut.u_regs.u_status_acknowledge_sync.q;
  wire config_busy = mser_tb.dut.u_regs.config_request !== mser_tb.dut.u_regs.u_config_acknowledge_sync.q;
  wire running = mser_tb.rst_n === 1'b1 && mser_tb.presetn === 1'b1;

  initial begin
    status_age = 0;
    config_age = 0;
    status_last = 1'b0;
    config_last = 1'b0;
    status_clean = 1'b0;
    config_clean = 1'b0;
    status_busy_edge = 1'b0;
    config_busy_edge = 1'b0;
    status_longest = -1;
    config_longest = -1;
    status_age_edge = 0;
    config_age_edge = 0;
    status_transfers = 0;
    config_transfers = 0;
    resets = 0;
    for (age = 0; age < AGES; age = age + 1) begin
      status_reach[age] = 0;
      config_reach[age] = 0;
    end
    for (kind = 0; kind < 3; kind = kind + 1) begin
      status_hit[kind] = 0;
      config_hit[kind] = 0;
    end
  end

  // Age of each transfer in clk cycles, kept at every edge so that a reset
  // between two edges finds the state before it. A transfer that a reset
  // disturbs no longer counts as clean. Each clean transfer adds the cycles
  // it was busy in to the reach counts when the next one starts.
  always @(posedge mser_tb.clk) begin
    if (mser_tb.dut.u_regs.status_request !== status_last) begin
      if (mser_tb.sweep && status_clean && status_longest >= 0) begin
        status_transfers = status_transfers + 1;
        for (age = 0; age <= status_longest && age < AGES; age = age + 1)
          status_reach[age] = status_reach[age] + 1;
      end
      status_age = 0;
      status_longest = -1;
      status_clean = running;
    end else begin
      status_age = status_age + 1;
    end
    status_last = mser_tb.dut.u_regs.status_request;
    if (mser_tb.dut.u_regs.config_request !== config_last) begin
      if (mser_tb.sweep && config_clean && config_longest >= 0) begin
        config_transfers = config_transfers + 1;
        for (age = 0; age <= config_longest && age < AGES; age = age + 1)
          config_reach[age] = config_reach[age] + 1;
      end
      config_age = 0;
      config_longest = -1;
      config_clean = running;
    end else begin
      config_age = config_age + 1;
    end
    config_last = mser_tb.dut.u_regs.config_request;
    if (!running) begin
      status_clean = 1'b0;
      config_clean = 1'b0;
    end
    status_busy_edge = status_busy && status_clean;
    config_busy_edge = config_busy && config_clean;
    status_age_edge = status_age;
    config_age_edge = config_age;
    if (status_busy_edge)
      status_longest = status_age;
    if (config_busy_edge)
      config_longest = config_age;
  end

  // Resets of the sweep, core, APB or both in one time step
  task note_reset;
    begin
      #0.001;
      if (mser_tb.sweep && mser_tb.sweep_tiles + mser_tb.trailer_index > 0) begin
        kind = mser_tb.rst_n === 1'b0 && mser_tb.presetn === 1'b0 ? 2 : mser_tb.rst_n === 1'b0 ? 0 : 1;
        resets = resets + 1;
        if (status_busy_edge && status_age_edge < AGES)
          status_hit[kind][status_age_edge] = 1'b1;
        if (config_busy_edge && config_age_edge < AGES)
          config_hit[kind][config_age_edge] = 1'b1;
      end
    end
  endtask

  always @(negedge mser_tb.rst_n)
    note_reset;

  always @(negedge mser_tb.presetn)
    if (mser_tb.rst_n === 1'b1)
      note_reset;

  // A cycle that at least 1 % of clean transfers reach needs a reset of
  // each kind. Longer transfers follow a disturbance of the handshake.
  final begin
    missing = 0;
    for (age = 0; age < AGES; age = age + 1) begin
      status_needed[age] = 100 * status_reach[age] >= status_transfers && status_reach[age] > 0;
      config_needed[age] = 100 * config_reach[age] >= config_transfers && config_reach[age] > 0;
    end
    for (kind = 0; kind < 3; kind = kind + 1) begin
      missing = missing + $countones(status_needed & ~status_hit[kind]) + $countones(config_needed & ~config_hit[kind]);
      $display("COVER %s: status cycles %b, configuration cycles %b",
               kind == 0 ? "core" : kind == 1 ? "apb " : "both", status_hit[kind], config_hit[kind]);
    end
    $display("COVER needed: status cycles %b, configuration cycles %b (%0d and %0d clean transfers)",
             status_needed, config_needed, status_transfers, config_transfers);
    $display("COVER %0d resets, %0d needed cycles without a reset of some kind", resets, missing);
  end

endmodule
