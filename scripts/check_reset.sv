// Four-state check that every control output is known once each reset has acted
`timescale 1ps/1ps

module check_reset;

  localparam int CLK_HALF = 445;
  localparam int CTRL_HALF = 889;
  localparam int TCK_HALF = 10000;
  localparam int WATCH_CYCLES = 400;

  logic         clk = 1'b0;
  logic         clk_ctrl = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b1;
  logic         ctrl_rst_n = 1'b1;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         rd_valid = 1'b0;
  logic         rd_half = 1'b0;
  logic [7:0]   rd_tag = '0;
  logic [319:0] rd_data = '0;
  logic         rdo_credit = 1'b0;
  logic         s_axi_awvalid = 1'b0;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic         s_axi_bready = 1'b0;
  logic         s_axi_arvalid = 1'b0;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_rready = 1'b0;

  logic         rdo_valid;
  logic         rdo_last;
  logic [7:0]   rdo_tag;
  logic [1:0]   rdo_status;
  logic [255:0] rdo_data;
  logic         rdo_ready;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         tdo;
  logic [15:0]  scan_out;

  kloten_ecc dut (.*);

  // Clocks
  // tck stays low in the stopped run, so the TAP sees trst_n alone.
  bit tck_stopped;

  initial forever #CLK_HALF clk = ~clk;
  initial forever #CTRL_HALF clk_ctrl = ~clk_ctrl;
  initial begin
    tck_stopped = $test$plusargs("tck_stopped");
    if (!tck_stopped) begin
      #3700;
      forever #TCK_HALF tck = ~tck;
    end
  end

  // Control outputs
  localparam int OUTPUTS = 9;
  string names [OUTPUTS] = '{"rdo_valid", "rdo_ready", "s_axi_awready", "s_axi_wready",
                             "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "irq", "tdo"};
  logic [OUTPUTS-1:0] controls;
  assign controls = {tdo, irq, s_axi_rvalid, s_axi_arready, s_axi_bvalid,
                     s_axi_wready, s_axi_awready, rdo_ready, rdo_valid};

  int failures = 0;

  task automatic expect_known(input string when, input logic [OUTPUTS-1:0] mask);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (mask[i] && $isunknown(controls[i])) begin
        $display("FAIL reset: %s is %b %s (t = %0t ps)", names[i], controls[i], when, $time);
        failures++;
      end
    end
  endtask

  // Resets in turn
  initial begin
    string mode;
    logic [OUTPUTS-1:0] failed;

    mode = tck_stopped ? "tck stopped" : "tck running";
    repeat (8) @(posedge clk_ctrl);

    // A start without unknowns would prove nothing
    if (!$isunknown(controls)) begin
      $display("FAIL reset: every control output is known before any reset, so registers did not start unknown");
      failures++;
    end

    // The TAP must reset without a tck edge, so tdo is judged while trst_n is low
    #1300 trst_n = 1'b0;
    #2000;
    expect_known("with trst_n low", 9'h100);
    #(4 * TCK_HALF) trst_n = 1'b1;

    @(negedge clk) rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;

    @(negedge clk_ctrl) ctrl_rst_n = 1'b0;
    repeat (8) @(negedge clk_ctrl);
    ctrl_rst_n = 1'b1;

    // Reset release passes two synchronizer stages, then the watch starts
    repeat (32) @(negedge clk);
    failed = '0;
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < OUTPUTS; i++) begin
        if (!failed[i] && $isunknown(controls[i])) begin
          $display("FAIL reset: %s is %b %0d cycles after the last reset (t = %0t ps)",
                   names[i], controls[i], cycle + 32, $time);
          failed[i] = 1'b1;
          failures++;
        end
      end
    end

    if (failures == 0) begin
      $display("PASS reset: %0d control outputs known for %0d cycles after rst_n, ctrl_rst_n and trst_n, %s",
               OUTPUTS, WATCH_CYCLES, mode);
    end else begin
      $error("FAIL reset: %0d unknown control outputs, %s", failures, mode);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2_000_000;
    $error("FAIL reset: the bench did not finish");
    $finish;
  end

endmodule
