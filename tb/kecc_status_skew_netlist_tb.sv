// MBIST status skew at the TAP capture, on the layout netlist

module kecc_status_skew_netlist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [13:0] DONE_GROUP = 14'h0003;
  localparam logic [13:0] RESULT_GROUP = 14'h3ffc;

  logic clk = 1'b0;
  logic clk_ctrl = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic rd_valid = 1'b0;
  logic rd_half = 1'b0;
  logic [7:0] rd_tag = '0;
  logic [319:0] rd_data = '0;
  logic rdo_valid;
  logic rdo_last;
  logic [7:0] rdo_tag;
  logic [1:0] rdo_status;
  logic [255:0] rdo_data;
  logic rdo_ready;
  logic rdo_credit = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic trst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  kloten_ecc dut (.*);

  // Clocks
  // clk_ctrl is clk divided by two with rising edges aligned, and tck runs on
  // its own
  real period_ns = 0.889;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      clk_ctrl = ~clk_ctrl;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever begin
      #10.0;
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
    end
  end

  int errors = 0;

  function void fail(string message);
    errors++;
    $error("FAIL status skew netlist: %s (%0.3f ns)", message, $realtime);
  endfunction

  // Synchronizer registers
  // Status order is {fail[10:0], pass, done, running}. The cells store the
  // inverted value in IQN and drive it on QN, so a first stage is held at 0
  // by forcing IQN high. A released IQN keeps its value until the next tck
  // edge writes the real input, which is what lets a release at a falling
  // edge decide exactly which rising edge a bit resolves on.
  wire [13:0] status_input = {
      dut.\u_tap.u_status_sync.meta[13]$_DFF_P_ .D,
      dut.\u_tap.u_status_sync.meta[12]$_DFF_P_ .D,
      dut.\u_tap.u_status_sync.meta[11]$_DFF_P_ .D,
      dut.\u_tap.u_status_sync.meta[10]$_DFF_P_ .D,
      dut.\u_tap.u_status_sync.meta[9]$_DFF_P_ .D,
      dut.\u_tap.u_status_sync.meta[8]$_DFF_P_ .D,
      dut.\u_tap.u_status_sync.meta[7]$_DFF_P_ .D,
      dut.\u_tap.u_status_sync.meta[6]$_DFF_P_ .D,
      dut.\u_tap.u_status_sync.meta[5]$_DFF_P_ .D,
      dut.\u_tap.u_status_sync.meta[4]$_DFF_P_ .D,
      dut.\u_tap.u_status_sync.meta[3]$_DFF_P_ .D,
      dut.\u_tap.u_status_sync.meta[2]$_DFF_P_ .D,
      dut.\u_tap.u_status_sync.meta[1]$_DFF_P_ .D,
      dut.\u_tap.u_status_sync.meta[0]$_DFF_P_ .D
  };

  wire [13:0] status_sync = ~{
      dut.\u_tap.u_status_sync.q[13]$_DFF_P_ .QN,
      dut.\u_tap.u_status_sync.q[12]$_DFF_P_ .QN,
      dut.\u_tap.u_status_sync.q[11]$_DFF_P_ .QN,
      dut.\u_tap.u_status_sync.q[10]$_DFF_P_ .QN,
      dut.\u_tap.u_status_sync.q[9]$_DFF_P_ .QN,
      dut.\u_tap.u_status_sync.q[8]$_DFF_P_ .QN,
      dut.\u_tap.u_status_sync.q[7]$_DFF_P_ .QN,
      dut.\u_tap.u_status_sync.q[6]$_DFF_P_ .QN,
      dut.\u_tap.u_status_sync.q[5]$_DFF_P_ .QN,
      dut.\u_tap.u_status_sync.q[4]$_DFF_P_ .QN,
      dut.\u_tap.u_status_sync.q[3]$_DFF_P_ .QN,
      dut.\u_tap.u_status_sync.q[2]$_DFF_P_ .QN,
      dut.\u_tap.u_status_sync.q[1]$_DFF_P_ .QN,
      dut.\u_tap.u_status_sync.q[0]$_DFF_P_ .QN
  };

  task automatic hold_first_stage(input logic [13:0] mask);
    if (mask[13]) force dut.\u_tap.u_status_sync.meta[13]$_DFF_P_ .IQN = 1'b1;
    if (mask[12]) force dut.\u_tap.u_status_sync.meta[12]$_DFF_P_ .IQN = 1'b1;
    if (mask[11]) force dut.\u_tap.u_status_sync.meta[11]$_DFF_P_ .IQN = 1'b1;
    if (mask[10]) force dut.\u_tap.u_status_sync.meta[10]$_DFF_P_ .IQN = 1'b1;
    if (mask[9]) force dut.\u_tap.u_status_sync.meta[9]$_DFF_P_ .IQN = 1'b1;
    if (mask[8]) force dut.\u_tap.u_status_sync.meta[8]$_DFF_P_ .IQN = 1'b1;
    if (mask[7]) force dut.\u_tap.u_status_sync.meta[7]$_DFF_P_ .IQN = 1'b1;
    if (mask[6]) force dut.\u_tap.u_status_sync.meta[6]$_DFF_P_ .IQN = 1'b1;
    if (mask[5]) force dut.\u_tap.u_status_sync.meta[5]$_DFF_P_ .IQN = 1'b1;
    if (mask[4]) force dut.\u_tap.u_status_sync.meta[4]$_DFF_P_ .IQN = 1'b1;
    if (mask[3]) force dut.\u_tap.u_status_sync.meta[3]$_DFF_P_ .IQN = 1'b1;
    if (mask[2]) force dut.\u_tap.u_status_sync.meta[2]$_DFF_P_ .IQN = 1'b1;
    if (mask[1]) force dut.\u_tap.u_status_sync.meta[1]$_DFF_P_ .IQN = 1'b1;
    if (mask[0]) force dut.\u_tap.u_status_sync.meta[0]$_DFF_P_ .IQN = 1'b1;
  endtask

  task automatic free_first_stage(input logic [13:0] mask);
    if (mask[13]) release dut.\u_tap.u_status_sync.meta[13]$_DFF_P_ .IQN;
    if (mask[12]) release dut.\u_tap.u_status_sync.meta[12]$_DFF_P_ .IQN;
    if (mask[11]) release dut.\u_tap.u_status_sync.meta[11]$_DFF_P_ .IQN;
    if (mask[10]) release dut.\u_tap.u_status_sync.meta[10]$_DFF_P_ .IQN;
    if (mask[9]) release dut.\u_tap.u_status_sync.meta[9]$_DFF_P_ .IQN;
    if (mask[8]) release dut.\u_tap.u_status_sync.meta[8]$_DFF_P_ .IQN;
    if (mask[7]) release dut.\u_tap.u_status_sync.meta[7]$_DFF_P_ .IQN;
    if (mask[6]) release dut.\u_tap.u_status_sync.meta[6]$_DFF_P_ .IQN;
    if (mask[5]) release dut.\u_tap.u_status_sync.meta[5]$_DFF_P_ .IQN;
    if (mask[4]) release dut.\u_tap.u_status_sync.meta[4]$_DFF_P_ .IQN;
    if (mask[3]) release dut.\u_tap.u_status_sync.meta[3]$_DFF_P_ .IQN;
    if (mask[2]) release dut.\u_tap.u_status_sync.meta[2]$_DFF_P_ .IQN;
    if (mask[1]) release dut.\u_tap.u_status_sync.meta[1]$_DFF_P_ .IQN;
    if (mask[0]) release dut.\u_tap.u_status_sync.meta[0]$_DFF_P_ .IQN;
  endtask

  // IEEE 1149.1 access
  // Drive on the falling edge of tck, sample on the rising edge
  task automatic tap_clock(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int count);
    logic unused;
    repeat (count)
      tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift(input logic [15:0] data, input int length, output logic [15:0] captured);
    logic bit_out;
    captured = '0;
    for (int n = 0; n < length; n++) begin
      tap_clock(n == length - 1, data[n], bit_out);
      captured[n] = bit_out;
    end
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_ir(input logic [3:0] ir);
    logic unused;
    logic [15:0] captured;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_shift({12'd0, ir}, 4, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("IR captures %b", captured[3:0]));
  endtask

  realtime capture_time = 0.0;

  task automatic tap_dr(input logic [15:0] data, output logic [15:0] captured);
    logic unused;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    capture_time = $realtime;
    tap_shift(data, 16, captured);
  endtask

  // MBIST register capture is {fail[10:0], pass, done, running, 0, run}
  task automatic check_result(input logic [15:0] status, input string what);
    if (status[3] === 1'b1 && status[4] !== 1'b1 && status[15:5] === '0)
      fail($sformatf("%s: capture at %0.1f ns reads done without pass or a fail bit, MBIST status %h", what, capture_time, status));
    if (status[3] === 1'b1 && status[4] === 1'b1 && status[15:5] !== '0)
      fail($sformatf("%s: capture at %0.1f ns reads pass with fail bits, MBIST status %h", what, capture_time, status));
  endtask

  // One MBIST run with the result held in the first stage until the core is
  // done. The two groups are then freed on consecutive falling edges while
  // the TAP walks to Capture-DR, so the second stage shows the skew on exactly
  // the edge that captures. Nothing is forced near a rising edge, because the
  // clock tree's buffers only add delta cycles here and an edge-time force
  // would race them.
  int runs = 0;

  task automatic skewed_run(input int mode);
    logic [15:0] captured;
    logic [15:0] status;
    logic [13:0] first_group = (mode == 1) ? DONE_GROUP : RESULT_GROUP;
    logic [13:0] second_group = (mode == 1) ? RESULT_GROUP : DONE_GROUP;
    logic [13:0] earlier;
    logic [13:0] skewed;
    logic [13:0] want;
    int cycles;
    string what = (mode == 1) ? "done ahead of pass and fail" : "pass and fail ahead of done";

    // Start, and wait for the cleared result to reach the TAP
    tap_dr(16'h1, captured);
    cycles = 0;
    while (!(status_sync[0] === 1'b1 && status_sync[13:1] === '0) && cycles < 50) begin
      tap_idle(1);
      cycles++;
    end
    if (cycles == 50) begin
      fail($sformatf("%s: the run never showed running with a cleared result, synchronizer %h", what, status_sync));
      return;
    end

    // Hold the result at its cleared value until the core is done
    @(negedge tck);
    if (status_input[13:1] !== '0)
      fail($sformatf("%s: result %h already at the synchronizer input before the hold", what, status_input));
    hold_first_stage(14'h3ffe);
    cycles = 0;
    while (status_input[1] !== 1'b1 && cycles < 2000) begin
      tap_idle(1);
      cycles++;
    end

    // Two more cycles for the rest of the result to reach the input
    tap_idle(2);
    if (status_input[1] !== 1'b1 || status_input[0] !== 1'b0 || status_input[2] !== 1'b1 || status_input[13:3] !== '0) begin
      fail($sformatf("%s: the core ended with status %h, expected done and pass", what, status_input));
      free_first_stage(14'h3ffe);
      return;
    end

    // Run-Test/Idle to Select-DR, first group resolves
    @(negedge tck);
    free_first_stage(first_group & 14'h3ffe);
    tms = 1'b1;
    @(posedge tck);

    // Select-DR to Capture-DR, second group resolves one edge later
    @(negedge tck);
    free_first_stage(second_group & 14'h3ffe);
    earlier = status_sync;
    tms = 1'b0;
    @(posedge tck);

    // Capture-DR to Shift-DR: the second stage must hold the skew now
    @(negedge tck);
    skewed = status_sync;
    want = (status_input & first_group) | (earlier & second_group);
    if (earlier[13:1] !== '0 || skewed[13:1] !== want[13:1])
      fail($sformatf("%s: synchronizer %h before and %h at the capture, expected %h at the capture", what, earlier, skewed, want));
    tms = 1'b0;
    @(posedge tck);
    capture_time = $realtime;
    tap_shift(16'h1, 16, status);
    check_result(status, what);
    $display("%s: synchronizer %h one edge before and %h at the capture, MBIST status %h", what, earlier, skewed, status);

    // Settled result, and the run bit dropped
    tap_idle(1);
    tap_dr(16'h0, captured);
    check_result(captured, what);
    if (captured[2] !== 1'b0 || captured[3] !== 1'b1 || captured[4] !== 1'b1 || captured[15:5] !== '0)
      fail($sformatf("%s: MBIST status %h after the run, expected done and pass", what, captured));
    tap_idle(2);
    runs++;
  endtask

  initial begin
    logic [15:0] captured;

    // Every domain out of reset, then the TAP to Run-Test/Idle
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (5)
      tap_clock(1'b1, 1'b0, captured[0]);
    tap_idle(2);
    tap_ir(IR_MBIST);
    tap_dr(16'h0, captured);
    if (captured[15:2] !== '0)
      fail($sformatf("MBIST status %h before any run", captured));

    for (int mode = 1; mode <= 2; mode++)
      skewed_run(mode);
    if (errors == 0 && runs == 2) begin
      $display("PASS status skew netlist: no capture read done without a result, in %0d runs", runs);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #400_000.0;
    fail("watchdog: the runs did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
