// 256-bit wide 64-word memory with its clock gate, BIST mux and comparator

module kecc_sram_64x256 (
  input  logic          clk,
  input  logic          scan_en,

  // functional port
  input  logic          ce,
  input  logic          we,
  input  logic [5:0]    addr,
  input  logic [255:0]  wdata,
  output logic [255:0]  rdata,

  // BIST port
  input  logic          bist_sel,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic          bist_value,
  input  logic          bist_compare,
  input  logic          bist_clear,
  output logic          bist_fail
);

  logic          bist_in_range;
  logic          macro_clk;
  logic          macro_ce;
  logic          macro_we;
  logic [5:0]    macro_addr;
  logic [255:0]  macro_wdata;
  logic          compare_pending;
  logic          expected_bit;

  // The walk covers 256 addresses, so this memory ignores the upper ones
  assign bist_in_range = (bist_addr[7:6] == 2'b00);

  // BIST mux
  assign macro_ce = bist_sel ? (bist_ce & bist_in_range) : ce;
  assign macro_we = bist_sel ? bist_we : we;
  assign macro_addr = bist_sel ? bist_addr[5:0] : addr;
  assign macro_wdata = bist_sel ? {256{bist_value}} : wdata;

  // Macro clock gate
  // The macro's view charges every clock edge, even with ce_in low, so we
  // pass only the edges where the macro is enabled. The comparator flops
  // below stay on the free clock.
  kecc_clk_gate u_macro_clock_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // Comparator
  // A compare is requested with the read. We keep the request and the
  // expected bit for one cycle and check the word when the macro returns it.
  always_ff @(posedge clk) begin
    compare_pending <= bist_sel & bist_compare & bist_in_range;
    expected_bit <= bist_value;
  end

  // The sequencer holds bist_clear high through its reset, so this flop
  // needs no reset of its own
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_pending && (expected_bit ? !(&rdata) : (|rdata))) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
