// Top of the 2K-pattern derivative's release 2.0 runs

module kecc_2k_release2_tb;
  import kecc_2k_release2_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  kecc_2k_release2_bench bench = new();

  `include "kecc_2k_harness.svh"

  // Reset pulses placed anywhere in the clock period
  initial
    forever begin
      bench.wait_pins();
      rst_n = bench.pins.rst_n;
      ctrl_rst_n = bench.pins.ctrl_rst_n;
    end

  // Outputs across resets at each rising edge of clk_ctrl
  always @(posedge clk_ctrl)
    bench.ctrl_check(s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq);

  initial
    bench.run_2k_release2();

endmodule
