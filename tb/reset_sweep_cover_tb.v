`timescale 1ns / 1ps

// The top-level testbench with the reset sweep's monitor beside it
module reset_sweep_cover_tb;

  mser_tb mser_tb ();

  reset_sweep_monitor monitor ();

endmodule
