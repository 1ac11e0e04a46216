// MBIST of the 2K-pattern derivative with stuck bits forced on the memories' read data

module kecc_2k_mbist_fault_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MEMORIES = 11;
  localparam logic [3:0] IR_MBIST = 4'b1000;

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

  kloten_ecc_2k dut (.*);

  bind fakeram7_256x256 kecc_2k_stuck_fakeram7_256x256 u_stuck ();
  bind fakeram_256x64 kecc_2k_stuck_fakeram_256x64 u_stuck ();
  bind fakeram7_64x256 kecc_2k_stuck_fakeram7_64x256 u_stuck ();

  // Clocks: clk_ctrl is clk divided by two with rising edges aligned, and
  // tck runs on its own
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
    $error("FAIL mbist faults: %s (%0.3f ns)", message, $realtime);
  endfunction

  // Stuck bits, set here and forced by the modules bound into the macros.
  // Every memory in stuck has the bit at position modulo its width stuck.
  logic [10:0] stuck = '0;
  int position = 0;
  int bound [MEMORIES];
  int widths [MEMORIES] = '{256, 256, 256, 256, 64, 64, 64, 64, 256, 256, 256};
  bit [255:0] forced [MEMORIES][2];
  bit [255:0] swept [MEMORIES];

  // Level of a bound module's bit, 2 when it is free, and a mark for each bit
  // forced. The level alternates along the word, and the 64-bit memories,
  // which a whole sweep passes four times, take both levels at each bit.
  function automatic logic [1:0] stuck_level(int memory, int bit_index);
    bit level;
    if (memory < 0 || !stuck[memory] || position % widths[memory] != bit_index)
      return 2'd2;
    level = (position / widths[memory] + position + memory) % 2;
    forced[memory][level][bit_index] = 1'b1;
    return {1'b0, level};
  endfunction

  // A bound module finds its memory by instance name, which reads the same in
  // the RTL and in a flat netlist
  string places [MEMORIES] = '{"u_syn0.", "u_syn1.", "u_syn2.", "u_syn3.", "u_pos0.", "u_pos1.",
                               "u_pos2.", "u_pos3.", "u_mem0.", "u_mem1.", "u_mem2."};

  function automatic int place(string where);
    for (int memory = 0; memory < MEMORIES; memory++)
      for (int n = 0; n + places[memory].len() <= where.len(); n++)
        if (where.substr(n, n + places[memory].len() - 1) == places[memory]) begin
          bound[memory]++;
          return memory;
        end
    fail($sformatf("no memory at %s", where));
    return -1;
  endfunction

  // IEEE 1149.1 access: drive on the falling edge of tck, sample on the rising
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

  task automatic tap_dr(input logic [15:0] data, output logic [15:0] captured);
    logic unused;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_shift(data, 16, captured);
  endtask

  // MBIST register: capture {fail[10:0], pass, done, running, 0, run}
  int runs = 0;

  task automatic mbist_run(output logic [15:0] status);
    logic [15:0] captured;
    int polls = 0;
    tap_dr(16'h1, captured);

    // The march takes about 2,560 cycles of clk, about 115 of tck at the default
    // period. We idle that long and a little more for the synchronizers, and
    // then poll as often as the TAP can.
    tap_idle(120);
    do begin
      tap_idle(1);
      tap_dr(16'h1, status);
      polls++;
    end while (status[3] !== 1'b1 && polls < 40);
    if (status[3] !== 1'b1)
      fail($sformatf("MBIST not done after %0d polls, status %h", polls, status));

    // Once done is seen the result is static, so a second capture must agree
    tap_dr(16'h0, captured);
    if (captured !== status)
      fail($sformatf("MBIST status %h, then %h", status, captured));
    tap_idle(2);
    runs++;
  endtask

  task automatic expect_status(input logic [15:0] status, input logic [10:0] want_fail, input string what);
    bit want_pass = (want_fail == '0);
    if (status[2] !== 1'b0 || status[3] !== 1'b1 || status[4] !== want_pass || status[15:5] !== want_fail)
      fail($sformatf("%s: MBIST status %h, expected done, pass %b, fail bits %b", what, status, want_pass, want_fail));
  endtask

  task automatic stuck_run(input logic [10:0] faulty, output logic [15:0] status);
    for (int memory = 0; memory < MEMORIES; memory++)
      if (faulty[memory])
        swept[memory][position % widths[memory]] = 1'b1;
    stuck = faulty;
    mbist_run(status);
    stuck = '0;
    expect_status(status, faulty, $sformatf("bit %0d stuck in memories %b", position, faulty));
  endtask

  // Positions 0 to 255 in steps of +bit_step. The default of 51 keeps the run
  // short for sign-off and still sticks every group of memories, up to bit 255.
  // The own checks sweep every bit with +bit_step=1.
  int bit_step = 51;

  initial begin
    logic [15:0] status;
    logic [15:0] second;
    logic [15:0] captured;
    int total = 0;
    int covered = 0;
    int both = 0;

    void'($value$plusargs("bit_step=%d", bit_step));
    if (bit_step < 1 || bit_step > 255) begin
      fail($sformatf("+bit_step=%0d is outside 1 to 255", bit_step));
      bit_step = 51;
    end

    // Every domain in reset, then the TAP to Run-Test/Idle
    repeat (16) @(negedge clk);
    for (int memory = 0; memory < MEMORIES; memory++)
      if (bound[memory] != 1)
        fail($sformatf("%0d macros found at %s", bound[memory], places[memory]));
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

    mbist_run(status);
    expect_status(status, '0, "no fault");

    // Each position is stuck in two runs, one group of memories and then
    // the others, so every memory has the bit stuck once. Memory m is in
    // group g when bit g of m + 1 is set, so each fail bit has its own
    // pattern over the groups, and every fail bit changes between the two
    // runs. Seven of the memories are 256 bits wide, so every position needs
    // both runs.
    for (int index = 0; index * bit_step < 256; index++) begin
      logic [10:0] group;
      position = index * bit_step;
      for (int memory = 0; memory < MEMORIES; memory++)
        group[memory] = ((memory + 1) >> (index % 4)) & 1;
      stuck_run(group, status);
      stuck_run(~group, second);
      $display("bit %0d stuck in memories %b, then %b: MBIST status %h, %h", position, group, ~group, status, second);
    end

    // The bound modules must have forced exactly the bits of the sweep
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if ((forced[memory][0] | forced[memory][1]) !== swept[memory])
        fail($sformatf("memory %0d had bits %h stuck, expected %h", memory,
                       forced[memory][0] | forced[memory][1], swept[memory]));
      total += widths[memory];
      covered += $countones(forced[memory][0] | forced[memory][1]);
      both += $countones(forced[memory][0] & forced[memory][1]);
    end
    if (bit_step == 1 && covered != total)
      fail($sformatf("%0d of %0d read data bits stuck in the whole sweep", covered, total));

    // rst_n clears the result of the last run
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    tap_idle(4);
    tap_dr(16'h0, captured);
    if (captured[15:2] !== '0)
      fail($sformatf("MBIST status %h after rst_n", captured));

    mbist_run(status);
    expect_status(status, '0, "no fault after the faults");

    if (errors == 0) begin
      $display("PASS mbist faults: %0d memories, %0d of %0d read data bits stuck and reported, %0d of them at both levels, in %0d runs",
               MEMORIES, covered, total, both, runs);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog on each run, so that it holds for any sweep
  initial
    forever begin
      int seen;
      seen = runs;
      #50_000.0;
      if (runs == seen) begin
        fail("watchdog: no MBIST run finished in 50 us");
        $display("BENCH FAIL");
        $finish;
      end
    end

endmodule

// Each module is bound into every macro of its type and forces one bit of
// the read data while its memory is stuck. The force reaches the memory by
// its module name, upwards, so the three modules come from one text macro
// with that name as its argument.
`define KECC_2K_STUCK(MACRO, WIDTH) \
module kecc_2k_stuck_``MACRO; \
  int memory = -1; \
 \
  initial \
    memory = kecc_2k_mbist_fault_tb.place($sformatf("%m")); \
 \
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit \
    always @(kecc_2k_mbist_fault_tb.stuck or kecc_2k_mbist_fault_tb.position or memory) \
      case (kecc_2k_mbist_fault_tb.stuck_level(memory, b)) \
        2'd0: force MACRO.rd_out[b] = 1'b0; \
        2'd1: force MACRO.rd_out[b] = 1'b1; \
        default: release MACRO.rd_out[b]; \
      endcase \
  end \
endmodule

`KECC_2K_STUCK(fakeram7_256x256, 256)
`KECC_2K_STUCK(fakeram_256x64, 64)
`KECC_2K_STUCK(fakeram7_64x256, 256)

`undef KECC_2K_STUCK
