// Top of the 2K-pattern derivative's testbench, both grades

module kecc_2k_tb;
  import kecc_bench_2k_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  kecc_bench_2k bench = new();

  `include "kecc_2k_harness.svh"

  // Read-return duty as the design captures it
  always @(posedge clk)
    bench.input_edge(rd_valid);

  initial
    bench.run_2k();

endmodule
